# Hold buffers by the clock branches that launch and capture their paths

source [file join [file dirname [info script]] clock_open.tcl]

# The flow's count: the cells that hold repair names hold<N>
set buffers {}
foreach cell [get_cells -quiet hold*] {
  if {[regexp {^hold[0-9]+$} [get_full_name $cell]]} {
    lappend buffers $cell
  }
}
if {[llength $buffers] == 0} {
  fail "no hold buffers in $::env(FINAL_DEF)"
}

# Each buffer is charged to the worst hold path through its output.
set branch_cache [dict create]
proc cached_branch {pin} {
  set name [get_full_name $pin]
  if {![dict exists $::branch_cache $name]} {
    dict set ::branch_cache $name [clock_branch $pin]
  }
  return [dict get $::branch_cache $name]
}

set root_pairs [dict create]
set full_pairs [dict create]
set unplaced {}
foreach buffer $buffers {
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  set path [lindex [find_timing_paths -through $output -path_delay min] 0]
  if {$path eq ""} {
    lappend unplaced [get_full_name $buffer]
    continue
  }
  set start [[[$path path] start_path] pin]
  set end [$path pin]
  set launch_pin [owner_clock_pin $start]
  set capture_pin [owner_clock_pin $end]
  if {$capture_pin eq ""} {
    set capture [list "port [get_full_name $end]" "port [get_full_name $end]"]
  } else {
    set capture [cached_branch $capture_pin]
  }
  if {$launch_pin eq ""} {
    set launch [list port "port [get_full_name $start]"]
  } else {
    set launch [cached_branch $launch_pin]
  }
  dict incr root_pairs "[lindex $launch 0] -> [lindex $capture 0]"
  dict incr full_pairs "[lindex $launch 1] -> [lindex $capture 1]"
}
if {[llength $unplaced] > 0} {
  fail "[llength $unplaced] hold buffers lie on no timed path, such as [lindex $unplaced 0]"
}

proc pair_table {title pairs limit} {
  puts "$title"
  puts [format "  %7s  %s" buffers "launch branch -> capture branch"]
  set shown 0
  set rest 0
  foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $pairs]] {
    if {$shown < $limit} {
      puts [format "  %7d  %s" $count $pair]
      incr shown
    } else {
      incr rest $count
    }
  }
  if {$rest > 0} {
    puts [format "  %7d  the other %d pairs" $rest [expr {[dict size $pairs] - $limit}]]
  }
}

puts "corner $corner: [llength $buffers] hold buffers, each on the worst hold path through it"
pair_table "by root branch (root gate, trunk, SRAM or port)" $root_pairs 40
pair_table "by leaf branch (root gate / nearest leaf gate)" $full_pairs 30
