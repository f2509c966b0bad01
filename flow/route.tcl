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

source [file join [file dirname [info script]] fenced_placement.tcl]
