foreach library [glob $::env(LIBRARY_DIR)/*.lib] {
  read_liberty $library
}
read_verilog $::env(OUTPUT)/netlist.v
link_design $::env(UNIT)

# inputs arrive like the output of a register of the using block
create_clock -name clk -period 1176 [get_ports clk]
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R $data_inputs
set_input_delay 100 -clock clk $data_inputs
set_output_delay 0 -clock clk [all_outputs]
set_load 4 [all_outputs]

report_checks -path_delay max -fields {fanout} -digits 1 > $::env(OUTPUT)/timing.txt
report_worst_slack -max -digits 1

# worst setup slack of each register
set handle [open $::env(OUTPUT)/registers.txt w]
foreach cell [get_cells -filter "ref_name=~DFF*"] {
  set register [regsub {(\[[0-9]+\])?\$.*$} [get_full_name $cell] {}]
  if {[regexp {^_[0-9]+_$} $register]} {
    set register "(output)"
  }
  set slack [get_property [get_pins [get_full_name $cell]/D] slack_max]
  if {![info exists worst($register)] || $slack < $worst($register)} {
    set worst($register) $slack
  }
}
foreach register [lsort [array names worst]] {
  puts $handle [format "%-28s %8.1f" $register $worst($register)]
}
close $handle
