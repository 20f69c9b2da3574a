# ============================================================================
# write_sdf.tcl : SDF of a routed netlist at one corner
# ============================================================================

# One corner per run. With several corners loaded in one session the
# written delays can come from either of them.
set netlist  $::env(SDF_NETLIST)
set spef     $::env(SDF_SPEF)
set sdc      $::env(SDF_SDC)
set sdf_file $::env(SDF_FILE)

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

foreach lib $::env(SDF_LIBS) {
  read_liberty $lib
}
read_verilog $netlist
link_design $::env(TOP)

# The timer leaves asynchronous clear and preset arcs out unless told, and
# would write them with a delay of 0.
set sta_preset_clear_arcs_enabled 1

# ----------------------------------------------------------------------------
# Constraints and board loads
# ----------------------------------------------------------------------------

# The port loads go in ahead of the parasitics and any arrival, since the
# timer keeps a net's reduced model once it has been built.
read_sdc $sdc

set loaded_ports 0
foreach {pattern load_ff} $::env(SDF_PORT_LOADS) {
  set ports [get_ports $pattern]
  if {[llength $ports] == 0} {
    puts "FAIL port load: no port matches $pattern"
    exit 1
  }
  set_load [expr {$load_ff / 1000.0}] $ports
  incr loaded_ports [llength $ports]
}
puts "SDF port loads on $loaded_ports ports"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef $spef
report_parasitic_annotation -report_unannotated

# ----------------------------------------------------------------------------
# SDF
# ----------------------------------------------------------------------------

write_sdf -divider / -digits 4 -no_timestamp $sdf_file

# An output pad's delay at 10 pF (about 4 ns) is longer than the high time of
# a forwarded clock at its input, and a simulator drops a pulse shorter than
# the path delay unless told otherwise. Each pad path therefore gets pulse
# limits of 0, which pass every edge with its own delay, as the timer does.
set stream [open $sdf_file r]
set text [read $stream]
close $stream
set pads [regsub -all {\(IOPATH c2p pad (\([^()]*\)) (\([^()]*\))\)} $text \
  {(IOPATH c2p pad (\1 (0) (0)) (\2 (0) (0)))} text]
# Scan data and scan enable checks go too. scan_en is held low in operation,
# so a scan input may change at any time, as the timer's case analysis has it.
set scan_checks [regsub -all {\n *\((SETUP|HOLD) \((posedge|negedge) (SCD|SCE)\) [^\n]*} $text {} text]

set stream [open $sdf_file w]
puts -nonewline $stream $text
close $stream
puts "SDF written: $sdf_file, $pads output pad paths with pulse limits of 0, $scan_checks scan checks left out"
