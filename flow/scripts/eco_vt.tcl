# Last ECO round: threshold-voltage swaps on the routed database, which change no geometry.
#
# Each routing of every signal net in the earlier rounds moved setup slack by up to 20 ps, and merge
# run 6b lost to its final route the 21 ps that sizing had gained (-15.0 ps at the slow corner).
# The R, L and SL flavors of an ASAP7 cell share its outline and pin shapes, so a swap needs no
# placement or routing, only a new GDS. Each swap is checked against the library's geometry, and
# one that would break hold at the fast corner is taken back.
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

# the next faster flavor, or none
proc faster_master {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base flavor]} {
    return NULL
  }
  set next [dict get {R L L SL} $flavor]
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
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

set setup_margin 8.0
set hold_floor [expr {min(5.0, [worst_slack -corner $fast -min])}]
set slvt_limit 27.0
set swaps 0
set swapped {}
set refused {}
set geometry {}

for {set pass 1} {$pass <= 60} {incr pass} {
  if {[worst_slack -corner $slow -max] >= $setup_margin || [slvt_share] >= $slvt_limit} {
    break
  }
  # the cells of the failing paths, gathered first since a swap invalidates the paths found
  set candidates {}
  foreach path [find_timing_paths -path_delay max -corner $slow -group_path_count 5 -endpoint_path_count 1 -slack_max $setup_margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$inst ne "NULL" && [lsearch -exact $candidates $inst] < 0} {
          lappend candidates $inst
        }
      }
    }
  }

  set changed 0
  foreach inst $candidates {
    if {[dict exists $refused [$inst getName]] || [[$inst getMaster] isSequential] || [is_clock_cell $inst] ||
        [$inst isDoNotTouch]} {
      continue
    }
    set from [$inst getMaster]
    set to [faster_master $from]
    if {$to eq "NULL" || ![usable $to]} {
      continue
    }
    set key "[$from getName] [$to getName]"
    if {![dict exists $geometry $key]} {
      dict set geometry $key [same_geometry $from $to]
    }
    if {![dict get $geometry $key]} {
      continue
    }
    $inst swapMaster $to
    if {[worst_slack -corner $fast -min] < $hold_floor} {
      $inst swapMaster $from
      dict set refused [$inst getName] 1
    } else {
      dict set swapped [$inst getName] $inst
      incr swaps
      incr changed
    }
  }
  puts [format "eco vt: pass %d, %d swaps, slow setup %.1f ps, fast hold %.1f ps, SLVT %.1f%%" $pass $changed \
    [worst_slack -corner $slow -max] [worst_slack -corner $fast -min] [slvt_share]]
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
set line [format "threshold-voltage swaps %d on %d cells, refused for hold %d, SLVT share %.1f%%" $swaps [dict size $swapped] [dict size $refused] [slvt_share]]
puts $summary $line
puts $line
close $summary
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -group_path_count 5 -digits 1 > $reports/5_6_eco_vt_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 > $reports/5_6_eco_vt_hold_$corner.txt
}
