# =============================================================================
# check_bus_layers.tcl : routed layers of the long buses against the bus plan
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

# The routed DEF alone, with the cells' pin directions from the LEF
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
set def_file [flow_env CHECK_DEF]
if {![file exists $def_file]} {
  puts "FAIL check_bus_layers: no routed DEF $def_file"
  exit 1
}
read_def $def_file
set block [ord::get_db_block]
puts "check_bus_layers: $def_file"

# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------

# Wire over an SRAM runs on Metal5 when horizontal and on TopMetal1 when
# vertical. The SRAM pins lie within 0.26 um of the macro edge, so wire up
# to 1 um inside the edge is pin access and is counted as beside it.
set over_macro_layers  {Metal5 horizontal TopMetal1 vertical}
set pin_access         1.0
set top_signal_layer   TopMetal1

# The router jogs off the preferred direction over an SRAM for up to about
# three gcells (24 um in run R4). A run of more than five gcells off it
# counts as a run on the wrong layer.
set jog_limit          [expr {5 * $gcell_size}]

# The trigger inputs have no station, so their wires are found from the
# first synchronizer stage back to the pads.
set routed_buses {}
foreach {name source station sink} $long_buses {
  lappend routed_buses $name $station {D Q}
}
lappend routed_buses trigger_syncs u_core/u_hub/u_trigger/u_sync_trig/sync_stage1* {D}

set layer_order {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layer_order [$layer getName]
  }
}
if {[lsearch $layer_order $top_signal_layer] < 0} {
  puts "FAIL check_bus_layers: the technology has no layer $top_signal_layer"
  exit 1
}
set above_top [lrange $layer_order [expr {[lsearch $layer_order $top_signal_layer] + 1}] end]

set macro_boxes {}
foreach inst [insts_of_master $sram_master] {
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[dbu [$box xMin]] + $pin_access}] [expr {[dbu [$box yMin]] + $pin_access}] \
                            [expr {[dbu [$box xMax]] - $pin_access}] [expr {[dbu [$box yMax]] - $pin_access}]]
}
if {[llength $macro_boxes] == 0} {
  puts "FAIL check_bus_layers: no $sram_master in the DEF"
  exit 1
}

# -----------------------------------------------------------------------------
# Bus nets
# -----------------------------------------------------------------------------

# Buffers, inverters and delay cells: a core cell with one signal input and
# one signal output.
proc repeater_pins {inst} {
  set master [$inst getMaster]
  if {![$master isCore]} {
    return {}
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    switch [[$iterm getMTerm] getIoType] {
      INPUT  { lappend inputs $iterm }
      OUTPUT { lappend outputs $iterm }
      default { return {} }
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    return {}
  }
  return [list [lindex $inputs 0] [lindex $outputs 0]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# The nets of a station's pins, followed through the repeaters: back from
# each input to the gate that drives it, forward from each output to every
# gate that it reaches.
proc bus_nets {pattern pin_names} {
  set nets [dict create]
  foreach inst [insts_matching $pattern] {
    foreach pin_name $pin_names {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        set net [$iterm getNet]
        for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
          dict set nets [$net getName] $net
          set driver [net_driver $net]
          if {$driver eq ""} {
            break
          }
          set pins [repeater_pins [$driver getInst]]
          if {$pins eq {}} {
            break
          }
          set net [[lindex $pins 0] getNet]
        }
      } else {
        set queue [list [$iterm getNet]]
        while {[llength $queue] > 0} {
          set net [lindex $queue 0]
          set queue [lrange $queue 1 end]
          if {[dict exists $nets [$net getName]]} {
            continue
          }
          dict set nets [$net getName] $net
          foreach load [$net getITerms] {
            if {[[$load getMTerm] getIoType] ne "INPUT"} {
              continue
            }
            set pins [repeater_pins [$load getInst]]
            if {$pins ne {} && [[lindex $pins 1] getNet] ne "NULL"} {
              lappend queue [[lindex $pins 1] getNet]
            }
          }
        }
      }
    }
  }
  return [dict values $nets]
}

# -----------------------------------------------------------------------------
# Wire geometry
# -----------------------------------------------------------------------------

# Straight runs of a routed net as {layer x0 y0 x1 y1} in um. A via moves the
# path to the layer that the decoder then reports, at the same point.
proc net_segments {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return {}
  }
  set segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set layer ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$op == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
      } else {
        lassign [$decoder getPoint_ext] x y
      }
      if {$previous ne {} && ($x != [lindex $previous 0] || $y != [lindex $previous 1])} {
        lappend segments [list $layer [dbu [lindex $previous 0]] [dbu [lindex $previous 1]] [dbu $x] [dbu $y]]
      }
      set previous [list $x $y]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getLayer] getName]
    }
  }
  return $segments
}

# Length of a straight run that lies over the macro boxes.
proc length_over_macros {x0 y0 x1 y1} {
  set length 0.0
  set lo_x [expr {min($x0, $x1)}]
  set hi_x [expr {max($x0, $x1)}]
  set lo_y [expr {min($y0, $y1)}]
  set hi_y [expr {max($y0, $y1)}]
  foreach box $::macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$lo_y == $hi_y} {
      if {$lo_y <= $by0 || $lo_y >= $by1} {
        continue
      }
      set length [expr {$length + max(0.0, min($hi_x, $bx1) - max($lo_x, $bx0))}]
    } else {
      if {$lo_x <= $bx0 || $lo_x >= $bx1} {
        continue
      }
      set length [expr {$length + max(0.0, min($hi_y, $by1) - max($lo_y, $by0))}]
    }
  }
  return $length
}

# -----------------------------------------------------------------------------
# Buses
# -----------------------------------------------------------------------------

foreach {name pattern pin_names} $routed_buses {
  set nets [bus_nets $pattern $pin_names]
  if {[llength $nets] == 0} {
    fail $name "no net found on the pins of $pattern"
    continue
  }
  set total [dict create]
  set over  [dict create]
  foreach layer $layer_order {
    dict set total $layer 0.0
    dict set over  $layer 0.0
  }
  set unrouted 0
  set wrong_runs 0
  set wrong [dict create]
  set worst_run {}
  foreach net $nets {
    set segments [net_segments $net]
    if {[llength $segments] == 0} {
      incr unrouted
      continue
    }
    foreach segment $segments {
      lassign $segment layer x0 y0 x1 y1
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      dict set total $layer [expr {[dict get $total $layer] + $length}]
      set covered [length_over_macros $x0 $y0 $x1 $y1]
      if {$covered <= 0.0} {
        continue
      }
      dict set over $layer [expr {[dict get $over $layer] + $covered}]
      set direction [expr {$y0 == $y1 ? "horizontal" : "vertical"}]
      set allowed [expr {[dict exists $over_macro_layers $layer] && [dict get $over_macro_layers $layer] eq $direction}]
      if {!$allowed && ([dict exists $over_macro_layers $layer] == 0 || $covered > $jog_limit)} {
        incr wrong_runs
        if {![dict exists $wrong $layer]} {
          dict set wrong $layer 0.0
        }
        dict set wrong $layer [expr {[dict get $wrong $layer] + $covered}]
        if {$worst_run eq {} || $covered > [lindex $worst_run 0]} {
          set worst_run [list $covered [$net getName] $layer $direction $x0 $y0]
        }
      }
    }
  }

  set bus_total 0.0
  set bus_over 0.0
  foreach layer $layer_order {
    set bus_total [expr {$bus_total + [dict get $total $layer]}]
    set bus_over  [expr {$bus_over + [dict get $over $layer]}]
  }
  puts ""
  puts [format "bus %s: %d nets, %.0f um of wire, %.0f um over the SRAMs" $name [llength $nets] $bus_total $bus_over]
  puts [format "  %-10s %10s %7s %12s %7s" layer wire_um share over_sram_um share]
  foreach layer $layer_order {
    set length [dict get $total $layer]
    set covered [dict get $over $layer]
    if {$length == 0.0} {
      continue
    }
    puts [format "  %-10s %10.1f %6.1f%% %12.1f %6.1f%%" $layer $length \
      [expr {$bus_total > 0 ? 100.0 * $length / $bus_total : 0.0}] $covered \
      [expr {$bus_over > 0 ? 100.0 * $covered / $bus_over : 0.0}]]
  }

  set high 0.0
  foreach layer $above_top {
    set high [expr {$high + [dict get $total $layer]}]
  }
  if {$bus_total == 0.0} {
    fail $name "none of its [llength $nets] nets is routed"
  } elseif {$high > 0.0} {
    fail $name [format "%.1f um of wire above %s" $high $top_signal_layer]
  } elseif {$wrong_runs > 0} {
    set lengths {}
    dict for {layer length} $wrong {
      lappend lengths [format "%.1f um on %s" $length $layer]
    }
    lassign $worst_run length net_name layer direction x y
    fail $name [format "%d runs over the SRAMs off the planned layers (%s), worst %.1f um %s on %s at %.1f,%.1f (%s)" \
      $wrong_runs [join $lengths ", "] $length $direction $layer $x $y $net_name]
  } elseif {$unrouted > 0} {
    fail $name "$unrouted of its [llength $nets] nets have no wire"
  } else {
    pass $name [format "%.0f %% of its wire over the SRAMs, all on the planned layers" \
      [expr {$bus_total > 0 ? 100.0 * $bus_over / $bus_total : 0.0}]]
  }
}

puts ""
if {$failures > 0} {
  puts "FAIL check_bus_layers: $failures failures"
  exit 1
}
puts "PASS check_bus_layers: every long bus on its planned layers"
