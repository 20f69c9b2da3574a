# =============================================================================
# eco.tcl : speed grade repairs on the routed database
# =============================================================================

# The chip's repair settings, then a setup repair of the speed grade's own
source [file join [file dirname [info script]] .. angelica_seq eco.tcl]
source [file join [file dirname [info script]] .. .. eco extract.tcl]

# The stage's estimates read the read-back station's wires across the
# middle strip about 0.9 ns faster than the sign-off's extraction (run FS1:
# stage +0.23 ns, sign-off -0.38 ns), so its repairs never reach them. The
# routed layout is extracted here as the sign-off extracts it and repaired
# for setup to this margin, in ns.
set eco_setup_margin  0.05

# The repair's extraction reads each endpoint's hold slack at the fast corner
# at most 0.044 ns above the sign-off's (run FH1, 20,342 endpoints on the
# final layout of run FS5). The margin adds 0.016 ns for the wires of the
# repairs, which are routed after the repair has timed them, in ns.
set eco_hold_margin   0.06

proc design_eco {} {
  set block [ord::get_db_block]
  eco_extract [result_path 5_2_eco_extracted.spef]

  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  repair_timing -setup -setup_margin $::eco_setup_margin

  # A resized cell's pins move, so its nets are routed again
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] eq [[$inst getMaster] getName]} {
      continue
    }
    incr resized
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  puts "eco: setup repair on the extracted layout resized $resized cells"
}
