# ============================================================================
# pdn.tcl   Power grid for cells and memories
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Metal1 rails run east-west like Metal5, so they are fed by via stacks
# from the TopMetal1 straps above them.
define_pdn_grid -name core -voltage_domains CORE -pins { TopMetal1 TopMetal2 }

add_pdn_ring -grid core -layers { TopMetal1 TopMetal2 } -widths 5.0 -spacings 2.0 \
  -core_offsets 4.5

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2  -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2  -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring

add_pdn_connect -grid core -layers { Metal1 TopMetal1 }
add_pdn_connect -grid core -layers { TopMetal1 TopMetal2 }

# ----------------------------------------------------------------------------
# Memory grid
# ----------------------------------------------------------------------------

# The memories' supplies (VDD!, VDDARRAY!, VSS!) run north-south on Metal4.
# Metal5 straps cross them and climb to the TopMetal1 straps. They are kept
# sparse because Metal5 also carries the signals that cross the stack.
define_pdn_grid -name memory -macro -cells { RM_IHPSG13_1P_.* } -voltage_domains CORE \
  -grid_over_boundary

add_pdn_stripe -grid memory -layer Metal5 -width 2.2 -pitch 30.0 -offset 10.0

add_pdn_connect -grid memory -layers { Metal4 Metal5 }
add_pdn_connect -grid memory -layers { Metal5 TopMetal1 }
