# Merge run 5 gave 88 ps of clock slew at the typical corner (the specification's limit is 60 ps) on
# five eviction-list registers and two fold totals, whose leaf buffers drove sinks 40 um away. Those
# pins read 82 to 94 ps at the slow corner, and every other clock pin below 80 ps. In run 9 four
# score sums read 72.0 ps at the slow corner and 66.3 ps at the typical one, while eviction-list
# pins at 74.8 ps read under 60 ps there, so the two corners do not scale alike: leaves above 65 ps
# at the slow corner are split, and the next pin of run 9 reads 59.9 ps.
source $::env(KVE_ROOT)/flow/scripts/eco_clock.tcl
eco_clock_split_leaves 65
