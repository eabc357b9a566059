# clock wires on M5
set_wire_rc -clock -layer M5

# Each partition clock gate drives a partition clock pin of 15.4 fF. As ICGx2 they gave 123 to 214 ps
# of slew at the pins and 92 to 102 ps of delay in run 7.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx2_* [[$inst getMaster] getName]]} {
    replace_cell [$inst getName] ICGx4_ASAP7_75t_L
  }
}

# The query SRAM leaves the clock net until the register tree is built, because the tree builder
# would clock it on a macro tree of its own, ahead of the registers. The partitions stay on their
# clock gates: their views give the tree builder the latency inside them.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lappend ::macro_clock_pins $iterm [[$iterm getNet] getName]
    $iterm disconnect
    puts "macro clock pin [$inst getName]/[get_property $pin lib_pin_name] leaves the tree"
  }
}

