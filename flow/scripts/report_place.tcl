# functional mode, estimated parasitics, ideal clocks
set level $::env(KVE_LEVEL)
set corner $::env(KVE_CORNER)
set results $::env(KVE_ROOT)/build/flow/$level/results
set reports $::env(KVE_ROOT)/build/flow/$level/reports

read_db $results/3_place.odb
source $::env(KVE_ROOT)/flow/scripts/libraries.tcl
read_sdc $::env(KVE_ROOT)/constraints/${level}_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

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

set out [open $reports/place_$corner.txt w]
puts $out "level $level, corner $corner, functional mode, placement, estimated parasitics, ideal clocks"
puts $out [format "setup_wns_ps %.1f" [expr {min(0, [worst_slack -max])}]]
puts $out [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $out [format "hold_wns_ps %.1f" [expr {min(0, [worst_slack -min])}]]
puts $out [format "hold_tns_ps %.1f" [total_negative_slack -min]]
puts $out "cells $cells"
puts $out [format "cell_area_um2 %.1f" $cell_area]
puts $out [format "slvt_pct %.1f" [expr {100.0 * $slvt / max(1, $cells)}]]
close $out

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {slew cap fanout} -digits 1 > $reports/place_${corner}_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_${corner}_hold_paths.txt
puts [exec cat $reports/place_$corner.txt]
