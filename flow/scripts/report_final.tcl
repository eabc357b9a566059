# functional mode, extracted parasitics, propagated clocks, one corner a session
set level $::env(KVE_LEVEL)
set corner $::env(KVE_CORNER)
set build [expr {[info exists ::env(KVE_BUILD)] ? $::env(KVE_BUILD) : "$::env(KVE_ROOT)/build/flow"}]
set results $build/$level/results
set reports $build/$level/reports

read_db $results/6_final.odb
source $::env(KVE_ROOT)/flow/scripts/libraries.tcl
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(KVE_ROOT)/constraints/${level}_func.sdc

set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

set out [open $reports/final_$corner.txt w]
puts $out "level $level, corner $corner, functional mode, extracted parasitics, propagated clocks"
puts $out [format "setup_wns_ps %.1f" [expr {min(0, [worst_slack -max])}]]
puts $out [format "setup_worst_slack_ps %.1f" [worst_slack -max]]
puts $out [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $out [format "hold_wns_ps %.1f" [expr {min(0, [worst_slack -min])}]]
puts $out [format "hold_worst_slack_ps %.1f" [worst_slack -min]]
puts $out [format "hold_tns_ps %.1f" [total_negative_slack -min]]
puts $out "cells $cells"
puts $out [format "cell_area_um2 %.1f" $cell_area]
puts $out [format "slvt_pct %.1f" [expr {100.0 * $slvt / max(1, $cells)}]]
puts $out "max_slew_violations [sta::max_slew_violation_count]"
puts $out "max_capacitance_violations [sta::max_capacitance_violation_count]"
close $out

report_check_types -max_slew -max_capacitance -violators > $reports/final_${corner}_electrical.txt
report_clock_skew > $reports/final_${corner}_skew.txt
report_clock_latency -include_internal_latency >> $reports/final_${corner}_skew.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {slew cap fanout} -digits 1 > $reports/final_${corner}_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/final_${corner}_hold_paths.txt
puts [exec cat $reports/final_$corner.txt]
