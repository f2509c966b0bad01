# ============================================================================
# handoff_sdc.tcl   Stand-alone SDC of one mode from the routed block
# ============================================================================

foreach name { HANDOFF_NETLIST HANDOFF_SPEF_DIR HANDOFF_MODE HANDOFF_FILES HANDOFF_SDC } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
}
source [file join [file dirname [info script]] handoff_libraries.tcl]
set corners { slow typ fast }

# ----------------------------------------------------------------------------
# Netlist and parasitics, all corners
# ----------------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
  foreach file [dict get $corner_libraries $corner] {
    read_liberty -corner $corner $file
  }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design cabourg_et
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_DIR)/cabourg_et_$corner.spef
}

# ----------------------------------------------------------------------------
# Mode constraints on the routed trees
# ----------------------------------------------------------------------------

# With the trees built, every port budget is placed on the register whose
# clock arrival is nearest the mean at all three corners. write_sdc keeps
# that register's clock pin as the -reference_pin, so the file needs no
# helper procedure to be read again.
set ::clock_tree_built 1
foreach file $::env(HANDOFF_FILES) {
  source $file
}
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 6 $::env(HANDOFF_SDC)
