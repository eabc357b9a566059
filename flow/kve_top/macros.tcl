source $::env(KVE_ROOT)/flow/scripts/macro_util.tcl

set channel 10.8

# Banks in a row along the south edge, bank 0 at the west, one channel up. The channel under them
# holds the ingress registers and port buffers, because the banks' views block M1 to M6 and a wire
# from a south pin to a cell beside the bank could only pass under it.
# Each bank stands a multiple of 0.432 um east of bank 0 (the M5 track pitch of 0.048 um and the
# site width of 0.054 um both divide it), so that every bank's M5 clk pin falls on the same M5 track
# as bank 0's: with the banks 135.972 um wide and 10.8 um apart, banks 1 to 3 sat 0.036 um off the
# tracks and the router found no access point for their clk pins (DRT-0073). The channels grow by
# less than 0.432 um.
set x0 [expr {$core_left + $channel}]
set index 0
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
  set bank [[ord::get_db_block] findInst $name]
  set step [expr {$index * ([macro_width $bank] + $channel)}]
  set x [expr {$x0 + ceil($step / 0.432 - 1e-6) * 0.432}]
  place_at $bank $x [expr {$core_bottom + $channel}] R0
  set bank_top [expr {$core_bottom + $channel + [macro_height $bank]}]
  incr index
}

# Merge centered above the banks, one channel up. Its x is a multiple of 0.432 um, which is both
# the M5 track pitch (0.048 um) and the site width (0.054 um) many times over: off the M5 tracks,
# the router found no access to the M5 pins on its south edge (DRT-0073 on u_merge/clk).
set merge [[ord::get_db_block] findInst u_merge]
set merge_x [expr {round((($core_left + $core_right - [macro_width $merge]) / 2) / 0.432) * 0.432}]
place_at $merge $merge_x [expr {$bank_top + $channel}] R0

# query SRAM in the north-west corner of the front end, mirrored so that its pins face east
set query_ram [find_macro u_query_ram]
place_at $query_ram $core_left [expr {$core_top - [macro_height $query_ram]}] MY
