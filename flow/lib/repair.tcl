# =============================================================================
# repair.tcl : timing repair shared by the later stages
# =============================================================================

# Setup repair can string long chains of rebuffer cells on a side path and
# then fail on it. A link of such a chain is a rebuffer cell whose driver is
# another one that drives nothing else, so the branches of a buffer tree do
# not count. Chains longer than the limit are taken out again. An empty list
# must never reach remove_buffers, which then strips every buffer.
proc single_rebuffer_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return ""
    }
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    set previous [$driver getInst]
    if {$loads == 1 && [string match rebuffer* [$previous getName]]} {
      return $previous
    }
    return ""
  }
  return ""
}

proc remove_rebuffer_chains {limit} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set links [list $inst]
    set previous [single_rebuffer_driver $inst]
    while {$previous ne "" && [llength $links] <= $limit} {
      lappend links $previous
      set previous [single_rebuffer_driver $previous]
    }
    if {[llength $links] > $limit} {
      foreach link $links {
        if {[$link getName] ni $chained} {
          lappend chained [$link getName]
        }
      }
    }
  }
  puts "flow: [llength $chained] rebuffer cells stand in chains over $limit long"
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
  }
  return [llength $chained]
}

proc repair_stage_timing {} {
  repair_timing -setup
  if {[remove_rebuffer_chains 8] > 0} {
    repair_timing -setup
  }
  repair_timing -hold -hold_margin $::hold_margin
}
