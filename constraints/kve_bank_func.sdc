source /opt/signoff/sdc.tcl

# core clock, gated at the top
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM views exist only at the typical corner, so their own delays carry 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# functional mode: scan enable held low, so that only capture paths are timed
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# reset from the top's pipeline
set_input_delay {*}$outside -max 706 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# query broadcast and round control, west in and east out
set_input_delay {*}$outside -max 706 [get_ports {qb_in_* ctl_in_*}]
set_input_delay {*}$outside -min 0 [get_ports {qb_in_* ctl_in_*}]
set_output_delay {*}$outside -max 706 [get_ports {qb_out_* ctl_out_*}]
set_output_delay {*}$outside -min 0 [get_ports {qb_out_* ctl_out_*}]

# results to merge and status to the top, north
set_output_delay {*}$outside -max 706 [get_ports {res_* sts_*}]
set_output_delay {*}$outside -min 0 [get_ports {res_* sts_*}]

# normalization values from merge, north
set_input_delay {*}$outside -max 706 [get_ports nrm_*]
set_input_delay {*}$outside -min 0 [get_ports nrm_*]

# ingress, south
set_input_delay {*}$outside -max 650 [get_ports {kv_valid kv_data*}]
set_input_delay {*}$outside -min 0 [get_ports {kv_valid kv_data*}]
set_output_delay {*}$outside -max 650 [get_ports kv_ready]
set_output_delay {*}$outside -min 0 [get_ports kv_ready]

# scan chain ends, east
set_input_delay {*}$outside -max 706 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 706 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# With scan_en held low every scan flop captures D, so nothing on a scan input reaches a register
# and a scan output carries no functional data. Their setup is judged in shift mode; hold stays.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
