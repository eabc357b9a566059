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

# Links between partition pins that run along the channel under merge went to M6 alone in global
# routing and overflowed it there (runs/top_channel.rst). Repeaters at most 45 um apart give them
# pins in the channel's rows, and the router then spreads them over M2 and M4 (M6 overflow
# 29,567 in run 9, 1,999 at 80 um, 801 at 45 um in trial routes of its tree stage).
estimate_parasitics -placement
repair_design -max_wire_length 45
detailed_placement
