# Last ECO round: threshold-voltage swaps on the routed database, which change no geometry.
#
# Each routing of every signal net in the earlier rounds moved setup slack by up to 20 ps, and merge
# run 6b lost to its final route the 21 ps that sizing had gained (-15.0 ps at the slow corner).
# The R, L and SL flavors of an ASAP7 cell share its outline and pin shapes, so a swap needs no
# placement or routing, only a new GDS. Each swap is checked against the library's geometry.
# Setup misses take faster flavors unless hold at the fast corner breaks, and hold misses that the
# buffer repair before left take slower flavors unless setup at the slow corner breaks.
#
# Extraction rewrites the routed wires in the database (merge run 6c, written after it, lost 17 M2
# wires in its GDS), so this session only chooses the swaps and writes them to a list, and
# eco_vt_apply.tcl makes them on the database as routed.
source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_6_eco_vt.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/5_6_eco_vt.spef
}
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]

set summary [open $reports/5_6_eco_vt.txt w]
proc report_slack {stage} {
  foreach corner $::env(CORNERS) {
    set line [format "%-6s %-4s setup_worst_slack_ps %6.1f setup_tns_ps %7.1f hold_worst_slack_ps %6.1f hold_tns_ps %7.1f" \
      $stage $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    puts $::summary $line
    puts $line
  }
}
report_slack before

# the next faster (or slower) flavor, or none
proc next_master {master direction} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base flavor]} {
    return NULL
  }
  set steps [dict get {faster {R L L SL} slower {SL L L R}} $direction]
  if {![dict exists $steps $flavor]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get $steps $flavor]]
}

proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc same_geometry {from to} {
  expr {[$from getWidth] == [$to getWidth] && [$from getHeight] == [$to getHeight] &&
        [pin_shapes $from] eq [pin_shapes $to]}
}

proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# dont-use patterns of the platform and the flow
set dont_use $::env(DONT_USE_CELLS)
proc usable {master} {
  foreach pattern $::dont_use {
    if {[string match $pattern [$master getName]]} {
      return 0
    }
  }
  return 1
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isCore] && [regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
      incr cells
      if {$flavor eq "SL"} {
        incr slvt
      }
    }
  }
  return [expr {100.0 * $slvt / max($cells, 1)}]
}

# the cells of the failing paths, gathered first since a swap invalidates the paths found
proc path_cells {side corner margin} {
  set cells {}
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 5 -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$inst ne "NULL" && [lsearch -exact $cells $inst] < 0} {
          lappend cells $inst
        }
      }
    }
  }
  return $cells
}

# One pass of swaps in one direction. A swap is taken back when the other check's worst slack
# falls below its floor.
proc swap_pass {cells direction guard_corner guard_side guard_floor} {
  set changed 0
  foreach inst $cells {
    if {[dict exists $::refused [$inst getName]] || [[$inst getMaster] isSequential] || [is_clock_cell $inst] ||
        [$inst isDoNotTouch]} {
      continue
    }
    set from [$inst getMaster]
    set to [next_master $from $direction]
    if {$to eq "NULL" || ![usable $to]} {
      continue
    }
    set key "[$from getName] [$to getName]"
    if {![dict exists $::geometry $key]} {
      dict set ::geometry $key [same_geometry $from $to]
    }
    if {![dict get $::geometry $key]} {
      continue
    }
    $inst swapMaster $to
    if {[worst_slack -corner $guard_corner -$guard_side] < $guard_floor} {
      $inst swapMaster $from
      dict set ::refused [$inst getName] 1
    } else {
      dict set ::swapped [$inst getName] $inst
      incr ::swaps
      incr changed
    }
  }
  return $changed
}

set swaps 0
set swapped {}
set refused {}
set geometry {}

# setup, by faster flavors
set setup_margin 8.0
set hold_floor [expr {min(5.0, [worst_slack -corner $fast -min])}]
set slvt_limit 27.0
for {set pass 1} {$pass <= 60} {incr pass} {
  if {[worst_slack -corner $slow -max] >= $setup_margin || [slvt_share] >= $slvt_limit} {
    break
  }
  set changed [swap_pass [path_cells max $slow $setup_margin] faster $fast min $hold_floor]
  puts [format "eco vt: setup pass %d, %d swaps, slow setup %.1f ps, fast hold %.1f ps, SLVT %.1f%%" $pass $changed \
    [worst_slack -corner $slow -max] [worst_slack -corner $fast -min] [slvt_share]]
  if {$changed == 0} {
    break
  }
}

# hold, by slower flavors, where the hold repair before left a miss
set hold_margin 2.0
set setup_floor [expr {min(2.0, [worst_slack -corner $slow -max])}]
set refused {}
for {set pass 1} {$pass <= 60} {incr pass} {
  if {[worst_slack -corner $fast -min] >= $hold_margin} {
    break
  }
  set changed [swap_pass [path_cells min $fast $hold_margin] slower $slow max $setup_floor]
  puts [format "eco vt: hold pass %d, %d swaps, slow setup %.1f ps, fast hold %.1f ps" $pass $changed \
    [worst_slack -corner $slow -max] [worst_slack -corner $fast -min]]
  if {$changed == 0} {
    break
  }
}

foreach key [dict keys $geometry] {
  if {![dict get $geometry $key]} {
    puts "eco vt: $key differ in outline or pin shapes and were not swapped"
  }
}

set list [open $results/5_6_eco_vt_swaps.txt w]
dict for {name inst} $swapped {
  puts $list "$name [[$inst getMaster] getName]"
}
close $list

report_slack after
set line [format "threshold-voltage swaps %d on %d cells, SLVT share %.1f%%" $swaps [dict size $swapped] [slvt_share]]
puts $summary $line
puts $line
close $summary
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -group_path_count 5 -digits 1 > $reports/5_6_eco_vt_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 > $reports/5_6_eco_vt_hold_$corner.txt
}
