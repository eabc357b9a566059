source $::env(KVE_ROOT)/flow/scripts/scan_stitch.tcl

# buffers that timing-driven placement inserted have no supply yet
global_connect
