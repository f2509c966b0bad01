# ============================================================================
# fenced_placement.tcl   Fences before every legalization of a step
# ============================================================================

# The route step repairs slew and load on the global routes, and again on
# the routed wires, and legalizes the new cells with no hook in between, so
# detailed_placement is wrapped to run fences.tcl first, as the earlier
# steps do. Without it the new tie cells and buffers of the channels'
# registers are pushed out of the channels and cross their mouths.
set ::fences_script [file join [file dirname [info script]] fences.tcl]
if { [info procs detailed_placement_unfenced] eq "" } {
  rename detailed_placement detailed_placement_unfenced
  proc detailed_placement { args } {
    source $::fences_script
    detailed_placement_unfenced {*}$args
  }
}
