# Timing views and LEF of a placed partition at one corner (KVE_CORNER), with estimated
# parasitics. CI writes them when no routed views exist, so that the top's early check can time
# the paths through the partitions.
set level $::env(KVE_LEVEL)
set corner $::env(KVE_CORNER)
set build [expr {[info exists ::env(KVE_BUILD)] ? $::env(KVE_BUILD) : "$::env(KVE_ROOT)/build/flow"}]
set results $build/$level/results

read_db $results/3_place.odb
source $::env(KVE_ROOT)/flow/scripts/libraries.tcl
read_sdc $results/placed_views.sdc

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $results/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
