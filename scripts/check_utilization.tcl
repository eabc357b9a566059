# Utilization of the partitions at floorplan: standard-cell and macro area over core area.
# KVE_LEVELS names the levels (default both partitions), KVE_STAGE the database (default
# 2_floorplan, with scan flops and before repair), and KVE_DATABASE replaces the database of a
# single level.
set root [file normalize [file join [file dirname [info script]] ..]]
set levels [expr {[info exists ::env(KVE_LEVELS)] ? $::env(KVE_LEVELS) : "kve_bank kve_merge"}]
set stage [expr {[info exists ::env(KVE_STAGE)] ? $::env(KVE_STAGE) : "2_floorplan"}]
set targets {kve_bank 54.0 kve_merge 52.0}
set tolerance 1.0

proc finish {status reason} {
  if {$status} {
    puts "CHECK PASS utilization"
    exit 0
  }
  puts "CHECK FAIL utilization: $reason"
  exit 1
}

if {[llength $levels] > 1 && [info exists ::env(KVE_DATABASE)]} {
  finish 0 "KVE_DATABASE given for more than one level"
}
set misses {}
puts [format "%-10s %10s %10s %10s %8s %7s  %s" level cells_um2 macros_um2 core_um2 measured target database]
foreach level $levels {
  if {![dict exists $targets $level]} {
    finish 0 "no utilization target for $level"
  }
  set path $root/build/flow/$level/results/$stage.odb
  if {[info exists ::env(KVE_DATABASE)]} {
    set path $::env(KVE_DATABASE)
  }
  if {![file exists $path]} {
    finish 0 "missing file $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  # taps and fill are left out, as in the floorplan's own measure
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    switch -glob -- [$master getType] {
      BLOCK* { set macro_area [expr {$macro_area + $area}] }
      CORE_WELLTAP - CORE_SPACER - CORE_ANTENNACELL { }
      default { set cell_area [expr {$cell_area + $area}] }
    }
  }
  if {$core_area <= 0} {
    finish 0 "no core area in $path"
  }
  set measured [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set target [dict get $targets $level]
  puts [format "%-10s %10.1f %10.1f %10.1f %7.1f%% %6.1f%%  %s" $level $cell_area $macro_area $core_area \
    $measured $target $path]
  if {abs($measured - $target) > $tolerance} {
    lappend misses [format "%s %.1f%% against %.0f%%" $level $measured $target]
  }
}

if {[llength $misses]} {
  finish 0 "more than $tolerance point from the target ([join $misses {, }])"
}
finish 1 ""
