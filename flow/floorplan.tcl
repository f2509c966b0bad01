# ============================================================================
# floorplan.tcl   Die and core outline from netlist and macros
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set site [core_site]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# ----------------------------------------------------------------------------
# Netlist area
# ----------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# ----------------------------------------------------------------------------
# Core
# ----------------------------------------------------------------------------

# The width holds a row of three banks, their halos and the corridor.
set macros [find_macros]
set bank_width [lindex [master_size [dict get $macros bank_a0]] 0]
set core_width [snap_up [expr { 3 * ($bank_width + $::env(MACRO_HALO)) \
  + $::env(CORRIDOR_WIDTH) }] 0 $site_width]

# The height gives the starting utilization, in whole rows.
set core_area [expr { ($cell_area + $macro_area) * 100.0 / $::env(FLOORPLAN_UTILIZATION) }]
set core_height [snap_down [expr { $core_area / $core_width }] 0 $row_height]

set south_band [expr { $core_height - [stack_height] }]
if { $south_band < $::env(SOUTH_BAND_MIN) } {
  error "south band of [format %.1f $south_band] um is under $::env(SOUTH_BAND_MIN) um"
}

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

# The margin holds the ring. It is a multiple of 3.36 um, so that the core
# starts on both track grids (0.48 and 0.42 um).
set margin [snap_up $::env(DIE_MARGIN) 0 3.36]
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]

set ::env(CORE_AREA) [list $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]

puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, \
die %.2f x %.2f um (%.3f mm2), utilization %.1f%%, south band %.1f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr { $die_width * $die_height / 1e6 }] \
  [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }] $south_band]
