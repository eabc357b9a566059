# A bank in which repair has swapped a quarter of its other cells to SLVT, which takes the share
# above the limit. Reads KVE_DATABASE and writes KVE_OUTPUT.
read_db $::env(KVE_DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]

set swapped 0
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
    continue
  }
  incr count
  set twin [$db findMaster ${stem}SL]
  if {$count % 4 == 0 && $twin ne "NULL" && ![string match TAPCELL* $name]} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "slvt swap: $swapped cells swapped"

write_db $::env(KVE_OUTPUT)
