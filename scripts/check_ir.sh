#!/usr/bin/env bash
# usage: scripts/check_ir.sh
# Static drop of the top with each partition's power spread over the crossings of the top's M7
# straps and the partition's M6 supply pins. KVE_IR_POWER and KVE_IR_INTERNAL name each partition
# master's power in watts and its own drop in percent, KVE_IR_LOAD=point puts a partition's power
# on its instance as the sign-off's solver does, and KVE_WORK is the folder for the run.
set -uo pipefail
check_name=ir
level=kve_top
source "$(dirname "$0")/gate_common.sh"

require_tool openroad
database=$(level_database kve_top)
require_file "$database"
sdc=$root/build/flow/kve_top/results/$(level_stage kve_top).sdc
require_file "$sdc"
work=${KVE_WORK:-$root/build/checks/ir/$stage}
mkdir -p "$work"
[ -n "${KVE_IR_POWER:-}" ] || finish_fail "KVE_IR_POWER names no partition power"
[ -n "${KVE_IR_INTERNAL:-}" ] || finish_fail "KVE_IR_INTERNAL names no partition drop"

KVE_ROOT=$root KVE_CORNER=typical FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} KVE_IR_DB=$database KVE_IR_SDC=$sdc \
  KVE_IR_WORK=$work timeout 3600 openroad -no_init -exit -threads 4 "$root/scripts/ir_drop.tcl" > "$work/ir.log" 2>&1
status=$?
[ $status -eq 124 ] && finish_fail "openroad timed out after an hour, see $work/ir.log"
grep -E 'own power|load over|worst drop|own instances|at its supply pins' "$work/ir.log"
result=$(grep -E '^IR (PASS|FAIL)' "$work/ir.log" | tail -n 1)
[ -n "$result" ] || finish_fail "openroad ended without a verdict (exit $status), see $work/ir.log"
[ "$result" = "IR PASS" ] || finish_fail "${result#IR FAIL }"
echo "CHECK PASS $check_name"
