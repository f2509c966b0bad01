# ============================================================================
# dump_netlist.tcl   Connectivity and places of the ECO database
# ============================================================================

# One line a port, instance or pin, with the names exactly as the database
# holds them, for cone_patch.py.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DUMP_STAGE).odb $::env(ECO_DUMP_STAGE).sdc

set block [ord::get_db_block]
set out [open $::env(ECO_DUMP) w]

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net ne "NULL" } {
    puts $out [list port [$bterm getName] [$bterm getIoType] [$net getName]]
  }
}

foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $out [list inst [$inst getName] [[$inst getMaster] getName] $x $y [$inst getPlacementStatus]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      puts $out [list pin [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName] [$net getSigType]]
    }
  }
}
close $out
exit
