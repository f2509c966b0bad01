# ============================================================================
# handoff_port_nets.tcl   Delay of each input port's own net
# ============================================================================

# Writes, for every data input and each edge, the delay from the input
# delay at the port to the first cell input of the worst early and late
# paths, with the slew at that input. Flat timing reads the netlist, the
# parasitics and the SDC (HANDOFF_SLEWS sets an ideal input transition per
# port and edge); a Liberty view reads the wrapper and its context instead.
foreach name { HANDOFF_CORNER HANDOFF_OUT } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
}
source [file join [file dirname [info script]] handoff_libraries.tcl]
foreach file [dict get $corner_libraries $::env(HANDOFF_CORNER)] {
  read_liberty $file
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if { [info exists ::env(HANDOFF_LIB)] } {
  read_liberty $::env(HANDOFF_LIB)
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design cabourg_et_context
  read_sdc $::env(HANDOFF_CONTEXT)
} else {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design cabourg_et
  read_sdc $::env(HANDOFF_SDC)
  read_spef $::env(HANDOFF_SPEF)
}

if { [info exists ::env(HANDOFF_SLEWS)] } {
  set slews [open $::env(HANDOFF_SLEWS)]
  while { [gets $slews line] >= 0 } {
    lassign $line port edge side slew
    set_input_transition -$edge -$side $slew [get_ports $port]
  }
  close $slews
}

# ----------------------------------------------------------------------------
# Port nets
# ----------------------------------------------------------------------------

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set out [open $::env(HANDOFF_OUT) w]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if { $name in $clock_ports } {
    continue
  }
  foreach edge { rise fall } {
    foreach side { min max } {
      with_output_to_variable text [list report_checks -${edge}_from $port -path_delay $side \
        -digits 6 -format json]
      puts $out "# $name $edge $side"
      puts $out $text
    }
  }
}
close $out
