# =============================================================================
# clock.tcl : speed grade clock tree settings and build
# =============================================================================

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a tree of their own, balanced
# against the registers. Their clock pins are taken off before the tree is
# built and hung on it afterwards, ahead of their DOUT registers.
foreach sram [insts_of_master $sram_master] {
  [$sram findITerm A_CLK] disconnect
}

# -----------------------------------------------------------------------------
# Tree cells and clusters
# -----------------------------------------------------------------------------

# The Liberty fanout limit of 8 also binds the tree, so no leaf buffer may
# drive more than 8 sinks.
set_cts_config \
  -buf_list                     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf                     sg13g2_buf_16 \
  -sink_clustering_size         $max_fanout \
  -sink_clustering_max_diameter 60

# The tree would trade skew for slack unless bounded.
clock_tree_synthesis -max_skew 0.15

set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# -----------------------------------------------------------------------------
# SRAM clocks ahead of their DOUT registers
# -----------------------------------------------------------------------------

# Each SRAM's DOUT registers sit behind one clock gate. Its clock pin goes
# on the tree net that feeds that gate, or on one further up, whichever
# first makes A_CLK lead the registers' clock by the least set amount at
# the slow corner and leaves the net within the fanout limit. Nets below
# the gate never serve, since the SRAM must see every clock edge for its
# writes.
proc dout_registers {sram} {
  set registers {}
  foreach pin [get_pins -quiet [$sram getName]/A_DOUT*] {
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      set cell [get_cells -of_objects $end]
      if {[lsearch -exact $registers $cell] < 0} {
        lappend registers $cell
      }
    }
  }
  return $registers
}

proc signal_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Tree nets from the clock gate's input up to the root, nearest first
proc nets_above_gate {register} {
  set iterm [[ord::get_db_block] findInst [get_full_name $register]]
  set iterm [$iterm findITerm CLK]
  set nets {}
  set above 0
  for {set step 0} {$step < 32} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    if {$above} {
      lappend nets $net
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      set above 1
      set iterm [$inst findITerm CLK]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set iterm [$inst findITerm A]
    } else {
      break
    }
  }
  return $nets
}

# Lead of A_CLK over the earliest and the latest DOUT register clock
proc sram_lead {sram register_clocks} {
  estimate_parasitics -placement
  set arrivals {}
  foreach pin $register_clocks {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set sram_arrival [get_property [get_pins [$sram getName]/A_CLK] arrival_max_rise]
  return [list $sram_arrival [lindex $arrivals 0] [lindex $arrivals end] \
               [expr {[lindex $arrivals 0] - $sram_arrival}] [expr {[lindex $arrivals end] - $sram_arrival}]]
}

# The gate and the tree below it take about 0.7 ns, more than the lead
# wanted. A single buffer beside A_CLK then takes up the rest: the cell
# whose lead lies in the window nearest its middle is kept.
set lead_cells {sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1}
lassign $sram_clock_lead lead_low lead_high
set lead_middle [expr {($lead_low + $lead_high) / 2.0}]
set lead_report [report_path 4_cts_sram_clocks.rpt]
set out [open $lead_report w]
puts $out [format "%-36s %-24s %-20s %8s %8s %8s %8s %8s" SRAM "Tree net" Buffer A_CLK "DOUT min" "DOUT max" "Lead min" "Lead max"]
foreach sram [insts_of_master $sram_master] {
  set name [$sram getName]
  set registers [dout_registers $sram]
  if {[llength $registers] != 64} {
    error "clock: $name has [llength $registers] DOUT registers, not 64"
  }
  set register_clocks [get_pins -of_objects $registers -filter "direction == input && is_clock"]
  set pin [$sram findITerm A_CLK]
  set tree_net ""
  foreach net [nets_above_gate [lindex $registers 0]] {
    if {[signal_loads $net] >= $max_fanout} {
      continue
    }
    $pin connect $net
    set lead [sram_lead $sram $register_clocks]
    if {[lindex $lead 3] >= $lead_low} {
      set tree_net [$net getName]
      break
    }
    $pin disconnect
  }
  if {$tree_net eq ""} {
    error "clock: no tree net above the DOUT clock gate of $name leads its registers by $lead_low ns"
  }

  set buffer_cell none
  if {[lindex $lead 4] > $lead_high} {
    # The buffer goes into the channel that the SRAM's pins face
    lassign [$pin getAvgXY] ok pin_x pin_y
    set side [expr {[$sram getOrient] eq "MX" ? 1 : -1}]
    set location [list [dbu $pin_x] [expr {[dbu $pin_y] + $side * $dout_offset}]]
    set buffer [insert_buffer -buffer_cell [lindex $lead_cells 0] -load_pins [get_pins $name/A_CLK] \
      -location $location -buffer_name sram_clock -net_name sram_clock]
    set best {}
    foreach cell $lead_cells {
      replace_cell $buffer $cell
      set tried [sram_lead $sram $register_clocks]
      lassign $tried arrival first last lead_min lead_max
      set inside [expr {$lead_min >= $lead_low && $lead_max <= $lead_high}]
      set distance [expr {abs(($lead_min + $lead_max) / 2.0 - $lead_middle)}]
      if {$best eq {} || $inside > [lindex $best 0] || ($inside == [lindex $best 0] && $distance < [lindex $best 1])} {
        set best [list $inside $distance $cell]
      }
    }
    set buffer_cell [lindex $best 2]
    replace_cell $buffer $buffer_cell
    set_dont_touch $buffer
    set lead [sram_lead $sram $register_clocks]
  }

  lassign $lead arrival first last lead_min lead_max
  if {$lead_min < $lead_low || $lead_max > $lead_high} {
    puts [format "clock: %s leads its DOUT registers by %.3f to %.3f ns, outside %.2f to %.2f ns" \
      $name $lead_min $lead_max $lead_low $lead_high]
  }
  puts $out [format "%-36s %-24s %-20s %8.3f %8.3f %8.3f %8.3f %8.3f" \
    $name $tree_net $buffer_cell $arrival $first $last $lead_min $lead_max]
  puts [format "clock: %s on %s through %s, A_CLK %.3f ns, DOUT %.3f to %.3f ns, lead %.3f to %.3f ns" \
    $name $tree_net $buffer_cell $arrival $first $last $lead_min $lead_max]
}
close $out

# -----------------------------------------------------------------------------
# Forwarded clocks
# -----------------------------------------------------------------------------

# Each forwarded clock leaves the local sample-clock leaf through its edge's
# inverter. Delay cells go between the inverter and the pad, one at a time,
# until the delay behind the inverter reaches the target.
estimate_parasitics -placement
foreach {pattern port target} $forwarded_clocks {
  set inverters [insts_matching $pattern]
  if {[llength $inverters] != 1} {
    error "clock: $pattern selects [llength $inverters] cells, not one"
  }
  set inverter [get_cells [[lindex $inverters 0] getName]]
  set inverter_output [get_pins -of_objects $inverter -filter "direction == output"]
  set pad_input [get_pins [[pad_of_port $port] getName]/c2p]
  set start [get_property $inverter_output arrival_max_rise]
  set delay 0.0
  for {set count 0} {$count < 12} {incr count} {
    set delay [expr {[get_property $pad_input arrival_max_rise] - $start}]
    if {$delay >= $target} {
      break
    }
    set cell [insert_buffer -buffer_cell $delay_cell -load_pins $pad_input \
      -buffer_name ${port}_delay -net_name ${port}_delay]
    set_dont_touch $cell
    estimate_parasitics -placement
  }
  puts [format "clock: %s has %d delay cells, %.3f ns behind its inverter" $port $count $delay]
}

# -----------------------------------------------------------------------------
# Output data paths
# -----------------------------------------------------------------------------

# The layout's hold repair times the forwarded clocks with several corners
# loaded, where a generated clock's latency mixes them. At the speed grade's
# windows it strung up to four cells into each data path to the pads (runs
# FL1 and FL3), which the sign-off then read as a setup miss of up to
# 0.14 ns. Each data pad therefore gets one delay cell of the forwarded
# clocks' kind in front of it, as the chip's repair left it, and the path
# from its pin register is kept from the repairs. Other loads on that path,
# such as the next flop of a scan chain, go behind a buffer at the driver
# first.
proc sta_pin {iterm} {
  set name [string map {\\ {}} [[$iterm getInst] getName]]
  return [get_pins [string map {[ \\[ ] \\]} $name]/[[$iterm getMTerm] getName]]
}

proc path_input {inst} {
  foreach name {A A0 D} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && $iterm ne ""} {
      return $iterm
    }
  }
  return ""
}

# Pads behind a scan output multiplexer, whose delay already holds the
# pins, get the shorter delay cell
proc behind_scan_mux {pad} {
  set load [$pad findITerm c2p]
  for {set step 0} {$step < 8} {incr step} {
    set driver [[[$load getNet] getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_mux2* $master]} {
      return 1
    }
    if {[string match sg13g2_sdf* $master]} {
      return 0
    }
    set load [path_input $driver]
    if {$load eq ""} {
      return 0
    }
  }
  return 0
}

set output_cells 0
set side_buffers 0
foreach port [get_ports -quiet $output_data_ports] {
  set port_name [get_full_name $port]
  set base [string map {[ _ ] {}} $port_name]
  set pad [pad_of_port $port_name]
  set output_cell [expr {[behind_scan_mux $pad] ? $muxed_delay_cell : $delay_cell}]
  set cell [insert_buffer -buffer_cell $output_cell -load_pins [get_pins [$pad getName]/c2p] \
    -buffer_name ${base}_delay -net_name ${base}_delay]
  set_dont_touch $cell
  incr output_cells

  set load [$pad findITerm c2p]
  for {set step 0} {$step < 8} {incr step} {
    set net [$load getNet]
    set side {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && $iterm ne $load} {
        lappend side [sta_pin $iterm]
      }
    }
    if {[llength $side] > 0} {
      lassign [[$net getFirstOutput] getAvgXY] ok driver_x driver_y
      insert_buffer -buffer_cell $side_buffer -load_pins $side -location [list [dbu $driver_x] [dbu $driver_y]] \
        -buffer_name ${base}_side -net_name ${base}_side
      incr side_buffers
    }
    $net setDoNotTouch 1
    set driver [[$net getFirstOutput] getInst]
    if {[string match sg13g2_sdf* [[$driver getMaster] getName]]} {
      break
    }
    set load [path_input $driver]
    if {$load eq ""} {
      error "clock: no data input on [$driver getName] in the path to $port_name"
    }
  }
}
puts "clock: $output_cells output data paths with one delay cell each, $side_buffers side loads buffered"
