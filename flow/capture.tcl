# ============================================================================
# capture.tcl   Memory capture registers fixed at their pins
# ============================================================================

# This runs after the rows under the macros are cut, because a row that
# holds a fixed cell is left whole and its rail then crosses the macro.

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set halo $::env(MACRO_HALO)

# The register behind each data out pin is placed in the rows just outside
# the halo, straight across from its pin, and fixed there. The read path of
# the memories leaves too little of the period for the placer to spend on
# wire (about 0.4 ns at the slow corner).
set site [core_site]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set capture_rows 4
set captured 0

foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set box [$macro getBBox]
  set registers {}
  foreach { iterm register } [capture_registers $macro] {
    if { ![$register isFixed] } {
      set pin [$iterm getBBox]
      lappend registers [list [um [expr { ([$pin xMin] + [$pin xMax]) / 2 }]] \
        [expr { [$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax] }] $register]
    }
  }

  for { set row 0 } { $row < $capture_rows } { incr row } {
    set row_end($row) -1e9
  }
  foreach item [lsort -real -index 0 $registers] {
    lassign $item pin_x below register
    set width [um [[$register getMaster] getWidth]]
    set x [snap_down [expr { $pin_x - $width / 2 }] $core_x0 $site_width]
    set row 0
    while { $row < $capture_rows && $x < $row_end($row) } {
      incr row
    }
    if { $row == $capture_rows } {
      set row 0
      set x $row_end(0)
    }
    set row_end($row) [expr { $x + $width }]
    if { $below } {
      set y [snap_down [expr { [um [$box yMin]] - $halo - ($row + 1) * $row_height }] $core_y0 $row_height]
    } else {
      set y [snap_up [expr { [um [$box yMax]] + $halo + $row * $row_height }] $core_y0 $row_height]
    }
    set orient [expr { round(($y - $core_y0) / $row_height) % 2 ? "MX" : "R0" }]
    $register setOrient $orient
    $register setLocation [dbu $x] [dbu $y]
    $register setPlacementStatus FIRM
    incr captured
  }
}
puts "Capture registers: $captured placed at their pins"
