# The netlist of a database for simulation and flat timing. Taps, fill and decap have no
# function and are removed from the session first. Reads KVE_DATABASE and writes KVE_NETLIST.
read_db $::env(KVE_DATABASE)

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $::env(KVE_NETLIST)
