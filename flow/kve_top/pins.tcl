source $::env(KVE_ROOT)/flow/scripts/pin_util.tcl

proc span {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [format "%.3f-%.3f" [expr {[$box xMin] / double($::dbu)}] [expr {[$box xMax] / double($::dbu)}]]
}

# Query in the upper and attention output in the lower half of the band above the banks, on the
# west edge. Pins beside bank 0 would send both buses down the channel west of it, which also
# carries the broadcast into bank 0.
set band_bottom [expr {[[[[ord::get_db_block] findInst u_merge] getBBox] yMin] / double($::dbu)}]
set band_middle [expr {($band_bottom + $::die_height) / 2}]
set_io_pin_constraint -pin_names [port_names {query_*}] -region left:$band_middle-$::die_height
set_io_pin_constraint -pin_names [port_names {out_*}] -region left:$band_bottom-$band_middle

# ingress of each bank at the south edge under that bank
foreach bank {0 1 2 3} {
  set_io_pin_constraint -pin_names [port_names "kv${bank}_*"] -region bottom:[span u_bank$bank]
}

# Resets and the eviction list at the north edge above merge, AXI4-Lite above its registers, and
# axi_clk above its own registers. The clk pin stands at the north end of the channel west of
# merge. Global routing never crosses a partition on M7, so a feed from the die's center line went
# round merge (437 um, 324 ps at the slow corner in a trial global route) and came 290 ps later
# than the tree builder had assumed. The feed now runs down that channel to the root (pre_cts.tcl).
set merge_span [split [span u_merge] -]
set merge_left [lindex $merge_span 0]
set merge_right [lindex $merge_span 1]
set_io_pin_constraint -pin_names clk -region top:[expr {$merge_left - 8.0}]-[expr {$merge_left - 3.0}]
set_io_pin_constraint -pin_names [port_names {rst_n axi_rst_n evict_*}] -region top:$merge_left-$merge_right
set_io_pin_constraint -pin_names [port_names {axi_clk s_axi_*}] -region top:$merge_right-$::die_width

# scan at the east edge
set_io_pin_constraint -pin_names [port_names {scan_*}] -region right:*
