# =============================================================================
# check_ci_flow.tcl : constraints, macros and supplies of the placed design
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

read_libraries
read_db [flow_env CHECK_DB]
puts "check_ci_flow: [flow_env CHECK_DB]"

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The mode's SDC is read alone, and a warning while reading it (a name that
# matches nothing, a command that fails) counts as a failure.
foreach sdc [list [flow_env CHECK_SDC]] {
  sta::redirect_string_begin
  set status [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
  set warnings [regexp -all -line {^(\[WARNING|\[ERROR|Warning|Error).*$} $text]
  if {$status != 0} {
    fail sdc "$sdc does not read: $message"
  } elseif {$warnings > 0} {
    fail sdc "$sdc gives $warnings warnings:\n$text"
  } else {
    pass sdc "$sdc reads without a warning"
  }

  # The timer lists an endpoint that only a set_max_delay from an
  # asynchronous pin bounds as unconstrained, and so the forwarded clock
  # ports, which carry a generated clock. Those two kinds are accepted; any
  # other endpoint, and every other finding, fails.
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set text [sta::redirect_string_end]
  set forwarded [get_ports {dac_a_clk dac_b_clk pat_clk}]
  set unbounded {}
  set bounded 0
  set other {}
  set in_list 0
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: There are [0-9]+ unconstrained endpoints} $line]} {
      set in_list 1
      continue
    }
    if {$in_list && [regexp {^  (\S+)$} $line -> name]} {
      set port [get_ports -quiet $name]
      if {$port ne "" && [lsearch -exact [lmap one $forwarded {get_full_name $one}] $name] >= 0} {
        incr bounded
        continue
      }
      set pin [get_pins -quiet $name]
      set slack [expr {$pin eq "" ? "INF" : [get_property $pin slack_max]}]
      if {[string is double -strict $slack] && abs($slack) < 1e20} {
        incr bounded
      } else {
        lappend unbounded $name
      }
      continue
    }
    set in_list 0
    if {[regexp {^(\[WARNING|Warning)} $line]} {
      lappend other $line
    }
  }
  if {[llength $unbounded] > 0 || [llength $other] > 0} {
    fail check_setup "$sdc: [llength $unbounded] endpoints with no bound ([lrange $unbounded 0 9]); [join $other {; }]"
  } else {
    pass check_setup "$sdc: every endpoint bounded ($bounded by a maximum delay or a forwarded clock alone), no unclocked register or loop"
  }
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
lassign [list [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]] die_x0 die_y0 die_x1 die_y1
set macro_failures $failures
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail macro "[$inst getName] is not fixed"
  }
  if {[$box xMin] < $die_x0 || [$box yMin] < $die_y0 || [$box xMax] > $die_x1 || [$box yMax] > $die_y1} {
    fail macro "[$inst getName] lies outside the die"
  }
  foreach other $macros {
    if {$other ne $inst && [string compare [$inst getName] [$other getName]] < 0} {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail macro "[$inst getName] overlaps [$other getName]"
      }
    }
  }
}
if {$failures == $macro_failures} {
  pass macro "[llength $macros] macros fixed inside the die, none overlapping"
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

set open_supplies 0
set first_open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      incr open_supplies
      if {$first_open eq {}} {
        set first_open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies > 0} {
  fail supply "$open_supplies supply pins on no net, first $first_open"
} else {
  pass supply "every supply pin is on a supply net"
}

if {$failures > 0} {
  puts "FAIL check_ci_flow: $failures failures"
  exit 1
}
puts "PASS check_ci_flow: constraints, macros and supplies hold"
