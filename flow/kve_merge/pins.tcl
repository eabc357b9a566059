source $::env(KVE_ROOT)/flow/scripts/pin_util.tcl

# bank streams at the south edge in bank order, the normalization return in the middle
set_io_pin_constraint -pin_names [port_names {res0_*}] -region bottom:0-[expr {$::die_width * 0.2}]
set_io_pin_constraint -pin_names [port_names {res1_*}] -region bottom:[expr {$::die_width * 0.2}]-[expr {$::die_width * 0.4}]
set_io_pin_constraint -pin_names [port_names {nrm_* clk rst_n}] -region bottom:[expr {$::die_width * 0.4}]-[expr {$::die_width * 0.6}]
set_io_pin_constraint -pin_names [port_names {res2_*}] -region bottom:[expr {$::die_width * 0.6}]-[expr {$::die_width * 0.8}]
set_io_pin_constraint -pin_names [port_names {res3_*}] -region bottom:[expr {$::die_width * 0.8}]-$::die_width

# configuration, status and the output stream at the west edge, toward the front end
set_io_pin_constraint -pin_names [port_names {cfg_* sts_* out_*}] -region left:*

# eviction list at the north edge, scan at the east edge
set_io_pin_constraint -pin_names [port_names {evict_*}] -region top:*
set_io_pin_constraint -pin_names [port_names {scan_*}] -region right:*
