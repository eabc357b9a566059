# Input ports and the buffers behind them, for the top's hook after global placement
# (flow/kve_top/post_global_place.tcl) and its second ECO round (flow/kve_top/eco_timing.tcl).
#
# An input port is driven, in the sign-off's constraints, by a BUFx2 outside the die, and every wire
# from the pin to its loads hangs on that driver, which no repair inside the die can size or
# buffer. In run 20 the input buffer of scan_in[100] stood 122 um from its pin on the east edge, and
# its input read 330 ps at the slow corner against the limit of 320 ps.

# the input ports that are no clock source, with their nets
proc port_buffer_inputs {} {
  set block [ord::get_db_block]
  set ports {}
  foreach port [all_inputs -no_clocks] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && ![[$bterm getNet] isSpecial]} {
      lappend ports $bterm
    }
  }
  return $ports
}

proc port_buffer_pin_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the loads of a port's net: instance pins that the net drives
proc port_buffer_loads {bterm} {
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# the farthest load's distance from the pin, in um
proc port_buffer_reach {bterm} {
  lassign [port_buffer_pin_center $bterm] px py
  set reach 0.0
  foreach iterm [port_buffer_loads $bterm] {
    lassign [[$iterm getInst] getLocation] x y
    set reach [expr {max($reach, (abs($x - $px) + abs($y - $py)) / double([[ord::get_db_block] getDbUnitsPerMicron]))}]
  }
  return $reach
}

# the spot inside the core nearest the pin for an instance of a master
proc port_buffer_spot {bterm master} {
  set core [[ord::get_db_block] getCoreArea]
  lassign [port_buffer_pin_center $bterm] x y
  return [list [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]]
}

# the port's lone load, if it is a buffer or an inverter of the library, else NULL
proc port_buffer_lone {bterm} {
  set loads [port_buffer_loads $bterm]
  if {[llength $loads] != 1} {
    return NULL
  }
  set inst [[lindex $loads 0] getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(BUF|INV)} [$master getName]]} {
    return NULL
  }
  return $inst
}

# Each input port whose loads reach farther than max_um from its pin: a lone buffer or inverter
# moves beside the pin; other loads get a new buffer there, named with the tag. Returns the
# instances moved or added, for the caller to legalize and to estimate again.
proc port_buffer_mend {bterms max_um tag} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set mended {}
  foreach bterm $bterms {
    set reach [port_buffer_reach $bterm]
    if {$reach <= $max_um} {
      continue
    }
    set lone [port_buffer_lone $bterm]
    if {$lone ne "NULL"} {
      set before [$lone getLocation]
      $lone setLocation {*}[port_buffer_spot $bterm [$lone getMaster]]
      $lone setPlacementStatus PLACED
      puts [format "port buffer: %s (%s) moves from %s to %s beside %s, %.1f um from it before" \
        [$lone getName] [[$lone getMaster] getName] $before [$lone getLocation] [$bterm getName] $reach]
      lappend mended $lone
    } else {
      set name "[string map {[ _ ] {}} [$bterm getName]]_${tag}_buffer"
      set loads [port_buffer_loads $bterm]
      set outer_net [$bterm getNet]
      set inner_net [odb::dbNet_create $block ${name}_net]
      set buffer [odb::dbInst_create $block $buffer_master $name]
      if {$buffer eq "NULL" || $inner_net eq "NULL"} {
        error "port buffer: an instance or net named $name exists already"
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $inner_net
      }
      [$buffer findITerm A] connect $outer_net
      [$buffer findITerm Y] connect $inner_net
      $buffer setLocation {*}[port_buffer_spot $bterm $buffer_master]
      $buffer setPlacementStatus PLACED
      puts [format "port buffer: %s beside %s takes its %d loads, which reached %.1f um from it" \
        $name [$bterm getName] [llength $loads] $reach]
      lappend mended $buffer
    }
  }
  return $mended
}
