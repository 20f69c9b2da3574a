# =============================================================================
# unloaded.tcl : drivers that the ECO left without a load
# =============================================================================

# The 1.1 gates that fed the replaced register inputs keep their outputs,
# which then drive nothing and carry no wire.
read_db $::env(ECO_DB)
set out [open $::env(ECO_UNLOADED) w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach driver $drivers {
      puts $out $driver
    }
  }
}
close $out
