# Shared by the checks' shell scripts, which source it after setting check_name and level.
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
stage=${KVE_STAGE:-6_final}

finish_fail() {
  echo "CHECK FAIL $check_name: $*"
  exit 1
}

require_tool() {
  command -v "$1" > /dev/null || finish_fail "missing tool $1"
}

require_file() {
  [ -f "$1" ] || finish_fail "missing file $1"
}

# a chain count from the package, empty when it is not a plain number there
package_chains() {
  sed -n "s/.*localparam int $1 = \([0-9]*\);.*/\1/p" "$root/rtl/kve_pkg.sv"
}

# stage of a level: KVE_STAGE_kve_top and the like replace KVE_STAGE for one level
level_stage() {
  local name=KVE_STAGE_$1
  echo "${!name:-$stage}"
}

# results folder of a level: KVE_RESULTS_kve_merge and the like replace the flow's, for a level
# built elsewhere such as by an ECO
level_results() {
  local name=KVE_RESULTS_$1
  echo "${!name:-$root/build/flow/$1/results}"
}

# database of a level: KVE_DATABASE replaces the checked level's own
level_database() {
  if [ "$1" = "$level" ] && [ -n "${KVE_DATABASE:-}" ]; then
    echo "$KVE_DATABASE"
  else
    echo "$(level_results "$1")/$(level_stage "$1").odb"
  fi
}

# The netlist of a database, rewritten when the database's path, size or time differs from the
# one it was written from. A run restored from elsewhere can bring an older database back, which a
# comparison of times alone would miss.
write_netlist() {
  local database=$1 netlist=$2 source
  require_file "$database"
  source=$(stat -L -c '%n %s %Y' "$database")
  if [ ! -f "$netlist" ] || [ "$(cat "$netlist.source" 2> /dev/null)" != "$source" ]; then
    rm -f "$netlist.source"
    KVE_DATABASE=$database KVE_NETLIST=$netlist openroad -no_init -exit -threads 1 \
      "$root/scripts/write_netlist.tcl" > "$netlist.log" 2>&1 || finish_fail "write_verilog failed, see $netlist.log"
    echo "$source" > "$netlist.source"
  fi
}

# The kit's RVT models, renamed for LVT and SLVT. Flop outputs get 10 ps so that a flop behind a
# clock gate, whose edge comes a delta later, still samples the old value of an ungated flop.
cell_models() {
  local models=$1 file
  local files=(AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101)
  for file in "${files[@]}"; do
    require_file "$kit/verilog/stdcell/asap7sc7p5t_$file.v"
  done
  if [ -f "$models" ]; then
    return
  fi
  for vt in R L SL; do
    for file in "${files[@]}"; do
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
          -e 's/buf (\(QN\?\), \(int_fwire_IQN\?\));/buf #0.01 (\1, \2);/' \
          "$kit/verilog/stdcell/asap7sc7p5t_$file.v"
    done
  done > "$models.tmp"
  mv "$models.tmp" "$models"
}

# the level's netlist and, at the top, both partitions' netlists
level_netlists() {
  local folder=$1 part
  netlists=("$folder/$level.v")
  write_netlist "$(level_database "$level")" "$folder/$level.v"
  if [ "$level" = kve_top ]; then
    for part in kve_bank kve_merge; do
      write_netlist "$(level_database $part)" "$folder/$part.v"
      netlists+=("$folder/$part.v")
    done
  fi
}

# scan flops of the level, each partition once for every instance
scan_flops() {
  local total own copies part
  own=$(grep -c '^ *SDFH' "$1/$level.v" || true)
  total=$own
  if [ "$level" = kve_top ]; then
    for part in kve_bank kve_merge; do
      copies=$(grep -c "^ *$part " "$1/kve_top.v" || true)
      total=$((total + copies * $(grep -c '^ *SDFH' "$1/$part.v" || true)))
    done
  fi
  echo "$total"
}

# Two-state models for Verilator: the kit's combinational cells in every threshold, and plain
# models of its sequential cells, whose tables Verilator does not read. Nothing inside a cell is
# traced, so that activity files hold the netlists' own nets.
two_state_models() {
  local models=$1 file vt cell edge
  local files=(AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020)
  for file in "${files[@]}"; do
    require_file "$kit/verilog/stdcell/asap7sc7p5t_$file.v"
  done
  if [ -f "$models" ]; then
    return
  fi
  {
    echo "/* verilator tracing_off */"
    for vt in R L SL; do
      for file in "${files[@]}"; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$kit/verilog/stdcell/asap7sc7p5t_$file.v"
      done
      for cell in DFFHQNx1 DFFHQNx2 DFFHQNx3 DFFLQNx1 DFFLQNx2 DFFLQNx3; do
        edge=$([ "${cell:3:1}" = H ] && echo posedge || echo negedge)
        echo "module ${cell}_ASAP7_75t_$vt (output reg QN, input D, CLK); always @($edge CLK) QN <= ~D; endmodule"
      done
      for cell in DFFHQx4 DFFLQx4; do
        edge=$([ "${cell:3:1}" = H ] && echo posedge || echo negedge)
        echo "module ${cell}_ASAP7_75t_$vt (output reg Q, input D, CLK); always @($edge CLK) Q <= D; endmodule"
      done
      for cell in SDFHx1 SDFHx2 SDFHx3 SDFHx4 SDFLx1 SDFLx2 SDFLx3 SDFLx4; do
        edge=$([ "${cell:3:1}" = H ] && echo posedge || echo negedge)
        echo "module ${cell}_ASAP7_75t_$vt (output reg QN, input D, SE, SI, CLK); always @($edge CLK) QN <= ~(SE ? SI : D); endmodule"
      done
      for cell in DHLx1 DHLx2 DHLx3; do
        echo "module ${cell}_ASAP7_75t_$vt (output reg Q, input D, CLK); always_latch if (CLK) Q = D; endmodule"
      done
      for cell in DLLx1 DLLx2 DLLx3; do
        echo "module ${cell}_ASAP7_75t_$vt (output reg Q, input D, CLK); always_latch if (!CLK) Q = D; endmodule"
      done
      for cell in ICGx1 ICGx2 ICGx2p67DC ICGx3 ICGx4DC ICGx4 ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC; do
        echo "module ${cell}_ASAP7_75t_$vt (output GCLK, input ENA, SE, CLK); reg enable; always_latch if (!CLK) enable = ENA | SE; assign GCLK = CLK & enable; endmodule"
      done
      echo "module DFFASRHQNx1_ASAP7_75t_$vt (output reg QN, input D, RESETN, SETN, CLK);"
      echo "  always @(posedge CLK or negedge RESETN or negedge SETN) if (!RESETN) QN <= 1'b1; else if (!SETN) QN <= 1'b0; else QN <= ~D;"
      echo "endmodule"
    done
  } > "$models.tmp"
  mv "$models.tmp" "$models"
}
