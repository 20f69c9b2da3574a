# =============================================================================
# trim.tcl : one more cell behind a forwarded clock's inverter
# =============================================================================

# The ports of forwarded_trims get one more cell on the routed database, so
# that the tree and every other wire stay as they are.
proc trim_forwarded_clocks {} {
  global forwarded_clocks forwarded_trims
  foreach {port master place} $forwarded_trims {
    set inverter ""
    foreach {pattern name target} $forwarded_clocks {
      if {$name eq $port} {
        set inverter [lindex [insts_matching $pattern] 0]
      }
    }
    if {$inverter eq ""} {
      error "eco: $port is no forwarded clock"
    }
    # The trim goes behind the inverter, in front of the first delay cell,
    # or in front of the pad's input, beside the pin that it drives.
    if {$place eq "inverter"} {
      set net [[$inverter findITerm Y] getNet]
    } elseif {$place eq "pad"} {
      set net [[[pad_of_port $port] findITerm c2p] getNet]
    } else {
      error "eco: $port has a trim at $place, neither inverter nor pad"
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "eco: the trim net of $port has [llength $loads] inputs, not one"
    }
    set load [lindex $loads 0]
    lassign [$load getAvgXY] ok x y
    set load_pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    # A delay cell is kept from the repairs, and lets no buffer in front of
    # it while it is.
    set load_cell [get_cells -of_objects $load_pin]
    set kept [expr {$place eq "inverter"}]
    if {$kept} {
      unset_dont_touch $load_cell
    }
    set cell [insert_buffer -buffer_cell $master -load_pins $load_pin -location [list [dbu $x] [dbu $y]] \
      -buffer_name ${port}_trim -net_name ${port}_trim]
    if {$kept} {
      set_dont_touch $load_cell
    }
    set_dont_touch $cell
    # The driver's net keeps its pin count, so the stage would keep its
    # wire to the old load.
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco: $port trimmed with $master in front of [get_full_name $load_pin]"
  }
}
