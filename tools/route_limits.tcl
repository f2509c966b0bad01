# ============================================================================
# route_limits.tcl   Last slew and load repair on the routed layout
# ============================================================================

# Sign-off's extraction reads long routed nets up to 10% above the flow's
# (a slew buffer's input at 2.597 ns there against 2.367 ns here, on a trial
# of release 2.2), and the routed repair acts only on pins past the limits
# by the flow's own reading. So a last design repair runs on extracted wires
# with LIMIT_MARGIN percent in hand, and only the nets that it touched are
# routed again. A buffer that it adds is sized on estimated wires, so the
# repair runs again on its routed net, up to three rounds.
set limit_margin [expr { [info exists ::env(LIMIT_MARGIN)] ? $::env(LIMIT_MARGIN) : 15 }]
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. flow geometry.tcl]

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_check_types -max_slew -max_capacitance -violators -digits 3

for { set round 1 } { $round <= 3 } { incr round } {

  # Places and masters before the repair, and the nets of each buffer,
  # which the repair may remove
  array unset placed
  array unset buffer_nets
  foreach inst [$block getInsts] {
    set placed([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
    if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      set buffer_nets([$inst getName]) [lmap iterm [$inst getITerms] {
        expr { [$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName] } }]
    }
  }

  global_route -start_incremental
  repair_design -slew_margin $limit_margin -cap_margin $limit_margin

  # A new buffer joins the channel fence that it stands in and stays beside
  # its driver. The fence script would release one that drives loads
  # outside the channel, and on the routed layout the nearest free place
  # outside was 815 um away.
  foreach inst [$block getInsts] {
    if { [info exists placed([$inst getName])] || [$inst getGroup] ne "NULL" } {
      continue
    }
    set group [fence_group_at $inst]
    if { $group ne "NULL" } {
      $group addInst $inst
    }
  }
  if { [info procs detailed_placement_unfenced] ne "" } {
    detailed_placement_unfenced
  } else {
    detailed_placement
  }

  # Every net of a new, moved, resized or removed cell loses its wires and
  # is routed again.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [info exists placed($name)] && [lindex $placed($name) 0] eq [$inst getLocation]
         && [lindex $placed($name) 1] eq [[$inst getMaster] getName] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach name [array names buffer_nets] {
    if { [$block findInst $name] eq "NULL" } {
      foreach net_name $buffer_nets($name) {
        if { $net_name ne "" && [$block findNet $net_name] ne "NULL" } {
          dict set touched $net_name 1
        }
      }
    }
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Limits round $round: [dict size $touched] nets routed again"

  global_route -end_incremental
  if { ![dict size $touched] } {
    break
  }
  detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_route_limits_drc.rpt]
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}
report_check_types -max_slew -max_capacitance -violators -digits 3
