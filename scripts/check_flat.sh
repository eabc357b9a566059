#!/usr/bin/env bash
# usage: scripts/check_flat.sh clock|timing
# KVE_STAGE picks the databases and SPEF files (default 6_final), KVE_RESULTS_LEVEL a level's
# results folder other than the flow's, and KVE_WORK the folder for netlists and logs. Without a SPEF file the analysis still runs on the netlists and prints its
# figures, and the check fails.
set -uo pipefail
kind=${1:-}
case "$kind" in
  clock) check_name=clock ;;
  timing) check_name=flat_timing ;;
  *) echo "CHECK FAIL flat: unknown analysis '$kind'"; exit 1 ;;
esac
level=kve_top
source "$(dirname "$0")/gate_common.sh"

require_tool openroad
require_tool sta
work=${KVE_WORK:-$root/build/checks/flat/$stage}
mkdir -p "$work"

missing=()
for part in kve_merge kve_bank kve_top; do
  spef=$(level_results $part)/$(level_stage $part).spef
  if [ -f "$spef" ]; then
    export KVE_SPEF_$part="$spef"
  else
    export KVE_SPEF_$part=none
    missing+=("$spef")
  fi
done
level_netlists "$work"

export KVE_ROOT=$root KVE_NETLISTS=$work FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# A SPEF name that sta cannot find in the netlist leaves its wires out without stopping the run.
# An open partition output at the top gives only a warning that its pin is on no net, which is kept.
spef_misses() {
  local misses
  misses=$(grep -cE '^Warning [0-9]+: .*\.spef line [0-9]+, .* not found\.$' "$1")
  if [ "$misses" -gt 0 ]; then
    failures+=("$misses SPEF names not found in the netlists, first: $(grep -m 1 -oE '[^ ]+\.spef line [0-9]+, .* not found' "$1")")
  fi
}

failures=()
if [ "$kind" = clock ]; then
  KVE_CORNERS=slow timeout 3600 sta -no_init -exit "$root/scripts/flat_clock.tcl" > "$work/clock.log" 2>&1
  status=$?
  [ $status -eq 124 ] && finish_fail "sta timed out after an hour, see $work/clock.log"
  grep -E '^parasitics ' "$work/clock.log"
  sed -n '/^level/,/^skew/p' "$work/clock.log"
  grep -E '^transition ' "$work/clock.log"
  spef_misses "$work/clock.log"
  result=$(grep -E '^CLOCK (PASS|FAIL)' "$work/clock.log" | tail -n 1)
  [ -n "$result" ] || finish_fail "sta ended without a verdict (exit $status), see $work/clock.log"
  [ "$result" = "CLOCK PASS" ] || failures+=("${result#CLOCK FAIL }")
else
  # One session a corner, the two corners of a mode side by side, as the sign-off times each corner
  # alone: the port delays then refer to the top's register nearest the mean arrival at that corner.
  for mode in func shift; do
    declare -A pids=()
    for corner in slow fast; do
      KVE_MODE=$mode KVE_CORNERS=$corner timeout 3600 sta -no_init -exit "$root/scripts/flat_timing.tcl" \
        > "$work/timing_${mode}_$corner.log" 2>&1 &
      pids[$corner]=$!
    done
    for corner in slow fast; do
      wait "${pids[$corner]}"
      status=$?
      log=$work/timing_${mode}_$corner.log
      [ $status -eq 124 ] && finish_fail "sta timed out after an hour in $mode mode at the $corner corner, see $log"
      grep -E '^parasitics |^reference |^flat |^  ' "$log"
      [ $mode = func ] && spef_misses "$log"
      result=$(grep -E '^FLAT (PASS|FAIL)' "$log" | tail -n 1)
      [ -n "$result" ] || finish_fail "sta ended without a verdict in $mode mode at the $corner corner (exit $status), see $log"
      [ "$result" = "FLAT PASS" ] || failures+=("${result#FLAT FAIL }")
    done
  done
fi

for spef in "${missing[@]}"; do
  failures=("missing file $spef" "${failures[@]}")
done
if [ ${#failures[@]} -gt 0 ]; then
  reason=$(printf '%s, ' "${failures[@]}")
  finish_fail "${reason%, }"
fi
echo "CHECK PASS $check_name"
