source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register clock, clk divided by two outside the block and rising with it, so both are timed together
create_clock -name axi_clk -period 2352 -waveform {0 1176} [get_ports axi_clk]
set_clock_uncertainty -setup 35 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# The chip divides axi_clk from clk beside its clock tree, and axi_clk may reach its pin from 10 ps
# before to 25 ps after clk (the interface description, section Clocks). Paths between the clocks
# carry that window on top of the common uncertainty. A source latency on axi_clk would also widen
# every axi_clk port budget by the whole window, because OpenSTA removes no common clock path
# between a port's reference register and the register that the port reaches.
set axi_clk_early 10
set axi_clk_late 25
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -setup [expr {35 + $axi_clk_early}]
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -hold [expr {8 + $axi_clk_late}]
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -setup [expr {35 + $axi_clk_late}]
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -hold [expr {8 + $axi_clk_early}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the query SRAM view exists only at the typical corner, so its own delays carry 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# functional mode: scan enable held low, so that only capture paths are timed
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]
set outside_axi [at_mean_arrival axi_clk]

# resets
set_input_delay {*}$outside -max 706 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside_axi -max 1411 [get_ports axi_rst_n]
set_input_delay {*}$outside_axi -min 0 [get_ports axi_rst_n]

# query, west
set_input_delay {*}$outside -max 470 [get_ports {query_valid query_data* query_last}]
set_input_delay {*}$outside -min 0 [get_ports {query_valid query_data* query_last}]
set_output_delay {*}$outside -max 470 [get_ports query_ready]
set_output_delay {*}$outside -min 0 [get_ports query_ready]

# ingress, south under each bank
set_input_delay {*}$outside -max 600 [get_ports {kv*_valid kv*_data*}]
set_input_delay {*}$outside -min 0 [get_ports {kv*_valid kv*_data*}]
set_output_delay {*}$outside -max 600 [get_ports kv*_ready]
set_output_delay {*}$outside -min 0 [get_ports kv*_ready]

# attention output, west
set_output_delay {*}$outside -max 530 [get_ports {out_valid out_data* out_last}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_data* out_last}]
set_input_delay {*}$outside -max 530 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# eviction list, north
set_output_delay {*}$outside -max 450 [get_ports evict_*]
set_output_delay {*}$outside -min 0 [get_ports evict_*]

# AXI4-Lite slave on axi_clk, north
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$outside_axi -max 1060 $axi_inputs
set_input_delay {*}$outside_axi -min 0 $axi_inputs
set_output_delay {*}$outside_axi -max 1060 $axi_outputs
set_output_delay {*}$outside_axi -min 0 $axi_outputs

# scan chain ends, east. The stitch gives axi_clk the last chain, so its ends are timed on axi_clk.
set scan_last [expr {[llength [get_ports scan_in*]] - 1}]
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < $scan_last} {incr chain} {
  lappend scan_inputs "scan_in\[$chain\]"
  lappend scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 706 [get_ports $scan_inputs]
set_input_delay {*}$outside -min 0 [get_ports $scan_inputs]
set_output_delay {*}$outside -max 706 [get_ports $scan_outputs]
set_output_delay {*}$outside -min 0 [get_ports $scan_outputs]
set_input_delay {*}$outside_axi -max 706 [get_ports "scan_in\[$scan_last\]"]
set_input_delay {*}$outside_axi -min 0 [get_ports "scan_in\[$scan_last\]"]
set_output_delay {*}$outside_axi -max 706 [get_ports "scan_out\[$scan_last\]"]
set_output_delay {*}$outside_axi -min 0 [get_ports "scan_out\[$scan_last\]"]

# With scan_en held low every scan flop captures D, so nothing on a scan input reaches a register
# and a scan output carries no functional data. Their setup is judged in shift mode; hold stays.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
