# A top in which the register behind a control output holds its own value instead of taking the
# reset: its D is fed back from its own output through an inverter, since SDFH has only QN.
# Reads KVE_DATABASE and writes KVE_OUTPUT.
read_db $::env(KVE_DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]

# the first flop in the fan-in of a port, at most five gates back
proc driving_flop {net depth} {
  if {$net eq "NULL" || $depth > 5} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set flop [driving_flop [$input getNet] [expr {$depth + 1}]]
        if {$flop ne "NULL"} {
          return $flop
        }
      }
    }
  }
  return NULL
}

set flop NULL
foreach port {out_valid query_ready evict_valid s_axi_bvalid s_axi_rvalid} {
  set flop [driving_flop [[$block findBTerm $port] getNet] 0]
  if {$flop ne "NULL"} {
    break
  }
}
if {$flop eq "NULL"} {
  error "reset hold: no control output is driven by a register of the top"
}

set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] reset_hold_inverter]
set held [odb::dbNet_create $block reset_hold_d]
[$inverter findITerm A] connect [[$flop findITerm QN] getNet]
[$inverter findITerm Y] connect $held
[$flop findITerm D] disconnect
[$flop findITerm D] connect $held
puts "reset hold: [$flop getName], which drives $port, holds its value"

write_db $::env(KVE_OUTPUT)
