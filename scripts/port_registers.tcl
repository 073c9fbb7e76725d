# Registers one stage from a functional port

# Instance names of the registers that an input reaches, or that reach an
# output, with no register between. The scan ports, the resets and the
# clocks are left out. Every path to an output is taken, not only the worst,
# since several registers can meet in the logic ahead of one output.
proc port_register_cells {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[regexp {^(trk_|odo_|reg_|res_ready$)} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend outputs $port
    }
  }

  set found {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    dict set found [get_full_name [$pin instance]] 1
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 100000 -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if {![$pin is_top_level_port]} {
      dict set found [get_full_name [$pin instance]] 1
    }
  }
  return [dict keys $found]
}
