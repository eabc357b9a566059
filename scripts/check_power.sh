#!/usr/bin/env bash
# usage: scripts/check_power.sh
# KVE_STAGE picks the databases and SPEF files (default 6_final), and KVE_WORK is the folder for
# netlists, the simulation and logs. Without a SPEF file the power is still reported, and the
# check fails.
set -uo pipefail
check_name=power
level=kve_top
source "$(dirname "$0")/gate_common.sh"

require_tool openroad
require_tool verilator
require_tool sta
work=${KVE_WORK:-$root/build/checks/power/$stage}
mkdir -p "$work"

missing=()
for part in kve_merge kve_bank kve_top; do
  spef=$root/build/flow/$part/results/$(level_stage $part).spef
  if [ -f "$spef" ]; then
    export KVE_SPEF_$part="$spef"
  else
    export KVE_SPEF_$part=none
    missing+=("$spef")
  fi
done
level_netlists "$work"
two_state_models "$root/build/checks/two_state_models.v"

# The bench around the netlists, built again only when one of its sources is newer than the
# binary. The generated C++ is about 340 MB, so it is compiled without optimization: with -Os two
# jobs had compiled 4 of its 325 files in five minutes, with -O0 three jobs took three minutes.
binary=$work/obj/kve_power_tb
if [ ! -x "$binary" ] || [ -n "$(find "${netlists[@]}" "$root"/tb "$root"/scripts/power* -newer "$binary" 2>/dev/null)" ]; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --trace-saif --top-module kve_power_tb \
    -Mdir "$work/obj" -o kve_power_tb --build-jobs "${KVE_JOBS:-3}" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "$root/scripts/power.vlt" "$root/rtl/kve_pkg.sv" "${netlists[@]}" "$root/build/checks/two_state_models.v" "$root"/tb/models/*.sv \
    "$root/tb/kve_tb_pkg.sv" "$root/tb/kve_tb_monitor.sv" "$root/tb/kve_tb.sv" "$root/scripts/power_tb.sv" \
    > "$work/verilator.log" 2>&1 || finish_fail "verilator failed, see $work/verilator.log"
fi

# the whole workload once for its windows, then once for each window's activity
cd "$root"
timeout 3600 "$binary" +test=workload +period_ns=1.176 > "$work/workload.log" 2>&1
[ "$(grep -v '^- ' "$work/workload.log" | grep -v '^$' | tail -n 1)" = "BENCH PASS" ] ||
  finish_fail "the workload run does not pass on the netlists, see $work/workload.log"
figure() {
  sed -n "s/^FIGURE $1 \([0-9.]*\)$/\1/p" "$work/workload.log"
}
busy_from=$(figure busy_start_ns)
busy_to=$(figure busy_end_ns)
idle_from=$(figure idle_start_ns)
idle_to=$(figure idle_end_ns)
[ -n "$busy_from" ] && [ -n "$busy_to" ] && [ -n "$idle_from" ] && [ -n "$idle_to" ] ||
  finish_fail "the workload run prints no busy and idle window, see $work/workload.log"
echo "busy window $busy_from to $busy_to ns, idle window $idle_from to $idle_to ns"

for window in busy idle; do
  from=${window}_from
  to=${window}_to
  timeout 3600 "$binary" +test=workload +period_ns=1.176 +saif="$work/$window.saif" +from_ns="${!from}" \
    +to_ns="${!to}" > "$work/$window.log" 2>&1
  grep -q '^POWER WINDOW' "$work/$window.log" && [ -s "$work/$window.saif" ] ||
    finish_fail "no activity written for the $window window, see $work/$window.log"
  export KVE_SAIF_$window="$work/$window.saif"
  export KVE_WINDOW_$window="$(echo "${!to} - ${!from}" | bc)"
done

export KVE_ROOT=$root KVE_NETLISTS=$work KVE_CORNERS=typical FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
timeout 3600 sta -no_init -exit "$root/scripts/power.tcl" > "$work/power.log" 2>&1
status=$?
grep -E 'window|standard-cell' "$work/power.log"
[ $status -eq 124 ] && finish_fail "sta timed out after an hour, see $work/power.log"
result=$(grep -E '^POWER (PASS|FAIL)' "$work/power.log" | tail -n 1)
[ -n "$result" ] || finish_fail "sta ended without a verdict (exit $status), see $work/power.log"

failures=()
for spef in "${missing[@]}"; do
  failures+=("missing file $spef")
done
[ "$result" = "POWER PASS" ] || failures+=("${result#POWER FAIL }")
if [ ${#failures[@]} -gt 0 ]; then
  reason=$(printf '%s, ' "${failures[@]}")
  finish_fail "${reason%, }"
fi
echo "CHECK PASS power"
