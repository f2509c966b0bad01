# ============================================================================
# capture_domains.tcl   Functional clock domain of every clocked instance
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "ERROR $name is not set"
    exit 2
  }
  return $::env($name)
}

set netlist [setting CAPTURE_DOMAINS_NETLIST]
set table   [setting CAPTURE_DOMAINS_TABLE]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

if { [catch {
  source $root/flow/handoff_libraries.tcl
  foreach library [dict get $corner_libraries typ] {
    read_liberty $library
  }
  read_verilog $netlist
  link_design cabourg_et
} message] } {
  puts "ERROR $message"
  exit 2
}

# ----------------------------------------------------------------------------
# One clock on each test mux
# ----------------------------------------------------------------------------

# Each functional domain leaves the clock roots through its own test mux,
# and in test mode scan_clk reaches every register through exactly one of
# them. A clock on each mux output names the domain of every register that
# it reaches.
set muxes {
  core    u_clock_ctrl.u_core_mux.u_cell/X
  clk_hi  u_clock_ctrl.u_hi_mux.u_cell/X
  clk_lo  u_clock_ctrl.u_lo_mux.u_cell/X
  clk_smp u_clock_ctrl.u_smp_mux.u_cell/X
  pclk    u_clock_ctrl.u_apb_mux.u_cell/X
}

if { [catch {
  dict for { domain pin } $muxes {
    create_clock -name $domain -period 10.0 [get_pins $pin]
  }
  set_case_analysis 1 [get_ports test_mode]

  # Case analysis on the select leaves the mux's other arc in place, so the
  # clock switch's output would carry clk_hi and clk_lo into the core
  # domain. Only scan_clk passes the core mux in test mode.
  set_disable_timing -from A0 -to X [get_cells u_clock_ctrl.u_core_mux.u_cell]
  set_propagated_clock [all_clocks]
} message] } {
  puts "ERROR $message"
  exit 2
}

# ----------------------------------------------------------------------------
# Registers, latches, clock gates and memories
# ----------------------------------------------------------------------------

set found [dict create]
dict for { domain pin } $muxes {
  foreach cell [all_registers -clock $domain -cells] {
    dict lappend found [get_full_name $cell] $domain
  }
}

# Clock gates and memories are no registers, so they take the clocks at
# their library clock pins.
set clock_pins [dict create]
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  if { [dict exists $found $name] } {
    continue
  }
  set master [get_property $cell ref_name]
  if { ![dict exists $clock_pins $master] } {
    set pins {}
    foreach port [get_lib_pins -of_objects [get_lib_cells */$master]] {
      if { [get_property $port is_clock] } {
        lappend pins [get_name $port]
      }
    }
    dict set clock_pins $master $pins
  }
  foreach pin_name [dict get $clock_pins $master] {
    foreach clock [get_property [$cell find_pin $pin_name] clocks] {
      set domain [get_name $clock]
      if { $domain ni [expr { [dict exists $found $name] ? [dict get $found $name] : {} }] } {
        dict lappend found $name $domain
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set counts [dict create]
set ambiguous 0
set handle [open $table w]
dict for { name domains } $found {
  set domains [lsort -unique $domains]
  puts $handle "$name\t[join $domains ,]"
  if { [llength $domains] > 1 } {
    incr ambiguous
  }
  foreach domain $domains {
    dict incr counts $domain
  }
}
close $handle

foreach domain [dict keys $muxes] {
  set count [expr { [dict exists $counts $domain] ? [dict get $counts $domain] : 0 }]
  puts [format "DOMAIN %-8s %6d instances" $domain $count]
  if { $count == 0 } {
    puts "ERROR no instance in domain $domain"
    exit 2
  }
}
puts "DOMAINS [dict size $found] instances, $ambiguous in more than one domain"
if { $ambiguous } {
  puts "ERROR an instance in more than one domain has no single functional clock"
  exit 2
}
exit 0
