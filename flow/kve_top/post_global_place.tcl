# The top's hook after global placement: the levels' own (scan chains and the buffers at their
# ends), then every input port's buffer beside its pin. Timing-driven placement pulls a port's
# buffer towards its loads, which leaves the wire from the pin on the driver outside the die; the
# placement stage's repair then buffers the buffer's own wire where it needs it.
source $::env(KVE_ROOT)/flow/scripts/post_global_place.tcl
source $::env(KVE_ROOT)/flow/kve_top/port_buffers.tcl

set port_buffers [port_buffer_mend [port_buffer_inputs] 20.0 place]
puts "port buffer: [llength $port_buffers] input port buffers placed beside their pins"
global_connect
