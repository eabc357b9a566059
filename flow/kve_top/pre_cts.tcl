# clock wires on M5
set_wire_rc -clock -layer M5

# Each partition clock gate drives a partition clock pin of 15.4 fF. As ICGx2 they gave 123 to 214 ps
# of slew at the pins and 92 to 102 ps of delay in run 7.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx2_* [[$inst getMaster] getName]]} {
    replace_cell [$inst getName] ICGx4_ASAP7_75t_L
  }
}

# clk feed down the channel west of merge and along the channel under it toward the root. The
# placement's repair buffers on the port net assumed a straight wire across merge, which the router
# never takes: they go, and three buffers at most 95 um apart take their place, so that each
# wire runs in a channel and its estimate holds after routing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set feed {}
set net [[$block findBTerm clk] getNet]
while {1} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    break
  }
  set inst [[lindex $loads 0] getInst]
  lappend feed [$inst getName]
  set net [[$inst findITerm Y] getNet]
}
if {[llength $feed]} {
  puts "clk feed: repair buffers $feed removed"
  remove_buffers [get_cells $feed]
}

set merge_box [[$block findInst u_merge] getBBox]
set bank_top [expr {[[[$block findInst u_bank0] getBBox] yMax] / double($dbu)}]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set channel_x [expr {[$merge_box xMin] / double($dbu) - 4.0}]
set north_y [expr {([$merge_box yMax] / double($dbu) + $core_top) / 2}]
set center_y [expr {($bank_top + [$merge_box yMin] / double($dbu)) / 2}]
set center_x [expr {[[$block getDieArea] xMax] / double($dbu) / 2}]
set net_name clk
set index 0
foreach {x y} [list $channel_x $north_y $channel_x $center_y [expr {($channel_x + $center_x) / 2}] $center_y] {
  insert_buffer -net $net_name -buffer_cell BUFx12f_ASAP7_75t_L -location [list $x $y] \
    -buffer_name clk_feed_$index -net_name clk_feed_$index
  # the buffer's name gets a number appended
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[string match clk_feed_$index* [[$iterm getInst] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  set net_name [[[$buffer findITerm Y] getNet] getName]
  puts [format "clk feed: %s at %.1f um %.1f um drives %s" [$buffer getName] $x $y $net_name]
  incr index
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

