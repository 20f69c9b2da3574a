# =============================================================================
# hold_slacks.tcl : hold slack of every endpoint as the repair stage sees it
# =============================================================================

# Opens a stage's database (HOLD_STAGE, 6_final unless set) with the design's
# settings, extracts it as the repair stage does (eco_extract: the LEF's cut
# resistances, capacitance scaled by corner), and writes the worst hold slack
# of each endpoint at each corner to HOLD_SLACKS, one line an endpoint:
#
#   corner <tab> slack_ns <tab> endpoint pin <tab> startpoint
#
# HOLD_CORNERS names the corners loaded in the session: "slow fast" as the
# repair stage loads them, or one corner alone, as the sign-off times them.

set flow_dir $::env(FLOW_DIR)
source $flow_dir/lib/stage.tcl
source $flow_dir/[flow_env DESIGN]/setup.tcl
source [file join [file dirname [info script]] extract.tcl]

set stage   [flow_env HOLD_STAGE 6_final]
set out     [flow_env HOLD_SLACKS]
set loaded  [flow_env HOLD_CORNERS "slow fast"]

# Only the corners asked for are defined
set all_libs $::corner_libs
set ::corner_libs [dict create]
foreach corner $loaded {
  if {![dict exists $all_libs $corner]} {
    error "hold_slacks: no corner $corner in the design's settings"
  }
  dict set ::corner_libs $corner [dict get $all_libs $corner]
}
open_stage $stage 1

set scales [dict create]
foreach corner $loaded {
  dict set scales $corner [dict get {slow 1.12 fast 0.88} $corner]
}
eco_extract [file rootname $out].spef $scales

set fh [open $out w]
set count 0
foreach corner $loaded {
  set ends [sta::find_timing_paths -path_delay min -corner $corner \
              -group_path_count 10000000 -endpoint_path_count 1]
  foreach end $ends {
    puts $fh [join [list $corner [format %.6f [expr {[$end slack] * 1e9}]] \
                      [get_full_name [$end pin]] \
                      [get_full_name [get_property $end startpoint]]] \t]
    incr count
  }
}
close $fh
if {$count == 0} {
  error "hold_slacks: no hold path found"
}
puts "hold_slacks: $count endpoint slacks at corners $loaded written to $out"
