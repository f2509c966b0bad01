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
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

set flow_home [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
set pdk_root [expr { [info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk" }]
set platform $flow_home/platforms/ihp-sg13g2
set sram_dir $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
}
set cell_corner [dict get { slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C } $corner]
set sram_corner [dict get { slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C } $corner]

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------

read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_$sram_corner.lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The port budgets count from the mean clock arrival of the routed trees.
# The SDC has no driving cell, which the model would count into every arc.
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name cabourg_et_${mode}_$corner -cell_name cabourg_et \
  $::env(HANDOFF_LIB)
