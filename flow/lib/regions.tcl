# =============================================================================
# regions.tcl : placement regions for cells that steps insert
# =============================================================================

# Buffers, inverters and delay cells that placement, repair or the clock
# tree insert belong to no region, and the legalizer keeps them out of all
# regions, however far that is from their nets. Each such cell joins the
# one region of the cells it drives, or of its driver if its loads belong
# to none. Chains of new cells are taken up over several passes.
proc adopt_into_regions {} {
  set block [ord::get_db_block]
  set adopted 0
  for {set pass 0} {$pass < 6} {incr pass} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getRegion] ne "NULL"} {
        continue
      }
      set master [$inst getMaster]
      if {![$master isCore] || [$master isSequential]} {
        continue
      }
      set inputs {}
      set outputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        } elseif {[$iterm isOutputSignal]} {
          lappend outputs $iterm
        }
      }
      if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        continue
      }
      set load_regions {}
      set free_loads 0
      foreach load [[[lindex $outputs 0] getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set region [[$load getInst] getRegion]
        if {$region eq "NULL"} {
          incr free_loads
        } elseif {$region ni $load_regions} {
          lappend load_regions $region
        }
      }
      set region "NULL"
      if {[llength $load_regions] == 1 && $free_loads == 0} {
        set region [lindex $load_regions 0]
      } elseif {[llength $load_regions] == 0 && $free_loads == 0} {
        set driver [[[lindex $inputs 0] getNet] getFirstOutput]
        if {$driver ne "NULL" && $driver ne ""} {
          set region [[$driver getInst] getRegion]
        }
      }
      if {$region ne "NULL"} {
        $region addInst $inst
        incr changed
      }
    }
    incr adopted $changed
    if {$changed == 0} {
      break
    }
  }
  puts "flow: $adopted inserted cells joined the regions of their nets"
}
