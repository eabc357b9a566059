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
write_timing_model -library_name ${level}_$corner $results/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
