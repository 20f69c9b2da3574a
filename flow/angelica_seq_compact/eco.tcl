# =============================================================================
# eco.tcl : the derivative's repairs on the routed database
# =============================================================================

# Margins of the repairs on the routed database, as on the chip: the
# repair's own parasitics read SRAM input hold about 0.1 ns above the
# sign-off's extraction, so hold is repaired to 0.15 ns here.
set eco_hold_margin   0.15
set eco_slew_margin   10
set eco_cap_margin    10

# -----------------------------------------------------------------------------
# Forwarded clock pins in step
# -----------------------------------------------------------------------------

# The forwarded clocks leave different leaves of the tree. The three pins
# must switch together at both corners, or a trigger that falls between
# their edges is counted at different edges. The ports of forwarded_trims
# get one more cell behind their inverter, on the routed database, so that
# the tree and every other wire stay as they are.
proc design_eco {} {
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
