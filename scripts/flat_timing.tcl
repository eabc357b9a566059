# Flat timing of one mode (KVE_MODE func or shift) at the corners in KVE_CORNERS: setup at the
# slow corner, hold at the slow and fast corners, the worst paths, and the worst paths that cross
# a partition boundary.
source [file join [file dirname [info script]] flat_design.tcl]
set mode $::env(KVE_MODE)

# The top's port delays refer to its own register nearest the mean clock arrival, as its
# sign-off measures them with the partitions as views. at_mean_arrival on the flat design also
# averages the partitions' registers, 35 ps later in top run 11, and so launched every input port
# that much later. The register is chosen at the corner of the session (KVE_CORNERS names one), as
# the sign-off chooses it at each corner.
proc top_mean_arrival {clock} {
  set_propagated_clock [get_clocks $clock]
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[level_copy [get_full_name $pin]] eq "top"} {
      lappend arrivals [list [get_property $pin arrival_max_rise] $pin]
    }
  }
  if {![llength $arrivals]} {
    error "no register of the top itself on clock $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
  set best [lindex [lsort -real -index 0 [lmap entry $arrivals {list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1]}]] 0]
  puts [format "reference %s: %s, mean arrival %.1f ps over %d registers of the top" $clock \
    [get_full_name [lindex $best 1]] $mean [llength $arrivals]]
  return [list -clock $clock -reference_pin [lindex $best 1]]
}

# the top's constraints, with clocks propagated through the partitions
set clock_tree_built 1
set sdc [open $::env(KVE_ROOT)/constraints/kve_top_$mode.sdc]
set text [read $sdc]
close $sdc
set references [regexp -all {\[at_mean_arrival (clk|axi_clk)\]} $text]
if {$references != 2} {
  error "expected two at_mean_arrival references in kve_top_$mode.sdc, found $references"
}
set sdc_copy $::env(KVE_NETLISTS)/kve_top_${mode}_flat.sdc
set sdc [open $sdc_copy w]
puts $sdc [string map {{[at_mean_arrival clk]} {[top_mean_arrival clk]} {[at_mean_arrival axi_clk]} {[top_mean_arrival axi_clk]}} $text]
close $sdc
read_sdc $sdc_copy
set_propagated_clock [all_clocks]

# the partitions' SRAM views exist only at the typical corner, derated as in their own constraints
set single_view [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $single_view
set_timing_derate -late -cell_delay 1.10 $single_view

set failures $parasitic_failures
foreach {side corner} {max slow min slow min fast} {
  if {$corner ni $corners} {
    continue
  }
  set check [dict get {max setup min hold} $side]
  set wns [worst_slack -corner $corner -$side]
  set tns [total_negative_slack -corner $corner -$side]
  puts [format "flat %s %s %s: WNS %.1f ps, TNS %.1f ps" $mode $check $corner $wns $tns]
  if {$wns < 0} {
    lappend failures [format "%s %s %s WNS %.1f ps" $mode $check $corner $wns]
  }

  # worst paths anywhere
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] {
    puts [format "  worst    %8.1f ps  %s -> %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }

  # worst paths whose start and end lie in different levels or partition copies
  set crossing 0
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    set from [get_property $path_end startpoint]
    set to [get_property $path_end endpoint]
    if {[level_copy [get_full_name $from]] eq [level_copy [get_full_name $to]]} {
      continue
    }
    puts [format "  crossing %8.1f ps  %s -> %s" [get_property $path_end slack] [get_full_name $from] [get_full_name $to]]
    if {[incr crossing] == 10} {
      break
    }
  }

  # worst path each way between the clocks
  foreach {from to} {clk axi_clk axi_clk clk} {
    foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -corner $corner \
      -group_path_count 1 -endpoint_path_count 1] {
      puts [format "  clocks   %8.1f ps  %s to %s, %s -> %s" [get_property $path_end slack] $from $to \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
  }
}

if {[llength $failures]} {
  puts "FLAT FAIL [join $failures {, }]"
} else {
  puts "FLAT PASS"
}
