source $::env(KVE_ROOT)/flow/scripts/pin_util.tcl

# The query broadcast enters at the west edge and leaves at the east edge on the same tracks, so
# that it runs straight through the channel to the next bank.
set west [port_names {qb_in_* ctl_in_*}]
set east {}
foreach name $west {
  lappend east [string map {_in_ _out_} $name]
}
set tracks [expr {[llength $west] * 4}]
set first [expr {round(($::die_height / 2) / 0.048) - $tracks / 2}]
place_side_pins $west west $first 4
place_side_pins $east east $first 4

# scan at the east edge below the broadcast
set_io_pin_constraint -pin_names [port_names {scan_*}] -region right:[expr {$::die_height * 0.1}]-[expr {$::die_height * 0.3}]

# merge links, status, clock and reset at the north edge
set_io_pin_constraint -pin_names [port_names {clk rst_n res_* nrm_* sts_*}] -region top:*

# ingress at the south edge between the key and value columns
set_io_pin_constraint -pin_names [port_names {kv_*}] -region bottom:[expr {$::die_width * 0.25}]-[expr {$::die_width * 0.75}]
