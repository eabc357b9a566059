#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/unit
mkdir -p "$build"

# the committed table package must match its generator
python3 model/tables.py --output "$build/kve_tables_pkg.sv"
if ! cmp -s rtl/kve_tables_pkg.sv "$build/kve_tables_pkg.sv"; then
  echo "rtl/kve_tables_pkg.sv differs from model/tables.py"
  exit 1
fi

python3 tests/unit/vectors.py --output "$build" --count "${COUNT:-100000}" --seed "${SEED:-1}" "$@"

# name, module, parameters
benches=(
  "quantize kve_quantize"
  "fp32_add kve_fp32_add"
  "fp32_mul_bf16 kve_fp32_mul_bf16"
  "fp32_mul_to_bf16 kve_fp32_mul_to_bf16"
  "exp2diff kve_exp2diff"
  "recip kve_recip"
  "fix_score kve_fix_to_float WIDTH=48 LSB_EXP=-18 MANT_BITS=7"
  "fix_partial kve_fix_to_float WIDTH=48 LSB_EXP=-32 MANT_BITS=23"
  "fix_sum kve_fix_to_float WIDTH=32 LSB_EXP=-23 MANT_BITS=23"
  "fix_increment kve_fix_to_float WIDTH=44 LSB_EXP=-40 MANT_BITS=23"
  "fix_narrow kve_fix_to_float WIDTH=6 LSB_EXP=-130 MANT_BITS=7"
)

failed=()
for bench in "${benches[@]}"; do
  read -r name unit parameters <<< "$bench"
  if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
    continue
  fi
  overrides=()
  for setting in $parameters; do
    overrides+=("-G$setting")
  done
  objects=$build/obj_$name
  if ! verilator --binary --timing --timescale 1ns/1ps -j 2 -Wall -Wno-fatal -Wno-DECLFILENAME \
      --top-module "${unit}_tb" -Mdir "$objects" -o bench "${overrides[@]}" \
      rtl/kve_tables_pkg.sv "rtl/$unit.sv" "tests/unit/${unit}_tb.sv" > "$build/$name.build.log" 2>&1; then
    echo "$name: build failed, see $build/$name.build.log"
    failed+=("$name")
    continue
  fi
  if ! "$objects/bench" "+vectors=$build/$name/vectors.txt" > "$build/$name.log" 2>&1; then
    failed+=("$name")
  fi
  tail -n 12 "$build/$name.log" | grep -v '^- ' || true
done

if [ ${#failed[@]} -ne 0 ]; then
  echo "FAILED: ${failed[*]}"
  exit 1
fi
echo "all unit benches match the model"
