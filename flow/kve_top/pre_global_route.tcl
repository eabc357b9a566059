# Repair at global routing buffers long wires along their routes, some of which cross a bank, and
# the legalizer's default search (500 sites, 100 rows: 27 um each way) found no site for two such
# buffers over the middle of a bank (DPL-0036 in the first run of the clock plan with reachable
# bank clock pins). Every legalization in this stage may move a cell far enough to leave a bank:
# 80 um across (half a bank is 68 um) and 100 um up or down (half a bank is 92 um).
if {[info commands ::kve_detailed_placement_base] eq ""} {
  rename ::detailed_placement ::kve_detailed_placement_base
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement {80 100}
    }
    puts "detailed_placement $args"
    ::kve_detailed_placement_base {*}$args
  }
}

# Global routing gives its top layer about half of its tracks, and none over a hardened block: with
# M7 on top, a single net from north of merge to south of it crossed merge on M3 over 133 gcells of
# no capacity, and with M8 or M9 as the top layer the same net went over merge on M7 (the probe is
# in runs/top_channel.rst). Links that could not cross merge crowded M6 in the channel under it.
# M8 is therefore given to global routing with no capacity, so that it carries nothing and M7 gets
# its tracks; post_global_route.tcl sets M7 as the top layer again for detailed routing, which
# reads its layers from the database.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8 -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
set_global_routing_layer_adjustment M8 1.0

# Partition pins on M4 sit on the partition's east and west edges, 84 nm deep. In run 12 the
# detailed router reached merge's out_data[178] by a via stack 132 nm west of the edge and left an
# M6 stub 43 nm inside merge's obstruction, a short that it kept through 64 iterations and a second
# route of the net. A strip 0.3 um wide on M5 and M6 along each such edge, over the span of its
# pins, keeps the vias that lead to these pins far enough from the edge for their stubs; the pins
# are still reached on M4 across the strip. M5 loses six tracks beside each edge.
proc kve_edge_strips {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {round(0.3 * $dbu)}]
  set overhang [expr {round(0.5 * $dbu)}]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set spans [dict create]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set on_m4 0
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "M4"} {
            set on_m4 1
          }
        }
      }
      if {!$on_m4 || [$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin xMin] == [$box xMin]} {
        set edge west
      } elseif {[$pin xMax] == [$box xMax]} {
        set edge east
      } else {
        continue
      }
      if {[dict exists $spans $edge]} {
        lassign [dict get $spans $edge] low high
        dict set spans $edge [list [expr {min($low, [$pin yMin])}] [expr {max($high, [$pin yMax])}]]
      } else {
        dict set spans $edge [list [$pin yMin] [$pin yMax]]
      }
    }
    dict for {edge span} $spans {
      lassign $span low high
      set low [expr {max($low - $overhang, [$box yMin])}]
      set high [expr {min($high + $overhang, [$box yMax])}]
      if {$edge eq "west"} {
        set x0 [expr {[$box xMin] - $width}]
        set x1 [$box xMin]
      } else {
        set x0 [$box xMax]
        set x1 [expr {[$box xMax] + $width}]
      }
      foreach layer {M5 M6} {
        odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $low $x1 $high
        incr count
      }
      puts [format "edge strip: %s %s edge, %.3f to %.3f um" [$inst getName] $edge \
        [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
    }
  }
  puts "edge strip: $count obstructions"
}
kve_edge_strips
