# Timing view of a placed partition at one corner (KVE_CORNER), in a session of its own so that
# the view carries only that corner's delays, and its LEF once. The constraints are the placed
# design's without set_driving_cell, which write_timing_model would count into every arc.
set level $::env(KVE_LEVEL)
set corner $::env(KVE_CORNER)
set results $::env(KVE_ROOT)/build/flow/$level/results

read_db $results/3_place.odb
source $::env(KVE_ROOT)/flow/scripts/libraries.tcl
read_sdc $results/abstract.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $results/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
