# Heights of macros and core are multiples of the M4 pitch, so a macro whose lower edge is on the
# 0.048 um grid keeps its pins on M4 tracks.
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($::dbu)}]
set core_bottom [expr {[$core yMin] / double($::dbu)}]
set core_right [expr {[$core xMax] / double($::dbu)}]
set core_top [expr {[$core yMax] / double($::dbu)}]

proc find_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro in $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
}

proc macro_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double($::dbu)}]
}

proc place_at {inst x y orientation} {
  set x [expr {round($x * $::dbu)}]
  set y [expr {round($y / 0.048) * round(0.048 * $::dbu)}]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "macro %s %s at %.3f %.3f" [$inst getName] $orientation [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}
