# ============================================================================
# handoff_view_timing.tcl   Port arcs of one Liberty view
# ============================================================================

foreach name { HANDOFF_LIB HANDOFF_CORNER HANDOFF_WRAPPER HANDOFF_CONTEXT HANDOFF_PORTS HANDOFF_OUT } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
}
source [file join [file dirname [info script]] handoff_libraries.tcl]
source [file join [file dirname [info script]] handoff_ports.tcl]
file mkdir $::env(HANDOFF_OUT)

# The view stands as one cell in a top that takes its ports straight to
# pins, timed against the context's clocks, drivers and loads.
foreach file [dict get $corner_libraries $::env(HANDOFF_CORNER)] {
  read_liberty $file
}
read_liberty $::env(HANDOFF_LIB)
read_verilog $::env(HANDOFF_WRAPPER)
link_design cabourg_et_context
read_sdc $::env(HANDOFF_CONTEXT)

write_port_arcs $::env(HANDOFF_PORTS) $::env(HANDOFF_OUT)
