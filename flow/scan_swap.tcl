# ============================================================================
# scan_swap.tcl   Replace flip-flops by scan flip-flops
# ============================================================================

# This runs before the power grid is built, so that the new masters are
# legal everywhere. Chains are stitched after global placement.

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

set scan_masters {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Capture registers at the memories' data outputs are swapped like the rest.
# They are only counted here, for the log.
set capture [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach { pin register } [capture_registers $inst] {
      dict set capture $register 1
    }
  }
}

# Parity of the inversions between a flip-flop's clock pin and its root
proc falling_edge { inst } {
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
    } else {
      break
    }
  }
  return [expr { $inversions % 2 }]
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set swapped 0
set captured 0
set falling {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $scan_masters $master_name] } {
    continue
  }

  # Falling-edge flip-flops (the clock switch's enable copies) stay plain and
  # off the chains. scan_en changes half a scan period after the rising edge,
  # which is the falling edge that they capture on. Test mode bypasses the
  # switch at the core clock's test mux, and scan_clk still clocks them.
  if { [falling_edge $inst] } {
    lappend falling [$inst getName]
    continue
  }
  if { [dict exists $capture $inst] } {
    incr captured
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set master [$db findMaster [dict get $scan_masters $master_name]]
  set scan_inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  incr swapped
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Synthesis ties the test input of the gates that it infers low. It is
# joined to scan_en, so that every gated register shifts.
set gates {}
foreach inst [$block getInsts] {
  if { [string match *lgcp* [[$inst getMaster] getName]] && [$inst findITerm SCE] != "NULL" } {
    lappend gates $inst
  }
}
set joined 0
set unjoined {}
foreach inst $gates {
  set test_input [$inst findITerm SCE]
  set net [$test_input getNet]
  if { $net == $scan_enable } {
    continue
  }
  set tie NULL
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set tie [$iterm getInst]
      }
    }
    if { $tie == "NULL" || ![string match *tielo* [[$tie getMaster] getName]] } {
      lappend unjoined [$inst getName]
      continue
    }
    $test_input disconnect
    if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
  $test_input connect $scan_enable
  incr joined
}

puts "Scan swap: $swapped flip-flops swapped, $captured of them memory capture\
  registers, $joined clock gates joined to scan_en"
if { [llength $unjoined] } {
  puts "Scan swap: test input not on scan_en: [join $unjoined { }]"
}
puts "Scan swap: [llength $falling] falling-edge flip-flops kept: [join $falling { }]"
