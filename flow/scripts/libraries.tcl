# Liberty of one corner (KVE_CORNER slow, typical or fast) for the database already read: the standard
# cells in all three thresholds, and a view of every macro master, from the kit or from a
# partition's abstract, in the flow's results or in the folder that KVE_RESULTS_LEVEL names.
set corner_tag [dict get {slow SS typical TT fast FF} $::env(KVE_CORNER)]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]]
    read_liberty [lindex $found 0]
  }
}

foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock]} {
      continue
    }
    set name [$master getName]
    set abstract $::env(KVE_ROOT)/build/flow/$name/results/${name}_$::env(KVE_CORNER).lib
    if {[info exists ::env(KVE_RESULTS_$name)]} {
      set abstract $::env(KVE_RESULTS_$name)/${name}_$::env(KVE_CORNER).lib
    }
    if {[file exists $library_dir/$name.lib]} {
      read_liberty $library_dir/$name.lib
    } elseif {[file exists $abstract]} {
      read_liberty $abstract
    } else {
      error "no timing view of $name at the $::env(KVE_CORNER) corner"
    }
  }
}
