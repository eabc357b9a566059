#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

build=$PWD/build/unit/timing
library_dir=$build/lib
mkdir -p "$library_dir"
for name in AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120; do
  zcat "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_$name.lib.gz" > "$library_dir/$name.lib"
done
cp "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$library_dir/SEQ_RVT_SS_nldm_220123.lib"

# name, module, parameters
configurations=(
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
)
if [ $# -gt 0 ]; then
  selected=()
  for configuration in "${configurations[@]}"; do
    for name in "$@"; do
      [ "${configuration%% *}" = "$name" ] && selected+=("$configuration")
    done
  done
  configurations=("${selected[@]}")
fi

run_one() {
  read -r name unit parameters <<< "$1"
  output=$build/$name
  rm -rf "$output"
  mkdir -p "$output"
  if ! UNIT=$unit OUTPUT=$output PARAMETERS="$parameters" LIBRARY_DIR=$library_dir \
      yosys -q -l "$output/yosys.log" -c tests/unit/synth.tcl > /dev/null 2>&1; then
    echo "$name: synthesis failed, see $output/yosys.log"
    return 1
  fi
  if ! UNIT=$unit OUTPUT=$output LIBRARY_DIR=$library_dir \
      sta -no_init -exit tests/unit/sta.tcl > "$output/sta.log" 2>&1; then
    echo "$name: timing failed, see $output/sta.log"
    return 1
  fi
  cells=$(awk '/cells$/ {count = $1} END {print count}' "$output/cells.txt")
  arrival=$(awk '/data arrival time/ {print $1; exit}' "$output/timing.txt")
  slack=$(awk '/worst slack/ {print $NF}' "$output/sta.log")
  printf '%-18s %-22s cells %6s  worst arrival %7s ps  slack %7s ps\n' "$name" "$unit" "$cells" "$arrival" "$slack"
}

export -f run_one
export build library_dir
printf '%s\n' "${configurations[@]}" | xargs -P 2 -I {} bash -c 'run_one "$@"' _ {}
