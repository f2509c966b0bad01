# ============================================================================
# scan_insert.tcl   New scan flip-flops into the existing chains
# ============================================================================

# The chains keep their order. A new flip-flop goes where the stitching rule
# of the flow would put it among the flip-flops of its own clock root: after
# the one that precedes it on the Hilbert curve. Sourced by place.tcl, which
# opens $record.

proc scan_clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  while { $net ne "NULL" } {
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { [regexp {_(inv|clkinv)_} $master] } {
      incr inversions
      set net [[$cell findITerm A] getNet]
    } elseif { [regexp {_(buf|clkbuf|dlygate)} $master] } {
      set net [[$cell findITerm A] getNet]
    } elseif { [regexp {lgcp} $master] } {
      set net [[$cell findITerm CLK] getNet]
    } else {
      break
    }
  }
  if { $net eq "NULL" } {
    return "unclocked"
  }
  return "[$net getName]/[expr { $inversions % 2 }]"
}

proc scan_hilbert { order x y } {
  set index 0
  for { set size [expr { $order / 2 }] } { $size > 0 } { set size [expr { $size / 2 }] } {
    set rx [expr { ($x & $size) > 0 }]
    set ry [expr { ($y & $size) > 0 }]
    set index [expr { $index + $size * $size * ((3 * $rx) ^ $ry) }]
    if { $ry == 0 } {
      if { $rx == 1 } {
        set x [expr { $order - 1 - $x }]
        set y [expr { $order - 1 - $y }]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc scan_key { inst } {
  set die [[ord::get_db_block] getDieArea]
  set grid 1024
  lassign [$inst getLocation] x y
  set gx [expr { int(($x - [$die xMin]) * ($grid - 1) / [$die dx]) }]
  set gy [expr { int(($y - [$die yMin]) * ($grid - 1) / [$die dy]) }]
  return [scan_hilbert $grid $gx $gy]
}

proc scan_first_stage { inst } {
  if { [regexp {(^|[./])stage1(\$|\[|$|\\)} [$inst getName]] } {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if { $net eq "NULL" } {
    return 0
  }
  set driver [driver_of $net]
  if { $driver eq "NULL" || [[$driver getInst] findITerm SCD] eq "NULL" } {
    return 0
  }
  return [expr { [scan_clock_root [$driver getInst]] ne [scan_clock_root $inst] }]
}

proc scan_output { inst } {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_Q"]
    mark_new $net
    $iterm connect $net
  }
  mark_touched $net
  return $net
}

# Pins that the scan path reaches from a flip-flop's output: the next
# flip-flop's scan input, a lockup latch or a scan output buffer. Hold
# repair may have put buffers on the way, so each item is the pin where the
# path leaves the output net and the pin where it ends.
proc scan_end { iterm } {
  set cell [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  return [expr { $pin eq "SCD" || ([string match scan_lockup_* [$cell getName]] && $pin eq "D")
                 || ([string match scan_out_buffer_* [$cell getName]] && $pin eq "A") }]
}

proc scan_follow { iterm } {
  if { [scan_end $iterm] } {
    return $iterm
  }
  set cell [$iterm getInst]
  if { [[$iterm getMTerm] getName] ne "A" || ![regexp {_(buf|dlygate)} [[$cell getMaster] getName]] } {
    return NULL
  }
  set output [[$cell findITerm X] getNet]
  if { $output eq "NULL" } {
    return NULL
  }
  foreach load [$output getITerms] {
    if { [$load isInputSignal] } {
      set end [scan_follow $load]
      if { $end ne "NULL" } {
        return $end
      }
    }
  }
  return NULL
}

proc scan_next { inst } {
  set pairs {}
  set net [[$inst findITerm Q] getNet]
  if { $net eq "NULL" } {
    return $pairs
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set end [scan_follow $iterm]
      if { $end ne "NULL" } {
        lappend pairs [list $iterm $end]
      }
    }
  }
  return $pairs
}

# Chain and place of a flip-flop, counted back to the chain's scan input
proc scan_place { inst } {
  set steps 0
  set net [[$inst findITerm SCD] getNet]
  while { $net ne "NULL" && $steps < 100000 } {
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      break
    }
    set cell [$driver getInst]
    if { [regexp {^scan_in_buffer_(\d+)$} [$cell getName] -> chain] } {
      return [list $chain $steps]
    }
    if { [string match scan_lockup_* [$cell getName]] } {
      set net [[$cell findITerm D] getNet]
    } elseif { [$cell findITerm SCD] ne "NULL" } {
      incr steps
      set net [[$cell findITerm SCD] getNet]
    } elseif { [$cell findITerm A] ne "NULL" } {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  return [list unknown $steps]
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------

set stitched {}
foreach inst [[ord::get_db_block] getInsts] {
  set scan_in [$inst findITerm SCD]
  if { $scan_in ne "NULL" && [$scan_in getNet] ne "NULL" } {
    lappend stitched $inst
  }
}

foreach inst $cells {
  set scan_in [$inst findITerm SCD]
  if { $scan_in eq "NULL" || [$scan_in getNet] ne "NULL" } {
    continue
  }
  set root [scan_clock_root $inst]
  set key [scan_key $inst]
  set before NULL
  set before_key -1
  set after NULL
  set after_key -1
  foreach other $stitched {
    if { [scan_clock_root $other] ne $root } {
      continue
    }
    set other_key [scan_key $other]
    if { $other_key <= $key && $other_key > $before_key } {
      set before $other
      set before_key $other_key
    }
    if { $other_key > $key && ($after eq "NULL" || $other_key < $after_key) } {
      set after $other
      set after_key $other_key
    }
  }
  if { $before eq "NULL" && $after eq "NULL" } {
    error "ECO scan: no stitched flip-flop of root $root for [$inst getName]"
  }

  # A synchronizer's first stage may not end a run of its root, since the
  # latch or scan output that would follow it has no scan multiplexer.
  if { $before ne "NULL" && [scan_first_stage $inst] } {
    set same_root 0
    foreach pair [scan_next $before] {
      set next [lindex $pair 1]
      set cell [$next getInst]
      if { [[$next getMTerm] getName] eq "SCD" && [scan_clock_root $cell] eq $root } {
        set same_root 1
      }
    }
    if { !$same_root } {
      set after $before
      set before NULL
    }
  }

  if { $before ne "NULL" } {
    set source [scan_output $before]
    set next_pins [scan_next $before]
    set output [scan_output $inst]
    if { [llength $next_pins] != 1 } {
      error "ECO scan: [llength $next_pins] scan paths leave [$before getName]"
    }
    foreach pair $next_pins {
      set next [lindex $pair 0]
      $next disconnect
      $next connect $output
    }
    $scan_in connect $source
    set neighbour "after [$before getName]"
  } else {
    set after_in [$after findITerm SCD]
    set source [$after_in getNet]
    mark_touched $source
    $after_in disconnect
    $scan_in connect $source
    $after_in connect [scan_output $inst]
    set neighbour "before [$after getName]"
  }
  lappend stitched $inst
  lassign [scan_place $inst] chain position
  puts $record "scan [$inst getName] chain $chain position $position root $root $neighbour"
  puts "ECO scan: [$inst getName] into chain $chain at position $position, $neighbour"
}
