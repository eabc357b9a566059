# Flat timing of one mode (KVE_MODE func or shift): setup at the slow corner, hold at the slow
# and fast corners, and the worst paths that cross a partition boundary.
source [file join [file dirname [info script]] flat_design.tcl]
set mode $::env(KVE_MODE)

# the top's constraints, with clocks propagated through the partitions
set clock_tree_built 1
read_sdc $::env(KVE_ROOT)/constraints/kve_top_$mode.sdc
set_propagated_clock [all_clocks]

# the partitions' SRAM views exist only at the typical corner, derated as in their own constraints
set single_view [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $single_view
set_timing_derate -late -cell_delay 1.10 $single_view

set failures $parasitic_failures
foreach {side corner} {max slow min slow min fast} {
  set check [dict get {max setup min hold} $side]
  set wns [worst_slack -corner $corner -$side]
  set tns [total_negative_slack -corner $corner -$side]
  puts [format "flat %s %s %s: WNS %.1f ps, TNS %.1f ps" $mode $check $corner $wns $tns]
  if {$wns < 0} {
    lappend failures [format "%s %s %s WNS %.1f ps" $mode $check $corner $wns]
  }

  # worst paths whose start and end lie in different levels or partition copies
  set crossing 0
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    set from [get_property $path_end startpoint]
    set to [get_property $path_end endpoint]
    if {[level_copy [get_full_name $from]] eq [level_copy [get_full_name $to]]} {
      continue
    }
    puts [format "  %8.1f ps  %s -> %s" [get_property $path_end slack] [get_full_name $from] [get_full_name $to]]
    if {[incr crossing] == 10} {
      break
    }
  }
}

if {[llength $failures]} {
  puts "FLAT FAIL [join $failures {, }]"
} else {
  puts "FLAT PASS"
}
