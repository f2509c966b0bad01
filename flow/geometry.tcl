# ============================================================================
# geometry.tcl   Layout queries shared by the hooks and reports
# ============================================================================

proc um { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc dbu { microns } {
  return [expr { round($microns * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc snap_down { value origin pitch } {
  return [expr { $origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch }]
}

proc snap_up { value origin pitch } {
  return [expr { $origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch }]
}

proc core_site { } {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if { $site != "NULL" } {
      return $site
    }
  }
  error "site $::env(PLACE_SITE) not found"
}

# Macro instances by role: image banks, line buffer and edge list
proc find_macros { } {
  set macros [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set name [$inst getName]
    if { [regexp {(img_|u_image_)([ab])(_|\.u_)bank([0-5])} $name -> - image - bank] } {
      dict set macros bank_$image$bank $inst
    } elseif { [string match *line_buf* $name] } {
      dict set macros line_buf $inst
    } elseif { [string match *edge_list* $name] } {
      dict set macros edge_list $inst
    } else {
      error "macro $name has no place in the floorplan"
    }
  }
  if { [dict size $macros] != 14 } {
    error "expected 14 macros, found [dict size $macros]: [dict keys $macros]"
  }
  return $macros
}

proc master_size { inst } {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Height of the stack from the core's top edge to the small macros' bottom
proc stack_height { } {
  set macros [find_macros]
  lassign [master_size [dict get $macros bank_a0]] bank_width bank_height
  set small_height 0
  foreach role { line_buf edge_list } {
    set small_height [expr { max($small_height, [lindex [master_size [dict get $macros $role]] 1]) }]
  }
  return [expr { 4 * $bank_height + 2 * $::env(CHANNEL_WIDTH) + 3 * $::env(MACRO_HALO) \
    + $small_height }]
}

# Positions in microns, snapped to the site and row grid of the core
proc macro_stack { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [um [$core xMin]]
  set y0 [um [$core yMin]]
  set x1 [um [$core xMax]]
  set y1 [um [$core yMax]]
  set site [core_site]
  set site_width [um [$site getWidth]]
  set row_height [um [$site getHeight]]
  set halo $::env(MACRO_HALO)
  set channel $::env(CHANNEL_WIDTH)

  set macros [find_macros]
  lassign [master_size [dict get $macros bank_a0]] bank_width bank_height

  # Columns: the first at the west edge, the other two at the east edge
  set column(0) $x0
  set column(2) [snap_down [expr { $x1 - $bank_width }] $x0 $site_width]
  set column(1) [snap_down [expr { $column(2) - $halo - $bank_width }] $x0 $site_width]

  # Rows: pins of each image's two rows face its channel
  set row(a_top) [snap_down [expr { $y1 - $bank_height }] $y0 $row_height]
  set row(a_bottom) [snap_down [expr { $row(a_top) - $channel - $bank_height }] $y0 $row_height]
  set row(b_top) [snap_down [expr { $row(a_bottom) - $halo - $bank_height }] $y0 $row_height]
  set row(b_bottom) [snap_down [expr { $row(b_top) - $channel - $bank_height }] $y0 $row_height]

  set stack [dict create]
  foreach image { a b } {
    for { set bank 0 } { $bank < 6 } { incr bank } {
      set inst [dict get $macros bank_$image$bank]
      if { $bank < 3 } {
        set y $row(${image}_top)
        set orient R0
      } else {
        set y $row(${image}_bottom)
        set orient MX
      }
      dict set stack [$inst getName] [list $column([expr { $bank % 3 }]) $y $orient]
    }
    dict set channels $image [list \
      [list $column(0) [expr { $row(${image}_bottom) + $bank_height + $halo }] \
        [expr { $column(0) + $bank_width }] [expr { $row(${image}_top) - $halo }]] \
      [list $column(1) [expr { $row(${image}_bottom) + $bank_height + $halo }] \
        [expr { $column(2) + $bank_width }] [expr { $row(${image}_top) - $halo }]]]
  }

  # Small macros under the stack, pins down towards the image processor
  set small_top [expr { $row(b_bottom) - 2 * $halo }]
  set x $column(1)
  set stack_bottom $small_top
  foreach role { line_buf edge_list } {
    set inst [dict get $macros $role]
    lassign [master_size $inst] width height
    set y [snap_down [expr { $small_top - $height }] $y0 $row_height]
    dict set stack [$inst getName] [list $x $y R0]
    set x [snap_up [expr { $x + $width + 2 * $halo }] $x0 $site_width]
    set stack_bottom [expr { min($stack_bottom, $y) }]
  }

  return [dict create macros $stack channels $channels \
    corridor [list [expr { $column(0) + $bank_width }] $column(1)] \
    south_band [list $y0 [expr { $stack_bottom - $halo }]]]
}

# Register behind each data out pin of a macro, reached straight or through
# up to two gates (a load enable), as pairs of pin and register
proc capture_registers { macro } {
  set pairs {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net == "NULL" } {
      continue
    }
    set nets [list $net]
    for { set level 0 } { $level < 3 && [llength $nets] } { incr level } {
      set next_nets {}
      set register NULL
      foreach current $nets {
        foreach load [$current getITerms] {
          set inst [$load getInst]
          if { ![$load isInputSignal] || [[$inst getMaster] isBlock] } {
            continue
          }
          if { [[$inst getMaster] isSequential] } {
            set register $inst
            break
          }
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend next_nets [$output getNet]
            }
          }
        }
        if { $register != "NULL" } {
          break
        }
      }
      if { $register != "NULL" } {
        lappend pairs $iterm $register
        break
      }
      set nets $next_nets
    }
  }
  return $pairs
}

# The group of the channel fence whose region holds a cell's origin, or NULL
proc fence_group_at { inst } {
  lassign [$inst getLocation] x y
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return NULL
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Registers reached from nets through at most the given number of gates,
# back to their drivers or on to their loads
proc walk_registers { nets direction levels } {
  set found [dict create]
  set seen [dict create]
  for { set level 0 } { $level <= $levels && [llength $nets] } { incr level } {
    set next {}
    foreach net $nets {
      if { [dict exists $seen $net] } {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set wanted [expr { $direction eq "back" ? [$iterm isOutputSignal] : [$iterm isInputSignal] }]
        if { !$wanted } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [$master isBlock] } {
          continue
        }
        if { [$master isSequential] } {
          dict set found $inst 1
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          set onward [expr { $direction eq "back" ? [$other isInputSignal] : [$other isOutputSignal] }]
          if { $onward && $other_net ne "NULL" && ![$other_net isSpecial] } {
            lappend next $other_net
          }
        }
      }
    }
    set nets $next
  }
  return [dict keys $found]
}

# Registers of the gaze port: those that drive the gaze outputs or take
# gz_ready
proc gaze_registers { } {
  set block [ord::get_db_block]
  set outputs {}
  foreach bterm [$block getBTerms] {
    if { [string match gz_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT" } {
      lappend outputs [$bterm getNet]
    }
  }
  return [concat [walk_registers $outputs back 12] \
    [walk_registers [list [[$block findBTerm gz_ready] getNet]] on 12]]
}
