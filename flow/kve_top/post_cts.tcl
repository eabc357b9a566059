# The query SRAM on the nearest leaf of its clock's register tree. With the partitions on the same
# clock, the tree builder names the register tree after the clock net with _regs.
set block [ord::get_db_block]
foreach {iterm net_name} $::macro_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "clkbuf_leaf_*_$net_name" $name] && ![string match "clkbuf_leaf_*_${net_name}_regs" $name]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no leaf buffer of $net_name for [[$iterm getInst] getName]"
  }
  set leaf_net [[$nearest findITerm Y] getNet]
  $iterm connect $leaf_net
  puts [format "macro clock pin %s/%s on %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$leaf_net getName] [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]]
}
estimate_parasitics -placement

# port delays follow the tree from here
set ::clock_tree_built 1
read_sdc $::env(KVE_FLOW_SDC)
report_clock_latency -include_internal_latency
# Registers that the tree reaches through long repeated wires are clocked up to 230 ps after the
# rest (see the top's run record), and the hold repair of their port and scan paths needs more
# buffers than the resizer's default share of a fifth of the instances.
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose
