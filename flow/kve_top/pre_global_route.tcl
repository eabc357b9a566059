# Repair at global routing buffers long wires along their routes, some of which cross a bank, and
# the legalizer's default search (500 sites, 100 rows: 27 um each way) found no site for two such
# buffers over the middle of a bank (DPL-0036 in the first run of the clock plan with reachable
# bank clock pins). Every legalization in this stage may move a cell far enough to leave a bank:
# 80 um across (half a bank is 68 um) and 100 um up or down (half a bank is 92 um).
if {[info commands ::kve_detailed_placement_base] eq ""} {
  rename ::detailed_placement ::kve_detailed_placement_base
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement {80 100}
    }
    puts "detailed_placement $args"
    ::kve_detailed_placement_base {*}$args
  }
}

# Global routing gives its top layer about half of its tracks, and none over a hardened block: with
# M7 on top, a single net from north of merge to south of it crossed merge on M3 over 133 gcells of
# no capacity, and with M8 or M9 as the top layer the same net went over merge on M7 (the probe is
# in runs/top_channel.rst). Links that could not cross merge crowded M6 in the channel under it.
# M8 is therefore given to global routing with no capacity, so that it carries nothing and M7 gets
# its tracks; post_global_route.tcl sets M7 as the top layer again for detailed routing, which
# reads its layers from the database.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8 -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
set_global_routing_layer_adjustment M8 1.0
