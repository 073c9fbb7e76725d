# Hand-off views of the routed block at one corner, one corner a session

set top cherbourg_vo
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set sram_master RM_IHPSG13_1P_512x32_c2_bm_bist
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_master.lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
read_liberty $sram_dir/lib/${sram_master}_$sram_corner($corner).lib

# VIEWS_CLOCKS_ONLY writes the clocks table alone, and VIEWS_SPEF and
# VIEWS_SDC then name another layout's parasitics and hand-off constraints,
# so that the same code measures a released layout.
set clocks_only [expr {[info exists ::env(VIEWS_CLOCKS_ONLY)] && $::env(VIEWS_CLOCKS_ONLY) eq "1"}]
set spef $out/${top}_$corner.spef
set handoff_sdc $out/${top}_func.sdc
if {$clocks_only} {
  set spef $::env(VIEWS_SPEF)
  set handoff_sdc $::env(VIEWS_SDC)
}

read_def $::env(VIEWS_DEF)
read_spef $spef

# The timing model would count the input driver into every arc, the clock's
# included, so the views are timed from the hand-off constraints without
# set_driving_cell.
set source [open $handoff_sdc]
set lines [split [read $source] "\n"]
close $source
set copy [open $out/logs/${top}_func_$corner.undriven.sdc w]
foreach line $lines {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $copy $line
  }
}
close $copy
read_sdc $out/logs/${top}_func_$corner.undriven.sdc

if {!$clocks_only} {
  write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
}

# Insertion delay at the registers, without the port drivers
proc arrival_row {corner clock group pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
  }
  foreach arrival $arrivals {
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      puts "write_views: FAIL no clock arrival at a $group register of $clock"
      exit 1
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  format "%-6s %-7s %-5s %6d %8.3f %8.3f %8.3f" $corner $clock $group [expr {[llength $arrivals] / 2}] \
    [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]
}

# Port registers
source [file join [file dirname [info script]] port_registers.tcl]
set port_cells {}
foreach name [port_register_cells] {
  dict set port_cells $name 1
}

set report [open $out/logs/clocks_$corner.txt w]
foreach clock {clk hk_clk} {
  set all_pins {}
  set port_pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    # SRAMs count as memories, not macros, to the timer
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      continue
    }
    lappend all_pins $pin
    if {[dict exists $port_cells [get_full_name $cell]]} {
      lappend port_pins $pin
    }
  }
  foreach group {all ports} pins [list $all_pins $port_pins] {
    if {[llength $pins] == 0} {
      puts "write_views: FAIL no $group register is clocked by $clock"
      exit 1
    }
    puts $report [arrival_row $corner $clock $group $pins]
  }
}
close $report

if {$corner eq "slow" && !$clocks_only} {
  write_abstract_lef $out/logs/$top.written.lef
  write_verilog -remove_cells $fill_cells $out/$top.v
}

# The model's own error: each output's latest and earliest arrival in this
# session under the conditions of the model's first table entry (clock
# slew 0, no load beyond the port's own net, no derating), for
# check_abstract.py writer to read beside the model. Last, since it changes
# the session's constraints.
if {!$clocks_only} {
  set_timing_derate -late 1.0
  set_timing_derate -early 1.0
  set outputs {}
  foreach port [get_ports *] {
    if {[get_property $port direction] eq "output"} {
      lappend outputs $port
    }
  }
  set_input_transition 0 [get_ports {clk hk_clk}]
  set_load -pin_load 0 $outputs
  sta::worst_slack -max
  sta::worst_slack -min
  set flat [open $out/logs/writer_flat_$corner.txt w]
  foreach port $outputs {
    set pin [sta::get_port_pin $port]
    set line "port [get_full_name $port]"
    foreach side {max min} {
      foreach edge {rise fall} {
        set value [get_property $pin arrival_${side}_$edge]
        if {![string is double -strict $value] || abs($value) > 1e6} {
          set value none
        }
        append line " ${side}_$edge $value"
      }
    }
    puts $flat $line
  }
  puts $flat done
  close $flat
}
