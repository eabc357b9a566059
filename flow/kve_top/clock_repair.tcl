# Clock repairs of the top's ECO rounds on a routed database: the first round (flow/kve_top/eco.tcl)
# after its tree changes, and the second (flow/kve_top/eco_timing.tcl) after its own. New and
# changed nets read parasitics from their placement (est::set_parasitics_src placement, clock wires
# on M5), which the caller sets.

proc top_clock_update {nets} {
  foreach net $nets {
    est::estimate_parasitic_net [get_nets [$net getName]]
  }
  sta::delays_invalid
}

proc top_clock_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc top_clock_is_register_pin {iterm} {
  return [expr {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]
    && [get_property [eco_clock_pin $iterm] is_register_clock]}]
}

# mean arrival of the register clock pins that a buffer drives, or -1 for none
proc top_clock_sink_arrival {inst} {
  set sum 0.0
  set count 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[top_clock_is_register_pin $iterm]} {
      set sum [expr {$sum + [get_property [eco_clock_pin $iterm] arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : -1}]
}

# a buffer in front of input pins, on a net of its own
proc top_clock_insert {loads master location name} {
  set block [ord::get_db_block]
  set net [[lindex $loads 0] getNet]
  set buffer [odb::dbInst_create $block $master $name]
  if {$buffer eq "NULL"} {
    error "eco clock: an instance named $name exists already"
  }
  # a net named as its driver gives a netlist that Yosys rejects
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  top_clock_update [list $net $output]
  return $buffer
}

# Clock wires whose load pin on a clock buffer reads more than max_slew ps at the slow corner are cut
# by repeaters (BUFx12f) into parts of at most span_um; the repeaters are named with the tag.
proc top_clock_repeat_long {max_slew span_um tag} {
  set block [ord::get_db_block]
  set span [expr {$span_um * [$block getDbUnitsPerMicron]}]
  set repeater [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set loads {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [top_clock_is_buffer [$iterm getInst]]
          && [get_property [eco_clock_pin $iterm] slew_max] > $max_slew} {
        lappend loads $iterm
      }
    }
  }
  set repeated 0
  foreach load $loads {
    set slew [get_property [eco_clock_pin $load] slew_max]
    set arrival [top_clock_sink_arrival [$load getInst]]
    set name [[$load getInst] getName]
    set end $load
    for {set count 0} {$count < 4} {incr count} {
      # a wire that a port drives has no driver to cut it from
      set driver [eco_clock_driver [$end getNet]]
      if {$driver eq "NULL"} {
        break
      }
      set from [eco_clock_center $driver]
      set to [eco_clock_center $end]
      set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
      set parts [expr {int(ceil($length / double($span)))}]
      if {$parts < 2} {
        break
      }
      set spot [top_clock_spot $from $to [expr {($parts - 1) / double($parts)}]]
      set buffer [top_clock_insert [list $end] $repeater $spot ${name}_${tag}_repeater_$count]
      set end [$buffer findITerm A]
      incr repeated
    }
    puts [format "eco clock: %s %d repeaters, input slew %.1f ps, %.1f before, first repeater %.1f, registers at %.1f ps, %.1f before" \
      $name $count [get_property [eco_clock_pin $load] slew_max] $slew [get_property [eco_clock_pin $end] slew_max] \
      [top_clock_sink_arrival [$load getInst]] $arrival]
  }
  puts "eco clock: $repeated repeaters on long clock wires"
  return $repeated
}

# The register clock pins of a clock buffer's net that read more than max_slew ps at the slow
# corner get a buffer of their own: several a BUFx12 at their centroid, a lone one a BUFx12f at
# share of the way from the driver to it. The buffers are named with the tag.
proc top_clock_near_registers {max_slew share tag} {
  set block [ord::get_db_block]
  set repeater [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set leaf_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set regrouped 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [eco_clock_driver $net]
    if {$driver eq "NULL" || ![top_clock_is_buffer [$driver getInst]]} {
      continue
    }
    set registers {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[top_clock_is_register_pin $iterm]} {
        lappend registers $iterm
        set worst [expr {max($worst, [get_property [eco_clock_pin $iterm] slew_max])}]
      }
    }
    if {$worst <= $max_slew} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $registers {
      lassign [eco_clock_center $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set center [list [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]]
    if {[llength $registers] == 1} {
      set spot [top_clock_spot [eco_clock_center $driver] $center $share]
      set buffer [top_clock_insert $registers $repeater $spot [[$driver getInst] getName]_${tag}_repeater]
    } else {
      set buffer [top_clock_insert $registers $leaf_buffer $center [[$driver getInst] getName]_${tag}_near]
    }
    set after 0.0
    foreach iterm $registers {
      set after [expr {max($after, [get_property [eco_clock_pin $iterm] slew_max])}]
    }
    incr regrouped
    puts [format "eco clock: %s takes %d registers of %s, clock pin slew %.1f ps, %.1f before" \
      [$buffer getName] [llength $registers] [[$driver getInst] getName] $after $worst]
  }
  puts "eco clock: $regrouped leaves get a buffer beside their registers"
  return $regrouped
}
