# The query SRAM above the nearest leaf of its clock's register tree. With the partitions on the same
# clock, the tree builder names the register tree after the clock net with _regs.
set block [ord::get_db_block]
foreach {iterm net_name} $::macro_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "clkbuf_leaf_*_$net_name" $name] && ![string match "clkbuf_leaf_*_${net_name}_regs" $name]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no leaf buffer of $net_name for [[$iterm getInst] getName]"
  }
  # The SRAM gets a leaf buffer of its own beside its clock pin, fed from the nearest leaf's
  # input. Hung on a tree net directly, its pin's load slowed the edge by 104 ps at the fast
  # corner, so that its 256 data inputs took 12 hold buffers each (50 ps of hold at every corner),
  # whose wires overflowed M6 beside it at global routing.
  set parent_net [[$nearest findITerm A] getNet]
  set name [[$iterm getInst] getName]_clock
  regsub -all {/} $name _ name
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] $name]
  set leaf_net [odb::dbNet_create $block ${name}_net]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $parent_net
  [$leaf findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  $leaf setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $leaf setPlacementStatus PLACED
  puts [format "macro clock pin %s/%s on %s from %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    $name [$parent_net getName] [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]]
}
estimate_parasitics -placement

# Clock balancing through the hierarchy. The tree builder balances each clock on its own and
# reaches the registers beside the ports through long branches, and bank 3's clock pin lies 290 um
# from the root. The register leaves are balanced first, then the target is the top's registers'
# median or, if later, the latest partition's registers less 25 ps; the register tree's root, the
# other partitions' clock pins and the axi_clk root get delay buffers up to it.
source $::env(KVE_ROOT)/flow/kve_top/clock_balance.tcl
set_propagated_clock [all_clocks]

# The partition tree, its clock gates and their repair buffers go to SLVT. Bank 3's clk pin lies
# 359 um of wire from the feed, and its registers, 251 ps inside it, set the target that every
# other sink is delayed to: in run 17 they read 600.4 ps flat against the limit of 595 ps. The
# feed buffers above are shared with every sink and go to SLVT in the final stage.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni {kve_bank kve_merge}} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  while {1} {
    set driver [balance_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match clk_feed_* [$cell getName]] || ![regexp {^(BUF|ICG)(.*)_ASAP7_75t_(L|R|SL)$} $master -> kind size flavor]} {
      break
    }
    if {$flavor ne "SL"} {
      replace_cell [$cell getName] ${kind}${size}_ASAP7_75t_SL
      incr swapped
    }
    set net [[$cell findITerm [expr {$kind eq "ICG" ? "CLK" : "A"}]] getNet]
  }
}
puts "partition clock paths: $swapped cells to SLVT"
estimate_parasitics -placement
balance_clock clk [balance_median clk] 30 40
set target [balance_median clk]
foreach entry [balance_partition_pins] {
  set target [expr {max($target, [lindex $entry 1] - 25.0)}]
}
puts [format "balance: target %.1f ps" $target]

# the tree builder names the register tree after the net at its root, the last feed buffer's
set register_roots {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_regs_0_clk* [$inst getName]]} {
    lappend register_roots $inst
  }
}
if {[llength $register_roots] != 1} {
  error "[llength $register_roots] root buffers clkbuf_regs_0_clk* of the register tree, not one"
}
set register_root [lindex $register_roots 0]
set count [balance_delay [$register_root findITerm A] {balance_median clk} [expr {$target - 10.0}] 12]
puts [format "balance: register tree %d delay buffers, median %.1f ps" $count [balance_median clk]]
foreach entry [balance_partition_pins] {
  set iterm [lindex $entry 0]
  set driver [balance_driver [$iterm getNet]]
  set input [expr {[balance_is_buffer [$driver getInst]] ? "A" : "CLK"}]
  set count [balance_delay [[$driver getInst] findITerm $input] [list balance_partition_arrival $iterm] \
    [expr {$target - 15.0}] 12]
  puts [format "balance: %s %d delay buffers, registers at %.1f ps" [[$iterm getInst] getName] $count \
    [balance_partition_arrival $iterm]]
}

set axi_loads [[[[ord::get_db_block] findBTerm axi_clk] getNet] getITerms]
if {[llength $axi_loads] != 1} {
  error "the axi_clk port drives [llength $axi_loads] pins, not one root buffer"
}
set count [balance_delay [lindex $axi_loads 0] {balance_median axi_clk} [expr {$target - 10.0}] 40]
puts [format "balance: axi_clk root %d delay buffers, median %.1f ps" $count [balance_median axi_clk]]
balance_clock axi_clk $target 30 40
global_connect
estimate_parasitics -placement

# port delays follow the tree from here
set ::clock_tree_built 1
read_sdc $::env(KVE_FLOW_SDC)
report_clock_latency -include_internal_latency
estimate_parasitics -placement

# The hold repair of the port and scan paths needs more buffers than the resizer's default share
# of a fifth of the instances (RSZ-0060 in run 7).
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose
