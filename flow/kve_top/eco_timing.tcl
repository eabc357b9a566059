# The top's own edits in the second ECO round (sourced by flow/scripts/eco_timing.tcl), on
# parasitics extracted from the first round's route.
source $::env(KVE_ROOT)/flow/scripts/eco_clock.tcl
source $::env(KVE_ROOT)/flow/kve_top/clock_balance.tcl
source $::env(KVE_ROOT)/flow/kve_top/clock_repair.tcl
source $::env(KVE_ROOT)/flow/kve_top/port_buffers.tcl

# The tree stage's delay buffers ahead of the partition clock gates were named inside their gate's
# module (u_gate_bank0/u_gate_bank0/u_icg_delay_07516). OpenROAD finds no pin of such an instance
# when it reads a SPEF, so the nets around them kept no wires in any session that read one: 13
# drivers were partly annotated, and on run 13c the clock reached u_bank0/clk 24 ps earlier at the
# fast corner than flat timing, which reads the netlist, had it. Each takes its own name in its
# gate's module, and the layout is extracted again.
set renamed 0
foreach inst [$block getInsts] {
  if {[regexp {^([^/]+)/\1/(.*)$} [$inst getName] -> scope local]} {
    $inst rename $scope/$local
    incr renamed
  }
}
puts "eco timing: $renamed clock gate delay buffers renamed"
report_slack renamed

# New and changed nets get parasitics from their placement, with clock wires on M5, as in the first
# round (flow/kve_top/eco.tcl); every other net keeps its extracted ones.
set_wire_rc -clock -layer M5
est::set_parasitics_src placement

# Slew and capacitance. The first round repaired them on the parasitics of the route before it, and
# its own route lengthened some nets: run 13c signed off with 6 pins over the 320 ps limit at the
# slow corner, worst 369.1 ps on ctl_keys[134] (an INVx2 driving 39 fF of wire to bank 0's pin
# 150 um away) and 357.2 ps behind u_query/wire12472 (a BUFx2 driving 29 fF over 160 um).
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose

# A net that an input port drives has no driver inside the die for repair_design to size or buffer:
# in run 20 it left the 122 um wire from scan_in[100] to its buffer, whose input read 330 ps at the
# slow corner at sign-off against 320 ps. Each input port whose loads read more than the repair's
# target at the slow corner (320 ps less the slew margin) gets its lone buffer moved beside its pin,
# or a buffer there for all its loads, and repair_design runs again for the buffer's own wire. OpenROAD's
# estimate of a single net stops with a segmentation fault in this session until repair_design has
# run once, so both steps follow a first repair_design.
set port_target [expr {320.0 * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
set slow_ports {}
foreach bterm [port_buffer_inputs] {
  set worst 0.0
  foreach iterm [port_buffer_loads $bterm] {
    set worst [expr {max($worst, [get_property [eco_clock_pin $iterm] slew_max])}]
  }
  if {$worst > $port_target} {
    puts [format "eco timing: port %s reaches its loads with %.1f ps at the slow corner, %.1f um away" \
      [$bterm getName] $worst [port_buffer_reach $bterm]]
    lappend slow_ports $bterm
  }
}
set port_mended [port_buffer_mend $slow_ports 0.0 eco2]
foreach inst $port_mended {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      est::estimate_parasitic_net [get_nets [string map {[ \[ ] \]} [[$iterm getNet] getName]]]
    }
  }
}
sta::delays_invalid
foreach bterm $slow_ports {
  set worst 0.0
  foreach iterm [port_buffer_loads $bterm] {
    set worst [expr {max($worst, [get_property [eco_clock_pin $iterm] slew_max])}]
  }
  puts [format "eco timing: port %s now reaches its loads with %.1f ps" [$bterm getName] $worst]
}
puts [format "eco timing: %d input ports over %.1f ps at their loads, %d buffers moved or added" \
  [llength $slow_ports] $port_target [llength $port_mended]]

# A signal wire that the first round's route made slow gets a repeater halfway along it; repair_design
# judges a wire by its placement estimate. In run 21 the first version of this
# round left wire2824 (a BUFx12f) driving 152 um to u_axi/place7384, 344 ps at the slow corner in
# the final report against 320 ps, and its twin place7386 334 ps; the placement estimate had them
# under the target. The slews here are read on the first round's extracted parasitics.
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set slow_nets {}
foreach net [$block getNets] {
  # a partition's output is driven inside the partition, where sign-off reads the layout flat
  set driver [eco_clock_driver $net]
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || $driver eq "NULL"
      || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set worst 0.0
  set far ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [get_property [eco_clock_pin $iterm] slew_max]
      if {$slew > $worst} {
        set worst $slew
        set far $iterm
      }
    }
  }
  if {$worst > $port_target} {
    lappend slow_nets [list $net $far $worst]
  }
}
set wire_repeaters 0
foreach entry $slow_nets {
  lassign $entry net far worst
  set driver [eco_clock_driver $net]
  set name "[[$driver getInst] getName]_eco2_wire_$wire_repeaters"
  set spot [top_clock_spot [eco_clock_center $driver] [eco_clock_center $far] 0.5]
  set repeater [odb::dbInst_create $block $repeater_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  if {$repeater eq "NULL" || $output eq "NULL"} {
    error "eco timing: an instance or net named $name exists already"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $output
  $repeater setLocation {*}$spot
  $repeater setPlacementStatus PLACED
  foreach changed [list $net $output] {
    est::estimate_parasitic_net [get_nets [string map {[ \[ ] \]} [$changed getName]]]
  }
  sta::delays_invalid
  incr wire_repeaters
  puts [format "eco timing: %s repeats %s to %s, %.1f ps at the slow corner before, %.1f ps after" \
    $name [$net getName] [[$far getInst] getName] $worst [get_property [eco_clock_pin $far] slew_max]]
}
puts "eco timing: $wire_repeaters slow signal wires repeated"
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose

# A buffer that drives a single register whose clock pin is slower than 45 ps at the slow corner
# moves beside that register, and the legalizer places it. The first round put such repeaters
# halfway along the wire: in run 13c wire7506_eco_repeater stood 68 um from u_ingress1/valid_seen,
# whose clock pin read 65.7 ps at the slow corner and 62.3 ps at the typical one at sign-off,
# against the limit of 60 ps there. The buffer's input wire grows by as much, on the strong driver
# before it (a BUFx12f, whose input slew read 22.8 ps).
set register_slew 45.0
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [eco_clock_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set pin [eco_clock_pin $load]
  if {[[[$load getInst] getMaster] isBlock] || ![get_property $pin is_register_clock]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew <= $register_slew} {
    continue
  }
  set buffer [$driver getInst]
  set input_net [[$buffer findITerm A] getNet]
  $buffer setLocation {*}[[$load getInst] getLocation]
  est::estimate_parasitic_net [get_nets [$input_net getName]]
  est::estimate_parasitic_net [get_nets [$net getName]]
  sta::delays_invalid
  incr moved
  puts [format "eco timing: %s moves beside %s, clock pin slew %.1f ps, %.1f before; its input %.1f ps" \
    [$buffer getName] [[$load getInst] getName] [get_property $pin slew_max] $slew \
    [get_property [eco_clock_pin [$buffer findITerm A]] slew_max]]
}
puts "eco timing: $moved clock buffers moved beside their register"

# A leaf buffer of clk's register tree whose registers arrive on average more than 65 ps after the
# mean of the port registers takes its clock from the register tree buffer whose output arrival, with 10 ps and 0.1 ps for
# each um of new wire to the leaf, and the leaf's own delay to its registers, comes nearest that
# mean; a buffer that then drives nothing is removed. On run 19 u_ingress0/valid_seen, beside bank
# 0's ingress ports, hung with u_gating/wake[0] on a repeater at the end of a chain of 330 um down
# the west edge from the channel under merge: 105 ps after the mean, and 618.0 ps of flat insertion
# at wake[0] against the specification's 595 ps. A first form of this step gave valid_seen a
# buffer of its own, estimated at 20 ps and 0.3 ps a um; routed, that buffer and its 282 um of wire
# took 51.5 ps, about 0.11 ps a um after 20 ps, and valid_seen came 51 ps before the mean. The
# threshold lies past the sign-off's spread limit for port registers (5% of the period, 58.8 ps)
# and short of the flat insertion limit, 595 ps without derates, about 70 ps after the mean with
# them; on run 19 it takes that one leaf, and four leaves of u_round/qb_data at 55 to 61 ps stay.
source $::env(KVE_ROOT)/flow/kve_top/port_clock.tcl
set port_pins [port_clock_pins clk]
lassign [port_clock_spread $port_pins] port_mean port_spread
set tree_buffers {}
foreach inst [$block getInsts] {
  if {![balance_is_buffer $inst] || [[$inst findITerm Y] getNet] eq "NULL"
      || [[[$inst findITerm Y] getNet] getSigType] ne "CLOCK"} {
    continue
  }
  # through buffers alone up to the clk port, so that no register leaves its clock gate
  set top [lindex [balance_ancestors $inst] end]
  if {[balance_driver $top] eq "NULL" && [llength [$top getBTerms]] == 1
      && [[lindex [$top getBTerms] 0] getName] eq "clk"} {
    lappend tree_buffers $inst
  }
}
set rehung 0
foreach leaf $tree_buffers {
  set arrival [balance_leaf_arrival $leaf]
  if {$arrival < 0 || $arrival <= $port_mean + 65.0} {
    continue
  }
  set input [$leaf findITerm A]
  set own [expr {$arrival - [get_property [eco_clock_pin $input] arrival_max_rise]}]
  lassign [$leaf getLocation] x1 y1
  set best ""
  set best_error {}
  foreach source $tree_buffers {
    if {$source eq $leaf || [[$source findITerm Y] getNet] eq [$input getNet]
        || [balance_leaf_arrival $source] >= 0} {
      continue
    }
    lassign [$source getLocation] x0 y0
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
    if {$distance > 300.0} {
      continue
    }
    set estimate [expr {[get_property [eco_clock_pin [$source findITerm Y]] arrival_max_rise] + 10.0
      + 0.1 * $distance + $own}]
    set error [expr {abs($estimate - $port_mean)}]
    if {$best_error eq {} || $error < $best_error} {
      set best $source
      set best_error $error
      set best_estimate $estimate
    }
  }
  if {$best eq ""} {
    puts [format "eco timing: leaf %s registers %.1f ps after the mean, no tree buffer within 300 um" \
      [$leaf getName] [expr {$arrival - $port_mean}]]
    continue
  }
  set old_net [$input getNet]
  set source_net [[$best findITerm Y] getNet]
  $input disconnect
  $input connect $source_net
  foreach net [list $old_net $source_net] {
    est::estimate_parasitic_net [get_nets [string map {[ \[ ] \]} [$net getName]]]
  }
  sta::delays_invalid
  incr rehung
  puts [format "eco timing: leaf %s registers %.1f ps after the mean of %.1f ps, now %.1f ps from %s (estimate %.1f ps)" \
    [$leaf getName] [expr {$arrival - $port_mean}] $port_mean \
    [expr {[balance_leaf_arrival $leaf] - $port_mean}] [$best getName] [expr {$best_estimate - $port_mean}]]
}
balance_remove_unloaded
puts "eco timing: $rehung late leaves of clk take their clock nearer the root"

# The clock wires that this round moved or loaded get the first round's clock repairs again: a
# clock wire whose buffer input reads over 150 ps at the slow corner is cut into parts of at most
# 150 um, and the registers whose clock pins read over 45 ps get a buffer of their own, a lone one
# beside it, as the step above moves a lone register's buffer. In run 20 this round's moves left
# u_ingress0/valid_seen with 93.9 ps at its clock pin at the typical corner at sign-off, against
# the limit of 60 ps; the slow corner reads a few ps above the typical one on the clock pins.
top_clock_repeat_long 150.0 150.0 eco2
top_clock_near_registers 45.0 1.0 eco2

# Registers of one clock buffer that lie apart still hang on one long wire from a buffer at their
# centroid: in run 21 the first version of this round gave u_ingress0/valid_seen and a second
# register such a buffer, whose placement estimate read 54.8 ps at the slow corner and the routed
# layout 104.8 ps. Where a buffer's register clock pins read over 45 ps or lie more than 60 um from
# it, its registers are cut into two clusters by position: the buffer moves to the centroid of one,
# and a buffer of the same cell, fed from the same net, stands at the centroid of the other, so the
# registers stay at the same depth of the tree. Three passes at most.
set split_reach 60.0
set dbu [$block getDbUnitsPerMicron]
for {set pass 1} {$pass <= 3} {incr pass} {
  set splits 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [eco_clock_driver $net]
    if {$driver eq "NULL" || ![top_clock_is_buffer [$driver getInst]]} {
      continue
    }
    set registers {}
    set others 0
    set worst 0.0
    set reach 0.0
    lassign [eco_clock_center $driver] dx dy
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {![top_clock_is_register_pin $iterm]} {
        incr others
        continue
      }
      lappend registers $iterm
      set worst [expr {max($worst, [get_property [eco_clock_pin $iterm] slew_max])}]
      lassign [eco_clock_center $iterm] x y
      set reach [expr {max($reach, (abs($x - $dx) + abs($y - $dy)) / double($dbu))}]
    }
    if {$others > 0 || [llength $registers] < 2 || ($worst <= $register_slew && $reach <= $split_reach)} {
      continue
    }
    lassign [eco_clock_two_clusters $registers] groups centers
    if {[llength [lindex $groups 0]] == 0 || [llength [lindex $groups 1]] == 0} {
      continue
    }
    set leaf [$driver getInst]
    set input_net [[$leaf findITerm A] getNet]
    set name [$leaf getName]_eco2_split
    set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
    set output [odb::dbNet_create $block ${name}_net]
    if {$buffer eq "NULL" || $output eq "NULL"} {
      error "eco timing: an instance or net named $name exists already"
    }
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output
    foreach point [lindex $groups 1] {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $output
    }
    $leaf setLocation {*}[lindex $centers 0]
    $buffer setLocation {*}[lindex $centers 1]
    $buffer setPlacementStatus PLACED
    top_clock_update [list $input_net $net $output]
    set after 0.0
    foreach iterm $registers {
      set after [expr {max($after, [get_property [eco_clock_pin $iterm] slew_max])}]
    }
    incr splits
    puts [format "eco timing: %s and %s split %d registers (%d and %d) that reached %.1f um, clock pin slew %.1f ps, %.1f before" \
      [$leaf getName] $name [llength $registers] [llength [lindex $groups 0]] [llength [lindex $groups 1]] $reach $after $worst]
  }
  puts "eco timing: pass $pass split $splits clock buffers"
  if {$splits == 0} {
    break
  }
}
set over 0
set worst_pin ""
set worst 0.0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $register_slew} {
    incr over
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "eco timing: %d register clock pins over %.1f ps at the slow corner, worst %.1f ps at %s" \
  $over $register_slew $worst $worst_pin]

# A path from an input port to an output port has only what the two ports' budgets leave of its
# period inside the top (232 ps on axi_clk, 1,060 ps each side of 2,352). Each cell of such a path
# with less than 20 ps of setup slack moves to the middle of its two ports, 3 um inside the core,
# and the legalizer places it; the paths are found again after each move until none is left with
# a cell still to move. On run 17 the AXI4-Lite write decode from s_axi_awaddr to s_axi_wready and
# s_axi_awready stood 50 um west of its pins, so its signal crossed that distance twice, and it
# missed setup by 21.4 ps at the slow corner after the first round.
set core [$block getCoreArea]
set port_cells {}
for {set pass 1} {$pass <= 5} {incr pass} {
  set moved_now 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 20 \
                      -slack_max 20] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    if {![$start is_top_level_port] || ![$end is_top_level_port]} {
      continue
    }
    set ends {}
    foreach port [list $start $end] {
      set box [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
      lappend ends [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lassign $ends x0 y0 x1 y1
    set x [expr {min(max(($x0 + $x1) / 2, [$core xMin] + 3000), [$core xMax] - 3000)}]
    set y [expr {min(max(($y0 + $y1) / 2, [$core yMin] + 3000), [$core yMax] - 3000)}]
    set slack [get_property $path_end slack]
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[lsearch -exact $port_cells $inst] >= 0} {
        continue
      }
      lappend port_cells $inst
      incr moved_now
      puts [format "eco timing: %s (%s to %s, %.1f ps) moves from %s to %d %d" [$inst getName] \
        [get_full_name $start] [get_full_name $end] $slack [$inst getLocation] $x $y]
      $inst setLocation $x $y
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          est::estimate_parasitic_net [get_nets [$net getName]]
        }
      }
    }
  }
  sta::delays_invalid
  if {$moved_now == 0} {
    break
  }
}
puts "eco timing: [llength $port_cells] cells of port to port paths moved"

# A path from an input port to a register that misses setup here has its buffers and inverters
# spread evenly along the shortest route from the port to the register: first straight in from the
# port's edge to the register's level, then across to it. A spot that falls on a partition or SRAM
# moves out of it the way the route runs, 1 um past its edge, and the legalizer places the cell.
# The port's own input buffer stays. On run 19 the first round left rst_n to u_ingress0/enable_q
# at -120.2 ps at the slow corner and this round at -55.8 ps: the port stands on the north edge at
# x 377.7 um and the four ingress enables beside the south edge, 291 um lower, but the path's six
# buffers ran east to the channel between banks 2 and 3 and back (about 580 um of wire against a
# route of 441 um), and the register's leaf is 70 ps earlier than the port budget's mean register.
set spread_cells {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set die [$block getDieArea]
proc eco_route_spot {x y dx dy boxes} {
  for {set step 0} {$step < 4} {incr step} {
    set inside ""
    foreach box $boxes {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set inside $box
      }
    }
    if {$inside eq ""} {
      break
    }
    if {$dy < 0} {
      set y [expr {[$inside yMin] - 1000}]
    } elseif {$dy > 0} {
      set y [expr {[$inside yMax] + 1000}]
    } elseif {$dx < 0} {
      set x [expr {[$inside xMin] - 1000}]
    } else {
      set x [expr {[$inside xMax] + 1000}]
    }
  }
  return [list $x $y]
}
foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if {![$start is_top_level_port] || [$end is_top_level_port]} {
    continue
  }
  set box [[lindex [[$block findBTerm [get_full_name $start]] getBPins] 0] getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [[sta::sta_to_db_inst [$end instance]] getLocation] x1 y1
  # the route's corner: straight in from a north or south port first, else from a west or east one
  set upright [expr {min($y0 - [$die yMin], [$die yMax] - $y0) < min($x0 - [$die xMin], [$die xMax] - $x0)}]
  if {$upright} {
    set corner [list $x0 $y1]
  } else {
    set corner [list $x1 $y0]
  }
  lassign $corner xc yc
  set first [expr {abs($xc - $x0) + abs($yc - $y0)}]
  set length [expr {$first + abs($x1 - $xc) + abs($y1 - $yc)}]
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match {BUF*} [[$inst getMaster] getName]] || [string match {INV*} [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  # the port's input buffer stays
  set cells [lrange $cells 1 end]
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    set inst [lindex $cells $index]
    if {[lsearch -exact $spread_cells $inst] >= 0} {
      continue
    }
    set along [expr {$length * ($index + 1) / ($count + 1)}]
    if {$along <= $first} {
      set x [expr {$x0 + ($xc == $x0 ? 0 : ($xc > $x0 ? 1 : -1) * $along)}]
      set y [expr {$y0 + ($yc == $y0 ? 0 : ($yc > $y0 ? 1 : -1) * $along)}]
      set dx [expr {$xc > $x0 ? 1 : ($xc < $x0 ? -1 : 0)}]
      set dy [expr {$yc > $y0 ? 1 : ($yc < $y0 ? -1 : 0)}]
    } else {
      set rest [expr {$along - $first}]
      set x [expr {$xc + ($x1 == $xc ? 0 : ($x1 > $xc ? 1 : -1) * $rest)}]
      set y [expr {$yc + ($y1 == $yc ? 0 : ($y1 > $yc ? 1 : -1) * $rest)}]
      set dx [expr {$x1 > $xc ? 1 : ($x1 < $xc ? -1 : 0)}]
      set dy [expr {$y1 > $yc ? 1 : ($y1 < $yc ? -1 : 0)}]
    }
    lassign [eco_route_spot [expr {round($x)}] [expr {round($y)}] $dx $dy $macro_boxes] x y
    lappend spread_cells $inst
    puts [format "eco timing: %s (%s to %s, %.1f ps) moves from %s to %d %d" [$inst getName] \
      [get_full_name $start] [get_full_name $end] [get_property $path_end slack] [$inst getLocation] $x $y]
    $inst setLocation $x $y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        est::estimate_parasitic_net [get_nets [$net getName]]
      }
    }
  }
}
sta::delays_invalid
puts [format "eco timing: %d cells of input port to register paths spread along their route, setup %.1f ps at the slow corner" \
  [llength $spread_cells] [worst_slack -corner slow -max]]

# Hold at the partitions' inputs is repaired with 6 ps more uncertainty at their clock pins. On run
# 13c flat timing read the path from kv0_data[24] into bank 0's ingress register 8.7 ps worse than
# the bank's fast view did, once both had the same clock wires. The setting stays in this session.
proc partition_input_hold {} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells {u_bank* u_merge}]] {
    if {[get_property $pin direction] eq "input"} {
      set slack [get_property $pin slack_min]
      if {$slack ne "INF"} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}
set before [partition_input_hold]
set_clock_uncertainty -hold 14 [get_pins {u_bank*/clk u_merge/clk}]
puts [format "eco timing: worst hold at the partitions' inputs %.1f ps, %.1f ps with the added margin" \
  $before [partition_input_hold]]

