# Transition of the clock at a partition's clk pin, in ps a corner: the partitions' timing views
# are written with it (views.tcl), and the top's ECO stage buffers each partition clock pin that
# reads slower (flow/kve_top/eco.tcl). A BUFx16f beside the pin, driving its 5.9 to 14.3 fF, gives
# 16 to 20 ps at the slow corner, 12 to 15 at the typical one and 9 to 12 at the fast one (the
# kit's Liberty tables at 11.5 fF and 20 to 80 ps in).
set ::kve_partition_clock_transition {slow 25.0 typical 20.0 fast 15.0}
