# Insertion and skew of clk from its port to every register and macro clock pin, through the
# partitions, at the slow corner. Delays are nominal: the derates of the constraints are taken
# off, so that insertion is not counted 5% long.
source [file join [file dirname [info script]] flat_design.tcl]
set insertion_limit 595.0
set skew_limit 100.0

set clock_tree_built 1
read_sdc $::env(KVE_ROOT)/constraints/kve_top_func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

# latest arrival of the rising edge at each sink, and the range of each level
set arrivals {}
set ranges {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  lappend arrivals [list $arrival $name]
  set level top
  regexp {^(u_bank[0-3]|u_merge)/} $name -> level
  if {![dict exists $ranges $level]} {
    dict set ranges $level [list $arrival $arrival 0]
  }
  lassign [dict get $ranges $level] low high count
  dict set ranges $level [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] [incr count]]
}
if {![llength $arrivals]} {
  puts "CLOCK FAIL clk reaches no register"
  exit
}

puts [format "%-8s %7s %9s %9s %9s" level sinks earliest latest range]
foreach level [lsort [dict keys $ranges]] {
  lassign [dict get $ranges $level] low high count
  puts [format "%-8s %7d %9.1f %9.1f %9.1f" $level $count $low $high [expr {$high - $low}]]
}
set sorted [lsort -real -index 0 $arrivals]
lassign [lindex $sorted 0] earliest first
lassign [lindex $sorted end] insertion last
set skew [expr {$insertion - $earliest}]
puts [format "insertion %.1f ps at %s" $insertion $last]
puts [format "skew %.1f ps, earliest %.1f ps at %s" $skew $earliest $first]

# The partitions' timing views were written with the budget's transition at their clk pin, so a
# slower edge makes their arcs optimistic. The cells behind each clk pin are held to the transition
# that they had when the view was written.
set transition_failures {}
foreach partition {u_bank0 u_bank1 u_bank2 u_bank3 u_merge} {
  set level [get_property [get_cells $partition] ref_name]
  set results $::env(KVE_ROOT)/build/flow/$level/results
  if {[info exists ::env(KVE_RESULTS_$level)]} {
    set results $::env(KVE_RESULTS_$level)
  }
  set view $results/${level}_slow_clock.txt
  if {![file exists $view]} {
    lappend transition_failures "no clock transition of the $level view ($view)"
    continue
  }
  set limit [lindex [split [string trim [read [open $view]]]] 1]
  set worst 0.0
  set loads 0
  foreach pin [get_pins -of_objects [get_nets $partition/clk]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      incr loads
    }
  }
  puts [format "transition %-8s %7.2f ps at %d pins behind clk, view %.1f ps" $partition $worst $loads $limit]
  if {!$loads || $worst > $limit} {
    lappend transition_failures [format "%s clk transition %.2f ps over its view's %.1f ps" $partition $worst $limit]
  }
}

set failures [concat $parasitic_failures $transition_failures]
if {$insertion > $insertion_limit} {
  lappend failures [format "insertion %.1f ps over %.0f ps" $insertion $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend failures [format "skew %.1f ps over %.0f ps" $skew $skew_limit]
}
if {[llength $failures]} {
  puts "CLOCK FAIL [join $failures {, }]"
} else {
  puts "CLOCK PASS"
}
