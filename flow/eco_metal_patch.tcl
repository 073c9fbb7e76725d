# Metal-only ECO, patch stage: the logical patch onto unused spare cells

source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] eco_metal_settings.tcl]

set metal_start [setting_from_env FLOW_METAL_START build/pnr/main/7_final.odb]
set metal_patch [setting_from_env FLOW_METAL_PATCH build/eco/metal_patch.txt]
set chain_report [setting_from_env FLOW_METAL_CHAINS ""]
set parasitics [setting_from_env FLOW_METAL_SPEF ""]
set stage_start [clock milliseconds]

proc elapsed {} {
  return [format "%.1f s" [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
}

# A DEF start serves the small cases of the self-test.
flow_read_libraries
if {[file extension $metal_start] eq ".def"} {
  read_def $metal_start
} else {
  read_db $metal_start
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $run_dir
eco_write_cells $run_dir/start_cells.txt
puts "eco_metal: read $metal_start ([elapsed])"

# What the patch names
set patch_nets {}
set patch_cells {}
set flop_lines {}
set in [open $metal_patch r]
while {[gets $in line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch -- [lindex $line 0] {
    gate - flop {
      foreach {pin ref} [lindex $line 3] {
        if {[string match old:* $ref]} {
          lappend patch_nets [string range $ref 4 end]
        }
      }
      if {[lindex $line 0] eq "flop"} {
        lappend flop_lines $line
      }
    }
    rewire {
      lappend patch_cells [lindex $line 1]
      if {[string match old:* [lindex $line 3]]} {
        lappend patch_nets [string range [lindex $line 3] 4 end]
      }
    }
    free {
      lappend patch_cells [lindex $line 1]
    }
  }
}
close $in

# Facts of the layout for the assignment
proc is_antenna {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc tie_value {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  switch -- [[[$driver getInst] getMaster] getName] {
    sg13g2_tielo {return 0}
    sg13g2_tiehi {return 1}
  }
  return ""
}

# Pins of a net as inst, pin, x, y and role, diodes aside; a port has no inst
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_antenna $inst]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend pins [$inst getName] [[$iterm getMTerm] getName] $x $y [expr {[$iterm isOutputSignal] ? "driver" : "load"}]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    lappend pins {} [$bterm getName] $x $y [expr {[$bterm getIoType] eq "INPUT" ? "driver" : "load"}]
  }
  return $pins
}

proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_antenna [$iterm getInst]]} {
      incr loads
    }
  }
  return $loads
}

proc signal_mterms {master direction} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
      lappend names [$mterm getName]
    }
  }
  return $names
}

set facts [open $run_dir/facts.txt w]
puts $facts "# written by flow/eco_metal_patch.tcl from $metal_start"
puts $facts [list dbu $dbu]

# Spare cells, and whether each is still unused: inputs on tie nets, outputs open
set spare_masters [dict create]
set spare_count 0
set spare_free 0
foreach inst [$block getInsts] {
  if {![eco_is_spare [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  dict set spare_masters [$master getName] $master
  set places {}
  set nets {}
  set free 1
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend places [$mterm getName] $x $y
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [net_loads $net] > 0} {
        set free 0
      }
    } else {
      if {[tie_value $net] eq ""} {
        set free 0
      }
      if {$net ne "NULL"} {
        lappend nets [$mterm getName] [$net getName]
      }
    }
  }
  incr spare_count
  incr spare_free $free
  puts $facts [list spare [$inst getName] [$master getName] $free $places $nets]
}
dict for {name master} $spare_masters {
  puts $facts [list master $name [signal_mterms $master INPUT] [signal_mterms $master OUTPUT]]
}
puts "eco_metal: $spare_count spare cells, $spare_free of them unused"

foreach name [lsort -unique $patch_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    puts $facts [list net $name [net_pins $net]]
  }
}
foreach name [lsort -unique $patch_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  puts $facts [list cell $name [[$inst getMaster] getName] [[$inst getMaster] isSequential]]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set net [$iterm getNet]
    puts $facts [list cellpin $name [$mterm getName] $x $y [expr {$net eq "NULL" ? "" : [$net getName]}] [$mterm getIoType]]
  }
}

# Tie nets with their loads, for the pins that the patch ties
set tie_nets 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ni {sg13g2_tielo sg13g2_tiehi}} {
    continue
  }
  set iterm [$inst findITerm [expr {$master_name eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set loads {}
  foreach {name pin load_x load_y role} [net_pins $net] {
    if {$role eq "load"} {
      lappend loads $name $pin $load_x $load_y load
    }
  }
  puts $facts [list tie [$net getName] [expr {$master_name eq "sg13g2_tiehi"}] $x $y $loads]
  incr tie_nets
}

# Trees of buffers and inverters, as repair builds them on the reset and
# scan enable nets. A net's parity counts the inverters above it.
proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

proc repeater_output {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_buf_} $master]} {
    return [list X 0]
  }
  if {[regexp {^sg13g2_inv_} $master]} {
    return [list Y 1]
  }
  return ""
}

proc repeater_root {net} {
  set parity 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [repeater_output [$driver getInst]] eq ""} {
      break
    }
    set parity [expr {$parity ^ [lindex [repeater_output [$driver getInst]] 1]}]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net $parity]
}

proc repeater_tree {root} {
  set tree {}
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    lappend tree [list $net $parity]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set output [repeater_output $inst]
      if {[$iterm isInputSignal] && $output ne ""} {
        set next [[$inst findITerm [lindex $output 0]] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$parity ^ [lindex $output 1]}]]
        }
      }
    }
  }
  return $tree
}

# Clock leaves, reset and scan enable trees, for the new flops
if {[llength $flop_lines] > 0} {
  set ::clock_tree_built 1
  flow_read_constraints
  source [file join [file dirname [info script]] .. scripts port_registers.tcl]
  set port_cells [dict create]
  foreach name [port_register_cells] {
    dict set port_cells $name 1
  }

  proc clock_kind {inst} {
    if {[lsearch -exact $::clock_gate_cells [[$inst getMaster] getName]] >= 0} {
      return gate
    }
    if {[is_buffer $inst]} {
      return buffer
    }
    return sink
  }

  proc clock_output {inst} {
    return [[$inst findITerm [expr {[clock_kind $inst] eq "gate" ? "GCLK" : "X"}]] getNet]
  }

  proc is_port_register {inst} {
    return [dict exists $::port_cells [string map {\\ {}} [$inst getName]]]
  }

  # Port registers below each clock cell, into ::ports_below
  proc count_ports {net} {
    set ports 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[clock_kind $inst] eq "sink"} {
        incr ports [is_port_register $inst]
        continue
      }
      set output [clock_output $inst]
      set below [expr {$output eq "NULL" ? 0 : [count_ports $output]}]
      set ::ports_below([$inst getName]) $below
      incr ports $below
    }
    return $ports
  }

  # The branch as the tree stage finds it: down from the clock pin into the
  # buffer that holds 95% of the port registers, while one does
  set clock_net [[$block findBTerm $clock_port] getNet]
  set all_ports [count_ports $clock_net]
  set branch ""
  set net $clock_net
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [clock_kind $inst] eq "buffer" && $::ports_below([$inst getName]) >= 0.95 * $all_ports} {
        set next $inst
      }
    }
    if {$next eq ""} {
      break
    }
    set branch $next
    set net [clock_output $next]
  }
  if {$branch eq ""} {
    error "eco_metal: no clock buffer holds 95% of the $all_ports port registers of $clock_port"
  }

  # Ungated leaves below it: nets of a clock buffer that feed sinks alone
  set branch_sinks 0
  set leaf_count 0
  set queue [list [clock_output $branch]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    set ports 0
    set inner 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [is_antenna $inst]} {
        continue
      }
      switch -- [clock_kind $inst] {
        buffer {
          lappend queue [clock_output $inst]
          incr inner
        }
        gate {
          incr inner
        }
        sink {
          incr sinks
          incr ports [is_port_register $inst]
        }
      }
    }
    incr branch_sinks $sinks
    set driver [$net getFirstOutput]
    if {$inner == 0 && $sinks > 0 && $driver ne "NULL"} {
      lassign [$driver getAvgXY] found x y
      puts $facts [list leaf [$net getName] [[$driver getInst] getName] $x $y $sinks $ports]
      incr leaf_count
    }
  }
  puts $facts [list branch [$branch getName] $::ports_below([$branch getName]) $all_ports $branch_sinks]
  puts "eco_metal: port registers' branch [$branch getName], $::ports_below([$branch getName]) of $all_ports port registers, $leaf_count ungated leaves below it"

  # For each flop, the nets of its reset tree that feed its unit's registers
  foreach line $flop_lines {
    set name [lindex $line 1]
    set unit "[lindex [split [lindex $line 2] .] 0].*"
    set ref [dict get [lindex $line 3] RESET_B]
    if {![string match old:* $ref]} {
      continue
    }
    set named [$block findNet [string range $ref 4 end]]
    if {$named eq "NULL"} {
      continue
    }
    lassign [repeater_root $named] root polarity
    foreach entry [repeater_tree $root] {
      lassign $entry net parity
      if {$parity != $polarity} {
        continue
      }
      set unit_loads 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "RESET_B" && [string match $unit [$inst getName]] && ![eco_is_spare [$inst getName]]} {
          incr unit_loads
        }
      }
      puts $facts [list reset $name [$root getName] [$net getName] $unit_loads [net_pins $net]]
    }
  }

  set enable_nets 0
  foreach entry [repeater_tree [[$block findBTerm scan_en] getNet]] {
    lassign $entry net parity
    if {$parity} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCE"} {
        puts $facts [list enable [$net getName] [net_pins $net]]
        incr enable_nets
        break
      }
    }
  }
  puts "eco_metal: $enable_nets scan enable nets ([elapsed])"
}

# Scan chains, traced back from each scan output
set scan_masters [dict values $scan_flop_map]

proc chain_driver {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco_metal: scan net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[lsearch -exact $::scan_masters [[$inst getMaster] getName]] >= 0} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  error "eco_metal: scan net [$net getName] is too deep"
}

# Flops of a chain from its scan output back to its scan input
proc chain_flops {chain} {
  set flops {}
  set flop [chain_driver [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]]
  while {$flop ne ""} {
    lappend flops $flop
    set flop [chain_driver [[$flop findITerm SCD] getNet]]
  }
  return $flops
}

set chains {}
if {$chain_report ne ""} {
  set in [open $chain_report r]
  while {[gets $in line] >= 0} {
    lappend chains $line
  }
  close $in
  foreach line $chains {
    lassign $line word chain domain
    set flops [chain_flops $chain]
    puts $facts [list chain $chain $domain [llength $flops]]
    if {[llength $flop_lines] == 0} {
      continue
    }
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
      set next [lindex $flops $index]
      set before [lindex $flops [expr {$index + 1}]]
      set scan_data [$next findITerm SCD]
      lassign [$scan_data getAvgXY] found x y
      puts $facts [list link $chain [expr {[llength $flops] - 1 - $index}] [$before getName] [$next getName] \
        [[$scan_data getNet] getName] $x $y [net_pins [$scan_data getNet]]]
    }
  }
}
close $facts
puts "eco_metal: facts of $tie_nets tie nets, [llength [lsort -unique $patch_nets]] named nets and [llength $chains] chains ([elapsed])"

# Assignment
set assign [list python3 [file join [file dirname [info script]] .. scripts eco_metal_assign.py] \
  --patch $metal_patch --facts $run_dir/facts.txt --connections $run_dir/connections.txt \
  --spares-used $run_dir/spares_used.txt --report $run_dir/assignment.txt \
  --reach $metal_spare_reach --passes $metal_reassign_passes --output-weight $metal_output_weight --fanout $metal_fanout_limit \
  --leaf-sinks $metal_leaf_sinks --clock-reach $metal_clock_reach \
  --scan-chain $metal_scan_chain --scan-buffer-span $metal_scan_buffer_span \
  --tie-loads $tie_max_loads --tie-distance $tie_max_distance --tie-length $tie_max_length]
if {[catch {exec {*}$assign 2>@1} message]} {
  puts $message
  error "eco_metal: the assignment stopped"
}
puts $message

# The flop's leaf on the parasitics of the start block
if {[llength $flop_lines] > 0 && $parasitics ne ""} {
  read_spef $parasitics
  set late {}
  set early {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[dict exists $port_cells [get_full_name [$pin instance]]]} {
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
  }
  set late_mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set early_mean [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
  set in [open $run_dir/connections.txt r]
  while {[gets $in line] >= 0} {
    if {[lindex $line 0] ne "connect" || [lindex $line 2] ne "CLK"} {
      continue
    }
    set leaf [$block findNet [lindex $line 3]]
    set leaf_late {}
    set leaf_early {}
    foreach pin [get_pins -of_objects [get_nets [string map {\\ {}} [$leaf getName]]] -filter "direction == input"] {
      lappend leaf_late [get_property $pin arrival_max_rise]
      lappend leaf_early [get_property $pin arrival_min_rise]
    }
    puts [format "eco_metal: leaf %s on the start block's parasitics: late arrival %.4f to %.4f ns against the port registers' mean %.4f ns, early %.4f to %.4f ns against %.4f ns" \
      [$leaf getName] [tcl::mathfunc::min {*}$leaf_late] [tcl::mathfunc::max {*}$leaf_late] $late_mean \
      [tcl::mathfunc::min {*}$leaf_early] [tcl::mathfunc::max {*}$leaf_early] $early_mean]
  }
  close $in
}

# Connections
# Spare cells and tie nets are dont_touch, which refuses a connection, so
# each flag is cleared for the change and put back as it was.
set changed [dict create]
set loads_before [dict create]
set kept_flags [dict create]
set new_nets {}

proc release_flag {object key} {
  if {![dict exists $::kept_flags $key]} {
    dict set ::kept_flags $key [list $object [$object isDoNotTouch]]
  }
  $object setDoNotTouch 0
}

proc mark_changed {net} {
  set name [$net getName]
  if {![dict exists $::loads_before $name]} {
    dict set ::loads_before $name [net_loads $net]
  }
  dict set ::changed $name $net
}

set in [open $run_dir/connections.txt r]
while {[gets $in line] >= 0} {
  if {[string index $line 0] eq "#"} {
    continue
  }
  switch -- [lindex $line 0] {
    net {
      set name [lindex $line 1]
      if {[$block findNet $name] ne "NULL"} {
        error "eco_metal: net $name exists already"
      }
      set net [odb::dbNet_create $block $name]
      lappend new_nets $net
      dict set loads_before $name 0
    }
    connect {
      lassign $line word inst_name pin net_name
      set inst [$block findInst $inst_name]
      set net [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} {
        error "eco_metal: cannot connect $inst_name/$pin to $net_name, which the layout lacks"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco_metal: $inst_name has no pin $pin"
      }
      release_flag $inst "inst $inst_name"
      release_flag $net "net $net_name"
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        release_flag $old "net [$old getName]"
        mark_changed $old
        $iterm disconnect
      }
      mark_changed $net
      $iterm connect $net
    }
  }
}
close $in
dict for {key entry} $kept_flags {
  lassign $entry object flag
  $object setDoNotTouch $flag
}

# Checks of the result
set start_cells [eco_read_cells $run_dir/start_cells.txt]
set cell_count 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne [list [[$inst getMaster] getName] $x $y [$inst getOrient]]} {
    error "eco_metal: $name was added, moved or resized"
  }
  incr cell_count
}
if {$cell_count != [dict size $start_cells]} {
  error "eco_metal: [expr {[dict size $start_cells] - $cell_count}] cells of the start block are gone"
}

dict for {name net} $changed {
  set loads [net_loads $net]
  if {$loads > $metal_fanout_limit && $loads > [dict get $loads_before $name]} {
    error "eco_metal: $name has $loads loads after the patch, over the fan-out limit of $metal_fanout_limit"
  }
}
foreach net $new_nets {
  set drivers 0
  foreach iterm [$net getITerms] {
    incr drivers [$iterm isOutputSignal]
  }
  if {$drivers != 1 || [net_loads $net] == 0} {
    error "eco_metal: new net [$net getName] has $drivers drivers and [net_loads $net] loads"
  }
}
set in [open $metal_patch r]
while {[gets $in line] >= 0} {
  set line [string trim $line]
  if {[lindex $line 0] ne "free"} {
    continue
  }
  foreach iterm [[$block findInst [lindex $line 1]] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]] > 0} {
      error "eco_metal: [lindex $line 1] is freed but still drives [[$iterm getNet] getName]"
    }
  }
}
close $in

# Every changed net loses its wires, for the routing stage
set unwired 0
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
eco_write_names $run_dir/changed_nets.txt [dict keys $changed]

# Slews on the changed nets, by the placement estimate, before any route
if {[llength $flop_lines] > 0} {
  estimate_parasitics -placement
  set slews {}
  dict for {name net} $changed {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [string map {\\ {}} $name]] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    lappend slews [list $worst $name]
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 4] {
    puts [format "eco_metal: estimated slew %.3f ns on %s" {*}$entry]
  }
}
puts "eco_metal: [dict size $changed] nets changed, [llength $new_nets] of them new, $unwired lost their wires; no cell added, removed, moved or resized"

# Scan chains as the patch leaves them, in the stitch report's format
if {$chain_report ne ""} {
  set report [open $run_dir/scan_chains.txt w]
  foreach line $chains {
    lassign $line word chain domain
    set flops [chain_flops $chain]
    set count [llength $flops]
    puts $report "chain $chain $domain $count [[lindex $flops end] getName] [[lindex $flops 0] getName]"
    if {$count != [lindex $line 3]} {
      puts "eco_metal: scan chain $chain has $count flops, [lindex $line 3] before the patch"
    }
  }
  close $report
} else {
  puts "eco_metal: no scan chain report given, so none is written"
}

flow_save 2_patch 1
puts "eco_metal: 2_patch written ([elapsed])"
