# clock wires on M5
set_wire_rc -clock -layer M5

# The tree builder puts macros on a tree of their own, which clocks them well ahead of the
# registers. Their clock pins leave the clock net here and join the register tree once it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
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
