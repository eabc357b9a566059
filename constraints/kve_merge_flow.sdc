source [file join $::env(KVE_ROOT) constraints kve_merge_func.sdc]

# the flow leaves scan enable free, so that placement and repair see chain paths as well as capture paths
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 706 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
