#!/usr/bin/env bash
# usage: tb/run.sh [test ...]   (no test: every run)
set -euo pipefail
cd "$(dirname "$0")/.."

runs=(
  "+test=workload"
  "+test=stalls +seed=2"
  "+test=tiles1"
  "+test=masked"
  "+test=extremes,carries"
  "+test=backtoback,ahead,ahead_list,ahead_boundary"
  "+test=reset_core +seed=3"
  "+test=reset_axi +seed=4"
  "+test=reset_both +seed=5"
  "+test=axi,many_names +seed=6"
  "+test=wake"
  "+test=newest"
)
period_ns=1.176
build=${TB_BUILD:-build/tb}
jobs=${TB_JOBS:-2}

# A name picks the listed run of that name. A test that is part of a listed run runs alone with
# that run's other arguments, and any other name runs alone.
if [ $# -gt 0 ]; then
  chosen=()
  for test in "$@"; do
    pick="+test=$test"
    for run in "${runs[@]}"; do
      tests=${run%% *}
      tests=${tests#+test=}
      rest=""
      [ "$run" = "${run#* }" ] || rest=" ${run#* }"
      if [ "$tests" = "$test" ]; then
        pick=$run
        break
      fi
      case ",$tests," in
        *",$test,"*) pick="+test=$test$rest" ;;
      esac
    done
    chosen+=("$pick")
  done
  runs=("${chosen[@]}")
fi

# sources as signoff reads them: packages first, the kit's cell models for the clock gate
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$cells" ] || { echo "missing cell models: $cells"; exit 1; }
packages=(rtl/*_pkg.sv)
sources=()
for file in rtl/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) sources+=("$file") ;;
  esac
done

mkdir -p "$build"
if ! verilator --binary --timing -Wno-fatal --top-module kve_tb -Mdir "$build/obj" -o kve_tb --build-jobs "$jobs" \
    "${packages[@]}" "${sources[@]}" tb/models/*.sv "$cells" tb/kve_tb_pkg.sv tb/kve_tb_monitor.sv tb/kve_tb.sv \
    > "$build/verilator.log" 2>&1; then
  grep -E "^%Error" "$build/verilator.log" | head -40
  echo "0 passed, ${#runs[@]} failed (the bench did not build)"
  exit 1
fi

# one run: its log, and PASS only when its last bench line is BENCH PASS
run_one() {
  local run="$1"
  local name log start status
  name=$(echo "${run#+}" | sed 's/ +/,/g')
  log="$build/$(echo "$name" | tr '=,' '__').log"
  start=$(date +%s.%N)
  timeout 600 "$build/obj/kve_tb" $run +period_ns=$period_ns > "$log" 2>&1 || true
  status=FAIL
  if [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -q -E "BENCH FAIL|%Error" "$log"; then
    status=PASS
  fi
  printf "%-26s %s %6.1f s  %s\n" "$name" "$status" "$(echo "$(date +%s.%N) - $start" | bc)" "$log"
}

results="$build/results.txt"
: > "$results"
running=0
for run in "${runs[@]}"; do
  run_one "$run" >> "$results" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

cat "$results"
passed=$(grep -c " PASS " "$results" || true)
failed=$(grep -c " FAIL " "$results" || true)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
