#!/usr/bin/env bash
# usage: scripts/check_reset_x.sh
# KVE_STAGE picks the databases (default 6_final), KVE_DATABASE replaces the top's own, and
# KVE_WORK is the folder for netlists, models and logs.
set -uo pipefail
check_name=reset_x
level=kve_top
source "$(dirname "$0")/gate_common.sh"

require_tool openroad
require_tool iverilog
work=${KVE_WORK:-$root/build/checks/reset_x/$stage}
mkdir -p "$work"

level_netlists "$work"
cell_models "$root/build/checks/cell_models.v"
width=$(sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;/\1/p' "$work/$level.v" | head -n 1)
[ -n "$width" ] || finish_fail "no scan_in port in $work/$level.v"

iverilog -g2012 -o "$work/$level.vvp" -Pkve_reset_x_tb.CHAINS=$((width + 1)) \
  "$root/scripts/reset_x_tb.sv" "${netlists[@]}" "$root/build/checks/cell_models.v" "$root"/tb/models/*.sv \
  > "$work/$level.compile.log" 2>&1 || finish_fail "iverilog failed, see $work/$level.compile.log"

timeout 1800 vvp -n "$work/$level.vvp" > "$work/$level.log" 2>&1
status=$?
grep -E 'unknown' "$work/$level.log"
[ $status -eq 124 ] && finish_fail "simulation timed out after 30 minutes"
result=$(grep -E '^RESET (PASS|FAIL)' "$work/$level.log" | tail -n 1)
[ -n "$result" ] || finish_fail "the simulation ended without a verdict (exit $status), see $work/$level.log"
unknown=$(sed -n 's/^\([^ ]*\) unknown in .*/\1/p' "$work/$level.log" | tr '\n' ' ')
[ "$result" = "RESET PASS" ] || finish_fail "${result#RESET FAIL }: ${unknown% }"
echo "CHECK PASS reset_x"
