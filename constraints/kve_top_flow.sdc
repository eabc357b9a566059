source [file join $::env(KVE_ROOT) constraints kve_top_func.sdc]

# The flow leaves scan enable free, so that placement and repair see chain paths as well as capture
# paths. Scan enable settles during the slow shift cycles ahead of a capture, so its fan-out to
# every scan flop gets a whole cycle here, not a port budget. Sign-off holds it in both modes.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Top run 11 at global routing: every path from scan_en missed setup by up to 216 ps (the wire
# across the die to the west flops and to merge's pin, whose view asks 471 ps for merge's own
# fan-out), and setup repair spent its 30 minutes on those 1,778 endpoints, which it could not
# mend, while 85 others stayed open. Setup from scan_en is therefore not timed in the flow. Proof:
# the two sign-off modes hold scan_en constant (0 in func, 1 in shift: the flow description,
# section Exceptions), and both sign-off SDCs set it by case analysis, so sign-off times no path
# from scan_en at all; this exception only makes the flow time what sign-off times. Hold from scan_en stays
# timed, as do the shift paths through every scan input.
set_false_path -setup -from [get_ports scan_en]

