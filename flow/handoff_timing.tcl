# ============================================================================
# handoff_timing.tcl   Block timing from the hand-off views alone
# ============================================================================

foreach name { HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC HANDOFF_CORNER HANDOFF_OUT } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
}
source [file join [file dirname [info script]] handoff_libraries.tcl]
set out $::env(HANDOFF_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

foreach file [dict get $corner_libraries $::env(HANDOFF_CORNER)] {
  read_liberty $file
}
read_verilog $::env(HANDOFF_NETLIST)
link_design cabourg_et

# The SDC goes in ahead of the parasitics, so that the port loads that it
# sets are part of the reduced networks.
puts "handoff-sdc-begin"
read_sdc $::env(HANDOFF_SDC)
puts "handoff-sdc-end"
puts "handoff-spef-begin"
read_spef $::env(HANDOFF_SPEF)
puts "handoff-spef-end"

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------

set result [open $out/slack.txt w]
puts $result "setup [format %.6f [worst_slack -max]]"
puts $result "hold [format %.6f [worst_slack -min]]"
close $result
report_checks -path_delay max -digits 4 > $out/setup.rpt
report_checks -path_delay min -digits 4 > $out/hold.rpt

# ----------------------------------------------------------------------------
# Port arcs
# ----------------------------------------------------------------------------

if { [info exists ::env(HANDOFF_PORTS)] && $::env(HANDOFF_PORTS) ne "" } {
  source [file join [file dirname [info script]] handoff_ports.tcl]
  write_port_arcs $::env(HANDOFF_PORTS) $out
}
