# ============================================================================
# break_placed.tcl : placed database with an overlapping SRAM and open supply
# ============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend srams $inst
  }
}

# The second SRAM is moved onto the first
set first  [lindex $srams 0]
set second [lindex $srams 1]
lassign [$first getLocation] x y
$second setPlacementStatus PLACED
$second setLocation [expr {$x + 1000}] $y
$second setPlacementStatus FIRM

# One supply pin of the first SRAM leaves its net
foreach iterm [$first getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} {
    $iterm disconnect
    break
  }
}
write_db $::env(BROKEN_DB)
