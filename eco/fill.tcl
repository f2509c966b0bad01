# ============================================================================
# fill.tcl   ECO step 5, filler cells and supply connections
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_4_route.odb eco_4_route.sdc
source $::env(ECO_HOME)/common.tcl

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The flow's final report and GDS start from these two files.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
