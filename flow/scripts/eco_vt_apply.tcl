# Threshold-voltage swaps chosen by eco_vt.tcl, made on the routed database as the router left it
source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)

load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

set applied 0
set list [open $results/5_6_eco_vt_swaps.txt]
while {[gets $list line] >= 0} {
  if {![regexp {^(\S+) (\S+)$} $line -> name master_name]} {
    error "unreadable line in 5_6_eco_vt_swaps.txt: $line"
  }
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "no instance $name or no cell $master_name for a swap"
  }
  $inst swapMaster $master
  incr applied
}
close $list
puts "eco vt: $applied swaps made"

write_db $results/5_route.odb
set checksum [open $results/5_route_eco.sha256 w]
puts $checksum [lindex [exec sha256sum $results/5_route.odb] 0]
close $checksum
