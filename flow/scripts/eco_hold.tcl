source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# The final stage reads 5_route.odb by name, so the repaired database takes that name and the
# router's own is kept as 5_route_base.odb. A 5_route.odb whose checksum this stage recorded is its
# own earlier result, and the base is repaired again in its place.
set checksum_file $results/5_route_eco.sha256
set routed_checksum [lindex [exec sha256sum $results/5_route.odb] 0]
if {![file exists $checksum_file] || [string trim [exec cat $checksum_file]] ne $routed_checksum} {
  file copy -force $results/5_route.odb $results/5_route_base.odb
}
load_design 5_route_base.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

# extracted parasitics for every corner, and the worst slacks
set summary [open $reports/5_4_eco.txt w]
proc report_slack {stage} {
  set spef $::env(OBJECTS_DIR)/5_4_eco_$stage.spef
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
set setup_before [worst_slack -max]

remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Slew and capacitance read from the extracted wires: the flow's repairs before routing saw only
# estimates, and a partition's slowest pins came out up to 4% over Liberty's limit.
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose

# A level's own edits, such as splitting clock leaves (flow/LEVEL/eco.tcl)
set level_eco $::env(KVE_ROOT)/flow/$::env(DESIGN_NAME)/eco.tcl
if {[file exists $level_eco]} {
  source $level_eco
}

# The margin covers the 4 to 6 ps by which hold inside a block reads worse in flat timing, and the
# few ps by which a new detailed route moves it.
repair_timing -hold -hold_margin 10 -verbose
if {$setup_before >= 0 && [worst_slack -max] < 0} {
  repair_timing -setup -verbose
}

# Only new and resized cells move. Every other placed cell is locked for the legalizer and placed
# again after it.
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

global_route -end_incremental

# The router takes new nets among the old wiring badly on this kit: it read a million violations
# from it and crashed. Every signal net is therefore routed again, from the guides that global
# routing gave the changed nets and the old guides of the rest.
set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
detailed_route -output_drc $reports/5_4_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set violations [drt::detailed_route_num_drvs]

# Top run 12 ended with one short that the router kept through 50 iterations, between a partition
# and the wire to its pin. The nets named in the report lose their wires and are routed again once
# among the others.
if {$violations > 0} {
  set retry {}
  foreach {match name} [regexp -all -inline {net:(\S+)} [exec cat $reports/5_4_eco_drc.rpt]] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} {
      set net [$block findNet $name]
    }
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && [lsearch -exact $retry $net] < 0} {
      lappend retry $net
    }
  }
  puts "eco: $violations violations after detailed routing, [llength $retry] nets routed again"
  foreach net $retry {
    odb::dbWire_destroy [$net getWire]
  }
  file rename -force $reports/5_4_eco_drc.rpt $reports/5_4_eco_drc_first.rpt
  detailed_route -output_drc $reports/5_4_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  set violations [drt::detailed_route_num_drvs]
}
if {$violations > 0} {
  error "detailed routing after the ECO left $violations violations, see $reports/5_4_eco_drc.rpt"
}
if {![design_is_routed]} {
  error "nets left unrouted after the ECO"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Extraction drops the router's patches (min-area and end-cap wires), so the database is written
# first. Bank's first ECO run wrote it after extraction and failed sign-off on 14,026 M2 min-area
# and 15,231 V1 enclosure markers.
write_db $results/5_route.odb
set checksum [open $checksum_file w]
puts $checksum [lindex [exec sha256sum $results/5_route.odb] 0]
close $checksum

report_slack after
set line "cells added $added, resized $resized, nets routed again $rerouted, router violations $violations"
puts $summary $line
puts $line
close $summary
foreach corner $::env(CORNERS) {
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 > $reports/5_4_eco_hold_$corner.txt
}
