# =============================================================================
# forwarded_clocks.tcl : forwarded clock arrivals on the sign-off parasitics
# =============================================================================

# Reports, for each forwarded clock, the arrival of its rising edge (behind
# the falling edge of clk_sample) at its pad's input, early and late, at the
# slow and the fast corner, on the final database with the sign-off's
# extracted parasitics, and the spread of the pins at each corner. It is a
# report, not a check: the SDF latency check judges the pins.

set flow_dir $::env(FLOW_DIR)
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/query.tcl
source $flow_dir/[flow_env DESIGN]/setup.tcl

open_stage 6_final 1
set spef_dir [flow_env FORWARDED_SPEF_DIR]
foreach {scene file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
  if {![file exists $spef_dir/$file]} {
    error "forwarded clocks: no parasitics $spef_dir/$file"
  }
  read_spef -corner $scene $spef_dir/$file
}

# With both corners loaded only the report names the corner
proc rising_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 4 $pin
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\(clk_sample v\) r ([0-9.]+):([0-9.]+)} $line -> early late]} {
      return [list $early $late]
    }
  }
  error "forwarded clocks: no rising edge behind clk_sample's fall at [get_full_name $pin], $scene corner"
}

set out [open [flow_env FORWARDED_REPORT] w]
puts $out "Forwarded rising edge at the pad inputs, ns after clk_sample, on the parasitics of $spef_dir"
puts $out [format "%-10s  %-19s  %-19s" Port "Slow, early late" "Fast, early late"]
set values [dict create]
foreach {pattern port target} $forwarded_clocks {
  set pin [get_pins [[pad_of_port $port] getName]/c2p]
  set line [format "%-10s" $port]
  foreach scene {slow fast} {
    lassign [rising_arrival $pin $scene] early late
    dict lappend values $scene,early $early
    dict lappend values $scene,late $late
    append line [format "  %9.4f %9.4f" $early $late]
  }
  puts $out $line
}
foreach scene {slow fast} {
  set spread 0.0
  foreach kind {early late} {
    set sorted [lsort -real [dict get $values $scene,$kind]]
    set spread [expr {max($spread, [lindex $sorted end] - [lindex $sorted 0])}]
  }
  puts $out [format "Spread at the %s corner: %.4f ns" $scene $spread]
}
close $out
