# =============================================================================
# extract.tcl : ECO parasitics as the sign-off extracts them
# =============================================================================

# The RC script of every stage leaves 2 ohm on each cut layer, a tenth of
# the tech LEF's values, and the rules hold one nominal model. The sign-off
# extracts with the LEF's values and scales capacitance by corner through
# the SPEF's C_UNIT, 1.12 at the slow corner and 0.88 at the fast one.
proc eco_extract {spef_file {scales {slow 1.12 fast 0.88}}} {
  set tech [ord::get_db_tech]

  # Cut resistances of the LEF
  set lef_ohms [dict create]
  set layer ""
  set cut 0
  set in [open $::tech_lef]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set lef_ohms $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $in
  if {![dict size $lef_ohms]} {
    error "eco: no cut resistance in $::tech_lef"
  }

  # Extraction at the LEF's values
  set kept [dict create]
  dict for {name ohms} $lef_ohms {
    set cut_layer [$tech findLayer $name]
    dict set kept $name [$cut_layer getResistance]
    $cut_layer setResistance $ohms
  }
  extract_parasitics -ext_model_file $::rc_rules
  # Routed nets only, as the sign-off
  set routed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      lappend routed $net
    }
  }
  write_spef -nets $routed $spef_file

  # Stage values back
  dict for {name ohms} $kept {
    [$tech findLayer $name] setResistance $ohms
  }

  # One scaled copy a corner
  set in [open $spef_file]
  set text [read $in]
  close $in
  dict for {corner scale} $scales {
    set corner_text $text
    if {![regsub {\n\*C_UNIT\s+1\s+} $corner_text "\n*C_UNIT $scale " corner_text]} {
      error "eco: no C_UNIT line in $spef_file"
    }
    set corner_file [file rootname $spef_file]_$corner.spef
    set out [open $corner_file w]
    puts -nonewline $out $corner_text
    close $out
    read_spef -corner $corner $corner_file
  }
  puts "eco: parasitics of [llength $routed] routed nets read at corners [dict keys $scales]"
}
