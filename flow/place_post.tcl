# ============================================================================
# place_post.tcl   Setup repair of the placed design
# ============================================================================

# Setup is repaired once before the clock tree, so that the tree is built
# on paths that can close. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)

source [file join [file dirname [info script]] fences.tcl]
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

# The checks and the picture read the placed design as DEF.
write_def $::env(RESULTS_DIR)/3_place.def
