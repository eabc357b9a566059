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
