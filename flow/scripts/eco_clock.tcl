# Clock leaf splitting on a routed database, for the ECO stage. A leaf buffer whose sinks lie
# spread over a long wire gives its farthest register clock pins a slow edge. Each such leaf keeps
# the half of its sinks nearest to it, and a new buffer of the same cell, driven from the leaf's
# own input net and placed at the centroid of the other half, takes that half. The new sinks thus
# stay one buffer below the same branch, and reach it over a shorter wire.

proc eco_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco_clock_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_pins [string map {[ \[ ] \]} $name]]
}

proc eco_clock_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the leaf buffers whose register clock pins see more than max_slew_ps at the slowest corner read
proc eco_clock_slow_leaves {max_slew_ps} {
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $max_slew_ps} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [eco_clock_driver $net]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [$driver getInst]
    }
  }
  return [lsort -unique $leaves]
}

proc eco_clock_split_leaves {max_slew_ps} {
  set block [ord::get_db_block]
  set split 0
  foreach leaf [eco_clock_slow_leaves $max_slew_ps] {
    set input_net [[$leaf findITerm A] getNet]
    set output_net [[$leaf findITerm Y] getNet]
    set sinks {}
    foreach iterm [$output_net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] < 2} {
      puts "eco clock: [$leaf getName] drives one sink and is left as it is"
      continue
    }
    # order the sinks along the axis over which they spread most, and cut the row in half
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [eco_clock_center $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set xs_sorted [lsort -integer $xs]
    set ys_sorted [lsort -integer $ys]
    set axis [expr {[lindex $xs_sorted end] - [lindex $xs_sorted 0] >= [lindex $ys_sorted end] - [lindex $ys_sorted 0] ? 0 : 1}]
    set keyed {}
    foreach iterm $sinks {
      lappend keyed [list [lindex [eco_clock_center $iterm] $axis] $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set groups [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]]
    # the half whose centroid lies farther from the leaf moves
    lassign [eco_clock_center [$leaf findITerm Y]] leaf_x leaf_y
    set best -1
    set far_group {}
    set far_center {}
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        lassign [eco_clock_center [lindex $entry 1]] x y
        incr sum_x $x
        incr sum_y $y
      }
      set cx [expr {$sum_x / [llength $group]}]
      set cy [expr {$sum_y / [llength $group]}]
      set distance [expr {abs($cx - $leaf_x) + abs($cy - $leaf_y)}]
      if {$distance > $best} {
        set best $distance
        set far_group $group
        set far_center [list $cx $cy]
      }
    }
    set before 0.0
    foreach entry $far_group {
      set before [expr {max($before, [get_property [eco_clock_pin [lindex $entry 1]] slew_max])}]
    }
    set name [$leaf getName]_split
    set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
    # a net named as its driver gives a netlist that Yosys rejects
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    foreach entry $far_group {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [lindex $far_center 0] [lindex $far_center 1]
    $buffer setPlacementStatus PLACED
    incr split
    puts [format "eco clock: %s keeps %d sinks, %s takes %d at %.1f um %.1f um (worst slew %.1f ps before)" \
      [$leaf getName] [expr {[llength $sinks] - [llength $far_group]}] $name [llength $far_group] \
      [expr {[lindex $far_center 0] / 1000.0}] [expr {[lindex $far_center 1] / 1000.0}] $before]
  }
  puts "eco clock: $split leaves split"
  return $split
}
