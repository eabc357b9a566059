# Merge run 5 gave 88 ps of clock slew at the typical corner (the specification's limit is 60 ps) on
# five eviction-list registers and two fold totals, whose leaf buffers drove sinks 40 um away. Those
# pins read 82 to 94 ps at the slow corner, and every other clock pin below 80 ps: leaves above
# 75 ps at the slow corner are split.
source $::env(KVE_ROOT)/flow/scripts/eco_clock.tcl
eco_clock_split_leaves 75
