# ============================================================================
# repair.tcl   ECO step 3, new nets repaired, then setup and hold
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_2_place.odb eco_2_place.sdc
source $::env(ECO_HOME)/common.tcl

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Hold on the rest
# ----------------------------------------------------------------------------

# Repair may touch only the nets that the patch made or changed and the new
# cells. Everything else is kept from repair for this step, and what was
# kept before stays kept after it.
set kept_nets {}
foreach net [$block getNets] {
  if { ![$net isDoNotTouch] && [odb::dbBoolProperty_find $net eco_touched] eq "NULL" && ![$net isSpecial] } {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
set kept_cells {}
array set existing {}
foreach inst [$block getInsts] {
  set existing($inst) 1
  if { ![$inst isDoNotTouch] && ![is_new $inst] && [[$inst getMaster] getType] ne "CORE_SPACER" } {
    $inst setDoNotTouch 1
    lappend kept_cells $inst
  }
}
array set existing_net {}
foreach net [$block getNets] {
  set existing_net($net) 1
}

# Cells and nets that repair adds are new as well.
proc mark_added { } {
  upvar #0 existing existing existing_net existing_net
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![info exists existing($inst)] } {
      set existing($inst) 1
      mark_new $inst
      lappend added $inst
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if { ![info exists existing_net($net)] } {
      set existing_net($net) 1
      mark_new $net
      mark_touched $net
    }
  }
  return $added
}

proc place_added { label } {
  set added [mark_added]
  set targets [dict create]
  foreach inst $added {
    dict set targets $inst [$inst getLocation]
  }
  set removed [make_room $added $targets]
  legalize
  estimate_parasitics -placement
  puts "ECO repair: $label added [llength $added] cells, [llength $removed] fillers removed"
  return [list [llength $added] $removed]
}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
lassign [place_added "design rules"] design_cells design_fillers

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
lassign [place_added "setup"] setup_cells setup_fillers
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
lassign [place_added "hold"] hold_cells hold_fillers

report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

foreach net $kept_nets {
  $net setDoNotTouch 0
}
foreach inst $kept_cells {
  $inst setDoNotTouch 0
}

set record [open $::env(ECO_RECORD)/repair.txt w]
puts $record "design_rule_cells $design_cells"
puts $record "setup_cells $setup_cells"
puts $record "hold_cells $hold_cells"
foreach name [concat $design_fillers $setup_fillers $hold_fillers] {
  puts $record "filler_removed $name"
}
foreach inst [new_cells] {
  lassign [$inst getLocation] x y
  puts $record [format "cell %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
}
close $record

write_eco_db eco_3_repair
