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

# Resets and the eviction list at the north edge above merge, AXI4-Lite above its registers. The
# clk pin stands on the die's center line above the clock root, so that its feed crosses merge
# straight on M7. In run 7 the router took the feed round merge on M4 (399 um, 148 ps, 466 ps slew).
# axi_clk enters above its own registers.
set merge_span [span u_merge]
set merge_right [lindex [split $merge_span -] 1]
set center [expr {$::die_width / 2}]
set_io_pin_constraint -pin_names clk -region top:[expr {$center - 1.0}]-[expr {$center + 1.0}]
set_io_pin_constraint -pin_names [port_names {rst_n axi_rst_n evict_*}] -region top:$merge_span
set_io_pin_constraint -pin_names [port_names {axi_clk s_axi_*}] -region top:$merge_right-$::die_width

# scan at the east edge
set_io_pin_constraint -pin_names [port_names {scan_*}] -region right:*
