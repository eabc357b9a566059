# A top whose partition clock gates are enabled for good: each gate's ENA is tied high, so the
# partitions' clocks run through the idle window. Reads KVE_DATABASE and writes KVE_OUTPUT.
read_db $::env(KVE_DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]

set tie [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] gates_open_tie]
set high [odb::dbNet_create $block gates_open_high]
[$tie findITerm H] connect $high

set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    [$inst findITerm ENA] disconnect
    [$inst findITerm ENA] connect $high
    incr gates
  }
}
if {$gates == 0} {
  error "gates open: no clock gate in the top"
}
puts "gates open: $gates clock gates enabled for good"

write_db $::env(KVE_OUTPUT)
