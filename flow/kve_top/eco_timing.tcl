# The top's own edits in the second ECO round (sourced by flow/scripts/eco_timing.tcl), on
# parasitics extracted from the first round's route.
source $::env(KVE_ROOT)/flow/scripts/eco_clock.tcl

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

