# Hand-off constraints of one mode, with every figure resolved

set top cherbourg_vo
set mode $::env(VIEWS_MODE)
set out $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set sram_master RM_IHPSG13_1P_512x32_c2_bm_bist
set constraints $::env(VIEWS_CONSTRAINTS)
set corners {slow typ fast}

array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_master.lef

# All three corners are loaded, so that one reference register serves every
# corner. Sign-off picks its own register at each corner alone, and the
# budgets are corrected for the difference below.
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
  read_liberty -corner $corner $sram_dir/lib/${sram_master}_$sram_corner($corner).lib
}
read_def $::env(VIEWS_DEF)
foreach corner $corners {
  read_spef -corner $corner $out/${top}_$corner.spef
}

set ::clock_tree_built 1
read_sdc $constraints
write_sdc $out/logs/${top}_$mode.written.sdc

set source [open $out/logs/${top}_$mode.written.sdc]
set lines [split [read -nonewline $source] "\n"]
close $source

# Rising-edge clock arrival at a register, {early late}, at one corner
proc rise_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return {}
  }
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  list [expr {$early - $rise}] [expr {$late - $rise}]
}

# The register that sign-off takes at one corner alone: the tree's sinks as
# its helper counts them, nearest their mean arrival, ties by name
proc signoff_register {clock corner} {
  set mids {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} {
      continue
    }
    set times [rise_arrival $pin $clock $corner]
    if {[llength $times] == 2} {
      dict set mids [get_full_name $pin] [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
    }
  }
  if {![dict size $mids]} {
    puts "write_views_sdc: FAIL no register of $clock has an arrival at $corner"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $mids]] / [dict size $mids]}]
  set ranked [lmap {name mid} $mids { list [expr {abs($mid - $mean)}] $name }]
  lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1
}

# Budget corrections
# The timer reads a budget against the late arrival of its reference register
# in a setup check and against the early one in a hold check. Wherever the
# written register lies on the loose side of sign-off's at some corner, the
# budget is tightened by the largest such gap, so that no bound is looser at
# any corner. A gap on the tight side is left, since it costs no more than a
# few picoseconds. Corrections are rounded up to the file's 0.1 ps.
# Each correction carries 1 ps more, because this session's timer and
# sign-off's differ by up to 0.2 ps on a register's arrival, and sign-off's
# pick among registers within a picosecond of the mean can change with that.
set timer_margin 0.001
set references {}
foreach line $lines {
  if {[regexp {^set_(?:input|output)_delay .* -clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin 1
  }
}

set notes {}
set corrections {}
dict for {clock pins} $references {
  if {[dict size $pins] != 1} {
    puts "write_views_sdc: FAIL $clock has [dict size $pins] reference registers, one expected"
    exit 1
  }
  set written [lindex [dict keys $pins] 0]
  set gaps {input_max {0 -} input_min {0 -} output_max {0 -} output_min {0 -}}
  foreach corner $corners {
    set own [signoff_register $clock $corner]
    lassign [rise_arrival [get_pins $written] $clock $corner] early late
    lassign [rise_arrival [get_pins $own] $clock $corner] own_early own_late
    puts [format "write_views_sdc: %s at %s, written %s %.4f:%.4f, sign-off's %s %.4f:%.4f" \
      $clock $corner $written $early $late $own $own_early $own_late]
    # loose side: an earlier input arrival, a later output requirement
    foreach {bound gap} [list input_max [expr {$own_late - $late}] input_min [expr {$early - $own_early}] \
      output_max [expr {$late - $own_late}] output_min [expr {$own_early - $early}]] {
      if {$gap > [lindex [dict get $gaps $bound] 0]} {
        dict set gaps $bound [list $gap $corner]
      }
    }
  }
  dict for {bound entry} $gaps {
    lassign $entry gap corner
    set gap [expr {ceil(($gap + $timer_margin) * 1e4 - 1e-6) / 1e4}]
    dict set corrections $clock $bound $gap
    lappend notes [format "%-7s %-11s %4.1f ps, %s" $clock [string map {_ " -"} $bound] [expr {$gap * 1e3}] \
      [expr {$corner eq "-" ? "no corner loose" : "loosest at $corner"}]]
  }
}

set target [open $out/${top}_$mode.sdc w]
puts $target "# Cherbourg-VO $mode mode, hand-off constraints"
puts $target "# Resolved from $constraints at commit $::env(VIEWS_COMMIT), on the routed"
puts $target "# block $::env(VIEWS_DEF_NAME) (SHA-256 $::env(VIEWS_DEF_SHA))."
puts $target "# Port budgets count from the register named by -reference_pin, which lies"
puts $target "# nearest the mean clock arrival over all corners. Each budget is tightened"
puts $target "# by the largest gap, at any corner, to the register that sign-off takes at"
puts $target "# that corner alone, on the side that would loosen it, and by 1 ps for the"
puts $target "# difference between timers:"
foreach note $notes {
  puts $target "#   $note"
}
puts $target "# Stand-alone file, sources nothing."
set body 0
foreach line $lines {
  if {!$body && ![string match "#*" $line]} {
    set body 1
  }
  if {!$body} {
    continue
  }

  # With several corners loaded, the driving cells name the slow library,
  # which a session at another corner does not have. The library is
  # dropped, so that each session takes the cell from its own corner.
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line {} line
  }
  if {[regexp {^\s*(source|read_sdc|include)\s} $line] || [string match "*at_mean_arrival*" $line]} {
    puts "write_views_sdc: FAIL the written constraints still load a file: $line"
    exit 1
  }

  if {[regexp {^set_(input|output)_delay (\S+) (-clock \[get_clocks \{(\S+)\}\]) -(min|max) (.*)$} $line \
    -> direction delay clock_words clock side rest]} {
    if {![dict exists $corrections $clock]} {
      puts "write_views_sdc: FAIL a budget on $clock has no reference register: $line"
      exit 1
    }
    set gap [dict get $corrections $clock ${direction}_$side]
    set delay [expr {$side eq "max" ? $delay + $gap : $delay - $gap}]
    set line [format "set_%s_delay %.4f %s -%s %s" $direction $delay $clock_words $side $rest]
  }
  puts $target $line
}
close $target
puts "write_views_sdc: $out/${top}_$mode.sdc from $constraints"
