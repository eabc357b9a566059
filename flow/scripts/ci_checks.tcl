# A miss of any rule below makes the run exit 1.
set level $::env(KVE_LEVEL)
set mode $::env(KVE_MODE)
set results $::env(KVE_ROOT)/build/flow/$level/results
set failures {}

read_db $results/3_3_place_gp.odb
source $::env(KVE_ROOT)/flow/scripts/libraries.tcl
set block [ord::get_db_block]

# constraints
set sdc [expr {[info exists ::env(KVE_SDC)] ? $::env(KVE_SDC) : "$::env(KVE_ROOT)/constraints/${level}_$mode.sdc"}]
set read_log ""
if {[catch {tee -quiet -variable read_log [list read_sdc $sdc]} message]} {
  lappend failures "reading [file tail $sdc] stopped: $message"
}
foreach line [split $read_log "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend failures [string trim $line]
  }
}

# endpoints, clocks and port delays
tee -quiet -variable setup_log {check_setup -verbose}
foreach line [split [string trim $setup_log] "\n"] {
  if {[regexp {^Warning} $line]} {
    lappend failures [string trim $line]
  }
}

# macros: fixed, R0 or MY, inside the core, apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# supplies: every power and ground pin on a supply net, and each grid in one piece. Cells are not
# on their rows before legalization, so the rails are not yet judged to reach them.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected to a $type net"
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {tee -quiet -variable grid_log [list check_power_grid -net $net_name -floorplanning]} message]} {
    lappend failures "$net_name grid: $message"
  }
}

set report [open $::env(KVE_ROOT)/build/flow/$level/reports/ci_checks_$mode.txt w]
foreach failure $failures {
  puts $report $failure
}
close $report
if {[llength $failures]} {
  puts "ci checks of $level in $mode mode: [llength $failures] failures"
  foreach failure [lrange $failures 0 40] {
    puts "  $failure"
  }
  exit 1
}
puts "ci checks of $level in $mode mode: constraints, endpoints, macros and supplies clean"
