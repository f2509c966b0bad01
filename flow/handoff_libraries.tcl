# ============================================================================
# handoff_libraries.tcl   Kit libraries of the hand-off corners
# ============================================================================

# The flow's copies of the cell libraries and the kit's SRAM views, as the
# layout was built on them. The SRAMs have no -40 C view, so the fast corner
# takes -55 C.
set flow_home [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
set pdk_root [expr { [info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk" }]
set cell_dir $flow_home/platforms/ihp-sg13g2/lib
set sram_dir $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
}

set corner_libraries [dict create]
foreach {kit_corner cell_corner sram_corner} {
  slow slow_1p08V_125C slow_1p08V_125C
  typ  typ_1p20V_25C   typ_1p20V_25C
  fast fast_1p32V_m40C fast_1p32V_m55C
} {
  set files [list $cell_dir/sg13g2_stdcell_$cell_corner.lib]
  foreach sram $srams {
    lappend files $sram_dir/${sram}_$sram_corner.lib
  }
  dict set corner_libraries $kit_corner $files
}
