# Scan flop swap, after the floorplan and before the power grid
# Each flop is replaced by its scan twin under the same name, with its scan
# enable on scan_en. The scan data inputs are stitched after global placement.

source [file join [file dirname [info script]] common.tcl]

flow_open 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
array set scan_twin $scan_flop_map

# Flops
# Spare cells keep every input tied until a metal-only fix takes them.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists scan_twin($master_name)] || [string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster $scan_twin($master_name)] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}

# Registers left without a scan twin
set left_over 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ${spare_prefix}* [$inst getName]]
      && [lsearch -exact [dict values $scan_flop_map] [$master getName]] < 0
      && [lsearch -exact $clock_gate_cells [$master getName]] < 0} {
    puts "scan: no scan twin for [$inst getName] ([$master getName])"
    incr left_over
  }
}

# Clock gate test enables
set gates 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $clock_gate_cells [[$inst getMaster] getName]] < 0} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
}

puts "scan: $swapped flops swapped, $left_over registers without a twin, $gates clock gates on scan_en"
if {$left_over > 0} {
  error "scan: $left_over registers have no scan twin"
}

flow_save 2_scan_swap
