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

# A partition blocks M1 to M6 up to its edge, and M7 runs upright over it. On top run 18 the router
# took the M7 track 14 nm inside bank 2's east edge and dropped a via to M6 there, whose M6 pad
# reaches 27 nm either side of the track: a short with the partition's M6 blockage, 7 um from the
# nearest pin and so outside the ECO stage's keep-outs beside pins, that detailed routing kept
# through every iteration and again after the ECO stage routed the net once more. A strip of M7
# blockage 30 nm either side of every east and west edge of a partition keeps the tracks within
# reach of the edge free. Like those keep-outs, a strip stops 0.1 um short of supply wires and vias,
# which the router cannot move; an edge under an M7 strap gets none, since the strap holds the
# same tracks.
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set block [ord::get_db_block]
set margin [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
set strips 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set blocked 0
  foreach obstruction [$master getObstructions] {
    if {[$obstruction getTechLayer] eq $m6} {
      set blocked 1
    }
  }
  if {!$blocked} {
    continue
  }
  set box [$inst getBBox]
  foreach x [list [$box xMin] [$box xMax]] {
    set x1 [expr {$x - 30}]
    set x2 [expr {$x + 30}]
    set spans [list [list [$box yMin] [$box yMax]]]
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {([$shape isVia] || [$shape getTechLayer] eq $m7) && [$shape xMax] > $x1 - $margin
              && [$shape xMin] < $x2 + $margin} {
            set cut {}
            foreach span $spans {
              lassign $span low high
              set cut_low [expr {[$shape yMin] - $margin}]
              set cut_high [expr {[$shape yMax] + $margin}]
              if {$cut_high <= $low || $cut_low >= $high} {
                lappend cut $span
                continue
              }
              if {$cut_low > $low} {
                lappend cut [list $low $cut_low]
              }
              if {$cut_high < $high} {
                lappend cut [list $cut_high $high]
              }
            }
            set spans $cut
          }
        }
      }
    }
    if {![llength $spans]} {
      puts "edge strip: [$inst getName] at x [expr {$x / 1000.0}] um lies under a strap, none added"
    }
    foreach span $spans {
      lassign $span low high
      if {$high - $low >= $margin} {
        odb::dbObstruction_create $block $m7 $x1 $low $x2 $high
        incr strips
      }
    }
  }
}
puts "edge strip: $strips strips of M7 blockage at partition edges"
