source $::env(KVE_ROOT)/flow/scripts/macro_util.tcl

set key0 [find_macro u_key0]
set key1 [find_macro u_key1]
set val0 [find_macro u_val0]
set val1 [find_macro u_val1]
set prob0 [find_macro u_prob0]
set prob1 [find_macro u_prob1]

# key buffers in the west column, mirrored so that their pins face the array
place_at $key0 $core_left $core_bottom MY
place_at $key1 $core_left [expr {$core_top - [macro_height $key1]}] MY

# value buffers in the east column, pins facing west
place_at $val0 [expr {$core_right - [macro_width $val0]}] $core_bottom R0
place_at $val1 [expr {$core_right - [macro_width $val1]}] [expr {$core_top - [macro_height $val1]}] R0

# probability stores back to back at the north of the middle column, pins facing out
set middle [expr {round(($core_left + $core_right) / 2 / 0.054) * 0.054}]
place_at $prob0 [expr {$middle - [macro_width $prob0]}] [expr {$core_top - [macro_height $prob0]}] R0
place_at $prob1 $middle [expr {$core_top - [macro_height $prob1]}] MY
