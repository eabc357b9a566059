source $::env(KVE_ROOT)/flow/scripts/eco_clock.tcl
source $::env(KVE_ROOT)/flow/kve_top/clock_balance.tcl
source $::env(KVE_ROOT)/flow/kve_top/clock_repair.tcl

# New and changed nets get parasitics from their placement, with clock wires on M5 as in the tree
# stage, and every other net keeps its extracted ones. The stage sets no source, which leaves a new
# net without wire, and estimate_parasitics would replace the extracted parasitics of every net, so
# the source is set alone.
set_wire_rc -clock -layer M5
est::set_parasitics_src placement

# registers on paths from the inputs or to the outputs through the top's own logic
proc top_clock_port_registers {} {
  set block [ord::get_db_block]
  set registers {}
  foreach pin [all_registers -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![[$inst getMaster] isBlock]} {
      dict set registers [$inst getName] 1
    }
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set found {}
  foreach direction {input output} {
    set seen {}
    set queue {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      # scan_en is held in both sign-off modes, and scan_in reaches only the first flop of a chain
      if {[string tolower [$bterm getIoType]] ne $direction || $name in $clock_ports
          || $name eq "scan_en" || [string match scan_in* $name]} {
        continue
      }
      lappend queue [$bterm getNet]
    }
    while {[llength $queue]} {
      set net [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {($direction eq "input" && ![$iterm isInputSignal])
            || ($direction eq "output" && ![$iterm isOutputSignal]) || [[$inst getMaster] isBlock]} {
          continue
        }
        if {[dict exists $registers [$inst getName]]} {
          dict set found [$inst getName] 1
          continue
        }
        foreach next [$inst getITerms] {
          if {($direction eq "input" && [$next isOutputSignal])
              || ($direction eq "output" && [$next isInputSignal])} {
            lappend queue [$next getNet]
          }
        }
      }
    }
  }
  return $found
}

# mean arrival of a clock's registers
proc top_clock_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# earliest and latest port register of a leaf
proc top_clock_range {leaf ports} {
  set low {}
  set high {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [dict exists $ports [[$iterm getInst] getName]]} {
      set arrival [get_property [eco_clock_pin $iterm] arrival_max_rise]
      if {$low eq {} || $arrival < $low} {
        set low $arrival
      }
      if {$high eq {} || $arrival > $high} {
        set high $arrival
      }
    }
  }
  return [list $low $high]
}

proc top_clock_port_leaves {clock ports} {
  set leaves {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[dict exists $ports [[$iterm getInst] getName]]} {
      set driver [eco_clock_driver [$iterm getNet]]
      if {$driver ne "NULL" && [top_clock_is_buffer [$driver getInst]]} {
        dict set leaves [[$driver getInst] getName] [$driver getInst]
      }
    }
  }
  return [dict values $leaves]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Partition pins on M4 sit on the east and west edges, 84 nm deep. In run 12 the detailed router
# left an M6 shape 43 nm inside merge's obstruction beside out_data[178], and in run 13 beside
# out_valid, where the same shape also met the end of a VDD strap. Such a shape is the landing of a
# via from an M7 wire at the partition's edge, which is free to run there because M7 crosses the
# partitions, or of a via from M5 next to the pin. The router kept each through every later
# iteration and a second route of the net. Beside each such pin, from 1 um below it to 1 um above
# it, M6 is therefore obstructed for 0.3 um outside the edge and M7 for 0.4 um on either side of
# it. The pin is still reached on M4. The obstructions stop 0.1 um short of supply wires and vias,
# since the router cannot move those. Strips on M5 and M6 along whole edges before global routing
# were tried first and left 490 violations against supply shapes and on M5.
set keepout_margin [expr {round(0.1 * $dbu)}]
set keepout_reach [expr {round(1.0 * $dbu)}]
set keepout_layers [dict create M6 [list [expr {round(0.3 * $dbu)}] 0] M7 [list [expr {round(0.4 * $dbu)}] [expr {round(0.4 * $dbu)}]]]

# spans left after taking out one interval
proc eco_keepout_cut {spans low high} {
  set left {}
  foreach span $spans {
    lassign $span y0 y1
    if {$high <= $y0 || $low >= $y1} {
      lappend left $span
      continue
    }
    if {$low > $y0} {
      lappend left [list $y0 $low]
    }
    if {$high < $y1} {
      lappend left [list $high $y1]
    }
  }
  return $left
}

set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {kve_bank kve_merge}} {
    set box [$inst getBBox]
    lappend edges [$box xMin] [$box xMax]
  }
}
set near [expr {round(0.6 * $dbu)}]
set supplies {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set layer via
      } else {
        set layer [[$shape getTechLayer] getName]
        if {![dict exists $keepout_layers $layer]} {
          continue
        }
      }
      foreach edge $edges {
        if {[$shape xMin] < $edge + $near && [$shape xMax] > $edge - $near} {
          lappend supplies [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          break
        }
      }
    }
  }
}

set keepouts 0
set skipped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {kve_bank kve_merge}} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set on_m4 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "M4"} {
          set on_m4 1
        }
      }
    }
    set pin [$iterm getBBox]
    if {!$on_m4} {
      continue
    } elseif {[$pin xMin] == [$box xMin]} {
      set edge [$box xMin]
      set outward -1
    } elseif {[$pin xMax] == [$box xMax]} {
      set edge [$box xMax]
      set outward 1
    } else {
      continue
    }
    dict for {layer_name extent} $keepout_layers {
      lassign $extent outside inside
      set x0 [expr {min($edge + $outward * $outside, $edge - $outward * $inside)}]
      set x1 [expr {max($edge + $outward * $outside, $edge - $outward * $inside)}]
      # supply shapes cut a keep-out across the layer's direction: M6 straps in y, M7 straps in x
      set horizontal [expr {[[[ord::get_db_tech] findLayer $layer_name] getDirection] eq "HORIZONTAL"}]
      set y0 [expr {[$pin yMin] - $keepout_reach}]
      set y1 [expr {[$pin yMax] + $keepout_reach}]
      set spans [list [expr {$horizontal ? [list $y0 $y1] : [list $x0 $x1]}]]
      foreach supply $supplies {
        lassign $supply layer sx0 sy0 sx1 sy1
        if {($layer eq $layer_name || $layer eq "via") && $sx0 < $x1 + $keepout_margin && $sx1 > $x0 - $keepout_margin
            && $sy0 < $y1 + $keepout_margin && $sy1 > $y0 - $keepout_margin} {
          if {$horizontal} {
            set spans [eco_keepout_cut $spans [expr {$sy0 - $keepout_margin}] [expr {$sy1 + $keepout_margin}]]
          } else {
            set spans [eco_keepout_cut $spans [expr {$sx0 - $keepout_margin}] [expr {$sx1 + $keepout_margin}]]
          }
        }
      }
      if {![llength $spans]} {
        incr skipped
      }
      foreach span $spans {
        lassign $span low high
        if {$high - $low < $keepout_margin} {
          continue
        }
        if {$horizontal} {
          odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] $x0 $low $x1 $high
        } else {
          odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] $low $y0 $high $y1
        }
        incr keepouts
      }
    }
  }
}
puts "eco keep-out: $keepouts M6 and M7 obstructions beside partition pins, $skipped pin sides without one for supply shapes"

# Global routing may take a net upright on M7 in the column of gcells that holds a partition's east
# or west edge and turn it onto M6 in that column; M6 is free only on the column's outer part. On
# top runs 18 and 19 the ECO's route of u_bank2/scan_en placed that via on an M7 track over bank 2,
# 14 nm and then, with the strips at the edges (flow/kve_top/pre_global_route.tcl), 128 nm inside
# its east edge, 7 um from the nearest pin: a short with the bank's M6 blockage that the router kept
# through every iteration and a second route of the net. The main route of run 19 took the same
# net along the edge on M3 outside the bank. M7 is therefore blocked over the partition's part of
# each edge column, 474 nm or less, so that a net turning there takes a track outside the
# partition. Over-the-block routes keep every other M7 track. The blockage stops 0.1 um short of
# supply wires and vias.
proc eco_rectangle_cut {rectangles hole} {
  lassign $hole hx0 hy0 hx1 hy1
  set left {}
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    if {$hx1 <= $x0 || $hx0 >= $x1 || $hy1 <= $y0 || $hy0 >= $y1} {
      lappend left $rectangle
      continue
    }
    if {$hx0 > $x0} {
      lappend left [list $x0 $y0 $hx0 $y1]
    }
    if {$hx1 < $x1} {
      lappend left [list $hx1 $y0 $x1 $y1]
    }
    set cx0 [expr {max($x0, $hx0)}]
    set cx1 [expr {min($x1, $hx1)}]
    if {$hy0 > $y0} {
      lappend left [list $cx0 $y0 $cx1 $hy0]
    }
    if {$hy1 < $y1} {
      lappend left [list $cx0 $hy1 $cx1 $y1]
    }
  }
  return $left
}

set grid_x [[$block getGCellGrid] getGridX]
set m7 [[ord::get_db_tech] findLayer M7]
set m7_width [$m7 getWidth]
set edge_supplies {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] eq $m7} {
        lappend edge_supplies [list [expr {[$shape xMin] - $keepout_margin}] [expr {[$shape yMin] - $keepout_margin}] \
          [expr {[$shape xMax] + $keepout_margin}] [expr {[$shape yMax] + $keepout_margin}]]
      }
    }
  }
}
set column_blocks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {kve_bank kve_merge}} {
    continue
  }
  set box [$inst getBBox]
  set west_inner [$box xMax]
  set east_inner [$box xMin]
  foreach x $grid_x {
    if {$x >= [$box xMin] && $x < $west_inner} {
      set west_inner $x
    }
    if {$x <= [$box xMax] && $x > $east_inner} {
      set east_inner $x
    }
  }
  foreach span [list [list [$box xMin] $west_inner] [list $east_inner [$box xMax]]] {
    lassign $span x0 x1
    if {$x1 - $x0 < $m7_width} {
      continue
    }
    set rectangles [list [list $x0 [$box yMin] $x1 [$box yMax]]]
    foreach supply $edge_supplies {
      set rectangles [eco_rectangle_cut $rectangles $supply]
    }
    foreach rectangle $rectangles {
      lassign $rectangle rx0 ry0 rx1 ry1
      if {$rx1 - $rx0 >= $m7_width && $ry1 - $ry0 >= $m7_width} {
        odb::dbObstruction_create $block $m7 $rx0 $ry0 $rx1 $ry1
        incr column_blocks
      }
    }
  }
}
puts "eco edge columns: $column_blocks M7 obstructions over partitions' edge gcell columns"

# Partition clock pins slower than the transition that the partitions' timing views were written
# with get a buffer beside them, on SLVT as the rest of the partition tree. In run 12 the gates of banks 2 and 3 stood 58 and 96 um from their
# partition's clk pin, which read 125 and 150 ps at the slow corner, and bank 0's pin 59 ps.
source $::env(KVE_ROOT)/flow/scripts/clock_budget.tcl
set clock_budget [dict get $::kve_partition_clock_transition slow]
set partition_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set buffered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {kve_bank kve_merge}} {
    continue
  }
  set iterm [$inst findITerm clk]
  set slew [get_property [eco_clock_pin $iterm] slew_max]
  if {$slew <= $clock_budget} {
    continue
  }
  set driver [eco_clock_driver [$iterm getNet]]
  set spot [top_clock_spot [eco_clock_center $driver] [eco_clock_center $iterm] 1.0]
  set buffer [top_clock_insert [list $iterm] $partition_buffer $spot [$inst getName]_eco_clock]
  incr buffered
  puts [format "eco clock: %s clk pin %.1f ps, %.1f before, against the views' %.1f ps; buffer input %.1f ps" \
    [$inst getName] [get_property [eco_clock_pin $iterm] slew_max] $slew $clock_budget \
    [get_property [eco_clock_pin [$buffer findITerm A]] slew_max]]
}
puts "eco clock: $buffered partition clock pins buffered"

# Long clock wires get repeaters. In run 12 the leaves that the tree stage moved onto earlier
# branches hang on wires of 130 to 350 um, with 87 to 284 ps at their inputs at the slow corner, and
# run 11 read 428 ps at sign-off on one of them. Every signal net is routed again after this stage,
# so each wire above 150 ps is cut into parts of at most 150 um, which read 130 ps at most in run 12.
top_clock_repeat_long 150.0 150.0 eco

# Registers far from their leaf get a buffer beside them. The axi_clk leaves stand above merge, 40
# to 60 um from their registers, whose clock pins read 72 to 123 ps at the slow corner in run 12,
# and 149 ps at the typical corner in run 11 against a limit of 60 ps. The slow corner reads 1 to
# 3 ps above the typical one, and the leaves of the clk tree stay under 33 ps. A lone register's
# buffer stands halfway along its wire.
top_clock_near_registers 45.0 0.5 eco

# Early port registers get delay buffers at their leaf's input. The limit is 5% of the period from
# the mean at every corner, 58.8 ps for clk, and run 11 missed it by 22 ps at the slow corner with
# the ingress registers under the banks. Arrivals here are late ones, 5% above the midpoint that
# the limit reads. A late leaf is only reported, because a late leaf of run 12 fed from further up
# the tree loaded the shared net there and made the other leaves on it late instead.
set window 30.0
set target 10.0
set delay_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ports [top_clock_port_registers]
foreach clock {clk axi_clk} {
  foreach leaf [top_clock_port_leaves $clock $ports] {
    set mean [top_clock_mean $clock]
    lassign [top_clock_range $leaf $ports] low high
    if {$low >= $mean - $window} {
      continue
    }
    set count 0
    while {$low < $mean - $target && $count < 8} {
      top_clock_insert [list [$leaf findITerm A]] $delay_buffer [$leaf getLocation] [$leaf getName]_eco_delay_$count
      incr count
      lassign [top_clock_range $leaf $ports] low high
    }
    puts [format "eco clock: %s %d delay buffers, port registers %.1f to %.1f ps from the mean" \
      [$leaf getName] $count [expr {$low - $mean}] [expr {$high - $mean}]]
  }

  set mean [top_clock_mean $clock]
  foreach leaf [top_clock_port_leaves $clock $ports] {
    lassign [top_clock_range $leaf $ports] low high
    if {$low < $mean - $window || $high > $mean + $window} {
      puts [format "eco clock: %s port registers %.1f to %.1f ps from the mean" \
        [$leaf getName] [expr {$low - $mean}] [expr {$high - $mean}]]
    }
  }
}
