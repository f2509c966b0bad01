# ============================================================================
# common.tcl   Marks and saves shared by the ECO steps
# ============================================================================

# Nets whose pins changed carry a property in the database, so that the
# route step finds them.
proc mark_touched { net } {
  if { [odb::dbBoolProperty_find $net eco_touched] eq "NULL" } {
    odb::dbBoolProperty_create $net eco_touched 1
  }
}

proc touched_nets { } {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { [odb::dbBoolProperty_find $net eco_touched] ne "NULL" } {
      lappend nets $net
    }
  }
  return $nets
}

proc write_eco_db { stem } {
  write_db $::env(RESULTS_DIR)/$stem.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/$stem.sdc
}
