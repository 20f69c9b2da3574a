# =============================================================================
# handoff_reports.tcl : timing reports of the hand-off views
# =============================================================================

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Label, direction, ports and the clock of their window, by mode. An input
# row takes only the paths that its clock captures.
set port_budgets [dict create \
  func {
    {DAC A}       out {dac_a_data[*] dac_a_marker} dac_a_clk
    {DAC B}       out {dac_b_data[*] dac_b_marker} dac_b_clk
    {pattern}     out {pat_data[*]}                pat_clk
    {SPI inputs}  in  {spi_mosi spi_cs_n}          spi_sclk
    {SPI output}  out {spi_miso}                   spi_sclk
  } \
  shift {
    {scan in 0-3}   in  {trig[*]}                                     clk_core
    {scan in 4}     in  {spi_mosi}                                    clk_sample
    {scan in 5}     in  {spi_cs_n}                                    spi_sclk
    {scan out 0-3}  out {pat_data[0] pat_data[1] pat_data[2] pat_data[3]} clk_core
    {scan out 4}    out {pat_data[4]}                                 clk_sample
    {scan out 5}    out {pat_data[5]}                                 spi_sclk
  }]

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

proc start_report {file title} {
  set out [open $file w]
  puts $out "# $title"
  puts $out "# [join $::handoff_source {, }]"
  puts $out ""
  close $out
}

proc append_line {file text} {
  set out [open $file a]
  puts $out $text
  close $out
}

proc worst_end {side args} {
  return [lindex [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] 0]
}

# The SDC delay of a port path, taken from the timer. An output's margin is
# its output delay (negated for hold), an input's first point is its input
# delay behind the launching edge.
proc port_delay {end direction side} {
  if {$direction eq "out"} {
    set delay [$end margin]
    return [expr {$side eq "min" ? 0.0 - $delay : $delay}]
  }
  set first [lindex [$end points] 0]
  return [expr {[$first arrival] - [[$end source_clk] period] * floor([$first arrival] / [[$end source_clk] period])}]
}

# -----------------------------------------------------------------------------
# Worst paths of each group
# -----------------------------------------------------------------------------

proc write_path_report {file title} {
  start_report $file $title
  set groups {}
  foreach clock [all_clocks] {
    lappend groups [get_name $clock]
  }
  lappend groups asynchronous {path delay} {gated clock}

  set lines [list [format "%-14s %10s %10s   %s" Group Setup Hold "Worst setup path"]]
  set worst_setup ""
  set worst_hold ""
  foreach group $groups {
    if {![sta::is_path_group_name $group]} {
      continue
    }
    set setup [worst_end max -path_group [list $group]]
    set hold  [worst_end min -path_group [list $group]]
    set setup_text none
    set hold_text none
    set through ""
    if {$setup ne ""} {
      set setup_text [ns [$setup slack]]
      set through "[get_full_name [get_property $setup startpoint]] to [get_full_name [get_property $setup endpoint]]"
      if {$worst_setup eq "" || [$setup slack] < $worst_setup} {
        set worst_setup [$setup slack]
      }
    }
    if {$hold ne ""} {
      set hold_text [ns [$hold slack]]
      if {$worst_hold eq "" || [$hold slack] < $worst_hold} {
        set worst_hold [$hold slack]
      }
    }
    lappend lines [format "%-14s %10s %10s   %s" $group $setup_text $hold_text $through]
  }
  if {$worst_setup eq "" || $worst_hold eq ""} {
    error "handoff: no timed setup or hold path in $title"
  }
  append_line $file "Worst slack by path group, in ns\n"
  append_line $file [join $lines \n]
  append_line $file "\nworst setup slack [ns $worst_setup] ns\nworst hold slack  [ns $worst_hold] ns\n"
  puts "handoff: $title, worst setup [ns $worst_setup] ns, worst hold [ns $worst_hold] ns"

  foreach group $groups {
    if {![sta::is_path_group_name $group]} {
      continue
    }
    foreach side {max min} {
      report_checks -path_group [list $group] -path_delay $side -group_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $file
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $file
  report_parasitic_annotation >> $file
}

# -----------------------------------------------------------------------------
# Port budgets against their windows
# -----------------------------------------------------------------------------

# The delay met is the SDC delay moved by the slack: the longest input or
# output delay that setup still meets, the shortest that hold still meets.
proc write_port_report {file title mode} {
  start_report $file $title
  append_line $file "Delays in ns from the clock edge at the pins, outputs loaded as the SDC says\n"
  append_line $file [format "%-14s %-4s %-11s %-6s %9s %9s %9s   %s" Ports Dir Clock Check SDC Met Slack "Worst port"]
  foreach {label direction ports clock} [dict get $::port_budgets $mode] {
    set ports [get_ports $ports]
    foreach side {max min} check {setup hold} {
      if {$direction eq "out"} {
        set end [worst_end $side -to $ports]
        set worst_port endpoint
      } else {
        set end [worst_end $side -from $ports -to [get_clocks $clock]]
        set worst_port startpoint
      }
      if {$end eq ""} {
        error "handoff: no $check path for $label in $title"
      }
      set delay [port_delay $end $direction $side]
      set slack [$end slack]
      set met [expr {$side eq "max" ? $delay + $slack : $delay - $slack}]
      append_line $file [format "%-14s %-4s %-11s %-6s %9s %9s %9s   %s" $label $direction $clock $check \
        [ns $delay] [ns $met] [ns $slack] [get_full_name [get_property $end $worst_port]]]
    }
  }
  append_line $file ""
  foreach {label direction ports clock} [dict get $::port_budgets $mode] {
    foreach side {max min} {
      if {$direction eq "out"} {
        report_checks -to [get_ports $ports] -path_delay $side -group_path_count 1 \
          -format full_clock_expanded -digits 3 >> $file
      } else {
        report_checks -from [get_ports $ports] -to [get_clocks $clock] -path_delay $side -group_path_count 1 \
          -format full_clock_expanded -digits 3 >> $file
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Clock insertion delay and skew
# -----------------------------------------------------------------------------

proc arrival_spread {pins property} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value ne "" && $value < 1e20} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return {}
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end] [llength $values]]
}

# Insertion delay of the rising edge at the clock pins of the edge-triggered
# registers and macros, early and late (derates included). A forwarded clock
# is read at its own output port, from its own rising edge.
proc write_clock_report {file title} {
  start_report $file $title
  append_line $file "Rising-edge insertion delay in ns, early and late\n"
  append_line $file [format "%-11s %6s %10s %10s %10s %10s %8s" Clock Pins \
    "Early min" "Early mean" "Late mean" "Late max" Spread]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[get_property $clock is_generated]} {
      set pins [get_ports $name]
    } else {
      set pins [all_registers -edge_triggered -clock_pins -clock $clock]
    }
    set early [arrival_spread $pins arrival_min_rise]
    set late  [arrival_spread $pins arrival_max_rise]
    if {![llength $early] || ![llength $late]} {
      error "handoff: no clock arrival for $name in $title"
    }
    set edge [expr {[lindex [$clock waveform] 0] * 1e9}]
    lassign [lmap value [lrange $early 0 1] {expr {$value - $edge}}] early_min early_mean
    lassign [lmap value [lrange $late 0 2] {expr {$value - $edge}}] late_min late_mean late_max
    set count [lindex $late 3]
    append_line $file [format "%-11s %6d %10.3f %10.3f %10.3f %10.3f %8.3f" $name $count \
      $early_min $early_mean $late_mean $late_max [expr {$late_max - $early_min}]]
  }
  append_line $file "\nSpread is the latest late arrival less the earliest early one, derates included.\n"
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      continue
    }
    report_clock_latency -clock $clock -digits 3 >> $file
    report_clock_skew -setup -clock $clock -digits 3 >> $file
    report_clock_skew -hold -clock $clock -digits 3 >> $file
  }
}
