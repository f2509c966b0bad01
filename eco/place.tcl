# ============================================================================
# place.tcl   ECO step 2, new cells placed, clocked and stitched
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_1_patch.odb eco_1_patch.sdc
source $::env(ECO_HOME)/common.tcl

set block [ord::get_db_block]
set cells [new_cells]

# The constraints are read again with the tree built, as after the clock
# tree, so that patterns reach the new registers.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Each new cell aims at the mean of the nets that it connects, each net at
# the mean of its other pins. A new register also counts the registers that
# share its clock, twice, so that it lands in its clock's domain. Pins of new
# cells count once those have a target, so the mean is taken a few times.
proc net_mean { net inst targets } {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach other [$net getITerms] {
    set cell [$other getInst]
    if { $cell eq $inst } {
      continue
    }
    if { [dict exists $targets $cell] } {
      lassign [dict get $targets $cell] x y
    } elseif { ![is_new $cell] } {
      lassign [$cell getLocation] x y
    } else {
      continue
    }
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
    incr count
  }
  if { $count == 0 } {
    return {}
  }
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

proc pin_mean { inst targets } {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    set point [net_mean $net $inst $targets]
    if { [llength $point] } {
      lappend points $point
    }
  }
  if { [info exists ::domain_mean($inst)] } {
    lappend points $::domain_mean($inst) $::domain_mean($inst)
  }
  if { ![llength $points] } {
    return {}
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr { $sum_x + [lindex $point 0] }]
    set sum_y [expr { $sum_y + [lindex $point 1] }]
  }
  return [list [expr { round($sum_x / [llength $points]) }] [expr { round($sum_y / [llength $points]) }]]
}

foreach inst $cells {
  set property [odb::dbStringProperty_find $inst eco_clock_siblings]
  if { $property eq "NULL" } {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach name [split [$property getValue] "\n"] {
    set sibling [$block findInst $name]
    if { $sibling ne "NULL" } {
      lassign [$sibling getLocation] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr count
    }
  }
  if { $count } {
    set ::domain_mean($inst) [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
  }
}

set targets [dict create]
for { set round 0 } { $round < 6 } { incr round } {
  foreach inst $cells {
    set target [pin_mean $inst $targets]
    if { [llength $target] } {
      dict set targets $inst $target
    }
  }
}
foreach inst $cells {
  if { ![dict exists $targets $inst] } {
    error "ECO place: [$inst getName] connects to nothing placed"
  }
}

# ----------------------------------------------------------------------------
# Clock pins of new registers
# ----------------------------------------------------------------------------

# A new register takes the leaf nearest to its target among those of the
# registers that share its clock in the new netlist and have room under the
# fanout limit of 8, and goes towards that leaf's driver until it is at most
# 150 um from it, so that its data and reset wires stay short. The other new
# cells then aim again.
set clock_record ""
set leaf_loads [dict create]
foreach inst $cells {
  set property [odb::dbStringProperty_find $inst eco_clock_siblings]
  if { $property eq "NULL" } {
    continue
  }
  lassign [pin_mean $inst $targets] x y

  # New registers that this one feeds or is fed by, and that have no leaf
  # yet, are given a leaf with room for all of them if one lies at most
  # 100 um further than the nearest with room for this one.
  set need 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if { $cell ne $inst && [is_new $cell] && ![info exists fixed($cell)]
           && [odb::dbStringProperty_find $cell eco_clock_siblings] ne "NULL" } {
        incr need
      }
    }
  }
  set leaves {}
  foreach name [lsort -unique [split [$property getValue] "\n"]] {
    set sibling [$block findInst $name]
    if { $sibling eq "NULL" } {
      continue
    }
    set leaf [[$sibling findITerm CLK] getNet]
    if { [lsearch -exact $leaves $leaf] < 0 } {
      lappend leaves $leaf
    }
  }
  set candidates {}
  foreach leaf $leaves {
    set driver [driver_of $leaf]
    if { $driver eq "NULL" } {
      continue
    }
    if { ![dict exists $leaf_loads $leaf] } {
      dict set leaf_loads $leaf [expr { [llength [$leaf getITerms]] - 1 }]
    }
    lassign [[$driver getInst] getLocation] leaf_x leaf_y
    lappend candidates [list [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }] $leaf]
  }
  set best NULL
  set group NULL
  set nearest NULL
  foreach item [lsort -integer -index 0 $candidates] {
    lassign $item distance leaf
    set loads [dict get $leaf_loads $leaf]
    if { $nearest eq "NULL" } {
      set nearest $item
    }
    if { $best eq "NULL" && $loads + 1 <= 8 } {
      set best $item
    }
    if { $group eq "NULL" && $loads + $need <= 8 } {
      set group $item
    }
  }
  if { $group ne "NULL" && $best ne "NULL" && [lindex $group 0] <= [lindex $best 0] + 100000 } {
    set best $group
  }
  if { $best eq "NULL" } {
    set best $nearest
  }
  if { $best ne "NULL" } {
    lassign $best best_distance best
  }

  # A new register that this one connects to has its leaf already: both
  # share it where it has room, as a synchronizer's stages should.
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if { $cell eq $inst || ![info exists fixed($cell)] } {
        continue
      }
      set leaf [[$cell findITerm CLK] getNet]
      if { [dict get $leaf_loads $leaf] + 1 <= 8 } {
        set best $leaf
        lassign [[[driver_of $leaf] getInst] getLocation] leaf_x leaf_y
        set best_distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
      }
    }
  }
  if { $best eq "NULL" } {
    error "ECO place: no clock leaf for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  mark_touched $best
  dict incr leaf_loads $best
  lassign [[[driver_of $best] getInst] getLocation] leaf_x leaf_y
  set reach [expr { $best_distance > 150000 ? 150000.0 / $best_distance : 1.0 }]
  dict set targets $inst [list [expr { round($leaf_x + ($x - $leaf_x) * $reach) }] \
                               [expr { round($leaf_y + ($y - $leaf_y) * $reach) }]]
  set fixed($inst) 1
  append clock_record [format "clock %s %s %d loads, %.1f um from the target\n" [$inst getName] \
    [$best getName] [dict get $leaf_loads $best] [expr { $best_distance / 1000.0 }]]
}
for { set round 0 } { $round < 6 } { incr round } {
  foreach inst $cells {
    if { ![info exists fixed($inst)] } {
      dict set targets $inst [pin_mean $inst $targets]
    }
  }
}

# ----------------------------------------------------------------------------
# Room
# ----------------------------------------------------------------------------

set removed_fillers [make_room $cells $targets]
puts "ECO place: [llength $removed_fillers] fillers removed for [llength $cells] cells"

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------

# A new cell joins a channel's group when every cell that it drives is in it.
foreach inst $cells {
  set groups {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net eq "NULL" } {
      continue
    }
    foreach load [$net getITerms] {
      if { [$load isInputSignal] } {
        lappend groups [[$load getInst] getGroup]
      }
    }
  }
  set groups [lsort -unique $groups]
  if { [llength $groups] == 1 && $groups ne "NULL" } {
    $groups addInst $inst
  }
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

legalize

set displacement 0
set farthest 0
foreach inst $cells {
  lassign [$inst getLocation] x y
  lassign [dict get $targets $inst] target_x target_y
  set distance [expr { abs($x - $target_x) + abs($y - $target_y) }]
  set displacement [expr { $displacement + $distance }]
  set farthest [expr { max($farthest, $distance) }]
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set record [open $::env(ECO_RECORD)/place.txt w]
puts -nonewline $record $clock_record

source $::env(ECO_HOME)/scan_insert.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

puts $record "cells_placed [llength $cells]"
puts $record [format "distance_to_target mean %.1f um, largest %.1f um" \
  [expr { $displacement / 1000.0 / [llength $cells] }] [expr { $farthest / 1000.0 }]]
foreach inst $cells {
  lassign [$inst getLocation] x y
  puts $record [format "cell %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
}
puts $record "fillers_removed [llength $removed_fillers]"
foreach name $removed_fillers {
  puts $record "filler_removed $name"
}
close $record

write_eco_db eco_2_place
