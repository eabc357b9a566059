# Hand-off views of a routed partition at one corner (KVE_CORNER), in a session of its own so that
# the Liberty view carries only that corner's delays, and its LEF once.
set level $::env(KVE_LEVEL)
set corner $::env(KVE_CORNER)
set build [expr {[info exists ::env(KVE_BUILD)] ? $::env(KVE_BUILD) : "$::env(KVE_ROOT)/build/flow"}]
set results $build/$level/results

read_db $results/6_final.odb
source $::env(KVE_ROOT)/flow/scripts/libraries.tcl
read_sdc $results/views.sdc
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

set_clock_latency -source 0 [all_clocks]
# The clock reaches the clk pin with the top's transition, which the partition's tree adds to every
# arc; without it bank's clock-to-output arcs read 19.4 ps short of flat timing on top run 12.
source $::env(KVE_ROOT)/flow/scripts/clock_budget.tcl
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set_input_transition [dict get $::kve_partition_clock_transition $corner] [get_ports [get_full_name $source]]
  }
}
write_timing_model -library_name ${level}_$corner $results/${level}_$corner.lib

# transition at the cells behind clk, which the top's flat clock check holds its own to
set transition 0.0
foreach pin [get_pins -of_objects [get_nets clk]] {
  if {[get_property $pin direction] eq "input"} {
    set transition [expr {max($transition, [get_property $pin slew_max])}]
  }
}
set file [open $results/${level}_${corner}_clock.txt w]
puts $file [format "clk %.1f" $transition]
close $file
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
