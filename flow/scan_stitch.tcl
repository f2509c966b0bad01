# ============================================================================
# scan_stitch.tcl   Stitch balanced scan chains by location
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

proc new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if { $net == "NULL" } {
    error "net $name exists already"
  }
  return $net
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [new_net "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A net without loads or port goes, with its driver if that is a buffer,
# an inverter or a tie, and so on back
proc remove_dead_net { net } {
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver [driver_of $net]
    if { [llength [$net getITerms]] > ($driver != "NULL") } {
      return
    }
    set next NULL
    if { $driver != "NULL" } {
      set cell [$driver getInst]
      if { ![regexp {_(buf|inv|tielo|tiehi)(_|$)} [[$cell getMaster] getName]] } {
        return
      }
      set input [$cell findITerm A]
      if { $input != "NULL" } {
        set next [$input getNet]
      }
      odb::dbInst_destroy $cell
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

proc add_cell { master_name name near } {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  return $inst
}


# Inside the core, at the pin
proc pin_site { port } {
  set box [[lindex [$port getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10000) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 10000) }]
  return [list $x $y]
}

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------

# A flip-flop's clock root is the port or multiplexer output reached back
# through buffers, inverters and clock gates. The number of inversions on
# the way is part of the root, since a falling-edge register needs a lockup
# latch against a rising-edge one.
proc clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  while { $net != "NULL" } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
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
  if { $net == "NULL" } {
    return "unclocked"
  }
  return "[$net getName]/[expr { $inversions % 2 }]"
}

# ----------------------------------------------------------------------------
# Spare island clocks
# ----------------------------------------------------------------------------

# Each island's shift-only gate takes the free clock that most of the 24
# flip-flops nearest to it reach: the core clock, pclk or clk_smp. It joins
# that root net before the clock trees are built, so that the tree of the
# root reaches it like any other gate.
set free_roots [dict create]
foreach mux { u_core_mux u_apb_mux u_smp_mux } {
  set inst [$block findInst u_clock_ctrl.$mux.u_cell]
  if { $inst == "NULL" } {
    error "clock multiplexer u_clock_ctrl.$mux not found"
  }
  dict set free_roots "[[[$inst findITerm X] getNet] getName]/0" [[$inst findITerm X] getNet]
}

set placed_flops {}
set island_gates {}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    if { [string match sg13g2_slgcp* [[$inst getMaster] getName]] } {
      lappend island_gates $inst
    }
    continue
  }
  if { [$inst findITerm SCD] != "NULL" && [[$inst getMaster] getName] != $::env(SCAN_LOCKUP_CELL) } {
    set root [clock_root $inst]
    if { [dict exists $free_roots $root] } {
      lappend placed_flops [list {*}[$inst getLocation] $root]
    }
  }
}
set island_roots [dict create]
foreach gate $island_gates {
  if { [[$gate findITerm CLK] getNet] != "NULL" } {
    error "[$gate getName] has a clock already"
  }
  lassign [$gate getLocation] gate_x gate_y
  set near {}
  foreach item $placed_flops {
    lassign $item x y root
    lappend near [list [expr { abs($x - $gate_x) + abs($y - $gate_y) }] $root]
  }
  set votes [dict create]
  foreach item [lrange [lsort -integer -index 0 $near] 0 23] {
    dict incr votes [lindex $item 1]
  }
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  $gate setDoNotTouch 0
  [$gate findITerm CLK] connect [dict get $free_roots $best]
  $gate setDoNotTouch 1
  dict incr island_roots $best
}
dict for { root count } $island_roots {
  puts "Spare islands: $count gates on $root"
}

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------

# Spare flip-flops go on the chains like the rest, in the tree of their
# island's gate. They are dont_touch, which forbids new connections, so it
# is lifted until the chains are stitched.
set flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if { $scan_in == "NULL" || [[$inst getMaster] getName] == $::env(SCAN_LOCKUP_CELL) } {
    continue
  }
  if { [string match spare_* [$inst getName]] } {
    $inst setDoNotTouch 0
    lappend spare_flops $inst
  }
  if { [$scan_in getNet] != "NULL" } {
    error "[$inst getName] is stitched already"
  }
  lappend flops $inst
  set ::scan_root($inst) [clock_root $inst]
  lappend ::scan_domain($::scan_root($inst)) $inst
}
if { [llength $flops] < $chain_count } {
  error "only [llength $flops] scan flip-flops for $chain_count chains"
}

# A synchronizer's first stage takes its data from another clock root, or
# carries the synchronizer's first stage name.
proc first_stage { inst } {
  if { [regexp {(^|[./])stage1(\$|\[|$)} [$inst getName]] } {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if { $net == "NULL" } {
    return 0
  }
  set driver [driver_of $net]
  if { $driver == "NULL" } {
    return 0
  }
  set source [$driver getInst]
  return [expr { [info exists ::scan_root($source)] && $::scan_root($source) != $::scan_root($inst) }]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Each root's flip-flops follow a Hilbert curve over the die, so that
# consecutive ones are near each other, and the roots follow each other
# from the largest down, so that few chains change root.
proc hilbert_index { order x y } {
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

set die [$block getDieArea]
set grid 1024
set roots [lsort -command { apply { { a b } {
  expr { [llength $::scan_domain($b)] - [llength $::scan_domain($a)] }
} } } [array names ::scan_domain]]

set order {}
foreach clock $roots {
  set keyed {}
  foreach inst $::scan_domain($clock) {
    lassign [$inst getLocation] x y
    set gx [expr { int(($x - [$die xMin]) * ($grid - 1) / [$die dx]) }]
    set gy [expr { int(($y - [$die yMin]) * ($grid - 1) / [$die dy]) }]
    lappend keyed [list [hilbert_index $grid $gx $gy] $inst]
  }
  foreach item [lsort -integer -index 0 $keyed] {
    lappend order [lindex $item 1]
  }
  puts "Scan root $clock: [llength $::scan_domain($clock)] flip-flops"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set total [llength $order]
set start 0
set lockups 0
set port_buffers {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set length [expr { $total / $chain_count + ($chain < $total % $chain_count) }]
  set members [lrange $order $start [expr { $start + $length - 1 }]]
  incr start $length

  # Neither the scan output nor a lockup latch may follow a synchronizer's
  # first stage, since neither sits behind a scan multiplexer. Such a stage
  # changes place with the nearest flip-flop of its root before it.
  set last [expr { $length - 1 }]
  for { set i 0 } { $i <= $last } { incr i } {
    set inst [lindex $members $i]
    set root $::scan_root($inst)
    if { $i < $last && $::scan_root([lindex $members [expr { $i + 1 }]]) == $root } {
      continue
    }
    if { ![first_stage $inst] } {
      continue
    }
    set j [expr { $i - 1 }]
    while { $j >= 0 && $::scan_root([lindex $members $j]) == $root && [first_stage [lindex $members $j]] } {
      incr j -1
    }
    if { $j < 0 || $::scan_root([lindex $members $j]) != $root } {
      error "chain $chain: no flip-flop of root $root can follow [$inst getName]"
    }
    set other [lindex $members $j]
    set members [lreplace [lreplace $members $j $j $inst] $i $i $other]
  }

  # Scan input, buffered at the pin like every other input
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if { $net == "NULL" } {
    set net [new_net "scan_in_$chain"]
    $port connect $net
  }
  set buffer [add_cell sg13g2_buf_4 "scan_in_buffer_$chain" [lindex $members 0]]
  $buffer setLocation {*}[pin_site $port]
  [$buffer findITerm A] connect $net
  set net [new_net "scan_in_${chain}_buffered"]
  [$buffer findITerm X] connect $net
  lappend port_buffers $buffer

  set previous NULL
  foreach inst $members {
    if { $previous != "NULL" } {
      set net [output_net $previous Q]
      if { $::scan_root($previous) != $::scan_root($inst) } {
        # Lockup latch, open while the launching clock is low
        set latch [add_cell $::env(SCAN_LOCKUP_CELL) "scan_lockup_${chain}_$lockups" $previous]
        set tie [add_cell sg13g2_tiehi "scan_lockup_tie_${chain}_$lockups" $previous]
        set high [new_net "scan_lockup_high_${chain}_$lockups"]
        [$tie findITerm L_HI] connect $high
        [$latch findITerm RESET_B] connect $high
        [$latch findITerm D] connect $net
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        set net [new_net "scan_lockup_q_${chain}_$lockups"]
        [$latch findITerm Q] connect $net
        incr lockups
      }
    }
    [$inst findITerm SCD] connect $net
    set previous $inst
  }

  # Scan output, buffered off the functional net. The constant that the
  # netlist drives the port with is removed, buffers and tie included, or
  # its net would keep the port's name beside the new one.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  if { $old != "NULL" } {
    $port disconnect
    remove_dead_net $old
  }
  set buffer [add_cell sg13g2_buf_4 "scan_out_buffer_$chain" $previous]
  [$buffer findITerm A] connect [output_net $previous Q]
  set net [new_net "scan_out_$chain"]
  [$buffer findITerm X] connect $net
  $port connect $net
  lappend port_buffers $buffer

  puts "Scan chain $chain: $length flip-flops, from $::scan_root([lindex $members 0]) to $::scan_root($previous)"
}

foreach inst $spare_flops {
  $inst setDoNotTouch 1
}

# The port buffers are kept from removal, since setup repair would
# otherwise merge them into the port nets and leave flip-flops on the ports.
foreach buffer $port_buffers {
  $buffer setDoNotTouch 1
}

puts "Scan stitch: $total flip-flops in $chain_count chains, [llength $spare_flops] of them spare, $lockups lockup latches"
