# The layer setup of the top's global routing stage (flow/kve_top/pre_global_route.tcl) for the
# second ECO round, whose incremental global routing routes the nets that the round changes. The
# round's flow reads this file where the platform's wire parasitics would be read, after the
# database and before global routing starts, which is the only place where the layers may change.
#
# With M7 as the top layer, global routing gives it no capacity over a partition, so a changed net
# must go round. On run 19 the round's route of the rst_n buffer that stands in the channel under
# merge went round bank 2 on M2 and M3 (133 and 196 um) to the south edge: 252.9 ps to the next
# buffer, and setup at u_ingress0/enable_q -101.7 ps at the slow corner. With M8 given to global
# routing at no capacity, the same net is guided over the bank on M7 (a trial on run 19's first
# round). Detailed routing reads its layers from the database, so M7 is the top layer again once
# global routing has ended.
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8 -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
set_global_routing_layer_adjustment M8 1.0
if {[info commands ::kve_global_route_base] eq ""} {
  rename ::global_route ::kve_global_route_base
  proc ::global_route {args} {
    ::kve_global_route_base {*}$args
    if {"-end_incremental" in $args} {
      set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
      puts "eco layers: global routing on $::env(MIN_ROUTING_LAYER) to M8, detailed routing to $::env(MAX_ROUTING_LAYER)"
    }
  }
}
