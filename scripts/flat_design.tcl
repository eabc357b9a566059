# The whole design flat in sta: the top's netlist with both partitions' netlists, each level's
# SPEF on its own instances, and one Liberty set for each corner in KVE_CORNERS. KVE_NETLISTS is
# the folder of the three netlists, KVE_SPEF_kve_top, _kve_bank and _kve_merge name the SPEF
# files, and a SPEF name of "none" leaves that level without parasitics.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corners $::env(KVE_CORNERS)
define_corners {*}$corners

# standard cells of all three thresholds, and the SRAM views, which exist only at the typical corner
foreach corner $corners {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
    }
  }
  foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty -corner $corner $library_dir/$macro.lib
  }
}

foreach level {kve_bank kve_merge kve_top} {
  read_verilog $::env(KVE_NETLISTS)/$level.v
}
link_design kve_top

# parasitics: the top's on its own nets, each partition's under every copy
set instances {kve_top {{}} kve_bank {u_bank0 u_bank1 u_bank2 u_bank3} kve_merge {u_merge}}
set parasitics {}
dict for {level paths} $instances {
  set spef $::env(KVE_SPEF_$level)
  if {$spef eq "none"} {
    continue
  }
  foreach path $paths {
    foreach corner $corners {
      if {$path eq ""} {
        read_spef -corner $corner $spef
      } else {
        read_spef -corner $corner -path $path $spef
      }
    }
  }
  lappend parasitics $level
}
