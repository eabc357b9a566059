# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final report
# (PSM-0021). The values are the kit's extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The clock trunk at its fastest threshold, the top's last edit before its final database is
# written. The three feed buffers from the clk port to the point where the register tree and the
# partition clock gates part (clk_feed_*, flow/kve_top/pre_cts.tcl) carry the clock of every register
# of the clk domain, so their delay counts into every insertion and cancels out of every path
# inside the domain, and the port budgets follow the tree. As SLVT cells of the same size, footprint
# and pins they change no wire. In flat analysis of top run 14 at the slow corner they took 15.3 ps
# off every register's arrival: insertion 606.2 to 590.9 ps, against the specification's 595 ps.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clk_feed_* [$inst getName]]} {
    replace_cell [$inst getName] BUFx12f_ASAP7_75t_SL
    incr swapped
  }
}
if {$swapped != 3} {
  error "$swapped clock feed buffers clk_feed_* found, not 3"
}
puts "final: $swapped clock feed buffers swapped to BUFx12f_ASAP7_75t_SL"

# Port registers of clk whose clock comes late. The tree's balancing after the tree stage
# (flow/kve_top/clock_balance.tcl) hangs some leaves on a branch buffer of their own, and on run 17
# two of them stood 100 um from it at the west edge, beside the query ports: the query beat
# registers that they clock arrived 68.7 ps after the mean of the port registers at the slow
# corner in sign-off, against its limit of 5% of the period (58.8 ps), and 74.9 ps in this
# session. Each port register whose clock arrives more than 50 ps after that mean here has its
# leaf buffer and the two buffers above it, where they are LVT or RVT, swapped to SLVT cells of the
# same size, footprint and pins, which change no wire. On run 17 that swapped the three leaves of
# the query beat registers and the tree node above their branches: 52.1 ps after the mean, with the
# worst setup and hold slack unchanged (a session on the final database and its parasitics).
# The parasitics are those that the second ECO round's threshold-voltage step extracted from the
# same wires (swaps and fill change none). Extracting here instead changed the wires of the
# database that this stage then writes: run 17b, extracted in this hook, signed off with 11,559
# M2 minimum-area and 15,886 V1 enclosure markers and two wires missing from its GDS, where run 17
# had none.
set port_clock_spef $::env(OBJECTS_DIR)/5_6_eco_vt.spef
if {![file exists $port_clock_spef]} {
  error "no parasitics of the routed top at $port_clock_spef"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $port_clock_spef
}

source $::env(KVE_ROOT)/flow/kve_top/port_clock.tcl

set port_pins [port_clock_pins clk]
if {[llength $port_pins] == 0} {
  error "no port register of clk found"
}
lassign [port_clock_spread $port_pins] mean spread
set swaps [dict create]
foreach pin $port_pins {
  if {[get_property $pin arrival_max_rise] <= $mean + 50.0} {
    continue
  }
  set inst [port_clock_driver $pin]
  for {set level 0} {$level < 3 && $inst ne "NULL"} {incr level} {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      break
    }
    if {[regexp {_ASAP7_75t_[LR]$} $master]} {
      dict set swaps [$inst getName] [regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL]
    }
    set inst [port_clock_driver [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"]]
  }
}
dict for {name master} $swaps {
  replace_cell $name $master
}
lassign [port_clock_spread $port_pins] mean_after spread_after
puts [format "final: %d port registers of clk, latest %.1f ps after their mean; %d clock buffers swapped to SLVT (%s); latest %.1f ps after" \
  [llength $port_pins] $spread [dict size $swaps] [join [dict keys $swaps] ", "] $spread_after]

# Drivers near the slew limit. The second ECO round repairs slew before its route, and its route
# can lengthen a net: run 19b signed off with one pin over the limit at the slow corner, place6748
# (a BUFx3 at the RVT threshold) at 323.3 ps against 320 ps, where run 19's sign-off had none. A
# standard cell whose output reads more than 97% of the limit here, on the same parasitics, is
# swapped to the SLVT cell of the same size, footprint and pins, which changes no wire.
set slew_limit 320.0
set slew_swaps {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || ![regexp {_ASAP7_75t_[LR]$} $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [string map {[ \[ ] \]} "[$inst getName]/[[$iterm getMTerm] getName]"]]
    if {[get_property $pin slew_max] > 0.97 * $slew_limit} {
      lappend slew_swaps [list [$inst getName] $master [get_property $pin slew_max]]
    }
  }
}
foreach swap $slew_swaps {
  lassign $swap name master slew
  replace_cell $name [regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL]
  puts [format "final: %s (%s) output slew %.1f ps at the slow corner, swapped to SLVT: %.1f ps" $name $master $slew \
    [get_property [get_pins -of_objects [get_cells [string map {[ \[ ] \]} $name]] -filter "direction==output"] slew_max]]
}
puts "final: [llength $slew_swaps] drivers over 97% of the slew limit swapped to SLVT"
