# Scan stitching by location, after the first global placement
# Flops are sorted into chains by clock domain. The hk_clk flops form the last
# chain, and the core flops are cut into stripes of equal count by x, each
# stripe walked in bands from south to north. A chain never ends on a
# synchronizer's first stage, because its output would then leave the block
# unsynchronized.

source [file join [file dirname [info script]] common.tcl]

flow_open 4_1_place_global

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_flop_map]

# Clock domain of a net, traced back through buffers, inverters and clock gates
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_domain {net} {
  global domain_of_net
  set start [$net getName]
  if {[info exists domain_of_net($start)]} {
    return $domain_of_net($start)
  }
  set domain ""
  for {set depth 0} {$depth < 32} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set domain [[lindex $bterms 0] getName]
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[lsearch -exact $::clock_gate_cells $master_name] >= 0} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set domain_of_net($start) $domain
  return $domain
}

# Flops by domain
# Spare flops stand on no chain: their clock comes from a tie cell.
set core_flops {}
set hk_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  if {[string match ${spare_prefix}* [$inst getName]]} {
    incr spare_flops
    continue
  }
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set entry [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  switch -- $domain {
    clk {lappend core_flops $entry}
    hk_clk {lappend hk_flops $entry}
    default {error "scan: [$inst getName] is clocked from '$domain', not from clk or hk_clk"}
  }
}

puts "scan: [llength $core_flops] clk flops, [llength $hk_flops] hk_clk flops, $spare_flops spare flops left out"

# Order a list of flops in bands along y, alternating the direction in x
proc band_order {flops band_height} {
  set banded {}
  foreach entry $flops {
    lassign $entry inst x y
    lappend banded [list [expr {int(floor($y / $band_height))}] $x $entry]
  }
  set ordered {}
  set band_flops {}
  set current_band ""
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $banded]] {
    lassign $item band x entry
    if {$band ne $current_band} {
      if {$current_band ne ""} {
        if {$current_band % 2} {
          set band_flops [lreverse $band_flops]
        }
        lappend ordered {*}$band_flops
      }
      set band_flops {}
      set current_band $band
    }
    lappend band_flops $entry
  }
  if {$current_band % 2} {
    set band_flops [lreverse $band_flops]
  }
  lappend ordered {*}$band_flops
  return $ordered
}

# Chains
set core_chains [expr {$scan_chain_count - 1}]
set core_sorted [lsort -real -index 1 $core_flops]
set core_count [llength $core_sorted]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {($chain * $core_count) / $core_chains}]
  set last [expr {(($chain + 1) * $core_count) / $core_chains - 1}]
  set members($chain) [band_order [lrange $core_sorted $first $last] 20.0]
}
set members($scan_hk_chain) [band_order $hk_flops 20.0]

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

set report [open $run_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops {}
  foreach entry $members($chain) {
    lappend flops [lindex $entry 0]
  }
  if {[llength $flops] == 0} {
    error "scan: chain $chain is empty"
  }

  # Keep a synchronizer's first stage off the end
  set end [expr {[llength $flops] - 1}]
  for {set index $end} {$index >= 0} {incr index -1} {
    if {![regexp -- $sync_first_stage_pattern [[lindex $flops $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan: chain $chain holds only synchronizer first stages"
  }
  if {$index != $end} {
    set swap [lindex $flops $index]
    set flops [lreplace $flops $index $index [lindex $flops $end]]
    set flops [lreplace $flops $end $end $swap]
  }

  # Scan input
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $flops {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set net [output_net $inst]
  }

  # Scan output
  # The port is tied low in the netlist, often on a constant net that other
  # pins share, so it is taken off that net, which is renamed where it keeps
  # other loads, so that no internal net bears the port's name. The last flop
  # drives the port through an AND gate with scan_mode and a buffer, so that
  # the port stays low in functional use instead of showing an unreset data
  # register.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    } elseif {[$old_net getName] eq "scan_out\[$chain\]"} {
      $old_net rename "scan_out_tie_$chain"
    }
  }
  set port_net_name "scan_out\[$chain\]"
  if {[$block findNet $port_net_name] ne "NULL"} {
    set port_net_name "scan_out_port_$chain"
  }
  set port_net [odb::dbNet_create $block $port_net_name]
  $scan_out connect $port_net
  set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_2] "scan_out_gate_$chain"]
  set gate_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
  [$gate findITerm X] connect $gate_net
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm X] connect $port_net
  lassign [$scan_out getFirstPinLocation] found pin_x pin_y
  set pin_y [expr {max($pin_y, [[$block getCoreArea] yMin])}]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED

  set last [lindex $flops end]
  puts $report "chain $chain [clock_domain [[$last findITerm CLK] getNet]] [llength $flops] [[lindex $flops 0] getName] [$last getName]"
  puts "scan: chain $chain, [llength $flops] flops"
}
close $report

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}

flow_save 4_2_scan_stitch
