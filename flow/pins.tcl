# ============================================================================
# pins.tcl   Port placement by interface and edge
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set layout [macro_stack]
set ::placed_pins {}

proc ports { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  if { [llength $names] == 0 } {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# A clock pin goes to the middle of its group.
proc around { clock names } {
  set middle [expr { [llength $names] / 2 }]
  return [linsert $names $middle $clock]
}

# Pins of one edge from a start position at a fixed pitch
proc place_row { edge names start pitch } {
  set die [[ord::get_db_block] getDieArea]
  set position $start
  foreach name $names {
    switch $edge {
      west  { set location [list [um [$die xMin]] $position] ; set layer Metal3 }
      east  { set location [list [um [$die xMax]] $position] ; set layer Metal3 }
      south { set location [list $position [um [$die yMin]]] ; set layer Metal2 }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend ::placed_pins $name
    set position [expr { $position + $pitch }]
  }
}

# ----------------------------------------------------------------------------
# West and east: samples and gaze port, centred on the south band
# ----------------------------------------------------------------------------

set side_pitch 4.2
lassign [dict get $layout south_band] band_bottom band_top
set band_middle [expr { ($band_bottom + $band_top) / 2 }]

set west [around clk_smp [ports smp_*]]
place_row west $west [expr { $band_middle - $side_pitch * [llength $west] / 2 }] $side_pitch

set east [around clk_core [ports gz_*]]
place_row east $east [expr { $band_middle - $side_pitch * [llength $east] / 2 }] $side_pitch

# ----------------------------------------------------------------------------
# South: clocks at the middle, scan inputs west of them, APB and scan
# outputs east
# ----------------------------------------------------------------------------

set south_pitch 4.8
set clocks { scan_en test_mode rst_n clk_lo clk_hi scan_clk }
set apb [concat pclk presetn [ports apb_*]]
set scan_in [ports scan_in*]
set scan_out [ports scan_out*]

set middle [expr { ([um [$die xMin]] + [um [$die xMax]]) / 2 }]
set clock_start [expr { $middle - $south_pitch * [lsearch $clocks clk_hi] }]
set clock_end [expr { $clock_start + $south_pitch * [llength $clocks] }]

place_row south $scan_in [expr { $clock_start - $south_pitch * [llength $scan_in] }] $south_pitch
place_row south $clocks $clock_start $south_pitch
place_row south $apb $clock_end $south_pitch
place_row south $scan_out [expr { $clock_end + $south_pitch * [llength $apb] }] $south_pitch

# ----------------------------------------------------------------------------
# Every port once
# ----------------------------------------------------------------------------

set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
if { [lsort $::placed_pins] != $ports } {
  error "[llength $::placed_pins] pins placed for [llength $ports] ports"
}
