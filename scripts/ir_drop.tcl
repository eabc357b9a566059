# Static drop of one level with OpenROAD's solver. The solver puts an abstract's whole power on
# one column of nodes, so a hard partition's power is spread here evenly over the points where the
# level's M7 straps cross the partition's M6 supply pins. KVE_IR_POWER (watts) and KVE_IR_INTERNAL
# (percent) give each partition master's power and its own drop. KVE_IR_LOAD=point puts each
# partition's power back on its instance. Run on a partition, the script reports its own drop.
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
read_db $::env(KVE_IR_DB)
set ::env(KVE_CORNER) typical
source $::env(KVE_ROOT)/flow/scripts/libraries.tcl
read_sdc $::env(KVE_IR_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set design [$block getName]
set work $::env(KVE_IR_WORK)
file mkdir $work
set load_model [expr {[info exists ::env(KVE_IR_LOAD)] ? $::env(KVE_IR_LOAD) : "spread"}]
if {$load_model ni {spread point}} {
  error "KVE_IR_LOAD is $load_model, not spread or point"
}
set supply 0.7

# the architecture shares the 3% limit as 2.5% at the top and 0.5% inside a partition
set top_share 2.5
set partition_share 0.5

# partitions
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && ![string match fake* $master]} {
    lappend partitions $inst
  }
}
if {[llength $partitions]} {
  array set partition_power $::env(KVE_IR_POWER)
  array set internal_drop $::env(KVE_IR_INTERNAL)
  set level_limit $top_share
} else {
  set level_limit $partition_share
}

# own instances
# Every net toggles once in ten clock cycles. Activity propagated from the inputs instead put 64
# of merge's 179 mW into the exclusive-or trees of one reciprocal unit. SRAMs take the power that
# the requirements assume for the drop limit.
set_power_activity -global -activity 0.1 -duty 0.5
set scene [sta::cmd_scene]
set cell_total 0.0
set sram_total 0.0
foreach inst [$block getInsts] {
  if {$inst in $partitions} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match fake* $master]} {
    set power [expr {$master eq "fakeram_256x128" ? 0.004 : 0.002}]
    set sram_total [expr {$sram_total + $power}]
  } else {
    set power [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
    set cell_total [expr {$cell_total + $power}]
  }
  if {$power > 0} {
    set_pdnsim_inst_power -inst [$inst getName] -power $power
  }
}
puts [format "%s own power %.3f mW: standard cells %.3f mW, SRAMs %.3f mW" $design \
  [expr {1e3 * ($cell_total + $sram_total)}] [expr {1e3 * $cell_total}] [expr {1e3 * $sram_total}]]

# One small sink macro per net, read from LEF so that the timing network knows its master. Its
# pin is a square of M6 that is placed on a crossing of an M7 strap and an M6 pin strap.
foreach net {VDD VSS} {
  set use [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  set lef [open $work/sink_$net.lef w]
  puts $lef "VERSION 5.8 ;\nUNITS\n  DATABASE MICRONS 1000 ;\nEND UNITS\n"
  puts $lef "MACRO ir_sink_$net\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.288 BY 0.288 ;"
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  puts $lef "        RECT 0 0 0.288 0.288 ;\n    END\n  END $net\nEND ir_sink_$net\nEND LIBRARY"
  close $lef
  read_lef -library $work/sink_$net.lef
}

# sinks on the crossings
set sinks {}
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
  set master [[ord::get_db] findMaster ir_sink_$net]
  foreach partition $partitions {
    set names {}
    foreach shape [[$partition findITerm $net] getGeometries] {
      lassign $shape layer rect
      if {[$layer getName] ne "M6"} {
        continue
      }
      set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
      foreach strap $straps {
        lassign $strap x0 x1
        if {$x0 >= [$rect xMin] && $x1 <= [$rect xMax]} {
          set name ir_sink_${net}_[$partition getName]_[llength $names]
          set sink [odb::dbInst_create $block $master $name]
          $sink setOrigin [expr {($x0 + $x1) / 2 - 144}] [expr {$y - 144}]
          $sink setPlacementStatus FIRM
          [$sink findITerm $net] connect [$block findNet $net]
          lappend names $name
        }
      }
    }
    if {![llength $names]} {
      error "no M7 strap crosses an M6 $net pin of [$partition getName]"
    }
    set power $partition_power([[$partition getMaster] getName])
    if {$load_model eq "point"} {
      set_pdnsim_inst_power -inst [$partition getName] -power $power
      set sink_power 0.0
    } else {
      set_pdnsim_inst_power -inst [$partition getName] -power 0.0
      set sink_power [expr {$power / [llength $names]}]
    }
    foreach name $names {
      set_pdnsim_inst_power -inst $name -power $sink_power
      dict set sinks $name [$partition getName]
    }
    dict set sinks [$partition getName] [$partition getName]
    puts [format "%s %s: %.3f mW, %s load over %d crossings" [$partition getName] $net \
      [expr {1e3 * $power}] $load_model [llength $names]]
  }
}

# analysis, with the top grid layer's straps as ideal sources
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set failures {}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $work/$net.voltage.csv

  set worst_own 0.0
  set worst_own_at ""
  set lines 0
  array unset worst_partition
  set file [open $work/$net.voltage.csv]
  gets $file header
  while {[gets $file line] >= 0} {
    if {![regexp {^([^,]+),[^,]+,[^,]+,([-0-9.e]+),([-0-9.e]+),([-0-9.e]+)$} $line -> name x y voltage]} {
      error "unread line in $work/$net.voltage.csv: $line"
    }
    incr lines
    set drop [expr {100.0 * ($net eq "VDD" ? $supply - $voltage : $voltage) / $supply}]
    if {![dict exists $sinks $name]} {
      if {$drop > $worst_own} {
        set worst_own $drop
        set worst_own_at "$name ($x, $y)"
      }
      continue
    }
    set owner [dict get $sinks $name]
    if {![info exists worst_partition($owner)] || $drop > $worst_partition($owner)} {
      set worst_partition($owner) $drop
    }
  }
  close $file
  if {$lines == 0 || $worst_own_at eq ""} {
    error "no instance voltages in $work/$net.voltage.csv"
  }

  set worst $worst_own
  foreach owner [array names worst_partition] {
    set worst [expr {max($worst, $worst_partition($owner))}]
  }
  puts [format "%s worst drop %.3f%% (%.2f mV)" $net $worst [expr {10.0 * $worst * $supply}]]
  puts [format "%s own instances: worst drop %.3f%% at %s, limit %.1f%%" $net $worst_own $worst_own_at $level_limit]
  if {$worst_own > $level_limit} {
    lappend failures [format "%s own drop %.3f%% over %.1f%%" $net $worst_own $level_limit]
  }
  foreach partition $partitions {
    set name [$partition getName]
    set master [[$partition getMaster] getName]
    if {![info exists worst_partition($name)]} {
      error "no voltage of $name or its sinks on $net"
    }
    if {![info exists internal_drop($master)]} {
      error "no internal drop of $master"
    }
    set sum [expr {$worst_partition($name) + $internal_drop($master)}]
    puts [format "%s %s: %.3f%% at its supply pins, %.3f%% inside %s, sum %.3f%%, limit %.1f%%" \
      $net $name $worst_partition($name) $internal_drop($master) $master $sum [expr {$top_share + $partition_share}]]
    if {$worst_partition($name) > $top_share || $sum > $top_share + $partition_share} {
      lappend failures [format "%s %s %.3f%% at its pins, %.3f%% with its own drop" $net $name $worst_partition($name) $sum]
    }
  }
}

if {[llength $failures]} {
  puts "IR FAIL [join $failures {; }]"
  exit 1
}
puts "IR PASS"
