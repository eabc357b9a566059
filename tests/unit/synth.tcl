yosys -import

set unit $::env(UNIT)
set output $::env(OUTPUT)
set libraries [lsort [glob $::env(LIBRARY_DIR)/*.lib]]

set parameters {}
foreach setting $::env(PARAMETERS) {
  lappend parameters -G $setting
}
read_slang rtl/kve_tables_pkg.sv rtl/$unit.sv --top $unit {*}$parameters
synth -top $unit -flatten
opt_clean

# name each register cell after the signal it drives
yosys rename -wire {t:$_DFF_*}

set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4_ASAP7_75t_*}
set liberty_arguments {}
foreach library $libraries {
  lappend liberty_arguments -liberty $library
}
dfflibmap {*}$liberty_arguments {*}$dont_use

set constraints $output/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $constraints -D 1176 {*}$liberty_arguments {*}$dont_use
opt_clean


tee -o $output/cells.txt stat {*}$liberty_arguments
write_verilog -noattr $output/netlist.v
