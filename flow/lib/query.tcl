# =============================================================================
# query.tcl : find instances, pads and nets by name
# =============================================================================

# Synthesis flattens the hierarchy and joins the levels with a dot or a
# slash, and escapes the result, so u_core/u_wave_a/* matches
# u_core.u_wave_a.x, u_core/u_wave_a/x and \u_core.u_wave_a.x alike.
proc path_regexp {pattern} {
  set parts {}
  foreach level [split $pattern /] {
    set level [string map {. \\. * .* ? . [ \\[ ] \\]} $level]
    lappend parts $level
  }
  return "^\\\\?[join $parts {[./]}]\$"
}

proc insts_matching {pattern} {
  set expression [path_regexp $pattern]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp -- $expression [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# A level with SRAMs of two sizes names both masters in a list.
proc insts_of_master {master_names} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $master_names} {
      lappend found $inst
    }
  }
  return $found
}

# The one SRAM that a pattern selects, or an error.
proc sram_matching {pattern} {
  set found {}
  foreach inst [insts_matching $pattern] {
    if {[[$inst getMaster] getName] in $::sram_master} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: $pattern selects [llength $found] SRAMs, not one"
  }
  return [lindex $found 0]
}

# The pad cell of a top-level port: the pad whose pin "pad" is on the net of
# that port.
proc pad_of_port {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "floorplan: no port $port_name"
  }
  set found {}
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isPad] && [[$iterm getMTerm] getName] eq "pad"} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: port $port_name reaches [llength $found] pad cells"
  }
  return [lindex $found 0]
}

# A pad order entry is a port, or a supply pad as rail_edgeN.
proc pad_of_entry {entry} {
  if {[regexp {^([a-z]+)_([nesw][0-9])$} $entry -> rail place] && $rail in $::supply_rails} {
    set inst [[ord::get_db_block] findInst u_pad_${rail}_$place]
    if {$inst eq "NULL" || $inst eq ""} {
      error "floorplan: no supply pad u_pad_${rail}_$place"
    }
    return $inst
  }
  return [pad_of_port $entry]
}

# The cells from a pad's core pin back to its register: buffers, inverters
# and the scan mux (through its functional input), then the register.
proc pad_driver_chain {iterm} {
  set chain {}
  for {set step 0} {$step < 16} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return $chain
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return $chain
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    lappend chain $inst
    if {[$master isSequential]} {
      return $chain
    }
    if {[string match u_scan_mux_* [$inst getName]]} {
      set iterm [$inst findITerm A0]
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return [lrange $chain 0 end-1]
    }
    set iterm [lindex $inputs 0]
  }
  return $chain
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc dbu {value} {
  return [ord::dbu_to_microns $value]
}
