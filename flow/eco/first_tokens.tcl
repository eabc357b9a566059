source $::env(SCRIPTS_DIR)/load.tcl
load_design frozen.odb frozen.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# eligibility register and its next state
set registers {}
foreach cell [get_cells u_eligibility/eligible*] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isSequential]} {
    lappend registers $inst
  }
}
if {[llength $registers] != 1} {
  error "expected one eligibility register, found [llength $registers]"
}
set register [lindex $registers 0]
set next_state [[$register findITerm D] getNet]
lassign [$register getLocation] register_x register_y

# The slot bits fan out from merge's score unit, 100 um away, through buffer trees. Each new gate
# takes the copy of its bit that has a load nearest the register, so that its wire stays short.
proc nearest_copy {net} {
  global register_x register_y
  set best $net
  set best_distance inf
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
      if {$distance < $best_distance} {
        set best $current
        set best_distance $distance
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $best
}

set slot_copies {}
for {set bit 2} {$bit <= 10} {incr bit} {
  set net [sta::sta_to_db_net [get_nets "scan_slot\[$bit\]"]]
  lappend slot_copies [nearest_copy $net]
}
puts "eco: slot\[10:2\] taken from [lmap net $slot_copies {$net getName}]"

# Room beside the register: the fillers within 4 um and three rows of it are removed, and
# filler_placement closes the gaps again after the new cells are placed.
set removed_fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > $register_x - 4000 && [$box xMin] < $register_x + 4000
      && [$box yMax] > $register_y - 810 && [$box yMin] < $register_y + 1080} {
    odb::dbInst_destroy $inst
    incr removed_fillers
  }
}

global_route -start_incremental

# Slots 0 to 3 are never eligible: the next state is held low while slot[10:2] is zero, as
# (slot[6:2] != 0 || slot[10:7] != 0) && next state.
proc add_gate {master_name name pins nets output} {
  global block register_x register_y
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  foreach pin $pins net $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm Y] connect $output
  $inst setLocation $register_x $register_y
  $inst setPlacementStatus PLACED
  return $inst
}

set later_low [odb::dbNet_create $block u_eligibility/later_slot_low]
set later_high [odb::dbNet_create $block u_eligibility/later_slot_high]
set eligible_next [odb::dbNet_create $block u_eligibility/eligible_next]
set added [list \
  [add_gate OR5x1_ASAP7_75t_R u_eligibility/later_slot_low_or {A B C D E} [lrange $slot_copies 0 4] $later_low] \
  [add_gate OR4x1_ASAP7_75t_R u_eligibility/later_slot_high_or {A B C D} [lrange $slot_copies 5 8] $later_high] \
  [add_gate OA21x2_ASAP7_75t_R u_eligibility/eligible_next_gate {A1 A2 B} [list $later_low $later_high $next_state] $eligible_next]]
[$register findITerm D] disconnect
[$register findITerm D] connect $eligible_next
global_connect

# only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  puts "eco: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}

global_route -end_incremental

# Only the nets whose pins changed lose their wires: the next state, the new nets and the slot copies.
set touched [lsort -unique [concat [list $next_state $later_low $later_high $eligible_next] $slot_copies]]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]

# The router can also stop on a pin of a net that the ECO did not touch, for which it finds no
# access point (DRT-1231; on merge run 8, a scan enable pin 116 um from the new gates). The signal
# nets of the cells whose pins it names lose their wires, and the route starts again, at most four
# times; any other error stops the stage.
proc route_eco {report route_args} {
  global block
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {![string match *DRT-1231* $message] || [llength $pins] == 0 || $attempt > 4} {
      error "detailed routing after the ECO stopped: $message"
    }
    foreach {match pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "DRT-1231 names $pin, whose instance is not in the block"
      }
      set named [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
          continue
        }
        # the clock tree keeps its wires unless the named pin is on it
        if {[$net getSigType] ne "CLOCK" || $iterm eq $named} {
          odb::dbWire_destroy [$net getWire]
          puts "eco: no access point at $pin, wires of [$net getName] removed (attempt $attempt)"
        }
      }
    }
  }
}

route_eco $reports/5_eco_first_tokens_drc.rpt $route_args
set violations [drt::detailed_route_num_drvs]

# Violations left on nets that the ECO did not touch: the nets named in the router's report lose
# their wires too, and the route is run once more.
set retried 0
if {$violations > 0} {
  foreach {match name} [regexp -all -inline {net:(\S+)} [exec cat $reports/5_eco_first_tokens_drc.rpt]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr retried
    }
  }
  file rename -force $reports/5_eco_first_tokens_drc.rpt $reports/5_eco_first_tokens_drc_first.rpt
  route_eco $reports/5_eco_first_tokens_drc.rpt $route_args
  set violations [drt::detailed_route_num_drvs]
}
if {$violations > 0} {
  error "detailed routing after the ECO left $violations violations, see $reports/5_eco_first_tokens_drc.rpt"
}
if {![design_is_routed]} {
  error "nets left unrouted after the ECO"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb

set summary [open $reports/5_eco_first_tokens.txt w]
puts $summary "cells added [llength $added], fillers removed $removed_fillers, nets routed again [llength $touched], nets routed again after the first route $retried, router violations $violations"
foreach inst $added {
  puts $summary "[$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}
puts $summary "slot\[10:2\] taken from [lmap net $slot_copies {$net getName}]"
close $summary
