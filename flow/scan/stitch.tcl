# ============================================================================
# stitch.tcl : scan chains stitched by location after global placement
# ============================================================================

set scan_block [ord::get_db_block]

set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}

# Chain, clock, scan input and scan output as specified, each port with its
# pad, and the scan mux in front of the output pad
set scan_chains {
  0 clk_core   trig[0]  u_pad_trig_0   pat_data[0] u_scan_mux_0
  1 clk_core   trig[1]  u_pad_trig_1   pat_data[1] u_scan_mux_1
  2 clk_core   trig[2]  u_pad_trig_2   pat_data[2] u_scan_mux_2
  3 clk_core   trig[3]  u_pad_trig_3   pat_data[3] u_scan_mux_3
  4 clk_sample spi_mosi u_pad_spi_mosi pat_data[4] u_scan_mux_4
  5 spi_sclk   spi_cs_n u_pad_spi_cs_n pat_data[5] u_scan_mux_5
}

proc scan_inst {name} {
  set inst [$::scan_block findInst $name]
  if {$inst eq "NULL"} {
    error "scan stitch: no instance $name"
  }
  return $inst
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The pad whose output a clock pin finally hangs on. Clock gates, buffers and
# inverters are passed through, so gated registers join their master clock.
# An odd count of inverters marks a register that shifts on the falling edge.
proc scan_clock_root {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      return [list [$inst getName] $inverted]
    }
    if {$master eq "sg13g2_slgcp_1"} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match sg13g2_buf_* $master]} {
      set iterm [$inst findITerm A]
    } elseif {[string match sg13g2_inv_* $master]} {
      set iterm [$inst findITerm A]
      set inverted [expr {!$inverted}]
    } else {
      return {}
    }
  }
  return {}
}

# The net on a flop's Q, made if the logic never reads Q
proc scan_output_net {flop} {
  set q [$flop findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block "[$flop getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------

set clocks [lsort -unique [lmap {chain clock in in_pad out mux} $scan_chains {set clock}]]
foreach clock $clocks {
  set domain($clock,rise) {}
  set domain($clock,fall) {}
}

foreach inst [$scan_block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  lassign [scan_clock_root [$inst findITerm CLK]] pad inverted
  set clock [string range $pad 6 end]
  if {$pad eq "" || $clock ni $clocks} {
    error "scan stitch: the clock of [$inst getName] comes from no clock pad"
  }
  lappend domain($clock,[expr {$inverted ? "fall" : "rise"}]) $inst
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Flops are read in horizontal bands, west to east and back again, so that
# each hop of a chain is short. The band height follows the mean spacing.
proc scan_serpentine {flops} {
  if {![llength $flops]} {
    return {}
  }
  set core [$::scan_block getCoreArea]
  set area [expr {double([$core dx]) * [$core dy]}]
  set band [expr {max(1, int(2.0 * sqrt($area / [llength $flops])))}]
  set keyed {}
  foreach flop $flops {
    lassign [scan_center $flop] x y
    set row [expr {($y - [$core yMin]) / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Falling-edge flops lead the first chain of their clock, so that each of
# them is read by a rising-edge flop half a period later and no bit is lost.
# The clock's flops are then shared out in equal runs.
set chain_flops [dict create]
foreach clock $clocks {
  set chains [lsearch -all -inline -index 1 [lmap {chain name in in_pad out mux} $scan_chains {list $chain $name}] $clock]
  set chains [lmap entry $chains {lindex $entry 0}]
  set order  [concat [scan_serpentine $domain($clock,fall)] [scan_serpentine $domain($clock,rise)]]
  set count  [llength $order]
  set share  [llength $chains]
  for {set part 0} {$part < $share} {incr part} {
    set first [expr {$part * $count / $share}]
    set last  [expr {($part + 1) * $count / $share - 1}]
    dict set chain_flops [lindex $chains $part] [lrange $order $first $last]
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set summary [open [file join $::env(RESULTS_DIR) scan_chains.tsv] w]
set members [open [file join $::env(RESULTS_DIR) scan_chains_flops.tsv] w]
puts $summary [join {chain clock scan_in scan_out length} \t]
puts $members [join {chain position instance} \t]

set block        [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

foreach {chain clock scan_in in_pad scan_out mux_name} $scan_chains {
  set flops [dict get $chain_flops $chain]
  if {![llength $flops]} {
    error "scan stitch: chain $chain on $clock has no flop"
  }

  # A chain without falling-edge flops runs from its end nearer the input pad
  set pad   [scan_inst $in_pad]
  set start [scan_center $pad]
  set nearer_end [expr {[scan_distance $start [scan_center [lindex $flops end]]] < [scan_distance $start [scan_center [lindex $flops 0]]]}]
  if {$nearer_end && [lsearch -exact $domain($clock,fall) [lindex $flops 0]] < 0} {
    set flops [lreverse $flops]
  }

  set previous [[$pad findITerm p2c] getNet]
  if {$previous eq "NULL"} {
    error "scan stitch: $in_pad drives no net"
  }

  # Each scan input reaches its chain through one delay cell. The input pin
  # is also a functional input whose hold budget starts at 0 ns, and the first
  # flop of the chain can stand right beside the pad, which left chain 5's
  # first flop 0.45 ns short of hold at the slow corner.
  set delay [odb::dbInst_create $block $delay_master scan_in_delay_$chain]
  set delayed [odb::dbNet_create $block scan_in_delayed_$chain]
  [$delay findITerm A] connect $previous
  [$delay findITerm X] connect $delayed
  $delay setLocation {*}[[lindex $flops 0] getLocation]
  $delay setPlacementStatus PLACED
  set previous $delayed
  set position 0
  foreach flop $flops {
    set data_in [$flop findITerm SCD]
    if {[$data_in getNet] ne "NULL"} {
      $data_in disconnect
    }
    $data_in connect $previous
    set previous [scan_output_net $flop]
    puts $members [join [list $chain $position [$flop getName]] \t]
    incr position
  }

  # The last flop replaces the tie on the scan mux's second input
  set mux [scan_inst $mux_name.u_mux]
  set tie [scan_inst $mux_name.u_tie]
  set mux_in  [$mux findITerm A1]
  set tie_net [$mux_in getNet]
  $mux_in disconnect
  $mux_in connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  puts $summary [join [list $chain $clock $scan_in $scan_out [llength $flops]] \t]
  puts "scan stitch: chain $chain on $clock holds [llength $flops] flops from $scan_in to $scan_out"
}

close $summary
close $members

# The delay cells take their supplies from the floorplan's connection rules
global_connect
