# Second ECO round on the routed database that the first round (eco_hold.tcl) wrote.
#
# The first round repairs slew, hold and setup on parasitics that are extracted for the unchanged
# nets only, and then routes every signal net again. In merge run 6 that second route moved some
# nets far: u_scores/word[3][43] drove 19.7 fF before it and 4.6 fF after, so its path to the SRAM's
# wd_in[43] lost 35 ps and missed hold by 4.8 ps, and ten adder endpoints missed setup by up to
# 15.7 ps. This round repairs on parasitics extracted from that final route, and routes every signal
# net again as the first round does: a detailed route of the changed nets alone among the old wiring
# read 862,900 violations from it in a trial on merge run 6 (as it had on bank), and was stopped.
#
# Setup is repaired by sizing and threshold-voltage swaps alone: these change no net, so the global
# routes stay valid (a buffer or a cloned gate among them stopped repair_design with RSZ-0074 in a
# trial on merge run 6).
source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

set summary [open $reports/5_5_eco_timing.txt w]
proc report_slack {stage} {
  set spef $::env(OBJECTS_DIR)/5_5_eco_timing_$stage.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  foreach corner $::env(CORNERS) {
    set line [format "%-6s %-4s setup_worst_slack_ps %6.1f setup_tns_ps %7.1f hold_worst_slack_ps %6.1f hold_tns_ps %7.1f" \
      $stage $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    puts $::summary $line
    puts $line
  }
}

report_slack before

remove_fillers
set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}
global_route -start_incremental

# A level's own edits in this round (flow/LEVEL/eco_timing.tcl), such as repairs of slew
set level_eco $::env(KVE_ROOT)/flow/$::env(DESIGN_NAME)/eco_timing.tcl
if {[file exists $level_eco]} {
  source $level_eco
}

# Hold first, with the margin of the first round; then setup, which must not undo it.
repair_timing -hold -hold_margin 10 -verbose
repair_timing -setup -setup_margin 5 -skip_gate_cloning -skip_buffering -skip_buffer_removal \
  -skip_pin_swap -verbose

# Only new, resized and moved cells move (as in the first round).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] &&
      [dict get $locations $name] eq [$inst getLocation] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName] ||
            [dict get $locations $name] ne [$inst getLocation]} {
    incr changed
  }
}
global_route -end_incremental
set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco timing: cells added $added, resized or moved $changed, nets routed again $rerouted"

detailed_route -output_drc $reports/5_5_eco_timing_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  error "detailed routing in the second ECO round left $violations violations, see $reports/5_5_eco_timing_drc.rpt"
}
if {![design_is_routed]} {
  error "nets left unrouted after the second ECO round"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Written before extraction, as in the first round; the first round's checksum file then names this
# database, so that a rerun of the first round still starts from the router's own.
write_db $results/5_route.odb
set checksum [open $results/5_route_eco.sha256 w]
puts $checksum [lindex [exec sha256sum $results/5_route.odb] 0]
close $checksum

report_slack after
set line "cells added $added, resized or moved $changed, nets routed again $rerouted, router violations $violations"
puts $summary $line
puts $line
close $summary
foreach corner $::env(CORNERS) {
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 > $reports/5_5_eco_timing_hold_$corner.txt
  report_checks -path_delay max -corner $corner -group_path_count 5 -digits 1 > $reports/5_5_eco_timing_setup_$corner.txt
}
