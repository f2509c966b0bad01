# ============================================================================
# route.tcl   ECO step 2, incremental global and detailed routing
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_1_patch.odb eco_1_patch.sdc
source $::env(ECO_HOME)/common.tcl
source $::env(FLOW_SCRIPTS)/route.tcl

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set cells_before [llength [$block getInsts]]

# ----------------------------------------------------------------------------
# Global route of the touched nets
# ----------------------------------------------------------------------------

# The pins were moved in the patch step, so each touched net has its pins
# taken off and put back while the router listens. Its old wires go, so
# that only its new guides lead the detailed router. The spare cells and
# their tie nets are dont_touch; the mark is lifted while they are routed.
set nets [touched_nets]
set held {}
foreach net $nets {
  foreach object [concat [list $net] [lmap iterm [$net getITerms] { $iterm getInst }]] {
    if { [$object isDoNotTouch] } {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
}
global_route -start_incremental
foreach net $nets {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins $iterm
  }
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
puts "ECO route: [llength $nets] nets routed again"

# ----------------------------------------------------------------------------
# Detailed route and antennas
# ----------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# No diode may be added, so antennas are mended with metal bridges only,
# each followed by another detailed route.
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas -jumper_only
  detailed_route {*}$route_args
  incr rounds
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]

foreach object $held {
  $object setDoNotTouch 1
}
if { [llength [$block getInsts]] != $cells_before } {
  error "ECO route: the cell count changed"
}

set record [open $::env(ECO_RECORD)/route.txt w]
puts $record "nets_rerouted [llength $nets]"
puts $record "antenna_rounds $rounds"
puts $record "antenna_violations $antennas"
foreach net $nets {
  puts $record "rerouted [$net getName]"
}
close $record

write_eco_db eco_2_route
