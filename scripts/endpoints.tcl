# ============================================================================
# endpoints.tcl   Worst setup and hold endpoints of one mode and corner
# ============================================================================

# The SPEF must already carry the corner's capacitance scaling.

set root [file normalize [file join [file dirname [info script]] ..]]

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "ERROR $name is not set"
    exit 2
  }
  return $::env($name)
}

set netlist [setting ENDPOINTS_NETLIST]
set spef    [setting ENDPOINTS_SPEF]
set mode    [setting ENDPOINTS_MODE]
set corner  [setting ENDPOINTS_CORNER]
set checks  [setting ENDPOINTS_CHECKS]
set count   [expr { [info exists ::env(ENDPOINTS_COUNT)] ? $::env(ENDPOINTS_COUNT) : 10 }]

# ----------------------------------------------------------------------------
# Libraries, netlist, parasitics and constraints
# ----------------------------------------------------------------------------

set flow_home [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
set pdk_root  [expr { [info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk" }]
set cell_corner [dict get { slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C } $corner]
set sram_corner [dict get { slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C } $corner]
set mode_files [dict get {
  full  { clocks.sdc clocks_full.sdc common.sdc ports.sdc resets.sdc crossings.sdc }
  low   { clocks.sdc clocks_low.sdc common.sdc ports.sdc resets.sdc crossings.sdc }
  shift { clocks_shift.sdc common.sdc ports_shift.sdc }
} $mode]

if { [catch {
  read_liberty $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
  foreach sram { RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
                 RM_IHPSG13_1P_512x32_c2_bm_bist } {
    read_liberty $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
  }
  read_verilog $netlist
  link_design cabourg_et
  read_spef $spef
  set ::clock_tree_built 1
  foreach file $mode_files {
    source $root/constraints/$file
  }
  set_propagated_clock [all_clocks]
} message] } {
  puts "ERROR $message"
  exit 2
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# The worst path of each endpoint, up to COUNT a path group; the summary
# script ranks them over all groups.
foreach check $checks {
  set kind [dict get { setup max hold min } $check]
  puts "ENDPOINTS $check mode=$mode corner=$corner spef=[file tail $spef]"
  report_checks -path_delay $kind -group_path_count $count -endpoint_path_count 1 \
    -format full_clock_expanded -fields { input_pins } -digits 4
  puts "END ENDPOINTS $check"
}
exit 0
