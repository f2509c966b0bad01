# ============================================================================
# route_hold.tcl   Hold repair on the routed layout
# ============================================================================

# The repairs after the clock tree and after global routing see the clock
# trees on estimated wires. Between two trees that only scan_clk joins, the
# routed skew at the fast corner came out 0.14 ns wider than the global route
# estimate (run r22), so hold is repaired once more on extracted wires before
# the fillers go in. The route step drops the flow's margins, so config.mk hands
# them over as ROUTE_SETUP_MARGIN and ROUTE_HOLD_MARGIN.
foreach name { ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN RCX_RULES } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
}

# Fences before each legalization
source [file join [file dirname [info script]] .. flow fenced_placement.tcl]

# Repair, route and extract. Slew and capacitance limits are repaired too:
# on the layout with spare islands routing left 46 pins over their limits
# (long read-mux and memory read-data nets that went round congestion), and
# a round that closes setup only left 12 slew and 4 capacitance violations.
# The design repair aims 20% inside the limits, because a rerouted net came
# out up to 7% past a limit that its repair had just met.
repair_routed_timing \
  -setup_margin $::env(ROUTE_SETUP_MARGIN) \
  -hold_margin  $::env(ROUTE_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args  [list -slew_margin 20 -cap_margin 20] \
  -more_rounds

# Last repair of slew and load with a margin for sign-off's extraction
source [file join [file dirname [info script]] route_limits.tcl]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
