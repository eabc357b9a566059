source $::env(KVE_ROOT)/flow/scripts/macro_util.tcl

set width [expr {$core_right - $core_left}]

# Score SRAMs along the north edge in two back-to-back pairs, pins facing out, the pairs at a
# third and two thirds of the width, below the eviction pins and between the bank streams.
foreach {pair first second} {0.33 u_score0 u_score1 0.67 u_score2 u_score3} {
  set middle [expr {round(($core_left + $pair * $width) / 0.054) * 0.054}]
  set left [find_macro $first]
  set right [find_macro $second]
  place_at $left [expr {$middle - [macro_width $left]}] [expr {$core_top - [macro_height $left]}] R0
  place_at $right $middle [expr {$core_top - [macro_height $right]}] MY
}

# Accumulator register files back to back at the south edge, 20 um from the west edge so that
# the rows beside them keep their taps, next to the statistics datapath and the output path.
set acc0 [find_macro u_acc0]
set acc1 [find_macro u_acc1]
set x [expr {$core_left + 20.0}]
place_at $acc0 $x $core_bottom R0
place_at $acc1 [expr {$x + [macro_width $acc0]}] $core_bottom MY
