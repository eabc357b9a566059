# SLVT share of the standard cells of each level and of the whole design.
# KVE_LEVELS names the levels (default all three), KVE_STAGE the database (default 6_final), and
# KVE_DATABASE replaces the database of a single level.
set root [file normalize [file join [file dirname [info script]] ..]]
set levels [expr {[info exists ::env(KVE_LEVELS)] ? $::env(KVE_LEVELS) : "kve_bank kve_merge kve_top"}]
set stage [expr {[info exists ::env(KVE_STAGE)] ? $::env(KVE_STAGE) : "6_final"}]
set limit 28.0

proc finish {status reason} {
  if {$status} {
    puts "CHECK PASS slvt"
    exit 0
  }
  puts "CHECK FAIL slvt: $reason"
  exit 1
}

# Taps, fill and decap (LEF classes CORE WELLTAP and CORE SPACER) carry no logic, and the fill
# comes in every threshold, so they stay out of both counts. Macros and partitions are counted
# through their own levels.
proc count_cells {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set counts [dict create cells 0 slvt 0 excluded 0]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "BLOCK"} {
      dict incr counts [$master getName]
      continue
    }
    if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [$master isFiller]} {
      dict incr counts excluded
      continue
    }
    dict incr counts cells
    if {[string match *_SL [$master getName]]} {
      dict incr counts slvt
    }
  }
  return $counts
}

if {[llength $levels] > 1 && [info exists ::env(KVE_DATABASE)]} {
  finish 0 "KVE_DATABASE given for more than one level"
}
set misses {}
set counted {}
puts [format "%-10s %9s %9s %7s %9s  %s" level cells slvt share excluded database]
foreach level $levels {
  set path $root/build/flow/$level/results/$stage.odb
  if {[info exists ::env(KVE_DATABASE)]} {
    set path $::env(KVE_DATABASE)
  }
  if {![file exists $path]} {
    finish 0 "missing file $path"
  }
  set counts [count_cells $path]
  dict set counted $level $counts
  set cells [dict get $counts cells]
  set slvt [dict get $counts slvt]
  if {$cells == 0} {
    finish 0 "no standard cells in $path"
  }
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "%-10s %9d %9d %6.1f%% %9d  %s" $level $cells $slvt $share [dict get $counts excluded] $path]
  if {$share > $limit} {
    lappend misses [format "%s %.1f%%" $level $share]
  }
}

# whole design: the top's own cells and each partition once for every instance at the top
if {[dict exists $counted kve_top] && [dict exists $counted kve_bank] && [dict exists $counted kve_merge]} {
  set top [dict get $counted kve_top]
  set cells [dict get $top cells]
  set slvt [dict get $top slvt]
  foreach partition {kve_bank kve_merge} {
    set copies [expr {[dict exists $top $partition] ? [dict get $top $partition] : 0}]
    if {$copies == 0} {
      finish 0 "the top holds no instance of $partition"
    }
    incr cells [expr {$copies * [dict get $counted $partition cells]}]
    incr slvt [expr {$copies * [dict get $counted $partition slvt]}]
  }
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "%-10s %9d %9d %6.1f%%" total $cells $slvt $share]
  if {$share > $limit} {
    lappend misses [format "total %.1f%%" $share]
  }
}

if {[llength $misses]} {
  finish 0 "SLVT share above $limit% ([join $misses {, }])"
}
finish 1 ""
