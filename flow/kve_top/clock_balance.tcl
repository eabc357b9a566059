# Leaf balancing of the top's register trees after the tree builder. Its H-tree reached the
# registers beside the ports (ingress registers in the channel under the banks, the eviction list
# outputs and the AXI4-Lite response registers above merge) through branches that start on the far
# side of the die, up to 240 ps after the rest. Each leaf buffer that is late moves to the branch of
# the same tree that brings its registers closest to the target, and each leaf that is early gets
# delay buffers at its input. Walks stop at any cell that is not a buffer, so that no register
# leaves its clock gate.

proc balance_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_pins [string map {[ \[ ] \]} $name]]
}

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc balance_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# mean arrival of the register and SRAM clock pins that a leaf buffer drives, or -1 for a buffer
# that drives anything else
proc balance_leaf_arrival {leaf} {
  set sum 0.0
  set count 0
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[balance_is_buffer [$iterm getInst]] || [string match kve_* [$master getName]]} {
      return -1
    }
    set sum [expr {$sum + [get_property [balance_pin $iterm] arrival_max_rise]}]
    incr count
  }
  return [expr {$count ? $sum / $count : -1}]
}

proc balance_leaves {clock} {
  set leaves {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set driver [balance_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver ne "NULL" && [balance_is_buffer [$driver getInst]]} {
      lappend leaves [$driver getInst]
    }
  }
  return [lsort -unique $leaves]
}

proc balance_median {clock} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match kve_* $master] && ![string match fake* $master]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# nets above a leaf, nearest first, through buffers only
proc balance_ancestors {leaf} {
  set nets {}
  set inst $leaf
  while {1} {
    set net [[$inst findITerm A] getNet]
    lappend nets $net
    set driver [balance_driver $net]
    if {$driver eq "NULL" || ![balance_is_buffer [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
  }
  return $nets
}

proc balance_remove_unloaded {} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![balance_is_buffer $inst]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        puts "balance: [$inst getName] drives nothing and is removed"
        set output_name [$output getName]
        delete_instance [get_cells [string map {[ \[ ] \]} [$inst getName]]]
        delete_net [get_nets [string map {[ \[ ] \]} $output_name]]
        set removed 1
      }
    }
  }
}

# The free spot nearest to a share of the way along a wire, outside the macros and their keep-out.
# A spot off the shortest route counts its detour twice, so that a wire across a bank finds the
# channel beside it.
proc top_clock_spot {from to share} {
  set block [ord::get_db_block]
  set step [$block getDbUnitsPerMicron]
  set margin [expr {3 * $step}]
  set reach [expr {20 * $step}]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set aim_x [expr {$x0 + $share * ($x1 - $x0)}]
  set aim_y [expr {$y0 + $share * ($y1 - $y0)}]
  set best [list [expr {round($aim_x)}] [expr {round($aim_y)}]]
  set best_score {}
  set left [expr {max(min($x0, $x1) - $reach, [$core xMin] + $margin)}]
  set right [expr {min(max($x0, $x1) + $reach, [$core xMax] - $margin)}]
  set bottom [expr {max(min($y0, $y1) - $reach, [$core yMin] + $margin)}]
  set top [expr {min(max($y0, $y1) + $reach, [$core yMax] - $margin)}]
  for {set x $left} {$x <= $right} {incr x $step} {
    for {set y $bottom} {$y <= $top} {incr y $step} {
      set free 1
      foreach box $boxes {
        lassign $box box_left box_bottom box_right box_top
        if {$x > $box_left && $x < $box_right && $y > $box_bottom && $y < $box_top} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      set first [expr {abs($x - $x0) + abs($y - $y0)}]
      set second [expr {abs($x - $x1) + abs($y - $y1)}]
      set score [expr {2 * ($first + $second - $length) + abs($first - $share * $length)
        + 0.1 * hypot($x - $aim_x, $y - $aim_y)}]
      if {$best_score eq {} || $score < $best_score} {
        set best_score $score
        set best [list $x $y]
      }
    }
  }
  return $best
}

# Repeaters between a moved leaf and its branch buffer, as the ECO stage places them after routing
# on any clock wire with more than 150 ps of slew: a wire longer than 150 um is cut into equal
# parts. Without them here, run 17 chose branches by the slow edge of the uncut wire, and the ECO's
# repeaters then brought those leaves up to 65 ps before the target.
proc balance_repeat {branch leaf} {
  set block [ord::get_db_block]
  set span [expr {150.0 * [$block getDbUnitsPerMicron]}]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set from [$branch getLocation]
  set to [$leaf getLocation]
  set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  set parts [expr {int(ceil($length / $span))}]
  set repeaters {}
  set input [$leaf findITerm A]
  for {set part [expr {$parts - 1}]} {$part >= 1} {incr part -1} {
    set name [$leaf getName]_repeater_$part
    set repeater [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$repeater findITerm A] connect [$input getNet]
    [$repeater findITerm Y] connect $output
    $input disconnect
    $input connect $output
    $repeater setLocation {*}[top_clock_spot $from $to [expr {double($part) / $parts}]]
    $repeater setPlacementStatus PLACED
    set input [$repeater findITerm A]
    lappend repeaters $repeater
  }
  return $repeaters
}

proc balance_unrepeat {leaf branch_net repeaters} {
  set input [$leaf findITerm A]
  $input disconnect
  $input connect $branch_net
  foreach repeater $repeaters {
    set output [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $output
  }
}

proc balance_clock {clock target late early} {
  # Late leaves onto earlier branches of the same tree, each through a buffer of its own beside the
  # branch's driver, so that the branch sees one more input and not the long wire.
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  set late_leaves {}
  foreach leaf [balance_leaves $clock] {
    set arrival [balance_leaf_arrival $leaf]
    if {$arrival > $target + $late} {
      lappend late_leaves [list $arrival $leaf]
    }
  }
  foreach entry [lsort -real -decreasing -index 0 $late_leaves] {
    lassign $entry arrival leaf
    set ancestors [balance_ancestors $leaf]
    set input [$leaf findITerm A]
    set original [$input getNet]
    set name [$leaf getName]_branch
    set branch [odb::dbInst_create $block $master $name]
    set branch_net [odb::dbNet_create $block ${name}_net]
    $branch_net setSigType CLOCK
    [$branch findITerm Y] connect $branch_net
    $input disconnect
    $input connect $branch_net
    set best_net $original
    set best_error [expr {abs($arrival - $target)}]
    foreach net [lrange $ancestors 1 end] {
      set driver [balance_driver $net]
      lassign [[$driver getInst] getLocation] x y
      $branch setLocation $x $y
      $branch setPlacementStatus PLACED
      [$branch findITerm A] disconnect
      [$branch findITerm A] connect $net
      set repeaters [balance_repeat $branch $leaf]
      estimate_parasitics -placement
      set trial [balance_leaf_arrival $leaf]
      balance_unrepeat $leaf $branch_net $repeaters
      if {abs($trial - $target) < $best_error} {
        set best_net $net
        set best_error [expr {abs($trial - $target)}]
      }
      if {$trial < $target - $early} {
        break
      }
    }
    if {$best_net eq $original} {
      $input disconnect
      $input connect $original
      delete_instance [get_cells [string map {[ \[ ] \]} $name]]
      delete_net [get_nets [string map {[ \[ ] \]} ${name}_net]]
      puts [format "balance: %s at %.1f ps, no earlier branch serves better" [$leaf getName] $arrival]
      continue
    }
    lassign [[[balance_driver $best_net] getInst] getLocation] x y
    $branch setLocation $x $y
    [$branch findITerm A] disconnect
    [$branch findITerm A] connect $best_net
    set repeaters [balance_repeat $branch $leaf]
    estimate_parasitics -placement
    puts [format "balance: %s from %.1f to %.1f ps from %s, %d repeaters" [$leaf getName] $arrival \
      [balance_leaf_arrival $leaf] [$best_net getName] [llength $repeaters]]
  }
  balance_remove_unloaded
  estimate_parasitics -placement

  # delay at the input of early leaves
  foreach leaf [balance_leaves $clock] {
    set arrival [balance_leaf_arrival $leaf]
    if {$arrival < 0 || $arrival >= $target - $early} {
      continue
    }
    set location [$leaf getLocation]
    set count 0
    while {[balance_leaf_arrival $leaf] < $target - $early / 2 && $count < 12} {
      set input [$leaf findITerm A]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$input getNet] getName] \
        -load_pins [list [balance_pin $input]] \
        -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
        -buffer_name [$leaf getName]_delay_$count
      incr count
      estimate_parasitics -placement
    }
    puts [format "balance: %s from %.1f to %.1f ps with %d delay buffers" [$leaf getName] $arrival \
      [balance_leaf_arrival $leaf] $count]
  }
}

# mean of the partition's internal clock latency, from its view at the corner in use
proc balance_internal_latency {master} {
  set view [open $::env(KVE_ROOT)/build/flow/$master/results/${master}_slow.lib]
  set text [read $view]
  close $view
  set clock_pin [string range $text [string first {pin("clk")} $text] end]
  regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $clock_pin -> low
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $clock_pin -> high
  return [expr {($low + $high) / 2.0}]
}

# clock pins of the partitions with the mean arrival of their registers
proc balance_partition_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match kve_* $master]} {
      set iterm [$inst findITerm clk]
      set arrival [expr {[get_property [balance_pin $iterm] arrival_max_rise] + [balance_internal_latency $master]}]
      lappend pins [list $iterm $arrival]
    }
  }
  return $pins
}

# Delay buffers at one input until a measure reaches a floor. A buffer adds about 25 ps, so the
# last one stays only if it lands nearer the floor than the measure without it: run 18's first
# tree stage took the register tree 23 ps past its floor with its second buffer.
proc balance_delay {iterm measure floor limit} {
  lassign [[$iterm getInst] getLocation] x y
  set count 0
  set before [{*}$measure]
  while {$before < $floor && $count < $limit} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$iterm getNet] getName] \
      -load_pins [list [balance_pin $iterm]] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name [[$iterm getInst] getName]_delay_$count
    incr count
    estimate_parasitics -placement
    set after [{*}$measure]
    if {$after - $floor > $floor - $before} {
      set buffer [[balance_driver [$iterm getNet]] getInst]
      set output [$iterm getNet]
      $iterm disconnect
      $iterm connect [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      estimate_parasitics -placement
      incr count -1
      break
    }
    set before $after
  }
  return $count
}

proc balance_partition_arrival {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  return [expr {[get_property [balance_pin $iterm] arrival_max_rise] + [balance_internal_latency $master]}]
}
