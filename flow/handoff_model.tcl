# ============================================================================
# handoff_model.tcl   Liberty timing view of one mode and corner
# ============================================================================

# One mode and corner a session, from the HANDOFF_* variables. With one
# corner loaded, each view carries its own corner's clock-to-output.
foreach name { HANDOFF_DB HANDOFF_SPEF HANDOFF_SDC HANDOFF_MODE HANDOFF_CORNER HANDOFF_LIB } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
}
source [file join [file dirname [info script]] handoff_libraries.tcl]
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------

foreach file [dict get $corner_libraries $corner] {
  read_liberty $file
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The hand-off SDC of the mode, whose port budgets already stand on
# registers of the routed trees. This copy has no driving cell, which the
# model would count into every arc.
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name cabourg_et_${mode}_$corner -cell_name cabourg_et \
  $::env(HANDOFF_LIB)
