#!/usr/bin/env bash
# usage: scripts/check_scan.sh LEVEL
# KVE_STAGE picks the databases (default 6_final), KVE_DATABASE replaces the level's own, and
# KVE_WORK is the folder for netlists, models and logs.
set -uo pipefail
check_name=scan
level=${1:-}
source "$(dirname "$0")/gate_common.sh"

bank=$(package_chains BANK_CHAINS)
merge=$(package_chains MERGE_CHAINS)
top_clk=$(package_chains TOP_CLK_CHAINS)
top_axi=$(package_chains TOP_AXI_CHAINS)
[ -n "$bank" ] && [ -n "$merge" ] && [ -n "$top_clk" ] && [ -n "$top_axi" ] ||
  finish_fail "chain counts missing from rtl/kve_pkg.sv"
case "$level" in
  kve_bank) chains=$bank ;;
  kve_merge) chains=$merge ;;
  kve_top) chains=$((4 * bank + merge + top_clk + top_axi)) ;;
  *) finish_fail "unknown level '$level'" ;;
esac

require_tool openroad
require_tool iverilog
work=${KVE_WORK:-$root/build/checks/scan/$stage}
mkdir -p "$work"

level_netlists "$work"
cell_models "$root/build/checks/cell_models.v"

# the netlist's scan ports against the package
width=$(sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;/\1/p' "$work/$level.v" | head -n 1)
[ -n "$width" ] || finish_fail "no scan_in port in $work/$level.v"
[ $((width + 1)) -eq "$chains" ] || finish_fail "$level has $((width + 1)) scan_in ports, the package $chains chains"
flops=$(scan_flops "$work")

defines=(-DKVE_DUT="$level")
[ "$level" = kve_top ] && defines+=(-DKVE_AXI)
iverilog -g2012 -o "$work/$level.vvp" "${defines[@]}" -Pkve_scan_tb.CHAINS="$chains" -Pkve_scan_tb.FLOPS="$flops" \
  "$root/scripts/scan_shift_tb.sv" "${netlists[@]}" "$root/build/checks/cell_models.v" "$root"/tb/models/*.sv \
  > "$work/$level.compile.log" 2>&1 || finish_fail "iverilog failed, see $work/$level.compile.log"

timeout 1800 vvp -n "$work/$level.vvp" > "$work/$level.log" 2>&1
status=$?
grep -E '^chain|^chains|scan flops' "$work/$level.log"
[ $status -eq 124 ] && finish_fail "simulation timed out after 30 minutes"
result=$(grep -E '^SCAN (PASS|FAIL)' "$work/$level.log" | tail -n 1)
[ -n "$result" ] || finish_fail "the simulation ended without a verdict (exit $status), see $work/$level.log"
summary=$(grep '^chains' "$work/$level.log")
[ "$result" = "SCAN PASS" ] || finish_fail "$level: ${result#SCAN FAIL }, $summary"
echo "CHECK PASS scan"
