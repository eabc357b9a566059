# A placed bank with three floorplan faults that the floorplan check must report: a key buffer
# turned to R180, a broadcast input pin moved to the north edge, and a scan chain broken at the
# scan input of one flop, so that the flops behind it fall out of every chain. The database is
# written next to the real one.
set results build/flow/kve_bank/results
read_db $results/3_place.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match {u_key0[./]*} [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
  }
}

set die [$block getDieArea]
set pin [lindex [[$block findBTerm qb_in_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 40000 [expr {[$die yMax] - 100}] 40100 [$die yMax]

set chain_start [[$block findBTerm {scan_in[0]}] getNet]
foreach iterm [$chain_start getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set second [[[$iterm getInst] findITerm QN] getNet]
    foreach load [$second getITerms] {
      if {[[$load getMTerm] getName] eq "SI"} {
        $load disconnect
        break
      }
    }
    break
  }
}

write_db $results/damaged.odb
