# ============================================================================
# spares.tcl   Spare cell islands over the standard-cell area
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

# The flow sources this inside a procedure, so the values that the
# procedures below read are made global.
global island_rows island_width core_x0 core_y0 row_height site_width row_count \
  obstacles free_sites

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
}
# Every input of an island is tied to its low tie. The high tie drives
# nothing until an ECO needs a constant one.
set tie_low  sg13g2_tielo
set tie_high sg13g2_tiehi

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
  set short [regsub {^sg13g2_(.*)_[0-9]+$} $master_name {\1}]
  for { set n 0 } { $n < $count } { incr n } {
    lappend cells [list $master_name ${short}_$n]
  }
}
lappend cells [list $tie_low tielo] [list $tie_high tiehi]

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

set tile_area [expr { $tile_width * $tile_height }]
set islands 0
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

  # Cells, fixed (LOCKED, written as FIXED in DEF) and kept from repair
  set low_net [odb::dbNet_create $block ${prefix}_${island}_low]
  if { $low_net eq "NULL" } {
    error "net ${prefix}_${island}_low exists already"
  }
  foreach item $layout {
    lassign $item master_name suffix row offset
    set name ${prefix}_${island}_$suffix
    if { [$block findInst $name] ne "NULL" } {
      error "instance $name exists already"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    set index [expr { $island_index + $row }]
    $inst setOrient $row_orient($index)
    $inst setLocation [expr { $island_x + $offset }] [expr { $core_y0 + $index * $row_height }]
    $inst setPlacementStatus LOCKED
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $low_net
      }
    }
    if { $master_name eq $tie_low } {
      [$inst findITerm L_LO] connect $low_net
    }
    $inst setDoNotTouch 1
    incr spare_count
    set spare_area [expr { $spare_area + [um [[$inst getMaster] getWidth]] * [um $row_height] }]
  }
  $low_net setDoNotTouch 1
  incr islands
}

if { [llength $skipped] } {
  error "no free window for the islands $skipped"
}
puts [format "Spares: %d islands of %d cells, %d cells, %.0f um2, tiles %d x %d of %.1f x %.1f um" \
  $islands [llength $layout] $spare_count $spare_area $columns $tile_rows \
  [um $tile_width] [um $tile_height]]
