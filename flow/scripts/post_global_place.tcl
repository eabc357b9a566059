source $::env(KVE_ROOT)/flow/scripts/scan_stitch.tcl

# The ports were buffered before the chains were stitched, so the ends of the new chains get their
# buffers here, each at the core edge beside its pin.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
proc buffer_port {block master core port side} {
  set name [$port getName]
  set outer_net [$port getNet]
  set inner_net [odb::dbNet_create $block "[string map {[ _ ] {}} $name]_buffered"]
  set buffer [odb::dbInst_create $block $master "[string map {[ _ ] {}} $name]_buffer"]
  if {$side eq "input"} {
    foreach iterm [$outer_net getITerms] {
      $iterm disconnect
      $iterm connect $inner_net
    }
    [$buffer findITerm A] connect $outer_net
    [$buffer findITerm Y] connect $inner_net
  } else {
    $port disconnect
    $port connect $inner_net
    [$buffer findITerm A] connect $outer_net
    [$buffer findITerm Y] connect $inner_net
  }
  lassign [$port getFirstPinLocation] found x y
  $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setPlacementStatus PLACED
}
foreach index $free {
  buffer_port $block $buffer_master $core [$block findBTerm "scan_in\[$index\]"] input
  buffer_port $block $buffer_master $core [$block findBTerm "scan_out\[$index\]"] output
}

# buffers that timing-driven placement inserted have no supply yet
global_connect
