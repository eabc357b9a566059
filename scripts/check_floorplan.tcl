# KVE_DATABASE, if set, replaces the placed database of KVE_LEVEL. A miss makes the run exit 1.
set level $::env(KVE_LEVEL)
set root [file normalize [file join [file dirname [info script]] ..]]
set results $root/build/flow/$level/results
set database [expr {[info exists ::env(KVE_DATABASE)] ? $::env(KVE_DATABASE) : "$results/3_place.odb"}]
set failures {}
set notes {}

proc miss {text} {
  lappend ::failures $text
}

proc microns {value} {
  return [expr {$value / 1000.0}]
}

read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# targets by level: utilization, top routing layer, supply pin layer, pin sides, macros
set targets {
  kve_bank {
    utilization 54 routing M6 supply M6
    pins {qb_in_* west ctl_in_* west qb_out_* east ctl_out_* east scan_* east
          clk north rst_n north res_* north nrm_* north sts_* north kv_* south}
    macros {u_key0 MY u_key1 MY u_val0 R0 u_val1 R0 u_prob0 R0 u_prob1 MY}
  }
  kve_merge {
    utilization 52 routing M6 supply M6
    pins {clk south rst_n south res* south nrm_* south cfg_* west sts_* west out_* west
          evict_* north scan_* east}
    macros {u_score0 R0 u_score1 MY u_score2 R0 u_score3 MY u_acc0 R0 u_acc1 MY}
  }
  kve_top {
    utilization {} routing M7 supply M9
    pins {query_* west out_* west kv* south clk north rst_n north axi_clk north axi_rst_n north
          evict_* north s_axi_* north scan_* east}
    macros {u_query_ram MY u_bank0 R0 u_bank1 R0 u_bank2 R0 u_bank3 R0 u_merge R0}
  }
}
set target [dict get $targets $level]

# utilization at floorplan, from the areas that the floorplan measured before repair
set outline $root/build/flow/$level/reports/outline.txt
if {[dict get $target utilization] ne ""} {
  if {![file exists $outline]} {
    miss "utilization: $outline is missing"
  } else {
    set areas [dict create {*}[read [open $outline]]]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set utilization [expr {100.0 * ([dict get $areas cell_area_um2] + [dict get $areas macro_area_um2]) / $core_area}]
    lappend notes [format "utilization at floorplan %.1f%%" $utilization]
    if {abs($utilization - [dict get $target utilization]) > 1.0} {
      miss [format "utilization at floorplan %.1f%%, target %s%%" $utilization [dict get $target utilization]]
    }
  }
}

# macros: orientation, and SRAMs flush with a core edge or 8 um from one
set macros {}
dict for {name orientation} [dict get $target macros] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    foreach candidate [$block getInsts] {
      if {[[$candidate getMaster] isBlock] && [string match "$name\[./\]*" [$candidate getName]]} {
        set inst $candidate
      }
    }
  }
  if {$inst eq "NULL"} {
    miss "macro $name: not found"
    continue
  }
  lappend macros $inst
  if {[$inst getOrient] ne $orientation} {
    miss "macro $name: orientation [$inst getOrient], target $orientation"
  }
  set box [$inst getBBox]
  set gaps [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
    [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]]
  if {[string match fake* [[$inst getMaster] getName]]} {
    set placed 0
    foreach gap $gaps {
      if {abs($gap) <= 50 || abs($gap - 8000) <= 50} {
        set placed 1
      }
    }
    if {!$placed} {
      miss "macro $name: neither flush with a core edge nor 8 um from one"
    }
  }
}

# keep-outs: no standard cell within 1 um of a macro
set keep_out 1000
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $keep_out && [$box xMin] < [$macro_box xMax] + $keep_out &&
        [$box yMax] > [$macro_box yMin] - $keep_out && [$box yMin] < [$macro_box yMax] + $keep_out} {
      miss "keep-out: [$inst getName] within 1 um of [$macro getName]"
    }
  }
}

# top: channels between partitions and below the banks at most 12 um, and a 2:1 die
if {$level eq "kve_top"} {
  set boxes {}
  foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
    lappend boxes [[$block findInst $name] getBBox]
  }
  set channels [list [expr {[[lindex $boxes 0] xMin] - [$core xMin]}]]
  for {set i 1} {$i < 4} {incr i} {
    lappend channels [expr {[[lindex $boxes $i] xMin] - [[lindex $boxes [expr {$i - 1}]] xMax]}]
  }
  lappend channels [expr {[[[$block findInst u_merge] getBBox] yMin] - [[lindex $boxes 0] yMax]}]
  foreach box $boxes {
    lappend channels [expr {[$box yMin] - [$core yMin]}]
  }
  foreach channel $channels {
    if {$channel > 12000 || $channel < 0} {
      miss [format "channel of %.2f um, target at most 12 um" [microns $channel]]
    }
  }
  if {abs([$die dx] - 2 * [$die dy]) > 2160} {
    miss [format "die %.2f by %.2f um is not 2:1" [microns [$die dx]] [microns [$die dy]]]
  }
}

# pin sides
set edge_of {west xMin east xMax south yMin north yMax}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {pattern wanted} [dict get $target pins] {
    if {[string match $pattern $name]} {
      set side $wanted
      break
    }
  }
  if {$side eq ""} {
    miss "pin $name: no side given"
    continue
  }
  set box [$bterm getBBox]
  set at [dict get {west 0 east 0 south 0 north 0} $side]
  switch $side {
    west { set off [expr {[$box xMin] - [$die xMin]}] }
    east { set off [expr {[$die xMax] - [$box xMax]}] }
    south { set off [expr {[$box yMin] - [$die yMin]}] }
    north { set off [expr {[$die yMax] - [$box yMax]}] }
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || $off > 500} {
    miss "pin $name: not on the $side edge"
  }
}

# routing layers: the flow's top layer and the supply pins' layer
set config [read [open $root/flow/$level/config.mk]]
if {![regexp {MAX_ROUTING_LAYER = (\S+)} $config -> routing] || $routing ne [dict get $target routing]} {
  miss "routing: MAX_ROUTING_LAYER of the flow is not [dict get $target routing]"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  if {[lsort -unique $layers] ne [list [dict get $target supply]]} {
    miss "routing: $net_name pins on [lsort -unique $layers], target [dict get $target supply]"
  }
}

# scan chains: traced from each scan_in port through SI and QN, and through the buffers and
# inverters that repair put on the way, at most 250 flops each, and every scan flop of this level
# in one chain
proc next_scan_input {net seen} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && ![dict exists $seen $inst]} {
      return $iterm
    }
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [next_scan_input [$output getNet] $seen]
          if {$found ne "NULL"} {
            return $found
          }
        }
      }
    }
  }
  return NULL
}

set chained 0
set longest 0
set chains 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set seen {}
  while {$net ne "NULL"} {
    set next [next_scan_input $net $seen]
    if {$next eq "NULL"} {
      break
    }
    set inst [$next getInst]
    dict set seen $inst 1
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {$length > 0} {
    incr chains
    incr chained $length
    set longest [expr {max($longest, $length)}]
    if {$length > 250} {
      miss "scan: chain from [$bterm getName] holds $length flops, limit 250"
    }
  }
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flops
  }
}
lappend notes "scan: $flops flops in $chains chains, longest $longest"
if {$chained != $flops} {
  miss "scan: $chained of $flops scan flops are in a chain"
}

foreach note $notes {
  puts "$level: $note"
}
if {[llength $failures]} {
  puts "$level floorplan check: [llength $failures] misses"
  foreach failure [lrange $failures 0 30] {
    puts "  $failure"
  }
  exit 1
}
puts "$level floorplan check: utilization, keep-outs, macros, pins, routing layers and scan chains as targeted"
