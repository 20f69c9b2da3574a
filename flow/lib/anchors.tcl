# =============================================================================
# anchors.tcl : registers placed at their pads and SRAM pins
# =============================================================================

# The global placer pulls each pin register towards its station and the
# hub, far from the pad. The register of every output pad, and the cells
# between them, are moved to the core edge in front of the pad for the
# detailed placer to legalize.
proc place_pin_registers {edge ports unit_pattern inset} {
  set unit [path_regexp $unit_pattern]
  set core [[ord::get_db_block] getCoreArea]
  lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] x0 y0 x1 y1
  set moved 0
  foreach port $ports {
    set pin [[pad_of_port $port] findITerm c2p]
    lassign [$pin getAvgXY] ok px py
    switch $edge {
      east  { set x [expr {$x1 - [um $inset]}]; set y $py }
      west  { set x [expr {$x0 + [um $inset]}]; set y $py }
      south { set x $px; set y [expr {$y0 + [um $inset]}] }
    }
    set chain [pad_driver_chain $pin]
    set register [lindex $chain end]
    if {$register eq "" || ![[$register getMaster] isSequential] || ![regexp -- $unit [$register getName]]} {
      continue
    }
    foreach inst $chain {
      set box [$inst getBBox]
      $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
      incr moved
    }
  }
  puts "flow: $moved cells moved in front of the $edge pads"
}

# Every SRAM's DOUT pin may carry only 64 fF, and its read leaves about
# 1.2 ns for the wire to the DOUT register. Each register, with any buffer
# before it, is moved into the channel right below its pin.
proc place_sram_registers {master_name offset} {
  set moved 0
  set missing 0
  foreach sram [insts_of_master $master_name] {
    set box [$sram getBBox]
    foreach iterm [$sram getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] ok px py
      if {abs($py - [$box yMin]) < abs($py - [$box yMax])} {
        set y [expr {[$box yMin] - [um $offset]}]
      } else {
        set y [expr {[$box yMax] + [um $offset]}]
      }
      set cells [pin_load_chain $iterm]
      if {[llength $cells] == 0 || ![[[lindex $cells end] getMaster] isSequential]} {
        incr missing
        continue
      }
      foreach inst $cells {
        set cell [$inst getBBox]
        $inst setLocation [expr {$px - [$cell getDX] / 2}] [expr {$y - [$cell getDY] / 2}]
        incr moved
      }
    }
  }
  puts "flow: $moved cells moved to SRAM DOUT pins, $missing pins without a single register"
}

# The cells from an output pin forward to the one register that it feeds,
# through buffers and inverters with a single load.
proc pin_load_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  for {set step 0} {$step < 8} {incr step} {
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1} {
      return {}
    }
    set inst [[lindex $loads 0] getInst]
    lappend chain $inst
    if {[[$inst getMaster] isSequential]} {
      return $chain
    }
    set outputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend outputs $pin
      }
    }
    if {[llength $outputs] != 1} {
      return {}
    }
    set net [[lindex $outputs 0] getNet]
  }
  return {}
}
