# A top whose netlist no longer matches its SPEF: every tenth signal net of the top that is not
# on a port gets a new name, so that the parasitics of those nets find nothing to land on. Reads
# KVE_DATABASE and writes KVE_OUTPUT.
read_db $::env(KVE_DATABASE)
set block [ord::get_db_block]

set count 0
set renamed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getBTerms]]} {
    continue
  }
  if {[incr count] % 10 == 0} {
    $net rename renamed_net_$count
    incr renamed
  }
}
puts "net rename: $renamed of $count nets renamed"

write_db $::env(KVE_OUTPUT)
