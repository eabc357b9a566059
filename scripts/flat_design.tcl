# The whole design flat in sta: the top's netlist with both partitions' netlists, each level's
# SPEF on its own instances, and one scene for each corner in KVE_CORNERS. KVE_NETLISTS is the
# folder of the three netlists, KVE_SPEF_kve_top, _kve_bank and _kve_merge name the SPEF files,
# and a SPEF name of "none" leaves that level without parasitics.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corners $::env(KVE_CORNERS)

# standard cells of all three thresholds, and the SRAM views, which exist only at the typical corner
set liberty {}
foreach corner $corners {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
    }
  }
  foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    lappend files $library_dir/$macro.lib
  }
  dict set liberty $corner $files
}
foreach file [lsort -unique [concat {*}[dict values $liberty]]] {
  read_liberty $file
}

foreach level {kve_bank kve_merge kve_top} {
  read_verilog $::env(KVE_NETLISTS)/$level.v
}
link_design kve_top

# Every SPEF goes into one named set of parasitics that each corner's scene then uses. A read_spef
# with -corner replaces the parasitics that the scene already holds, so only the last level read
# would keep its wires.
set instances {kve_top {{}} kve_bank {u_bank0 u_bank1 u_bank2 u_bank3} kve_merge {u_merge}}
set parasitics {}
dict for {level paths} $instances {
  set spef $::env(KVE_SPEF_$level)
  if {$spef eq "none"} {
    continue
  }
  foreach path $paths {
    if {$path eq ""} {
      read_spef -name flat $spef
    } else {
      read_spef -name flat -path $path $spef
    }
  }
  lappend parasitics $level
}
foreach corner $corners {
  if {[llength $parasitics]} {
    define_scene $corner -liberty [dict get $liberty $corner] -spef flat
  } else {
    define_scene $corner -liberty [dict get $liberty $corner]
  }
}

# Drivers without parasitics in every level copy, so that a SPEF whose names miss the netlist
# fails instead of passing as a fast design. A driver on no net, such as a dummy clock load's
# output, has nothing to annotate and is left out.
proc level_copy {name} {
  if {[regexp {^(u_bank[0-3]|u_merge)/} $name -> instance]} {
    return $instance
  }
  return top
}

set drivers {}
foreach pin [get_pins -hierarchical -filter "direction == output"] {
  if {![get_property $pin is_hierarchical] && [get_nets -quiet -of_objects $pin] ni {"" NULL}} {
    dict incr drivers [level_copy [get_full_name $pin]]
  }
}
dict incr drivers top [llength [all_inputs]]
set unannotated {}
if {[llength $parasitics]} {
  sta::redirect_string_begin
  report_parasitic_annotation -name flat -report_unannotated
  set report [sta::redirect_string_end]
  foreach line [split $report \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_nets -quiet -of_objects $pin] ni {"" NULL}} {
      dict incr unannotated [level_copy $name]
    }
  }
}

set unannotated_limit 1.0
set parasitic_failures {}
foreach {copy level} {top kve_top u_bank0 kve_bank u_bank1 kve_bank u_bank2 kve_bank u_bank3 kve_bank u_merge kve_merge} {
  if {$level ni $parasitics} {
    continue
  }
  set total [expr {[dict exists $drivers $copy] ? [dict get $drivers $copy] : 0}]
  set missing [expr {[dict exists $unannotated $copy] ? [dict get $unannotated $copy] : 0}]
  set share [expr {$total ? 100.0 * $missing / $total : 100.0}]
  puts [format "parasitics %-8s %7d of %7d drivers unannotated, %.2f%%" $copy $missing $total $share]
  if {$share > $unannotated_limit} {
    lappend parasitic_failures [format "%s with %.1f%% of its drivers unannotated" $copy $share]
  }
}
