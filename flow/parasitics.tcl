# ============================================================================
# parasitics.tcl   Wire and via parasitics of the flow's estimates
# ============================================================================

# The file is sourced at the top level of some scripts, so its variables
# are kept in a namespace of their own.
namespace eval flow_parasitics {

  set platform_rc $::env(PLATFORM_DIR)/setRC.tcl
  uplevel #0 [list source $platform_rc]

  # --------------------------------------------------------------------------
  # Vias
  # --------------------------------------------------------------------------

  # The platform gives every via a tenth of the technology LEF's resistance
  # per cut. The clock trees carry a via stack at every buffer, gate and delay
  # cell, so their arrivals came out 0.16 ns early against sign-off's
  # extraction. The LEF's values are set again here, so the estimates, the
  # database and the flow's extraction all use them.
  set via_ohms { Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2 }
  foreach { via ohms } $via_ohms {
    set_layer_rc -via $via -resistance [expr { $ohms * 1e-3 }]
  }

  # --------------------------------------------------------------------------
  # Capacitance per corner
  # --------------------------------------------------------------------------

  # Sign-off times the slow corner with 1.12 times the nominal capacitance and
  # the fast corner with 0.88 times. The platform's layer and wire values are
  # read back from its file and set again per corner with these factors, so
  # that repair sees the wires as sign-off does.
  set corner_factor { slow 1.12 fast 0.88 }
  set handle [open $platform_rc]
  set platform_lines [split [read $handle] "\n"]
  close $handle

  foreach { rc_corner rc_factor } $corner_factor {
    if { [sta::find_corner $rc_corner] eq "NULL" } {
      continue
    }
    foreach line $platform_lines {
      if { [regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer res cap] } {
        set_layer_rc -corner $rc_corner -layer $layer -resistance $res -capacitance [expr { $cap * $rc_factor }]
      } elseif { [regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind res cap] } {
        set_wire_rc -corner $rc_corner $kind -resistance $res -capacitance [expr { $cap * $rc_factor }]
      }
    }
    foreach { via ohms } $via_ohms {
      set_layer_rc -corner $rc_corner -via $via -resistance [expr { $ohms * 1e-3 }]
    }
  }

}
