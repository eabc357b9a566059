# Bank constraints with two faults that the CI checks must report: a delay on a port that the bank
# does not have (qb_in_ready), and the ingress ready (kv_ready) left without an output delay.
create_clock -name clk -period 1176 [get_ports clk]
set_input_delay -clock clk 706 [get_ports {rst_n qb_in_* ctl_in_* nrm_* kv_valid kv_data* scan_en scan_in*}]
set_output_delay -clock clk 706 [get_ports {qb_out_* ctl_out_* res_* sts_* scan_out*}]
set_input_delay -clock clk 706 [get_ports qb_in_ready]
