# Port registers of a clock and their clock arrivals, read by the second ECO round
# (flow/kve_top/eco_timing.tcl) and by the final stage's hook (flow/kve_top/pre_final_report.tcl):
# the registers on a path from an input port or to an output port through the top's own logic, as
# the sign-off's port register spread counts them against the mean of their clock arrivals.

proc port_clock_pins {clock} {
  set cells {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                      -group_path_count 20000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path_end endpoint]
    if {![$pin is_top_level_port]} {
      lappend cells [get_full_name [$pin instance]]
    }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 20000 \
                      -endpoint_path_count 1] {
    set pin [get_property $path_end startpoint]
    if {![$pin is_top_level_port]} {
      lappend cells [get_full_name [$pin instance]]
    }
  }
  set pins {}
  foreach cell [lsort -unique $cells] {
    foreach pin [get_pins -of_objects [get_cells $cell]] {
      if {[get_property $pin is_register_clock]
          && [get_full_name [lindex [get_property $pin clocks] 0]] eq $clock} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc port_clock_driver {pin} {
  foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc port_clock_spread {pins} {
  set sum 0.0
  set worst 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    set worst [expr {max($worst, $arrival)}]
  }
  set mean [expr {$sum / [llength $pins]}]
  return [list $mean [expr {$worst - $mean}]]
}
