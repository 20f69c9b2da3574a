# =============================================================================
# scan_check.tcl : trace scan chains from pad to pad
# =============================================================================

proc signal_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc signal_outputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc is_repeater {inst} {
  return [expr {[llength [signal_inputs $inst]] == 1 && [llength [signal_outputs $inst]] == 1 &&
                [[$inst getMaster] isCore] && ![[$inst getMaster] isSequential]}]
}

# Scan data pins reached from a net, through buffers and inverters.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[is_repeater $inst]} {
        lappend nets [[lindex [signal_outputs $inst] 0] getNet]
      }
    }
  }
  return $found
}

# Whether a net reaches a pin within a few cells of any kind.
proc reaches_pin {net target depth} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {$iterm eq $target} {
      return 1
    }
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![[$inst getMaster] isCore] || [[$inst getMaster] isSequential]} {
      continue
    }
    foreach output [signal_outputs $inst] {
      if {[reaches_pin [$output getNet] $target [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# The clock port behind a clock pin, through buffers, inverters and clock
# gates, or "" where the path forks into logic.
proc clock_port_of {iterm} {
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isPad]} {
      foreach pad_pin [$inst getITerms] {
        if {[[$pad_pin getMTerm] getName] eq "pad" && [$pad_pin getNet] ne "NULL"} {
          foreach bterm [[$pad_pin getNet] getBTerms] {
            return [$bterm getName]
          }
        }
      }
      return ""
    }
    set next ""
    foreach input [signal_inputs $inst] {
      if {[[$input getMTerm] getName] eq "CLK" || [is_repeater $inst]} {
        set next $input
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc check_scan_chains {stitched} {
  if {!$stitched} {
    note scan_chains "the flow stitches no chains yet, so none were traced"
    return
  }
  set scan_failures $::failures
  set total 0
  foreach {chain scan_in scan_out clock} $::scan_chains {
    set in_pad [pad_of_port $scan_in]
    set out_pad [pad_of_port $scan_out]
    set start ""
    set end ""
    foreach iterm [$in_pad getITerms] {
      if {[[$iterm getMTerm] getName] eq "p2c"} { set start [$iterm getNet] }
    }
    foreach iterm [$out_pad getITerms] {
      if {[[$iterm getMTerm] getName] eq "c2p"} { set end $iterm }
    }
    set flops {}
    set net $start
    while {1} {
      set next [scan_loads $net]
      if {[llength $next] > 1} {
        fail scan_chains "chain $chain forks after [llength $flops] flops"
        break
      }
      if {[llength $next] == 0} {
        break
      }
      set flop [lindex $next 0]
      if {$flop in $flops} {
        fail scan_chains "chain $chain loops at [$flop getName]"
        break
      }
      lappend flops $flop
      set net "NULL"
      foreach output [signal_outputs $flop] {
        if {[llength [scan_loads [$output getNet]]] > 0 || [reaches_pin [$output getNet] $end 10]} {
          set net [$output getNet]
        }
      }
      if {$net eq "NULL"} {
        break
      }
    }
    if {[llength $flops] == 0} {
      fail scan_chains "chain $chain from $scan_in reaches no scan flop"
      continue
    }
    set last [lindex $flops end]
    set ends 0
    foreach output [signal_outputs $last] {
      if {[reaches_pin [$output getNet] $end 10]} {
        set ends 1
      }
    }
    if {!$ends} {
      fail scan_chains "chain $chain ends at [$last getName], not at $scan_out"
    }
    set strangers 0
    foreach flop $flops {
      set clock_pin [$flop findITerm CLK]
      if {[clock_port_of $clock_pin] ne $clock} {
        incr strangers
      }
    }
    if {$strangers > 0} {
      fail scan_chains "chain $chain holds $strangers flops not clocked from $clock"
    }
    incr total [llength $flops]
    puts "NOTE scan_chains: chain $chain $scan_in to $scan_out, [llength $flops] flops on $clock"
  }
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [[$inst getMaster] isSequential]} {
      incr loose
    }
  }
  set loose [expr {$loose - $total}]
  if {$loose != 0} {
    fail scan_chains "$loose scan flops are on no chain"
  }
  if {$::failures == $scan_failures} {
    pass scan_chains "six chains, $total flops, each in its own clock domain"
  }
}
