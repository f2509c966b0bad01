# ============================================================================
# fences.tcl   Added cells join the channel fences they serve
# ============================================================================

# Cells that repairs add after the fences were drawn belong to no group:
# buffers, tie cells and rebuilt logic. The placer then puts them outside
# the channels, up to a millimetre from the cells that they serve, and
# legalization pushes out those that landed inside. Each of them costs a
# track across the channel's mouth. Before each legalization, a cell joins
# a channel's group when every load that it drives lies in that channel
# (its cells and its banks), or, for logic other than a buffer, inverter or
# tie, when every input comes from that channel. It then goes to the mean
# position of the pins that it connects, repeated until its neighbours
# settle.

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Owners
# ----------------------------------------------------------------------------

# The banks stay out of the groups, so they are given to their channel's
# group by the same name patterns as its cells.
set ::bank_group [dict create]
foreach group [$block getGroups] {
  if { ![regexp {^image_([ab])$} [$group getName] -> image] } {
    continue
  }
  set pattern $::env(IMAGE_[string toupper $image]_CELLS)
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      dict set ::bank_group $inst $group
    }
  }
}

proc owner { inst } {
  if { [dict exists $::bank_group $inst] } {
    return [dict get $::bank_group $inst]
  }
  return [$inst getGroup]
}

proc signal_nets { inst direction } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] } {
      continue
    }
    if { ($direction eq "in" && [$iterm isInputSignal])
         || ($direction eq "out" && [$iterm isOutputSignal]) } {
      lappend nets $net
    }
  }
  return $nets
}

# The one group that owns every pin on the far side, or NULL
proc common_owner { inst direction } {
  set group NULL
  foreach net [signal_nets $inst $direction] {
    if { [llength [$net getBTerms]] } {
      return NULL
    }
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] == $inst } {
        continue
      }
      if { ($direction eq "out" && ![$iterm isInputSignal])
           || ($direction eq "in" && ![$iterm isOutputSignal]) } {
        continue
      }
      set other [owner [$iterm getInst]]
      if { $other == "NULL" || ($group != "NULL" && $other != $group) } {
        return NULL
      }
      set group $other
    }
  }
  return $group
}

# The tree builder places its cells for skew, so clock cells keep their
# place and join a channel only by standing in it (below).
proc candidate { inst } {
  set master [$inst getMaster]
  if { [$inst getGroup] != "NULL" || [$master isBlock] || [$master isSequential]
       || [$inst isFixed] || ![$inst isPlaced] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] eq "CLOCK" } {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Cells that no longer serve their channel
# ----------------------------------------------------------------------------

# Repairs rewire cells after they joined a group, and a buffer that once
# fed a channel's registers may come to drive only loads outside it. The
# fence then holds it in the channel, up to a millimetre from its loads,
# where a weak driver misses its slew limit. Such a buffer or inverter
# leaves the group, and so does one that fed only such cells. It keeps its
# place, which repair chose, and legalization moves it just outside the
# fence.
proc serves { inst group } {
  foreach net [signal_nets $inst out] {
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] != $inst && [$iterm isInputSignal] && [owner [$iterm getInst]] == $group } {
        return 1
      }
    }
  }
  return 0
}

set released [dict create]
set changed 1
while { $changed } {
  set changed 0
  foreach group [$block getGroups] {
    if { ![regexp {^image_([ab])$} [$group getName] -> image] } {
      continue
    }
    set pattern $::env(IMAGE_[string toupper $image]_CELLS)
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      if { ![regexp {_(buf|inv|dlygate)} [$master getName]] || [$inst isFixed] || ![$inst isPlaced]
           || [string match $pattern [$inst getName]] || ![llength [signal_nets $inst out]] } {
        continue
      }
      set clocked 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && [$net getSigType] eq "CLOCK" } {
          set clocked 1
        }
      }
      if { $clocked || [serves $inst $group] } {
        continue
      }
      $group removeInst $inst
      dict set released $inst 1
      set changed 1
    }
  }
}

# ----------------------------------------------------------------------------
# Cells that serve one channel
# ----------------------------------------------------------------------------

set joined {}
set pending [$block getInsts]
while { [llength $pending] } {
  set next [dict create]
  foreach inst $pending {
    if { ![candidate $inst] } {
      continue
    }
    set group [common_owner $inst out]
    if { $group == "NULL" && [llength [signal_nets $inst in]] > 1 } {
      set group [common_owner $inst in]
    }
    if { $group == "NULL" } {
      continue
    }
    $group addInst $inst
    lappend joined $inst
    foreach net [concat [signal_nets $inst in] [signal_nets $inst out]] {
      foreach iterm [$net getITerms] {
        dict set next [$iterm getInst] 1
      }
    }
  }
  set pending [dict keys $next]
}

foreach inst $joined {
  lassign [$inst getLocation] x y
  set position($inst) [list $x $y]
}
for { set pass 0 } { $pass < 30 } { incr pass } {
  foreach inst $joined {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach net [concat [signal_nets $inst in] [signal_nets $inst out]] {
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if { $other == $inst } {
          continue
        }
        if { [info exists position($other)] } {
          lassign $position($other) other_x other_y
        } else {
          set box [$iterm getBBox]
          set other_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
          set other_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        }
        set sum_x [expr { $sum_x + $other_x }]
        set sum_y [expr { $sum_y + $other_y }]
        incr count
      }
    }
    if { $count } {
      set position($inst) [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
    }
  }
}
foreach inst $joined {
  $inst setLocation {*}[lmap value $position($inst) { expr { round($value) } }]
}
array unset position
set count [llength $joined]

# ----------------------------------------------------------------------------
# Cells standing in a channel
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if { [$inst getGroup] != "NULL" || [[$inst getMaster] isBlock]
       || ![$inst isPlaced] || [$inst isFixed] || [dict exists $released $inst] } {
    continue
  }
  set group [fence_group_at $inst]
  if { $group ne "NULL" } {
    $group addInst $inst
    incr count
  }
}

puts "Fences: $count cells joined a channel's group, [dict size $released] left one"
