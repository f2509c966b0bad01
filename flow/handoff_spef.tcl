# ============================================================================
# handoff_spef.tcl   Parasitics of the final layout
# ============================================================================

foreach name { HANDOFF_DEF HANDOFF_SPEF } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
}
source [file join [file dirname [info script]] handoff_libraries.tcl]
set platform_dir $flow_home/platforms/ihp-sg13g2
set sram_lef_dir $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/lef

# ----------------------------------------------------------------------------
# Layout on the technology LEF
# ----------------------------------------------------------------------------

# The final DEF is read rather than the final database, because the flow
# writes its wire estimate into the database's layers: Via1 to Via4 keep 2
# ohms a cut there against the LEF's 20. Extracted on those, the mean
# arrival of the release 2.0 clock trees came out 0.16 ns early at every
# corner.
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $sram_lef_dir/$sram.lef
}
read_def $::env(HANDOFF_DEF)

foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] ne "CUT" } {
    continue
  }
  if { [$layer getResistance] <= 0 } {
    error "cut layer [$layer getName] has no resistance, so every via on it would be a short"
  }
  puts "handoff-spef: [$layer getName] [$layer getResistance] ohm a cut"
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
