# The platform's speed script maps every module for the least delay, with balancing rounds that add
# cells which the placed paths do not need (74,139 cells against the 66,000 of the size check). The
# control and storage modules are mapped for area instead, and the rest by a delay script without
# those rounds. The flow's script calls abc once, for the final mapping, and this procedure takes
# that call, because yosys -import leaves a command that already exists in place.
proc abc {args} {
  set area_modules {kve_merge kve_merge_datapath* kve_merge_evict* kve_merge_fold* kve_merge_output* kve_merge_queue*}
  set script_index [expr {[lsearch -exact $args -script] + 1}]

  # area
  set area_args [lreplace $args $script_index $script_index {+strash;dch;amap;topo;buffer,-c;stime,-c;upsize,-c;dnsize,-c}]
  yosys select -set area_modules {*}$area_modules
  yosys abc {*}$area_args @area_modules

  # delay
  set delay_args [lreplace $args $script_index $script_index {+&get,-n;&st;&dch;&nf;&put;buffer,-c;topo;stime,-c;upsize,-c;dnsize,-c}]
  yosys abc {*}$delay_args @area_modules %n
  yosys select -clear
}

source $::env(SCRIPTS_DIR)/synth.tcl
