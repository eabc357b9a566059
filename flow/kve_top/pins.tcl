source $::env(KVE_ROOT)/flow/scripts/pin_util.tcl

proc span {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [format "%.3f-%.3f" [expr {[$box xMin] / double($::dbu)}] [expr {[$box xMax] / double($::dbu)}]]
}

# query in the upper and attention output in the lower half of the west edge
set_io_pin_constraint -pin_names [port_names {query_*}] -region left:[expr {$::die_height * 0.5}]-$::die_height
set_io_pin_constraint -pin_names [port_names {out_*}] -region left:0-[expr {$::die_height * 0.5}]

# ingress of each bank at the south edge under that bank
foreach bank {0 1 2 3} {
  set_io_pin_constraint -pin_names [port_names "kv${bank}_*"] -region bottom:[span u_bank$bank]
}

# clocks, resets and the eviction list at the north edge above merge, AXI4-Lite above its registers
set merge_span [span u_merge]
set_io_pin_constraint -pin_names [port_names {clk rst_n axi_clk axi_rst_n evict_*}] -region top:$merge_span
set_io_pin_constraint -pin_names [port_names {s_axi_*}] -region top:[lindex [split $merge_span -] 1]-$::die_width

# scan at the east edge
set_io_pin_constraint -pin_names [port_names {scan_*}] -region right:*
