# =============================================================================
# check_bus_plan.tcl : long buses and their stations against the bus plan
# =============================================================================

set flow_dir flow
set ::env(FLOW_DIR) $flow_dir
if {![info exists ::env(DESIGN)]} {
  set ::env(DESIGN) angelica_seq
}
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/query.tcl
source $flow_dir/$::env(DESIGN)/setup.tcl

set failures 0

proc pass {name detail} {
  puts "PASS $name: $detail"
}

proc fail {name detail} {
  puts "FAIL $name: $detail"
  incr ::failures
}

# Centre and extent of a group of placed instances, in um
proc group_box {pattern} {
  set insts [insts_matching $pattern]
  if {[llength $insts] == 0} {
    return {}
  }
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set x [dbu $x]
    set y [dbu $y]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  set count [llength $insts]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $x0 $y0 $x1 $y1 $count]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

read_libraries
read_db [flow_env CHECK_DB]
puts "check_bus_plan: [flow_env CHECK_DB]"

# -----------------------------------------------------------------------------
# Buses
# -----------------------------------------------------------------------------

# Each long bus's station must stand in the corridor between its source and
# its sinks. It may stand this far outside the box of its source and sinks,
# and its registers may spread this much wider than its source or its sinks,
# before the plan counts as broken. Pin registers follow their pads along a
# whole edge, so a station feeding them spreads with them.
set corridor_margin 200.0
set spread_margin   200.0

proc spread {box} {
  return [expr {max([lindex $box 4] - [lindex $box 2], [lindex $box 5] - [lindex $box 3])}]
}

puts [format "%-15s %6s %18s %18s %18s %9s %9s" bus bits source station sink to_station to_sink]
foreach {name source station sink} $long_buses {
  set source_box  [group_box $source]
  set station_box [group_box $station]
  set sink_box    [group_box $sink]
  if {$source_box eq {} || $station_box eq {} || $sink_box eq {}} {
    fail $name "a register group is missing (source [llength $source_box], station [llength $station_box], sink [llength $sink_box])"
    continue
  }
  lassign $station_box station_x station_y sx0 sy0 sx1 sy1 bits
  puts [format "%-15s %6d %8.0f,%-9.0f %8.0f,%-9.0f %8.0f,%-9.0f %9.0f %9.0f" $name $bits \
    [lindex $source_box 0] [lindex $source_box 1] $station_x $station_y \
    [lindex $sink_box 0] [lindex $sink_box 1] \
    [distance $source_box $station_box] [distance $station_box $sink_box]]

  set x0 [expr {min([lindex $source_box 2], [lindex $sink_box 2]) - $corridor_margin}]
  set y0 [expr {min([lindex $source_box 3], [lindex $sink_box 3]) - $corridor_margin}]
  set x1 [expr {max([lindex $source_box 4], [lindex $sink_box 4]) + $corridor_margin}]
  set y1 [expr {max([lindex $source_box 5], [lindex $sink_box 5]) + $corridor_margin}]
  if {$station_x < $x0 || $station_x > $x1 || $station_y < $y0 || $station_y > $y1} {
    fail $name [format "station at %.0f,%.0f is outside the corridor %.0f,%.0f to %.0f,%.0f" $station_x $station_y $x0 $y0 $x1 $y1]
  } elseif {[spread $station_box] > max([spread $source_box], [spread $sink_box]) + $spread_margin} {
    fail $name [format "station registers spread over %.0f um, ends over %.0f and %.0f um" \
      [spread $station_box] [spread $source_box] [spread $sink_box]]
  } else {
    pass $name "station in its corridor"
  }
}

if {$failures > 0} {
  puts "FAIL check_bus_plan: $failures failures"
  exit 1
}
puts "PASS check_bus_plan: every bus keeps its station"
