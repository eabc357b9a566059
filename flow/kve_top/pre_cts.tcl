# clock wires on M5
set_wire_rc -clock -layer M5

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

