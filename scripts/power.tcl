# Standard-cell power of the flat design at the typical corner in two windows of the workload
# run. KVE_SAIF_busy and KVE_SAIF_idle are the activity files, whose scope is the bench's dut, and
# KVE_WINDOW_busy and KVE_WINDOW_idle the windows' lengths in ns.
source [file join [file dirname [info script]] flat_design.tcl]

set clock_tree_built 1
read_sdc $::env(KVE_ROOT)/constraints/kve_top_func.sdc
set_propagated_clock [all_clocks]

# OpenSTA's read_saif stops at a name that holds the divider, and every net that synthesis took
# out of a module is named so (u_score/net4459). The file is therefore read here, and each net's
# toggle count and time at 1 go onto the pins of that net. Only the levels' own nets below the
# dut count: an instance named with the divider is a cell or an SRAM model of a level.
proc annotate {file seconds} {
  set blocks {}
  set found 0
  set lost 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) .*\(TC (\d+)\)} $line -> name low high toggles]} {
      if {[lrange $blocks 0 3] ne {SAIFILE kve_power_tb bench dut} || [string match */* $blocks]} {
        continue
      }
      set instances {}
      foreach block [lrange $blocks 4 end] {
        if {$block ne "NET"} {
          lappend instances $block
        }
      }
      set name [string map {\\[ [ \\] ] / \\/} $name]
      set net [get_nets -quiet [join [concat $instances [list $name]] /]]
      if {$net eq ""} {
        incr lost
        continue
      }
      incr found
      set density [expr {$toggles / $seconds}]
      set duty [expr {$low + $high > 0 ? double($high) / ($low + $high) : 0.0}]
      foreach pin [get_pins -quiet -of_objects $net] {
        sta::set_power_pin_activity $pin $density $duty
      }
    } elseif {[regexp {^\s*\((INSTANCE|NET|SAIFILE)\s*(\S*)} $line -> kind name]} {
      lappend blocks [expr {$kind eq "INSTANCE" ? $name : $kind}]
    } elseif {[regexp {^\s*\)\s*$} $line]} {
      set blocks [lrange $blocks 0 end-1]
    }
  }
  close $channel
  return [list $found $lost]
}

# groups of report_power, in watts
proc power_groups {} {
  sta::redirect_string_begin
  report_power -digits 6
  set text [sta::redirect_string_end]
  set groups {}
  foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
      dict set groups $group $total
    }
  }
  return $groups
}

foreach window {busy idle} {
  lassign [annotate $::env(KVE_SAIF_$window) [expr {$::env(KVE_WINDOW_$window) * 1e-9}]] found lost
  puts "$window window activity: $found nets annotated, $lost names not found in the netlists"
  if {$found == 0 || $lost > 0.05 * ($found + $lost)} {
    puts "POWER FAIL the $window window's activity file does not match the netlists"
    exit
  }
  sta::redirect_string_begin
  report_activity_annotation
  set counts [string map {\n " "} [string trim [sta::redirect_string_end]]]
  puts "$window window pins by source of activity: [regsub -all {\s+} $counts { }]"

  set groups [power_groups]
  foreach group {Sequential Combinational Clock Macro Total} {
    if {![dict exists $groups $group]} {
      puts "POWER FAIL no $group row in report_power"
      exit
    }
  }
  report_power -instances [get_cells {u_bank0 u_bank1 u_bank2 u_bank3 u_merge}] -digits 4
  set cells [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]}]
  dict set standard_cell $window $cells
  puts [format "%s window: standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW" \
    $window [expr {1e3 * $cells}] [expr {1e3 * [dict get $groups Sequential]}] \
    [expr {1e3 * [dict get $groups Combinational]}] [expr {1e3 * [dict get $groups Clock]}] \
    [expr {1e3 * [dict get $groups Macro]}]]
}

set busy [dict get $standard_cell busy]
set idle [dict get $standard_cell idle]
if {$busy <= 0} {
  puts "POWER FAIL no standard-cell power in the busy window"
  exit
}
set ratio [expr {100.0 * $idle / $busy}]
puts [format "idle standard-cell power %.1f%% of the busy window's" $ratio]
set failures $parasitic_failures
if {$ratio > 15.0} {
  lappend failures [format "idle at %.1f%% of full load, limit 15%%" $ratio]
}
if {[llength $failures]} {
  puts "POWER FAIL [join $failures {; }]"
} else {
  puts "POWER PASS"
}
