#!/usr/bin/env bash
# bank unit bench at 16 and 8 lanes; exits non-zero on any mismatch
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/bank_rtl/unit
mkdir -p "$out"
python3 tests/unit/bank/gen_bank.py --output "$out/vectors" --seed 1

sources=(
  rtl/kve_pkg.sv
  rtl/kve_tables_pkg.sv
  rtl/kve_fix_to_float.sv
  rtl/kve_exp2diff.sv
  rtl/kve_fp32_mul_to_bf16.sv
  tb/models/fakeram_256x128.sv
  tb/models/fakeram_256x64.sv
  rtl/kve_sram_256x128.sv
  rtl/kve_sram_256x64.sv
  rtl/kve_dot_lane.sv
  rtl/kve_dot_tree.sv
  rtl/kve_dot_array.sv
  rtl/kve_bank_control.sv
  rtl/kve_bank_ingress.sv
  rtl/kve_bank_score.sv
  rtl/kve_bank_exponent.sv
  rtl/kve_bank_operand.sv
  rtl/kve_bank_maxima.sv
  rtl/kve_bank_correction.sv
  rtl/kve_bank.sv
  tests/unit/bank/kve_bank_tb.sv
)

status=0
for width in 16 8; do
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 -Irtl --top-module kve_bank_tb \
    -GDOT_WIDTH=$width -Mdir "$out/obj_w$width" "${sources[@]}" > "$out/build_w$width.log" 2>&1
  "$out/obj_w$width/Vkve_bank_tb" +vectors="$out/vectors" | tee "$out/run_w$width.log"
  tail -n 3 "$out/run_w$width.log" | grep -q "BENCH PASS" || status=1
done
exit $status
