# ============================================================================
# route.tcl   Global routing layers, capacity and fences
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 and Metal3 carry the pin access, so they are derated most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ----------------------------------------------------------------------------
# Fences before each legalization
# ----------------------------------------------------------------------------

# The route step repairs slew and load on the global routes and legalizes
# the new cells with no hook in between, so detailed_placement is wrapped to
# run fences.tcl first, as the earlier steps do. Without it the new tie
# cells and buffers of the channels' registers are pushed out of the
# channels and cross their mouths.
set ::fences_script [file join [file dirname [info script]] fences.tcl]
if { [info procs detailed_placement_unfenced] eq "" } {
  rename detailed_placement detailed_placement_unfenced
  proc detailed_placement { args } {
    source $::fences_script
    detailed_placement_unfenced {*}$args
  }
}
