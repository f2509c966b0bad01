# ============================================================================
# cts_post.tcl   Tap trees, branch balance and timing repair
# ============================================================================

set flow [file dirname [info script]]
set block [ord::get_db_block]
source $flow/geometry.tcl

# ----------------------------------------------------------------------------
# Tap trees
# ----------------------------------------------------------------------------

# The builder grows a tree from each tap and gate driver that cts_pre.tcl
# made. It runs here rather than in the stock step, so that its cells in
# the channels join the fences before any legalization can push them out.
clock_tree_synthesis -clk_nets $::clock_build_nets {*}$::clock_tree_args
source $flow/fences.tcl
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------

# Sinks behind a tap, through buffers, inverters and clock gates (whose
# latch makes them sequential), up to the next tap
proc tap_sinks { name } {
  set pins {}
  set pending [list [lindex [dict get $::clock_trunk $name] 1]]
  while { [llength $pending] } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach bterm [$net getBTerms] {
      lappend pins [get_ports [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [string match clktrunk_* [$inst getName]] } {
        continue
      }
      if { [$master isBlock] || ([$master isSequential] && [$inst findITerm GCLK] eq "NULL") } {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $pins
}

proc latest { pins } {
  set late {}
  foreach pin $pins {
    lappend late [get_property $pin arrival_max_rise]
  }
  return [tcl::mathfunc::max {*}$late]
}

proc earliest { pins } {
  set early {}
  foreach pin $pins {
    lappend early [get_property $pin arrival_max_rise]
  }
  return [tcl::mathfunc::min {*}$early]
}

# Delay cells go in front of a tap until its latest sink is within 20 ps of
# the target. A cell that overshoots is swapped for the next smaller one,
# and one that still misses by more than the gap it was to close is taken
# out again.
set ::pad_cells {
  sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
  sg13g2_buf_4 sg13g2_buf_1
}
set ::clock_pads {}
proc pad_tap { name pins target } {
  set block [ord::get_db_block]
  set tap [lindex [dict get $::clock_trunk $name] 0]
  lassign [$tap getLocation] x y
  set location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 - 4 }]]
  set load [get_pins [$tap getName]/A]
  set count 0
  set now [latest $pins]
  while { $target - $now > 0.02 && $count < 12 } {
    set gap [expr { $target - $now }]
    set pad [insert_buffer -load_pins $load -buffer_cell sg13g2_buf_1 -location $location \
      -buffer_name clkpad_$name -net_name clkpad_${name}_net]
    set inst [$block findInst [get_full_name $pad]]
    [[$inst findITerm X] getNet] setSigType CLOCK
    estimate_parasitics -placement
    foreach cell $::pad_cells {
      replace_cell $pad $cell
      set added [expr { [latest $pins] - $now }]
      if { $added <= $gap + 0.02 } {
        break
      }
    }
    if { abs($added - $gap) > $gap } {
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm X] getNet]
      foreach iterm [$output getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      estimate_parasitics -placement
      break
    }
    lappend ::clock_pads $inst
    set load [get_pins [get_full_name $pad]/A]
    set now [latest $pins]
    incr count
  }
  return $count
}

# Taps by kind
set register_taps {}
set memory_taps {}
dict for { name cell } $::clock_trunk {
  switch -glob $name {
    root - branch - spine_* - hub_* { }
    memory_* { lappend memory_taps $name }
    clk_core { }
    default  { lappend register_taps $name }
  }
}

# Register taps meet the latest of them.
set target 0
foreach name $register_taps {
  set sinks($name) [tap_sinks $name]
  set target [expr { max($target, [latest $sinks($name)]) }]
}
foreach name $register_taps {
  set before [latest $sinks($name)]
  set pads [pad_tap $name $sinks($name) $target]
  puts [format "Balance: %-28s %5d sinks, latest %.3f ns, now %.3f to %.3f ns, %d delay cells" \
    $name [llength $sinks($name)] $before [earliest $sinks($name)] [latest $sinks($name)] $pads]
}

# A memory clock pin leads its capture registers, the first sinks of its
# station's gate tap, by 0.1 ns.
foreach name $memory_taps {
  set station [string range $name 7 end]
  set captures [tap_sinks gate_$station]
  set pins [tap_sinks $name]
  set goal [expr { [earliest $captures] - 0.1 }]
  set pads [pad_tap $name $pins $goal]
  puts [format "Balance: %-28s %5d pins   %.3f ns against capture %.3f ns, %d delay cells" \
    $name [llength $pins] [latest $pins] [earliest $captures] $pads]
}

# clk_core meets the mean arrival of the gaze registers, those that drive
# the gaze outputs or take gz_ready.
set gaze {}
foreach register [gaze_registers] {
  if { [$register findITerm CLK] ne "NULL" } {
    lappend gaze [get_property [get_pins "[$register getName]/CLK"] arrival_max_rise]
  }
}
set gaze_mean [expr { [tcl::mathop::+ {*}$gaze] / [llength $gaze] }]
set pads [pad_tap clk_core [list [get_ports clk_core]] $gaze_mean]
puts [format "Balance: clk_core %.3f ns against the gaze registers' mean %.3f ns, %d delay cells" \
  [latest [list [get_ports clk_core]]] $gaze_mean $pads]

# Hand-placed clock cells stay as they are through repair.
foreach inst [concat $::clock_cells $::clock_pads] {
  set_dont_touch [$inst getName]
}

# Delay cells in a channel join its fence.
source $flow/fences.tcl
detailed_placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Lockup latches beside their clock drivers
# A latch is placed at the flip-flop that it follows when the chains are
# stitched, but cts_pre.tcl moves the clock switch registers beside the
# clock pins afterwards. A latch left behind hung on the switch clock through
# over a millimetre of wire (226 ps of slew at the typical corner).
foreach inst [$block getInsts] {
  if { ![string match scan_lockup_* [$inst getName]] || [$inst findITerm GATE_N] eq "NULL" } {
    continue
  }
  set clock [driver_of [[$inst findITerm GATE_N] getNet]]
  set tie [driver_of [[$inst findITerm RESET_B] getNet]]
  if { $clock eq "NULL" } {
    continue
  }
  lassign [[$clock getInst] getLocation] x y
  $inst setLocation $x $y
  if { $tie ne "NULL" && [string match scan_lockup_tie_* [[$tie getInst] getName]] } {
    [$tie getInst] setLocation $x $y
  }
}

# The port budgets count from the mean clock arrival once the tree exists,
# so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

source $flow/fences.tcl
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_def $::env(RESULTS_DIR)/4_cts.def
