# A bank whose first chain is cut at its hundredth flop: the flop's SI is left unconnected.
# Reads KVE_DATABASE and writes KVE_OUTPUT.
read_db $::env(KVE_DATABASE)
set block [ord::get_db_block]

proc scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return NULL
}

set net [[$block findBTerm {scan_in[0]}] getNet]
set cut NULL
for {set flop 1} {$flop <= 100} {incr flop} {
  set next [scan_input $net]
  if {$next eq "NULL"} {
    break
  }
  set cut $next
  set net [[[$next getInst] findITerm QN] getNet]
}
if {$cut eq "NULL"} {
  error "scan cut: no flop on the chain of scan_in\[0\]"
}
puts "scan cut: SI of [[$cut getInst] getName] left open"
$cut disconnect

write_db $::env(KVE_OUTPUT)
