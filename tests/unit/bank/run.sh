#!/usr/bin/env bash
# bank bench at 16 lanes and, with a package copy that sets DOT_WIDTH to 8, at 8 lanes
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/bank_rtl/unit
mkdir -p "$out"

# the committed vectors must match their generator
rm -rf "$out/vectors"
python3 tests/unit/bank/gen_bank.py --output "$out/vectors"
for file in "$out"/vectors/*.hex; do
  cmp -s "$file" "tests/cases/bank/$(basename "$file")" || { echo "tests/cases/bank differs from gen_bank.py"; exit 1; }
done

sed 's/DOT_WIDTH = 16;/DOT_WIDTH = 8;/' rtl/kve_pkg.sv > "$out/kve_pkg_w8.sv"
grep -q "DOT_WIDTH = 8;" "$out/kve_pkg_w8.sv"

sources=(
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
  package=rtl/kve_pkg.sv
  [ "$width" = 8 ] && package="$out/kve_pkg_w8.sv"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module kve_bank_tb \
    -Mdir "$out/obj_w$width" "$package" "${sources[@]}" > "$out/build_w$width.log" 2>&1
  "$out/obj_w$width/Vkve_bank_tb" +period_ns=1.176 | tee "$out/run_w$width.log"
  [ "$(grep -v -e "^- " -e "^$" "$out/run_w$width.log" | tail -n 1)" = "BENCH PASS" ] || status=1
done
exit $status
