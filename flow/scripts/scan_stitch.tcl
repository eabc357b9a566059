# Stitch the scan flops of each clock domain into chains by location. A chain starts at a
# scan_in port whose net has no load yet and ends at the scan_out port of the same index, which
# the RTL ties low. Flops are taken in serpentine order over 10 um bands of rows, so neighbours in
# a chain are neighbours on the die. SDFH has only QN, so data inverts at every stage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {10 * $dbu}]

# free chain ports, in index order
set free {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend free $index
  }
}
set free [lsort -integer $free]

# chains of each domain, from KVE_SCAN_DOMAINS: clock and chain count in port order, where a
# count of * takes the free ports that are left
set domains {}
set left [llength $free]
foreach {clock chains} $::env(KVE_SCAN_DOMAINS) {
  if {$chains eq "*"} {
    set chains $left
  }
  lappend domains $clock $chains
  incr left -$chains
}
if {$left != 0} {
  error "scan stitch: chains planned for [expr {[llength $free] - $left}] of [llength $free] free scan_in ports"
}

proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# the scan_out port leaves its tie cell, which goes once nothing else uses it
proc release_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[llength [$net getITerms]] == 1 && [$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain clock flops"
set port 0
foreach {clock chains} $domains {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set flops [serpentine $flops $band]
  set total [llength $flops]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set index [lindex $free $port]
    set first [expr {$total * $chain / $chains}]
    set last [expr {$total * ($chain + 1) / $chains - 1}]

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $net
    }
    for {set k $first} {$k <= $last} {incr k} {
      set inst [lindex $flops $k]
      [$inst findITerm SI] connect $net
      set net [output_net $inst]
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    release_port $scan_out
    $scan_out connect $net

    puts $report "$index $clock [expr {$last - $first + 1}]"
    incr port
  }
}
close $report
puts [exec cat $::env(REPORTS_DIR)/scan_chains.txt]
