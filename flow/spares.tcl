# ============================================================================
# spares.tcl   Spare cell islands over the standard-cell area
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

# The flow sources this inside a procedure, so the values that the
# procedures below read are made global.
global island_rows island_width core_x0 core_y0 row_height site_width row_count \
  obstacles free_sites row_orient block db layout prefix tie_low tie_high spare_flop \
  spare_gate tie_fanout spare_count spare_area islands scan_enable cover_limit

# ----------------------------------------------------------------------------
# Island grid and mix
# ----------------------------------------------------------------------------

# The core is cut into tiles of about island_pitch on a side. A tile whose
# free rows outside the channels cover min_free_share of it gets an island
# near their middle, and each channel gets one in every tile column that it
# crosses, so that every register has a spare flip-flop within a pitch.
set island_pitch   300.0
set island_rows    2
set min_free_share 0.15
set prefix         spare

set spare_mix {
  sg13g2_sdfrbpq_1 2
  sg13g2_slgcp_1   1
  sg13g2_mux2_1    1
  sg13g2_nand2_1   2
  sg13g2_nor2_1    2
  sg13g2_inv_1     2
  sg13g2_a21oi_1   1
  sg13g2_o21ai_1   1
  sg13g2_and2_1    1
  sg13g2_or2_1     1
  sg13g2_xor2_1    1
  sg13g2_buf_4     1
  sg13g2_tielo     5
  sg13g2_tiehi     1
}
set tie_low     sg13g2_tielo
set tie_high    sg13g2_tiehi
set spare_flop  sg13g2_sdfrbpq_1
set spare_gate  sg13g2_slgcp_1
set tie_fanout  8

# Every register must lie within 320 um of an island's centre, measured
# along the axes. Islands are added where the tiles leave a point of the
# free rows or a fixed register farther than cover_limit. The points lie
# every cover_step along every second row, so a register's centre is at
# most about 9 um from one, and cover_limit keeps that much in hand.
set cover_limit 310.0
set cover_step  10.0

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set site [core_site]
set site_width [$site getWidth]
set row_height [$site getHeight]

# ----------------------------------------------------------------------------
# Island layout
# ----------------------------------------------------------------------------

# Cells are dealt widest first to the emptier row of the island.
set cells {}
dict for { master_name count } $spare_mix {
  set short [regsub {^sg13g2_(.*?)(_[0-9]+)?$} $master_name {\1}]
  for { set n 0 } { $n < $count } { incr n } {
    lappend cells [list $master_name ${short}_$n]
  }
}

foreach cell $cells {
  set master [$db findMaster [lindex $cell 0]]
  if { $master eq "NULL" } {
    error "spare cell [lindex $cell 0] not found"
  }
  lappend sized [list {*}$cell [$master getWidth]]
}
for { set row 0 } { $row < $island_rows } { incr row } {
  set row_fill($row) 0
}
set layout {}
foreach cell [lsort -integer -decreasing -index 2 $sized] {
  lassign $cell master_name suffix width
  set row 0
  for { set other 1 } { $other < $island_rows } { incr other } {
    if { $row_fill($other) < $row_fill($row) } {
      set row $other
    }
  }
  lappend layout [list $master_name $suffix $row $row_fill($row)]
  incr row_fill($row) $width
}
set island_width 0
for { set row 0 } { $row < $island_rows } { incr row } {
  set island_width [expr { max($island_width, $row_fill($row)) }]
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

proc subtract { intervals cuts } {
  foreach cut $cuts {
    lassign $cut cut_low cut_high
    set kept {}
    foreach interval $intervals {
      lassign $interval low high
      if { $cut_high <= $low || $cut_low >= $high } {
        lappend kept $interval
        continue
      }
      if { $cut_low > $low } {
        lappend kept [list $low $cut_low]
      }
      if { $cut_high < $high } {
        lappend kept [list $cut_high $high]
      }
    }
    set intervals $kept
  }
  return $intervals
}

proc intersect { first second } {
  set common {}
  foreach a $first {
    foreach b $second {
      set low [expr { max([lindex $a 0], [lindex $b 0]) }]
      set high [expr { min([lindex $a 1], [lindex $b 1]) }]
      if { $high > $low } {
        lappend common [list $low $high]
      }
    }
  }
  return $common
}

# Rows by index from the core's bottom edge, each with its segments
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set row_count [expr { ([$core yMax] - $core_y0) / $row_height }]
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr { ([$box yMin] - $core_y0) / $row_height }]
  lappend segments($index) [list [$box xMin] [$box xMax]]
  set row_orient($index) [$row getOrient]
}

# Hard blockages and fixed cells (macros, capture registers) block whole
# rows over their height.
proc block_rows { box } {
  set first [expr { ([$box yMin] - $::core_y0) / $::row_height }]
  set last [expr { ([$box yMax] - 1 - $::core_y0) / $::row_height }]
  for { set index $first } { $index <= $last } { incr index } {
    lappend ::obstacles($index) [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    block_rows [$blockage getBBox]
  }
}
foreach inst [$block getInsts] {
  if { [$inst isFixed] } {
    block_rows [$inst getBBox]
  }
}

# A row wholly inside a channel box belongs to that channel; one that only
# touches it is blocked over the box, so that no island straddles a fence.
foreach region [$block getRegions] {
  set tag [lindex [split [$region getName] _] end]
  foreach box [$region getBoundaries] {
    set first [expr { ([$box yMin] - $core_y0 + $row_height - 1) / $row_height }]
    set last [expr { ([$box yMax] - $core_y0) / $row_height - 1 }]
    for { set index 0 } { $index < $row_count } { incr index } {
      set low [expr { $core_y0 + $index * $row_height }]
      if { $index >= $first && $index <= $last } {
        lappend inside($index) [list $tag [$box xMin] [$box xMax]]
      } elseif { $low < [$box yMax] && $low + $row_height > [$box yMin] } {
        lappend obstacles($index) [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# Free intervals of each row by tag, the empty tag outside the channels
for { set index 0 } { $index < $row_count } { incr index } {
  if { ![info exists segments($index)] } {
    continue
  }
  set free [subtract $segments($index) [expr { [info exists obstacles($index)] ? $obstacles($index) : {} }]]
  set outside $free
  if { [info exists inside($index)] } {
    foreach item $inside($index) {
      lassign $item tag low high
      set outside [subtract $outside [list [list $low $high]]]
      lappend free_sites($index,$tag) {*}[intersect $free [list [list $low $high]]]
    }
  }
  set free_sites($index,) $outside
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set core_width [expr { [$core xMax] - $core_x0 }]
set core_height [expr { [$core yMax] - $core_y0 }]
set columns [expr { max(1, round([um $core_width] / $island_pitch)) }]
set tile_rows [expr { max(1, round([um $core_height] / $island_pitch)) }]
set tile_width [expr { double($core_width) / $columns }]
set tile_height [expr { double($core_height) / $tile_rows }]

# Free area and its centre for each tile and tag. A channel is too narrow
# for the tile rows, so its parts are kept by column alone.
foreach key [array names free_sites] {
  lassign [split $key ,] index tag
  set y [expr { $core_y0 + ($index + 0.5) * $row_height }]
  set tile_row [expr { min(int(($y - $core_y0) / $tile_height), $tile_rows - 1) }]
  foreach interval $free_sites($key) {
    lassign $interval low high
    set first [expr { int(($low - $core_x0) / $tile_width) }]
    set last [expr { min(int(($high - 1 - $core_x0) / $tile_width), $columns - 1) }]
    for { set column $first } { $column <= $last } { incr column } {
      set left [expr { max($low, $core_x0 + $column * $tile_width) }]
      set right [expr { min($high, $core_x0 + ($column + 1) * $tile_width) }]
      set area [expr { ($right - $left) * double($row_height) }]
      set part [expr { $tag eq "" ? "$tile_row,$column," : "-,$column,$tag" }]
      if { ![info exists part_area($part)] } {
        set part_area($part) 0.0
        set part_x($part) 0.0
        set part_y($part) 0.0
      }
      set part_area($part) [expr { $part_area($part) + $area }]
      set part_x($part) [expr { $part_x($part) + $area * ($left + $right) / 2 }]
      set part_y($part) [expr { $part_y($part) + $area * $y }]
      set row_area($part,$tile_row) [expr { ([info exists row_area($part,$tile_row)] \
        ? $row_area($part,$tile_row) : 0.0) + $area }]
    }
  }
}

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------

# The island takes the free window of island_rows rows nearest the centre
# of its part, inside the part's tile column and, outside the channels, its
# tile row.
proc find_window { tag target_x target_y x_low x_high y_low y_high } {
  set best {}
  for { set index 0 } { $index + $::island_rows <= $::row_count } { incr index } {
    set bottom [expr { $::core_y0 + $index * $::row_height }]
    set centre_y [expr { $bottom + $::island_rows * $::row_height / 2.0 }]
    if { $centre_y < $y_low || $centre_y >= $y_high } {
      continue
    }
    set common [expr { [info exists ::free_sites($index,$tag)] ? $::free_sites($index,$tag) : {} }]
    for { set row 1 } { $row < $::island_rows } { incr row } {
      set key [expr { $index + $row }],$tag
      set common [intersect $common [expr { [info exists ::free_sites($key)] ? $::free_sites($key) : {} }]]
    }
    foreach interval $common {
      lassign $interval low high
      set low [expr { max($low, $x_low - $::island_width / 2.0) }]
      set high [expr { min($high, $x_high + $::island_width / 2.0) }]
      set first [expr { $::core_x0 + int(ceil(double($low - $::core_x0) / $::site_width)) * $::site_width }]
      set last [expr { $::core_x0 + int(floor(double($high - $::island_width - $::core_x0) / $::site_width)) \
        * $::site_width }]
      if { $last < $first } {
        continue
      }
      set wanted [expr { $::core_x0 + round(($target_x - $::island_width / 2.0 - $::core_x0) \
        / $::site_width) * $::site_width }]
      set x [expr { min(max($wanted, $first), $last) }]
      set distance [expr { abs($x + $::island_width / 2.0 - $target_x) + abs($centre_y - $target_y) }]
      if { ![llength $best] || $distance < [lindex $best 0] } {
        set best [list $distance $x $index]
      }
    }
  }
  return $best
}

# Cells, fixed (LOCKED, written as FIXED in DEF) and kept from repair.
# Inputs share the low ties in turn, at most tie_fanout on each. The clock
# gate's CLK stays open until the placement shows which free clock serves
# the island's neighbours (scan_stitch.tcl).
#
# The island gate takes scan_en on GATE as well as on SCE. With GATE tied
# low, timing analysis holds GCLK at 0 under scan_en = 1, so the spare
# flip-flops launched nothing in shift and the chain inputs after them went
# untimed.
proc make_island { island tag island_x island_index } {
  set low_nets {}
  set high_net NULL
  set gate_clock [odb::dbNet_create $::block ${::prefix}_${island}_gclk]
  if { $gate_clock eq "NULL" } {
    error "net ${::prefix}_${island}_gclk exists already"
  }
  $gate_clock setSigType CLOCK
  set low_pins {}
  set high_pins {}
  set island_cells {}
  foreach item $::layout {
    lassign $item master_name suffix row offset
    set name ${::prefix}_${island}_$suffix
    if { [$::block findInst $name] ne "NULL" } {
      error "instance $name exists already"
    }
    set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
    set index [expr { $island_index + $row }]
    $inst setOrient $::row_orient($index)
    $inst setLocation [expr { $island_x + $offset }] [expr { $::core_y0 + $index * $::row_height }]
    $inst setPlacementStatus LOCKED
    if { $master_name eq $::tie_low } {
      set net [odb::dbNet_create $::block ${name}_net]
      [$inst findITerm L_LO] connect $net
      lappend low_nets $net
    } elseif { $master_name eq $::tie_high } {
      set high_net [odb::dbNet_create $::block ${name}_net]
      [$inst findITerm L_HI] connect $high_net
    } elseif { $master_name eq $::spare_gate } {
      [$inst findITerm GCLK] connect $gate_clock
      [$inst findITerm SCE] connect $::scan_enable
      [$inst findITerm GATE] connect $::scan_enable
    } elseif { $master_name eq $::spare_flop } {
      [$inst findITerm CLK] connect $gate_clock
      [$inst findITerm SCE] connect $::scan_enable
      lappend high_pins [$inst findITerm RESET_B]
      lappend low_pins [$inst findITerm D]
    } else {
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          lappend low_pins $iterm
        }
      }
    }
    lappend island_cells $inst
    incr ::spare_count
    set ::spare_area [expr { $::spare_area + [um [[$inst getMaster] getWidth]] * [um $::row_height] }]
  }
  if { [llength $low_pins] > $::tie_fanout * [llength $low_nets] || $high_net eq "NULL" } {
    error "island $island: [llength $low_pins] low inputs for [llength $low_nets] ties"
  }
  set turn 0
  foreach iterm $low_pins {
    $iterm connect [lindex $low_nets [expr { $turn % [llength $low_nets] }]]
    incr turn
  }
  foreach iterm $high_pins {
    $iterm connect $high_net
  }
  foreach net [concat $low_nets [list $high_net]] {
    $net setDoNotTouch 1
  }
  foreach inst $island_cells {
    $inst setDoNotTouch 1
  }

  # The island's rows are taken.
  for { set row 0 } { $row < $::island_rows } { incr row } {
    set key [expr { $island_index + $row }],$tag
    if { [info exists ::free_sites($key)] } {
      set ::free_sites($key) [subtract $::free_sites($key) \
        [list [list $island_x [expr { $island_x + $::island_width }]]]]
    }
  }
  incr ::islands
}

proc island_centre { island_x island_index } {
  return [list [expr { $island_x + $::island_width / 2.0 }] \
    [expr { $::core_y0 + ($island_index + $::island_rows / 2.0) * $::row_height }]]
}

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable eq "NULL" } {
  error "scan_en has no net"
}

set tile_area [expr { $tile_width * $tile_height }]
set islands 0
set centres {}
set spare_count 0
set spare_area 0
set skipped {}
foreach part [lsort -dictionary [array names part_area]] {
  lassign [split $part ,] tile_row column tag
  set target_x [expr { $part_x($part) / $part_area($part) }]
  set target_y [expr { $part_y($part) / $part_area($part) }]
  set x_low [expr { $core_x0 + $column * $tile_width }]
  set x_high [expr { $x_low + $tile_width }]
  if { $tag eq "" } {
    if { $part_area($part) < $min_free_share * $tile_area } {
      continue
    }
    set y_low [expr { $core_y0 + $tile_row * $tile_height }]
    set y_high [expr { $y_low + $tile_height }]
  } else {
    set y_low $core_y0
    set y_high [expr { $core_y0 + $core_height }]
    set most 0.0
    for { set row 0 } { $row < $tile_rows } { incr row } {
      if { [info exists row_area($part,$row)] && $row_area($part,$row) > $most } {
        set most $row_area($part,$row)
        set tile_row $row
      }
    }
  }
  set island r${tile_row}c$column$tag

  set window [find_window $tag $target_x $target_y $x_low $x_high $y_low $y_high]
  if { ![llength $window] } {
    lappend skipped $island
    continue
  }
  lassign $window distance island_x island_index

  make_island $island $tag $island_x $island_index
  lappend centres [island_centre $island_x $island_index]
}

if { [llength $skipped] } {
  error "no free window for the islands $skipped"
}
set tile_islands $islands

# ----------------------------------------------------------------------------
# Distance rule
# ----------------------------------------------------------------------------

# Sample points every cover_step over the free rows, and the centres of the
# fixed registers, each with the tag of the area that it lies in
proc tag_at { x y } {
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
        return [lindex [split [$region getName] _] end]
      }
    }
  }
  return ""
}

set step [dbu $cover_step]
set row_step 2
set points {}
foreach key [array names free_sites] {
  lassign [split $key ,] index tag
  if { $index % $row_step } {
    continue
  }
  set y [expr { $core_y0 + ($index + 0.5) * $row_height }]
  foreach interval $free_sites($key) {
    lassign $interval low high
    for { set x $low } { $x < $high } { incr x $step } {
      lappend points [list $x $y $tag]
    }
    lappend points [list $high $y $tag]
  }
}
foreach inst [$block getInsts] {
  if { [$inst isFixed] && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    lappend points [list $x $y [tag_at $x $y]]
  }
}

proc uncovered { points centres } {
  set limit [dbu $::cover_limit]
  set left {}
  foreach point $points {
    lassign $point x y
    set covered 0
    foreach centre $centres {
      lassign $centre cx cy
      if { abs($x - $cx) + abs($y - $cy) <= $limit } {
        set covered 1
        break
      }
    }
    if { !$covered } {
      lappend left $point
    }
  }
  return $left
}

# The first point left over takes an island as near as its rows allow.
set left [uncovered [lsort -real -index 0 [lsort -real -index 1 $points]] $centres]
set added 0
while { [llength $left] } {
  lassign [lindex $left 0] x y tag
  set window {}
  foreach reach [list [dbu [expr { $cover_limit / 2 }]] [dbu $cover_limit]] {
    set window [find_window $tag $x $y [expr { $x - $reach }] [expr { $x + $reach }] \
      [expr { $y - $reach }] [expr { $y + $reach }]]
    if { [llength $window] } {
      break
    }
  }
  if { ![llength $window] } {
    error [format "no island window within %.0f um of (%.1f, %.1f)" $cover_limit [um $x] [um $y]]
  }
  lassign $window distance island_x island_index
  make_island x$added$tag $tag $island_x $island_index
  set centre [island_centre $island_x $island_index]
  lappend centres $centre
  puts [format "Spares: island x$added$tag at (%.1f, %.1f) for the point (%.1f, %.1f)" \
    [um [lindex $centre 0]] [um [lindex $centre 1]] [um $x] [um $y]]
  incr added
  set left [uncovered $left [list $centre]]
  if { $added > 20 } {
    error "more than 20 islands added for the distance rule"
  }
}
puts [format "Spares: %d islands of %d cells (%d by tile, %d for the distance rule), %d cells, %.0f um2,\
  tiles %d x %d of %.1f x %.1f um" $islands [llength $layout] $tile_islands $added $spare_count $spare_area \
  $columns $tile_rows [um $tile_width] [um $tile_height]]
