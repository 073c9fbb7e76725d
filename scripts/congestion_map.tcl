# Global-route usage and overflow by layer, from the gcell grid of a routed
# stage's database, and a grid file for scripts/congestion_picture.py

read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "congestion: [set ::env(CONGESTION_DB)] holds no gcell grid"
}
set tech [ord::get_db_tech]
set xs [$grid getGridX]
set ys [$grid getGridY]
set dbu [$block getDbUnitsPerMicron]
set layers {}
foreach name $::env(CONGESTION_LAYERS) {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "congestion: no layer $name"
  }
  lappend layers $layer
}

set out [open $::env(CONGESTION_GRID) w]
puts $out "# gcell grid of $::env(CONGESTION_DB), written by scripts/congestion_map.tcl"
puts $out "layers $::env(CONGESTION_LAYERS)"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu"
puts $out "x $xs"
puts $out "y $ys"
foreach layer $layers {
  set name [$layer getName]
  set capacity($name) 0.0
  set usage($name) 0.0
  set cells($name) 0
  set tracks($name) 0.0
}
for {set i 0} {$i < [llength $xs]} {incr i} {
  for {set j 0} {$j < [llength $ys]} {incr j} {
    set line "g $i $j"
    foreach layer $layers {
      set name [$layer getName]
      set cap [$grid getCapacity $layer $i $j]
      set use [$grid getUsage $layer $i $j]
      set capacity($name) [expr {$capacity($name) + $cap}]
      set usage($name) [expr {$usage($name) + $use}]
      if {$use > $cap} {
        incr cells($name)
        set tracks($name) [expr {$tracks($name) + $use - $cap}]
      }
      append line [format " %g %g" $cap $use]
    }
    puts $out $line
  }
}
close $out

set total_cells 0
set total_tracks 0.0
set table [open $::env(CONGESTION_TABLE) w]
puts $table "congestion: $::env(CONGESTION_DB), [llength $xs] by [llength $ys] gcells"
puts $table [format "%-8s %12s %12s %7s %10s %10s" layer capacity usage usage% overflowed tracks]
foreach layer $layers {
  set name [$layer getName]
  puts $table [format "%-8s %12.0f %12.0f %6.1f%% %10d %10.0f" $name $capacity($name) $usage($name) \
    [expr {$capacity($name) > 0 ? 100.0 * $usage($name) / $capacity($name) : 0.0}] $cells($name) $tracks($name)]
  incr total_cells $cells($name)
  set total_tracks [expr {$total_tracks + $tracks($name)}]
}
puts $table [format "%-8s %12s %12s %7s %10d %10.0f" all "" "" "" $total_cells $total_tracks]
close $table
