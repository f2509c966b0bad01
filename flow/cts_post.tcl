# ============================================================================
# cts_post.tcl   Tap trees, branch balance and timing repair
# ============================================================================

set flow [file dirname [info script]]
set block [ord::get_db_block]
source $flow/geometry.tcl

# ----------------------------------------------------------------------------
# Tap trees
# ----------------------------------------------------------------------------

# The trees below the taps, the unit gates, the fine gates and the sample
# and APB clocks are built here by region_tree below, rather than in the
# stock step, so that their cells in the channels join the fences before any
# legalization can push them out. The builder made five levels under a fine
# gate of 441 registers (0.69 ns from the gate, run r20), where halving
# makes three.
#
# The nets are built from the bottom up, each once every gate among its
# sinks has its tree. region_tree puts registers, gates and memory clock
# pins in leaves of their own, and once every tree stands, each leaf gets
# delay cells in front of it up to the latest leaf of its net. A memory
# leaf goes to 0.1 ns before it, so that the memory clock still leads its
# capture registers.
set ::pad_delays {
  sg13g2_dlygate4sd3_1 0.66
  sg13g2_dlygate4sd2_1 0.32
  sg13g2_dlygate4sd1_1 0.18
  sg13g2_buf_1         0.14
}
set ::sink_pads 0

proc net_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc register_pin { iterm } {
  set inst [$iterm getInst]
  return [expr { [[$inst getMaster] isSequential] && [$inst findITerm GCLK] eq "NULL" }]
}

# The clock output of a buffer, inverter, delay cell or clock gate
proc output_net { inst } {
  if { ![regexp {^sg13g2_(buf|inv|dlygate|slgcp)} [[$inst getMaster] getName]] } {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_gate { inst } {
  return [string match sg13g2_slgcp* [[$inst getMaster] getName]]
}

proc sta_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Clock pins behind a net, through buffers, inverters, delay cells and
# clock gates. -skip takes macros (memory clock pins), ports and trunk,
# which ends the walk at trunk cells, so that a tap stops at the next tap.
proc clock_sinks { net args } {
  set skip [dict get [dict merge { -skip {} } $args] -skip]
  set pins {}
  set pending [list $net]
  while { [llength $pending] } {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if { "ports" ni $skip } {
      foreach bterm [$current getBTerms] {
        lappend pins [get_ports [$bterm getName]]
      }
    }
    foreach iterm [net_sinks $current] {
      set inst [$iterm getInst]
      if { "trunk" in $skip && [string match clktrunk_* [$inst getName]] } {
        continue
      }
      if { [[$inst getMaster] isBlock] } {
        if { "macros" ni $skip } {
          lappend pins [sta_pin $iterm]
        }
      } elseif { [register_pin $iterm] } {
        lappend pins [sta_pin $iterm]
      } else {
        set output [output_net $inst]
        if { $output ne "NULL" } {
          lappend pending $output
        }
      }
    }
  }
  return $pins
}

# Latest and earliest arrival of the given pins. The latest of no pins is
# -1e9, which the callers skip.
proc latest { pins } {
  set late -1e9
  foreach pin $pins {
    set late [expr { max($late, [get_property $pin arrival_max_rise]) }]
  }
  return $late
}

proc latest_pin { pins } {
  set late -1e9
  set which ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival > $late } {
      set late $arrival
      set which [get_full_name $pin]
    }
  }
  return $which
}

proc earliest { pins } {
  set early {}
  foreach pin $pins {
    lappend early [get_property $pin arrival_max_rise]
  }
  return [tcl::mathfunc::min {*}$early]
}

# A chain of delay cells for a gap in front of the given pins, whose
# nominal delays stay within the gap. In front of
# several registers it ends in a buffer, since a buf_2 there once drove
# registers 430 um away with 167 ps of slew at the typical corner (run r20).
proc pad_chain { pins gap x y } {
  set block [ord::get_db_block]
  set location [list $x $y]
  set load $pins
  set cells {}
  foreach { cell delay } $::pad_delays {
    while { $gap >= $delay } {
      lappend cells $cell
      set gap [expr { $gap - $delay }]
    }
  }
  if { [llength $pins] > 1 && [llength $cells] } {
    set cells [lreplace $cells end end [expr { [llength $pins] > 4 ? "sg13g2_buf_8" : "sg13g2_buf_4" }]]
  }
  foreach cell [lreverse $cells] {
    set pad [insert_buffer -load_pins $load -buffer_cell $cell -location $location \
      -buffer_name clksink_pad -net_name clksink_pad_net]
    set inst [$block findInst [get_full_name $pad]]
    [[$inst findITerm X] getNet] setSigType CLOCK
    lappend ::clock_pads $inst
    set load [get_pins [get_full_name $pad]/A]
    incr ::sink_pads
  }
}

proc pin_location { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2000.0 }] [expr { ([$box yMin] + [$box yMax]) / 2000.0 }]]
}

proc sink_kind { iterm } {
  set inst [$iterm getInst]
  if { [is_gate $inst] } {
    return gate
  } elseif { [[$inst getMaster] isBlock] } {
    return memory
  }
  return register
}

set ::region_leaves {}
# The trees of the taps and the unit gates are built here rather than by
# the builder, which made up to nine levels under a unit gate whose sinks
# spread over its whole unit. The sinks are halved along the longer side of
# their box until at most eight remain in a group within the leaf span, a
# buffer goes to the middle of each group, and the buffers are grouped the
# same way until eight or fewer are left. A tap drives those itself, and a
# unit gate through a strong buffer beside it. Registers, gates and memories
# form leaf groups of their own. Register and gate leaves take a buffer of
# four, which drives eight clock pins within the leaf span with 0.12 ns of
# slew at the slow corner and drew half the power of a buffer of eight
# (run r27); memory leaves keep a buffer of eight.
proc region_tree { name net } {
  set driver [[driver_of $net] getInst]
  set level 0
  while { 1 } {
    set sinks [net_sinks $net]
    if { [llength $sinks] <= 8 && $level > 0 } {
      if { [string match clktrunk_* [$driver getName]] } {
        return $level
      }
      lassign [$driver getLocation] x y
      move_sinks $sinks [clock_cell ${name}_drive sg13g2_buf_16 [expr { $x / 1000.0 + 4 }] [expr { $y / 1000.0 }] $net]
      return [expr { $level + 1 }]
    }
    set groups {}
    if { $level == 0 } {
      foreach kind { register gate memory } {
        set items {}
        foreach iterm $sinks {
          if { [sink_kind $iterm] eq $kind } {
            lappend items [concat [list $iterm] [pin_location $iterm]]
          }
        }
        if { [llength $items] } {
          foreach group [halves $items $::env(CLOCK_LEAF_SPAN)] {
            lappend groups [list $kind $group]
          }
        }
      }
    } else {
      foreach group [halves [lmap iterm $sinks { concat [list $iterm] [pin_location $iterm] }]] {
        lappend groups [list buffer $group]
      }
    }
    set run 0
    set leaves {}
    foreach pair $groups {
      lassign $pair kind group
      set members [lmap item $group { lindex $item 0 }]
      lassign [centre $members] x y
      set master [expr { $level > 0 ? "sg13g2_buf_16" : ($kind eq "memory" ? "sg13g2_buf_8" : "sg13g2_buf_4") }]
      set output [clock_cell ${name}_${level}_$run $master $x $y $net]
      move_sinks $members $output
      if { $level == 0 } {
        lappend leaves [list [lindex $::clock_cells end] $kind]
      }
      incr run
    }
    if { $level == 0 } {
      lappend ::region_leaves [list $name $leaves]
    }
    incr level
  }
}

# A memory clock pin 0.1 ns before the earliest of its capture registers,
# the read_data registers of its wrapper, which are padded first
proc memory_goal { net target } {
  set goal [expr { $target - 0.1 }]
  foreach iterm [net_sinks $net] {
    set wrapper [join [lrange [split [[$iterm getInst] getName] .] 0 end-1] .]
    foreach pin [get_pins -quiet "$wrapper.read_data*/CLK"] {
      set goal [expr { min($goal, [get_property $pin arrival_max_rise] - 0.1) }]
    }
  }
  return $goal
}

# Leaves of each region tree up to its latest, where one ends more than
# 0.15 ns before it
proc level_leaves { } {
  set pads 0
  foreach entry $::region_leaves {
    lassign $entry name leaves
    set late {}
    foreach pair $leaves {
      lassign $pair inst kind
      set output [[$inst findITerm X] getNet]
      if { $kind eq "memory" } {
        set arrival -1e9
        foreach iterm [net_sinks $output] {
          set arrival [expr { max($arrival, [get_property [sta_pin $iterm] arrival_max_rise]) }]
        }
      } else {
        set arrival [latest [clock_sinks $output -skip { macros ports }]]
      }
      lappend late [list $inst $kind $arrival]
    }
    set target [tcl::mathfunc::max {*}[lmap item $late { expr { [lindex $item 1] eq "memory" ? -1e9 : [lindex $item 2] } }]]
    foreach item $late {
      lassign $item inst kind arrival
      if { $arrival == $target } {
        set pins [clock_sinks [[$inst findITerm X] getNet] -skip { macros ports }]
        puts [format "Leaves of %s: %d, latest %.3f ns (%s)" $name [llength $late] $target [latest_pin $pins]]
      }
    }
    foreach item $late {
      lassign $item inst kind arrival
      set goal $target
      if { $kind eq "memory" } {
        set goal [memory_goal [[$inst findITerm X] getNet] $target]
      }
      if { $goal - $arrival > 0.15 } {
        lassign [$inst getLocation] x y
        pad_chain [list [get_pins [$inst getName]/A]] [expr { $goal - $arrival }] \
          [expr { $x / 1000.0 }] [expr { $y / 1000.0 - 4 }]
        incr pads
      }
    }
  }
  return $pads
}

# Nets by level: a net is built once the nets of the gates among its sinks
# are
set remaining $::clock_build_nets
set ::gate_trees 0
set level 0
while { [llength $remaining] } {
  set ready {}
  set waiting {}
  foreach name $remaining {
    set net [$block findNet $name]
    set blocked 0
    foreach iterm [net_sinks $net] {
      set inst [$iterm getInst]
      if { [is_gate $inst] && [lsearch -exact $remaining [[[$inst findITerm GCLK] getNet] getName]] >= 0 } {
        set blocked 1
        break
      }
    }
    if { $blocked } {
      lappend waiting $name
    } else {
      lappend ready $name
    }
  }
  if { ![llength $ready] } {
    error "clock nets wait on each other: [lrange $waiting 0 4]"
  }
  set built {}
  foreach name $ready {
    set driver_pin [driver_of [$block findNet $name]]
    set driver [expr { $driver_pin eq "NULL" ? "" : [$driver_pin getInst] }]
    if { $driver eq "" } {
      lappend built $name
    } elseif { [string match *.u_unit_gate.* [$driver getName]] } {
      set unit [regsub {\.u_unit_gate\.u_cell} [$driver getName] ""]
      puts "Tree of $unit: [region_tree clkunit_[string map {. _} $unit] [$block findNet $name]] levels"
    } elseif { [regexp {^u_clock_ctrl\.u_(smp|apb)_mux\.} [$driver getName] -> tree] } {
      puts "Tree of $tree clock: [region_tree clk${tree}_tree [$block findNet $name]] levels"
    } elseif { [string match clktrunk_* [$driver getName]] } {
      puts "Tree of [$driver getName]: [region_tree clktap_[string range [$driver getName] 9 end] [$block findNet $name]] levels"
    } elseif { [is_gate $driver] } {
      region_tree clkgate_tree_[incr ::gate_trees] [$block findNet $name]
    } else {
      lappend built $name
    }
  }
  puts "Tree level $level: [llength $ready] nets, [expr { [llength $ready] - [llength $built] }] by region"
  if { [llength $built] } {
    clock_tree_synthesis -clk_nets $built {*}$::clock_tree_args
  }
  set remaining $waiting
  incr level
}
# scan_clk reaches every tree through the test muxes, so its own tree is
# built once they all stand.
clock_tree_synthesis -clk_nets [list $::scan_clock_net] {*}$::clock_tree_args
source $flow/fences.tcl
detailed_placement
estimate_parasitics -placement
puts "Leaf balance: [level_leaves] leaves padded with $::sink_pads delay cells"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------

proc tap_net { name } {
  return [lindex [dict get $::clock_trunk $name] 1]
}

# Delay cells go in front of a tap until its latest sink is within 20 ps of
# the target. A cell that overshoots is swapped for the next smaller one,
# and one that still overshoots by more than 20 ps, or misses by more than
# the gap it was to close, is taken out again.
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
  while { $target - $now > 0.02 && $count < 24 } {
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
    if { $added > $gap + 0.02 || abs($added - $gap) > $gap } {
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
  set sinks($name) [clock_sinks [tap_net $name] -skip trunk]
  set target [expr { max($target, [latest $sinks($name)]) }]
}
foreach name $register_taps {
  set before [latest $sinks($name)]
  set last [latest_pin $sinks($name)]
  set pads [pad_tap $name $sinks($name) $target]
  puts [format "Balance: %-28s %5d sinks, latest %.3f ns (%s), now %.3f to %.3f ns, %d delay cells" \
    $name [llength $sinks($name)] $before $last [earliest $sinks($name)] [latest $sinks($name)] $pads]
}

# Early branches
# Within a tree, gates of different depths share a leaf, and the trees in
# the channel fences have no leaf balance, so some branches still end well
# before the latest register. Every core gate whose registers all come more
# than 0.45 ns before it gets delay cells in front of its clock pin, and
# then every core leaf whose registers do, in front of its driver, or in
# front of its registers where it also drives gates, each up to 0.3 ns
# before the latest register.
#
# The gates of the sample and APB clocks are left alone. The flow leaves
# test_mode free, so their registers show the arrival of scan_clk, which
# reaches them through their test muxes over a second later than their own
# clocks, and those gates were padded as if they were core gates.
set all_sinks {}
foreach name $register_taps {
  lappend all_sinks {*}$sinks($name)
}
set ::core_registers [dict create]
foreach pin $all_sinks {
  dict set ::core_registers [get_full_name $pin] 1
}
proc early_pass { kind block_latest } {
  set block [ord::get_db_block]
  set plans {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { $kind eq "gate" } {
      if { ![string match sg13g2_slgcp* $master] } {
        continue
      }
      set input [$inst findITerm CLK]
    } else {
      if { ![regexp {^sg13g2_(buf|inv)} $master] || ![string match clk* [$inst getName]] } {
        continue
      }
      set input [$inst findITerm A]
    }
    set output [output_net $inst]
    if { $output eq "NULL" || [$input getNet] eq "NULL" } {
      continue
    }
    set pins {}
    set registers {}
    foreach iterm [net_sinks $output] {
      if { [register_pin $iterm] } {
        lappend pins [sta_pin $iterm]
        lappend registers $iterm
      }
    }
    set only_registers [expr { [llength $registers] == [llength [net_sinks $output]] }]
    if { $kind eq "leaf" && ![llength $pins] } {
      continue
    }
    if { $kind eq "gate" } {
      set pins [clock_sinks $output -skip { macros ports }]
    }
    set late [latest $pins]
    if { $late < -1e8 || ![dict exists $::core_registers [get_full_name [lindex $pins 0]]] } {
      continue
    }
    if { $block_latest - $late > 0.3 } {
      # Registers that share a leaf with gates get delay cells of their own,
      # at their middle.
      set gap [expr { $block_latest - 0.15 - $late }]
      if { $kind eq "leaf" && !$only_registers } {
        lappend plans [list $pins $gap {*}[centre $registers]]
      } else {
        lassign [$inst getLocation] x y
        lappend plans [list [list [sta_pin $input]] $gap [expr { $x / 1000.0 }] [expr { $y / 1000.0 - 4 }]]
      }
    }
  }
  foreach plan $plans {
    lassign $plan loads gap x y
    pad_chain $loads $gap $x $y
  }
  estimate_parasitics -placement
  return [llength $plans]
}
set block_latest [latest $all_sinks]
set early_gates [early_pass gate $block_latest]
set early_leaves [early_pass leaf $block_latest]
puts [format "Early branches: %d gates and %d leaves padded; registers now %.3f to %.3f ns" \
  $early_gates $early_leaves [earliest $all_sinks] [latest $all_sinks]]

# A memory clock pin leads its capture registers, the first sinks of its
# station's gate tap, by 0.1 ns.
foreach name $memory_taps {
  set station [string range $name 7 end]
  set captures [clock_sinks [tap_net gate_$station] -skip trunk]
  set pins [clock_sinks [tap_net $name] -skip trunk]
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

# Hand-placed clock cells, the cells of the clock control and the spare
# gates stay as they are through repair.
foreach inst [concat $::clock_cells $::clock_pads] {
  set_dont_touch [$inst getName]
}
foreach inst [$block getInsts] {
  if { [string match u_clock_ctrl.*.u_cell [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach inst $::spare_gates {
  $inst setDoNotTouch 1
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

# Reset test muxes
# Sign-off holds test_mode at 0, so the raw reset ends at the test input of
# each reset synchronizer's mux and keeps the 4 ns bound there. The flow
# leaves test_mode free, and repair once strung fourteen buffers on such an
# input (4.014 ns at sign-off, run r19). The muxes are found from the
# synchronizers' last stage, their test input is cut from the output as
# test_mode 0 does, and the bound is set on it. The constraints written
# after this step keep both for the later repairs.
set test_inputs {}
foreach inst [$block getInsts] {
  if { ![regexp {^u_clock_ctrl\..*reset\.stage2} [$inst getName]] } {
    continue
  }
  set pending [list [[$inst findITerm Q] getNet]]
  set seen {}
  while { [llength $pending] } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    lappend seen $net
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set sink [$iterm getInst]
      set master [[$sink getMaster] getName]
      if { [regexp {^sg13g2_(buf|inv)} $master] } {
        lappend pending [[$sink findITerm [expr { [string match *inv* $master] ? "Y" : "X" }]] getNet]
      } elseif { [string match sg13g2_mux2* $master] } {
        set other [expr { [[$iterm getMTerm] getName] eq "A0" ? "A1" : "A0" }]
        set_disable_timing -from $other -to X [get_cells [$sink getName]]
        lappend test_inputs [get_pins "[$sink getName]/$other"]
      }
    }
  }
}
if { [llength $test_inputs] < 10 } {
  error "found [llength $test_inputs] reset test muxes, expected one per reset synchronizer"
}
set_max_delay -ignore_clock_latency 4.0 -from [get_ports {rst_n presetn}] -to $test_inputs
puts "Reset test muxes: [llength $test_inputs] test inputs bounded at 4 ns"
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
