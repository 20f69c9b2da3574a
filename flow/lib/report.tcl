# =============================================================================
# report.tcl : stage figures for timing, area and routing
# =============================================================================

# Standard cells and macros over the core, pads and fillers left out.
proc utilization_percent {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [$master isCover] || [$master isFiller]} {
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {100.0 * $cell_area / $core_area}]
}

proc report_stage_figures {stage corner {congestion_report ""}} {
  set file [report_path $stage.figures]
  set out [open $file w]
  puts $out [format "%-28s %10.2f" utilization_pct [utilization_percent]]
  if {$congestion_report ne ""} {
    lassign [congestion_figures $congestion_report] edges tracks worst
    puts $out [format "%-28s %10d" congested_gcells $edges]
    puts $out [format "%-28s %10d" overflow_tracks $tracks]
    puts $out [format "%-28s %10d" overflow_worst_edge $worst]
  }
  foreach {edge pattern unit} {east dac_a* u_core/u_edge_a/* south dac_b* u_core/u_edge_b/* west pat_* u_core/u_edge_p/*} {
    set ports {}
    foreach entry [dict get $::pad_order $edge] {
      if {[string match $pattern $entry]} {
        lappend ports $entry
      }
    }
    puts $out [format "%-28s %10.1f" register_to_pad_um_$edge [edge_register_distance $ports $unit]]
  }
  # Worst setup slack of each clock's own path group, then of the groups of
  # recovery checks and of bounded crossings.
  set groups {}
  foreach clock [all_clocks] {
    lappend groups [get_name $clock]
  }
  lappend groups asynchronous {path delay}
  foreach group $groups {
    set paths [find_timing_paths -path_delay max -path_group [list $group] -corner $corner -group_path_count 1]
    set label setup_wns_[string map {" " _} $group]
    if {[llength $paths] == 0} {
      puts $out [format "%-28s %10s" $label none]
    } else {
      puts $out [format "%-28s %10.3f" $label [get_property [lindex $paths 0] slack]]
    }
  }

  # Worst hold slack of each group at both corners, once the tree stands.
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach group $groups {
      foreach hold_corner {slow fast} {
        set paths [find_timing_paths -path_delay min -path_group [list $group] -corner $hold_corner -group_path_count 1]
        set label hold_wns_[string map {" " _} $group]_$hold_corner
        if {[llength $paths] == 0} {
          puts $out [format "%-28s %10s" $label none]
        } else {
          puts $out [format "%-28s %10.3f" $label [get_property [lindex $paths 0] slack]]
        }
      }
    }
  }
  close $out
  puts "flow: figures of $stage"
  puts [exec cat $file]
}

proc report_stage_timing {stage corner} {
  set file [report_path $stage.timing]
  report_checks -path_delay max -corner $corner -group_path_count 3 -fields {slew cap fanout} -digits 3 > $file
  report_checks -path_delay min -corner $corner -group_path_count 3 -digits 3 >> $file
  report_tns -digits 3 >> $file
  report_wns -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Edges over capacity, the tracks they lack and the worst edge, from the
# congestion report of global_route.
proc congestion_figures {file} {
  set edges 0
  set tracks 0
  set worst 0
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp {congestion:([0-9]+)} $line -> over]} {
      incr edges
      incr tracks $over
      set worst [expr {max($worst, $over)}]
    }
  }
  close $in
  return [list $edges $tracks $worst]
}

# Longest way, in um, from an output pad's core pin to its register.
proc edge_register_distance {ports unit_pattern} {
  set unit [path_regexp $unit_pattern]
  set worst 0.0
  foreach port $ports {
    set pad [pad_of_port $port]
    set pin [$pad findITerm c2p]
    lassign [$pin getAvgXY] ok px py
    set register [lindex [pad_driver_chain $pin] end]
    if {$register eq "" || ![regexp -- $unit [$register getName]]} {
      continue
    }
    set box [$register getBBox]
    set rx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set ry [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distance [dbu [expr {int(abs($rx - $px) + abs($ry - $py))}]]
    set worst [expr {max($worst, $distance)}]
  }
  return $worst
}
