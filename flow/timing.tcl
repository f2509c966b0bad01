# ============================================================================
# timing.tcl   Setup timing of a saved stage, slow corner
# ============================================================================

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
read_sdc $::env(RESULTS_DIR)/$::env(STAGE).sdc
source [file join [file dirname [info script]] parasitics.tcl]

# Full mode: the scan controls are held off, as sign-off holds them.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

# On-chip variation of 5% and setup uncertainty of 3% of each period, as
# for sign-off
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach clock [all_clocks] {
  set period [get_property $clock period]
  set_clock_uncertainty -setup [expr { 0.03 * $period }] $clock
  set_clock_uncertainty -hold 0.05 $clock
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set stage [scan $::env(STAGE) %d]
if { $stage >= 4 } {
  set_propagated_clock [all_clocks]
}
if { $stage >= 5 } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_units
report_worst_slack -max -digits 3
report_wns -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields { slew cap fanout } -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
if { $stage >= 4 } {
  report_clock_skew -setup -digits 3
  report_clock_latency -digits 3
}
