# =============================================================================
# open_outputs.tcl : output pins that drive no net
# =============================================================================

# The spares' outputs are left open, so they carry no parasitics; the SDF
# check allows exactly these pins beside the unloaded drivers.
read_db $::env(ECO_DB)
set out [open $::env(ECO_UNLOADED) a]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts $out "[$inst getName]/[$mterm getName]"
      incr count
    }
  }
}
close $out
puts "open outputs: $count"
