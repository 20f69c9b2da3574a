# =============================================================================
# handoff.tcl : hand-off views and reports, one corner and mode a session
# =============================================================================

set flow_dir $::env(FLOW_DIR)
source $flow_dir/lib/stage.tcl
source $flow_dir/[flow_env DESIGN]/setup.tcl
source $flow_dir/stages/handoff_reports.tcl

set design  [flow_env DESIGN]
set step    [flow_env HANDOFF_STEP]
set out_dir [flow_env HANDOFF_DIR]
file mkdir $out_dir

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

# The sign-off's three corners. The layout stages time only slow and fast,
# so the typical libraries are named here.
set handoff_corners [dict create \
  slow [dict create name slow_1p08V_125C capacitance 1.12 libs [dict get $corner_libs slow]] \
  typ  [dict create name typ_1p20V_25C   capacitance 1.00 libs [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    {*}[lmap master $sram_master {string cat $platform_dir/lib/ $master _typ_1p20V_25C.lib}]]] \
  fast [dict create name fast_1p32V_m40C capacitance 0.88 libs [dict get $corner_libs fast]]]

# -----------------------------------------------------------------------------
# Abstract and netlist
# -----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

if {$step eq "abstract"} {
  read_db [result_path 6_final.odb]
  write_abstract_lef $out_dir/$design.lef
  write_verilog $out_dir/$design.v
  puts "handoff: abstract and netlist written"
  exit
}

# -----------------------------------------------------------------------------
# Corner and mode
# -----------------------------------------------------------------------------

set corner  [flow_env HANDOFF_CORNER]
set mode    [flow_env HANDOFF_MODE]
if {![dict exists $handoff_corners $corner] || $mode ni {func shift}} {
  error "handoff: unknown corner $corner or mode $mode"
}
set libs [dict get $handoff_corners $corner libs]
foreach lib $libs {
  read_liberty $lib
}
read_db [result_path 6_final.odb]

set spef_file $out_dir/${design}_$corner.spef
set sdc_file  $out_dir/${design}_$mode.sdc
set ::handoff_source [list \
  "written by [file tail [info script]] ([flow_env HANDOFF_TOOL])" \
  "layout [file tail [result_path 6_final.odb]]" \
  "constraints [file tail $sdc_file]" \
  "parasitics [file tail $spef_file]" \
  "libraries [join [lmap lib $libs {file tail $lib}] { }]"]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The RC script of the stages leaves 2 ohm on each cut layer of the saved
# database, a tenth of the tech LEF's values. The LEF's values are put back
# before extraction, as the sign-off extracts with them.
proc lef_cut_resistances {file} {
  set values [dict create]
  set layer ""
  set cut 0
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set values $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $in
  if {![dict size $values]} {
    error "handoff: no cut resistance in $file"
  }
  return $values
}

# The rules hold one nominal model. The slow corner's capacitance is taken
# 12 % high and the fast corner's 12 % low through the SPEF's C_UNIT, as in
# the sign-off's parasitics.
proc scale_spef_capacitance {file scale} {
  set in [open $file]
  set out [open $file.scaled w]
  set found 0
  while {!$found && [gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+1\s+(\S+)} $line -> unit]} {
      set line "*C_UNIT $scale $unit"
      set found 1
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
  if {!$found} {
    file delete $file.scaled
    error "handoff: no C_UNIT line in $file"
  }
  file rename -force $file.scaled $file
}

if {$mode eq "func"} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} [lef_cut_resistances $tech_lef] {
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $rc_rules

  # Each pad abuts its bond pad, so the nets between them carry no wire. The
  # extraction reads their pin shapes as about 1.6 pF, which the pad tables
  # already hold, so only routed nets are written, as in the sign-off's SPEF.
  set routed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      lappend routed $net
    }
  }
  write_spef -nets $routed $spef_file
  scale_spef_capacitance $spef_file [dict get $handoff_corners $corner capacitance]
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The loads of set_load only count once the parasitics are read after them.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file

# -----------------------------------------------------------------------------
# Timing view
# -----------------------------------------------------------------------------

if {$mode eq "func"} {
  write_timing_model -library_name ${design}_$corner -cell_name [flow_env TOP $design] $out_dir/${design}_$corner.lib
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set label "$mode mode, [dict get $handoff_corners $corner name]"
write_path_report  $out_dir/timing_${mode}_$corner.rpt "worst paths of each group, $label"
write_port_report  $out_dir/ports_${mode}_$corner.rpt  "port budgets against their windows, $label" $mode
write_clock_report $out_dir/clocks_${mode}_$corner.rpt "clock insertion delay and skew, $label"
