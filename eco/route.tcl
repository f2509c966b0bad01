# ============================================================================
# route.tcl   ECO step 4, incremental global and detailed routing
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_3_repair.odb eco_3_repair.sdc
source $::env(ECO_HOME)/common.tcl
source $::env(FLOW_SCRIPTS)/route.tcl

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route of the touched nets
# ----------------------------------------------------------------------------

# The edits were saved by the earlier steps, so each touched net has its
# pins taken off and put back while the router listens. Its old wires go, so
# that only its new guides lead the detailed router.
set nets [touched_nets]
global_route -start_incremental
set rewired 0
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
  incr rewired
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
puts "ECO route: $rewired nets routed again"

# ----------------------------------------------------------------------------
# Detailed route and antennas
# ----------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Rerouted nets can break the antenna rule again; each repair needs another
# detailed route.
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

set record [open $::env(ECO_RECORD)/route.txt w]
puts $record "nets_rerouted $rewired"
puts $record "antenna_rounds $rounds"
foreach net $nets {
  puts $record "rerouted [$net getName]"
}
close $record

write_eco_db eco_4_route
