# A top with a chain of buffers put into one net, which delays everything behind it. KVE_NET
# names the net (for the clock check a partition's gated clock, for flat timing a result link
# from a bank to merge) and KVE_BUFFERS the length of the chain. Reads KVE_DATABASE and writes
# KVE_OUTPUT.
read_db $::env(KVE_DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]

# a bus bit that is no port keeps its brackets escaped in the database
set net [$block findNet $::env(KVE_NET)]
if {$net eq "NULL"} {
  set net [$block findNet [string map {[ \\[ ] \\]} $::env(KVE_NET)]]
}
if {$net eq "NULL"} {
  error "buffer chain: no net $::env(KVE_NET)"
}

# the loads move to the end of the chain, the driver keeps the first buffer
set loads {}
foreach iterm [$net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend loads $iterm
  }
}
set input $net
for {set i 0} {$i < $::env(KVE_BUFFERS)} {incr i} {
  set inst [odb::dbInst_create $block $buffer buffer_chain_$i]
  set output [odb::dbNet_create $block buffer_chain_net_$i]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set input $output
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $input
}
puts "buffer chain: $::env(KVE_BUFFERS) buffers ahead of [llength $loads] loads of $::env(KVE_NET)"

write_db $::env(KVE_OUTPUT)
