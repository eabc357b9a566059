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

