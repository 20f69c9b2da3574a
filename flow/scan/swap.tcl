# ============================================================================
# swap.tcl : scan flop swap after the floorplan
# ============================================================================

set scan_block [ord::get_db_block]
set scan_db    [ord::get_db]

# A synchronizer's first stage never goes on a chain, so it stays plain.
# The reset synchronizers name their first flop the same way.
set scan_keep_plain {*sync_stage1*}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

set scan_enable_pad [$scan_block findInst u_pad_scan_en]
if {$scan_enable_pad eq "NULL"} {
  error "scan swap: no pad u_pad_scan_en"
}
set scan_enable [[$scan_enable_pad findITerm p2c] getNet]
if {$scan_enable eq "NULL"} {
  error "scan swap: the scan_en pad drives no net"
}

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

set swapped 0
set kept    0
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[string match $scan_keep_plain $name]} {
    incr kept
    continue
  }
  set twin [$scan_db findMaster [dict get $scan_twins $master_name]]

  # The twin takes the flop's name, place, pins and groups
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set status   [$inst getPlacementStatus]
  set group    [$inst getGroup]
  set region   [$inst getRegion]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $scan_block $twin $name]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  incr swapped
}

# ----------------------------------------------------------------------------
# Cells that are scan cells already
# ----------------------------------------------------------------------------

# Clock gates and set-and-clear flops from synthesis must take their test
# enable from scan_en. One that synthesis tied is moved to scan_en, and one
# that logic drives is an error, since the chains would then shift wrongly.
set tied_gates 0
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ni {sg13g2_slgcp_1 sg13g2_sdfbbp_1}} {
    continue
  }
  set enable [$inst findITerm SCE]
  set net [$enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstDriverInst]}]
  if {$driver ne "NULL" && ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
    error "scan swap: [$inst getName] takes SCE from [$driver getName], not from scan_en"
  }
  $enable disconnect
  $enable connect $scan_enable
  if {$driver ne "NULL" && [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  incr tied_gates
}

puts "scan swap: $swapped flops swapped, $kept synchronizer first stages kept plain, $tied_gates test enables moved to scan_en"
