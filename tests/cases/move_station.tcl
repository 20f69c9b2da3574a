# ============================================================================
# move_station.tcl : placed database with the DAC A station at the west edge
# ============================================================================

source flow/lib/query.tcl
read_db $::env(CHECK_DB)
set core [[ord::get_db_block] getCoreArea]
foreach inst [insts_matching u_core/u_edge_a/station*] {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {[$core xMin] + 2000}] $y
}
write_db $::env(MOVED_DB)
