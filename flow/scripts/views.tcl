# Hand-off views of a routed level at one corner (KVE_CORNER), in a session of its own so that
# the Liberty view carries only that corner's delays, and its LEF once. At the top, the partitions
# are macros timed by their own views at the same corner.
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
# arc; without it bank's clock-to-output arcs read 19.4 ps short of flat timing on top run 12. The
# top's own clock pins are given the same transition.
source $::env(KVE_ROOT)/flow/scripts/clock_budget.tcl
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set_input_transition [dict get $::kve_partition_clock_transition $corner] [get_ports [get_full_name $source]]
  }
}
set model $results/${level}_$corner.lib
file delete $model
write_timing_model -library_name ${level}_$corner $model

# Every port that this session times must have an arc in the model. A port that no path reaches,
# such as one held by case analysis, a constant output or an input that nothing reads, has none.
set file [open $model]
set text [read $file]
close $file
set arcs {}
foreach chunk [lrange [split [string map [list {pin("} \x01] $text] \x01] 1 end] {
  set name [string range $chunk 0 [expr {[string first \" $chunk] - 1}]]
  if {[string first timing() $chunk] >= 0} {
    dict set arcs $name 1
  }
}
set missing {}
foreach port [get_ports *] {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set timed 0
  foreach side {slack_max slack_min} {
    set slack [get_property $port $side]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      set timed 1
    }
  }
  if {$timed && ![dict exists $arcs [get_full_name $port]]} {
    lappend missing [get_full_name $port]
  }
}
if {[llength $missing]} {
  error "[llength $missing] timed ports without an arc in $model, first [lrange $missing 0 4]"
}
puts "views: $model, [dict size $arcs] of [llength [get_ports *]] ports with arcs"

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

# the abstract, with a pin for every signal port
if {$corner eq "slow"} {
  set abstract $results/$level.lef
  file delete $abstract
  write_abstract_lef -bloat_occupied_layers $abstract
  set file [open $abstract]
  set pins [regexp -all -inline -line {^\s*PIN (\S+)} [read $file]]
  close $file
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $pins [$bterm getName]] < 0} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] ports without a pin in $abstract, first [lrange $missing 0 4]"
  }
}
