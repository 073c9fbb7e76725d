# Static drop of the final database at the typical corner, on the workload's activity

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count

set database [setting_from_env FLOW_DROP_DB $run_dir/7_final.odb]
# A database before routing is timed on the placement estimate
# (FLOW_DROP_SPEF=placement), so that the strap pitch is checked ahead of
# the routers.
set parasitics [setting_from_env FLOW_DROP_SPEF [file rootname $database].spef]
set activity [setting_from_env FLOW_DROP_ACTIVITY build/checks/power/layout/busy.saif]
set out_dir [setting_from_env FLOW_DROP_DIR $run_dir/drop]
set kit_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set corner typ
set supply 1.2

# A pin without activity of its own falls back to the timer's default, which
# draws four to five times the workload's power. The run therefore stops
# unless the file annotates at least this share of the pins. The check
# before routing reads the last release's activity, whose names miss this
# layout's new buffers, and takes a lower share, since the default only
# raises the drop.
set min_annotated [setting_from_env FLOW_DROP_MIN_ANNOTATED 0.95]

proc drop_fail {message} {
  puts "final_drop: FAIL, $message"
  exit 1
}

file delete $out_dir/drop_$corner.txt
set inputs [list database $database activity $activity "kit LEF" $kit_lef]
if {$parasitics ne "placement"} {
  lappend inputs parasitics $parasitics
}
foreach {what file} $inputs {
  if {![file isfile $file]} {
    drop_fail "no $what file $file"
  }
}
file mkdir $out_dir

# Design at the typical corner
define_corners $corner
read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner $corner $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib
read_db $database
read_sdc $sdc_func
set_propagated_clock [all_clocks]
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}

# Kit resistances
# The final database keeps in its layers the estimation values that the flow
# gave set_layer_rc, ten times the kit's on Metal1, and the grid analysis
# reads the layers. set_layer_rc without a corner rewrites them, and each
# layer is read back, since values given for one corner do not reach the
# grid analysis.
set lef [open $kit_lef]
set layer ""
array set kit_resistance {}
while {[gets $lef line] >= 0} {
  set line [string trim $line]
  if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^END\s+(\S+)$} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
    set kit_resistance($layer) $value
  }
}
close $lef

set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set unit [sta::unit_scale resistance]
set resistance_table {}
foreach tech_layer [$tech getLayers] {
  set name [$tech_layer getName]
  if {![info exists kit_resistance($name)]} {
    continue
  }
  set value $kit_resistance($name)
  switch [$tech_layer getType] {
    ROUTING {
      set width [expr {double([$tech_layer getWidth]) / $dbu}]
      set_layer_rc -layer $name -resistance [expr {$value / $width / $unit}]
      set label "ohm per square"
    }
    CUT {
      set_layer_rc -via $name -resistance [expr {$value / $unit}]
      set label "ohm per cut"
    }
    default {
      continue
    }
  }
  set held [$tech_layer getResistance]
  if {abs($held - $value) > 1e-6 * $value} {
    drop_fail "$name holds $held $label, the kit gives $value"
  }
  lappend resistance_table [format "%-10s %8.4f %s" $name $held $label]
}
foreach name {Metal1 Metal5 TopMetal1 Via1 TopVia1} {
  if {[lsearch -glob $resistance_table "$name *"] < 0} {
    drop_fail "the kit LEF gives no resistance for $name"
  }
}

# Workload activity
read_saif -scope $design_top $activity
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set annotated 0
set pins 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    incr pins $count
    if {$source eq "saif"} {
      set annotated $count
    }
  }
}
if {$pins == 0 || $annotated < $min_annotated * $pins} {
  drop_fail [format "%s annotates %d of %d pins, below %.0f%%" $activity $annotated $pins [expr {100 * $min_annotated}]]
}

sta::redirect_string_begin
report_power -corner $corner
set power_text [sta::redirect_string_end]
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> watts]} {
  drop_fail "no total in the power report"
}

# Drop on each rail, fed at the block's TopMetal1 supply pins
set report [open $out_dir/drop_$corner.txt w]
puts $report [format "corner %s, supply %.2f V, power %.1f mW" $corner $supply [expr {$watts * 1e3}]]
puts $report [format "activity %s, %d of %d pins" $activity $annotated $pins]
puts $report "resistances from $kit_lef"
foreach row $resistance_table {
  puts $report "  $row"
}
foreach net {VDD VSS} {
  set voltages $out_dir/${net}_$corner.voltage.csv
  file delete $voltages
  analyze_power_grid -net $net -corner $corner -voltage_file $voltages -error_file $out_dir/${net}_$corner.error.rpt
  set level [expr {$net eq "VDD" ? $supply : 0.0}]
  set source [open $voltages]
  gets $source
  set worst -1.0
  while {[gets $source line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    set drop [expr {abs($volts - $level)}]
    if {$drop > $worst} {
      set worst $drop
      set where "[lindex $fields 0] ([lindex $fields end-2], [lindex $fields end-1])"
    }
  }
  close $source
  if {$worst < 0} {
    drop_fail "no instance pin in $voltages"
  }
  set result [format "%s %s worst drop %.3f mV (%.3f%%) at %s" $corner $net [expr {$worst * 1e3}] \
    [expr {100 * $worst / $supply}] $where]
  puts $report $result
  puts "final_drop: $result"
}
close $report
