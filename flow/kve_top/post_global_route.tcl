# Detailed routing keeps to the layers of the specification (the top routes signals up to M7):
# pre_global_route.tcl raised the top layer to M8 for global routing alone, with no capacity on it.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set m8 0
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] eq "M8"} {
      incr m8
    }
  }
}
if {$m8 > 0} {
  error "$m8 global routing guides lie on M8, which signals may not use"
}
