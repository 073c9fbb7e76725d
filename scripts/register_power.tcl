# Register pin activity for the power breakdown's clock-only and data-only passes

proc register_cells {masters} {
  set cells {}
  foreach master $masters {
    set cells [concat $cells [get_cells -quiet -filter "ref_name == $master" *]]
  }
  return $cells
}

# Read every pin's activity before setting any, since each read after a set
# makes the timer propagate the whole design's activity again. The flops'
# internal pins are left out, because an activity set on one counts as an
# annotation of a pin that the report's total does not know.
proc register_activity {registers clock_pins} {
  set settings {}
  foreach pin [get_pins -of_objects $registers] {
    if {[get_property $pin direction] ni {input output}} {
      continue
    }
    lassign [get_property $pin activity] density duty origin
    set is_clock [expr {[get_property $pin lib_pin_name] in $clock_pins}]
    lappend settings $pin [expr {$density * 1e-9}] $duty $origin $is_clock
  }
  return $settings
}

# The duty stays as annotated, so that the Liberty's state-dependent power
# of the other pins is weighed as in the full pass.
proc scale_register_activity {settings clock_factor data_factor} {
  foreach {pin density duty origin is_clock} $settings {
    set factor [expr {$is_clock ? $clock_factor : $data_factor}]
    set_power_activity -pins $pin -density [expr {$density * $factor}] -duty $duty
  }
}

proc write_clock_origins {settings path} {
  set out [open $path w]
  foreach {pin density duty origin is_clock} $settings {
    if {$is_clock} {
      puts $out "$origin [get_full_name $pin]"
    }
  }
  close $out
}
