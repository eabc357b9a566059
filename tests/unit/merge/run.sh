#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=${UNIT_BUILD:-build/merge_rtl/unit}
mkdir -p "$build"

# the committed vectors must match their generator
rm -rf "$build/vectors"
python3 tests/unit/merge/merge_vectors.py "$build/vectors"
for file in "$build"/vectors/*.hex; do
  cmp -s "$file" "tests/cases/merge/$(basename "$file")" || { echo "tests/cases/merge differs from merge_vectors.py"; exit 1; }
done

arithmetic=(rtl/kve_fp32_add.sv rtl/kve_fp32_mul_bf16.sv rtl/kve_fp32_mul_to_bf16.sv rtl/kve_exp2diff.sv rtl/kve_recip.sv)
if [ -n "${ARITHMETIC:-}" ]; then
  read -r -a arithmetic <<< "$ARITHMETIC"
fi

verilator --binary --timing -j 2 -Wno-fatal --assert --top-module kve_merge_unit_tb \
  -Mdir "$build/obj" -o unit_tb \
  rtl/kve_pkg.sv rtl/kve_tables_pkg.sv "${arithmetic[@]}" \
  rtl/kve_regfile_128x64.sv rtl/kve_sram_256x64.sv tb/models/fakeregfile_128x64.sv tb/models/fakeram_256x64.sv \
  rtl/kve_eligibility.sv rtl/kve_merge_queue.sv rtl/kve_merge_datapath.sv rtl/kve_merge_fold.sv rtl/kve_merge_output.sv \
  rtl/kve_merge_names.sv rtl/kve_merge_scores.sv rtl/kve_merge_evict.sv rtl/kve_merge.sv \
  tests/unit/merge/kve_merge_unit_tb.sv > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

"$build/obj/unit_tb" +period_ns=1.176 | tee "$build/run.log"
# Verilator's closing report follows the verdict
grep -qx "BENCH PASS" "$build/run.log" && ! grep -q "BENCH FAIL\|%Error" "$build/run.log"
