# Clock leaf splitting on a routed database, for the ECO stage. A leaf buffer whose sinks lie
# spread over a long wire gives its farthest register clock pins a slow edge. The sinks of each such
# leaf are cut into two clusters by the position of their pins; the leaf keeps the cluster nearest
# to it, and a new buffer of the same cell, driven from the leaf's own input net and placed at the
# centroid of the other cluster, takes that one. The new sinks thus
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

# pin shape center, since a macro's clock pin lies far from its instance's center
proc eco_clock_center {iterm} {
  set box [$iterm getBBox]
  if {[$box dx] == 0 && [$box dy] == 0} {
    set box [[$iterm getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# two position clusters (k-means from the two sinks farthest apart), so that a macro's clock pins
# stay with the registers beside them
proc eco_clock_two_clusters {sinks} {
  set points {}
  foreach iterm $sinks {
    lappend points [concat [eco_clock_center $iterm] [list $iterm]]
  }
  set seed_a [lindex $points 0]
  set seed_b [lindex $points 0]
  set widest -1
  foreach p $points {
    foreach q $points {
      set d [expr {abs([lindex $p 0] - [lindex $q 0]) + abs([lindex $p 1] - [lindex $q 1])}]
      if {$d > $widest} {
        set widest $d
        set seed_a $p
        set seed_b $q
      }
    }
  }
  set centers [list [lrange $seed_a 0 1] [lrange $seed_b 0 1]]
  set groups {}
  for {set round 0} {$round < 20} {incr round} {
    set groups [list {} {}]
    foreach p $points {
      set best 0
      set best_d {}
      for {set k 0} {$k < 2} {incr k} {
        lassign [lindex $centers $k] cx cy
        set d [expr {hypot([lindex $p 0] - $cx, [lindex $p 1] - $cy)}]
        if {$best_d eq {} || $d < $best_d} {
          set best $k
          set best_d $d
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $p]]
    }
    set moved 0
    for {set k 0} {$k < 2} {incr k} {
      set group [lindex $groups $k]
      if {[llength $group] == 0} {
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach p $group {
        incr sum_x [lindex $p 0]
        incr sum_y [lindex $p 1]
      }
      set center [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      if {$center ne [lindex $centers $k]} {
        set moved 1
        lset centers $k $center
      }
    }
    if {!$moved} {
      break
    }
  }
  return [list $groups $centers]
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
    # two clusters of sinks by position; the one whose center lies farther from the leaf moves
    lassign [eco_clock_two_clusters $sinks] groups centers
    if {[llength [lindex $groups 0]] == 0 || [llength [lindex $groups 1]] == 0} {
      puts "eco clock: [$leaf getName] has its sinks in one place and is left as it is"
      continue
    }
    lassign [eco_clock_center [$leaf findITerm Y]] leaf_x leaf_y
    set far 0
    set best -1
    for {set k 0} {$k < 2} {incr k} {
      lassign [lindex $centers $k] cx cy
      set distance [expr {abs($cx - $leaf_x) + abs($cy - $leaf_y)}]
      if {$distance > $best} {
        set best $distance
        set far $k
      }
    }
    set far_group {}
    foreach p [lindex $groups $far] {
      lappend far_group [list 0 [lindex $p 2]]
    }
    set far_center [lindex $centers $far]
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
