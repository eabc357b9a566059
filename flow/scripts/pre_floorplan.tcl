source $::env(KVE_ROOT)/flow/scripts/scan_swap.tcl

# flops per clock domain and chains needed at 240 flops a chain
set report [open $::env(REPORTS_DIR)/scan_flops.txt w]
puts $report "clock flops chains"
foreach clock [all_clocks] {
  set flops 0
  foreach cell [all_registers -clock $clock -cells] {
    if {[string match SDF* [get_property [get_property $cell liberty_cell] name]]} {
      incr flops
    }
  }
  puts $report "[get_name $clock] $flops [expr {($flops + 239) / 240}]"
}
close $report
puts [exec cat $::env(REPORTS_DIR)/scan_flops.txt]

# outline from the measured area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report [format "cell_area_um2 %.1f\nmacro_area_um2 %.1f" $cell_area $macro_area]
close $report
puts [format "outline: standard cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
source $::env(OUTLINE_TCL)
puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
