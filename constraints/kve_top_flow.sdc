source [file join $::env(KVE_ROOT) constraints kve_top_func.sdc]

# The flow leaves scan enable free, so that placement and repair see chain paths as well as capture
# paths. Scan enable settles during the slow shift cycles ahead of a capture, so its fan-out to
# every scan flop gets a whole cycle here, not a port budget. Sign-off holds it in both modes.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
