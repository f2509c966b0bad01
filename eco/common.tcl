# ============================================================================
# common.tcl   Marks and saves shared by the ECO steps
# ============================================================================

source $::env(FLOW_SCRIPTS)/geometry.tcl

# New cells and nets, and nets whose pins changed, carry a property in the
# database, so that every later step finds them.
proc mark_new { object } {
  if { [odb::dbBoolProperty_find $object eco_new] eq "NULL" } {
    odb::dbBoolProperty_create $object eco_new 1
  }
}

proc mark_touched { net } {
  if { [odb::dbBoolProperty_find $net eco_touched] eq "NULL" } {
    odb::dbBoolProperty_create $net eco_touched 1
  }
}

proc is_new { object } {
  return [expr { [odb::dbBoolProperty_find $object eco_new] ne "NULL" }]
}

proc new_cells { } {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [is_new $inst] } {
      lappend cells $inst
    }
  }
  return $cells
}

proc touched_nets { } {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { [odb::dbBoolProperty_find $net eco_touched] ne "NULL" } {
      lappend nets $net
    }
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Room
# ----------------------------------------------------------------------------

# Runs of abutting fillers are the free room of each row. Each new cell takes
# the start of the nearest run that fits it, and only the fillers under it go.
proc make_room { cells targets } {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set bucket_size 50000
  set fillers {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
      lassign [$inst getLocation] x y
      lappend fillers [list $y $x [[$inst getMaster] getWidth] $inst]
    }
  }
  set fillers [lsort -integer -index 1 $fillers]
  set fillers [lsort -integer -index 0 $fillers]

  set runs {}
  set run {}
  foreach filler $fillers {
    lassign $filler y x width inst
    if { [llength $run] && [lindex $run 0] == $y && [lindex $run 2] == $x } {
      lset run 2 [expr { $x + $width }]
      lset run 3 [concat [lindex $run 3] [list $inst]]
    } else {
      if { [llength $run] } {
        lappend runs $run
      }
      set run [list $y $x [expr { $x + $width }] [list $inst]]
    }
  }
  lappend runs $run

  array set bucket {}
  set index 0
  foreach run $runs {
    lassign $run y start end
    lappend bucket([expr { $y / $bucket_size }],[expr { $start / $bucket_size }]) $index
    incr index
  }

  set row_orient [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set row_orient $y [$row getOrient]
  }

  set removed_fillers {}
  foreach inst [lsort -command { apply { { a b } {
    expr { [[$b getMaster] getWidth] - [[$a getMaster] getWidth] }
  } } } $cells] {
    lassign [dict get $targets $inst] target_x target_y
    set width [[$inst getMaster] getWidth]
    set best -1
    set best_distance 0
    set bx [expr { $target_x / $bucket_size }]
    set by [expr { $target_y / $bucket_size }]
    for { set radius 0 } { $radius < 40 && ($best < 0 || $radius * $bucket_size < $best_distance) } { incr radius } {
      for { set i [expr { $bx - $radius }] } { $i <= $bx + $radius } { incr i } {
        for { set j [expr { $by - $radius }] } { $j <= $by + $radius } { incr j } {
          if { max(abs($i - $bx), abs($j - $by)) != $radius || ![info exists bucket($j,$i)] } {
            continue
          }
          foreach index $bucket($j,$i) {
            lassign [lindex $runs $index] y start end
            if { $end - $start < $width } {
              continue
            }
            set x [expr { min(max($target_x, $start), $end - $width) }]
            set x [expr { $start + (($x - $start) / $site_width) * $site_width }]
            set distance [expr { abs($x - $target_x) + abs($y - $target_y) }]
            if { $best < 0 || $distance < $best_distance } {
              set best $index
              set best_distance $distance
              set best_x $x
            }
          }
        }
      }
    }
    if { $best < 0 } {
      error "ECO place: no room near [$inst getName]"
    }
    lassign [lindex $runs $best] y start end members
    set left_side {}
    set right_side {}
    foreach filler $members {
      set left [lindex [$filler getLocation] 0]
      set right [expr { $left + [[$filler getMaster] getWidth] }]
      if { $right <= $best_x } {
        lappend left_side $filler
      } elseif { $left >= $best_x + $width } {
        lappend right_side $filler
      } else {
        lappend removed_fillers [$filler getName]
        odb::dbInst_destroy $filler
      }
    }

    # The room on either side stays free for the next cells.
    lset runs $best [list $y [expr { $best_x + $width }] $end $right_side]
    if { $best_x - $start >= $site_width } {
      lappend runs [list $y $start $best_x $left_side]
      lappend bucket([expr { $y / $bucket_size }],[expr { $start / $bucket_size }]) [expr { [llength $runs] - 1 }]
    }
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $best_x $y
    $inst setPlacementStatus PLACED
  }
  return $removed_fillers
}

# Every unchanged cell is locked, so that only new cells can move.
proc legalize { } {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![is_new $inst] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

proc write_eco_db { stem } {
  write_db $::env(RESULTS_DIR)/$stem.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/$stem.sdc
}
