# ============================================================================
# slack_correlation.tcl   Setup slack of every endpoint, slow corner
# ============================================================================

# Usage: SLACK_DB=6_final.odb SLACK_SPEF=6_final.spef SLACK_OUT=flow.tsv
# and either SLACK_SDC=6_final.sdc (a written SDC, read as the flow's final
# report reads it) or SLACK_MODE=full (the mode's files from constraints/,
# read as sign-off reads them). A DEF is read with the kit's LEF files.
# SLACK_ESTIMATE=global_routing (or placement) replaces the SPEF by the
# flow's estimate on a saved stage, set up as the flow's repair sees it: the
# corners of CORNERS with the libraries of each <CORNER>_LIB_FILES, and
# LAYER_PARASITICS_FILE sourced with PLATFORM_DIR. The slacks are then those
# of corner slow. make slack-correlation takes all four from the flow.
# slack_correlation.py compares the output with sign-off's own slacks.

set root [file normalize [file join [file dirname [info script]] ..]]

proc setting { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default eq "" } {
    puts "ERROR $name is not set"
    exit 2
  }
  return $default
}

proc fail { message } {
  puts "ERROR $message"
  exit 2
}

set design      [setting SLACK_DB]
set spef        [setting SLACK_SPEF -]
set estimate    [setting SLACK_ESTIMATE -]
set output      [setting SLACK_OUT]
set sdc         [setting SLACK_SDC -]
set mode        [setting SLACK_MODE -]
set constraints [setting SLACK_CONSTRAINTS $root/constraints]
set flow_home   [setting FLOW_HOME /opt/orfs/flow]
set pdk_root    [setting PDK_ROOT /opt/pdk]
set platform    [setting PLATFORM_DIR $flow_home/platforms/ihp-sg13g2]

file delete -force $output

if { ($sdc eq "-") == ($mode eq "-") } {
  fail "set exactly one of SLACK_SDC and SLACK_MODE"
}
if { ($spef eq "-") == ($estimate eq "-") } {
  fail "set exactly one of SLACK_SPEF and SLACK_ESTIMATE"
}
if { $estimate ni { - global_routing placement } } {
  fail "SLACK_ESTIMATE is global_routing or placement, not $estimate"
}

# Corners and wire values of the flow's estimate
set corners {}
set corner_libraries {}
set layer_parasitics -
if { $estimate ne "-" } {
  set corners [setting CORNERS]
  if { "slow" ni $corners } {
    fail "the slacks are taken at corner slow, which CORNERS ($corners) lacks"
  }
  foreach corner $corners {
    dict set corner_libraries $corner [setting [string toupper $corner]_LIB_FILES]
  }
  set layer_parasitics [setting LAYER_PARASITICS_FILE]
}

foreach file [list $design $spef $layer_parasitics {*}[concat {*}[dict values $corner_libraries]]] {
  if { $file ne "-" && ![file readable $file] } {
    fail "cannot read $file"
  }
}

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------

set sram_dir $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
}

if { [catch {
  if { $estimate eq "-" } {
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach sram $srams {
      read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
    }
  } else {
    define_corners {*}$corners
    dict for { corner libraries } $corner_libraries {
      foreach library $libraries {
        read_liberty -corner $corner $library
      }
    }
  }

  if { [file extension $design] eq ".def" } {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach sram $srams {
      read_lef $sram_dir/lef/$sram.lef
    }
    read_def $design
  } else {
    read_db $design
  }
} message] } {
  fail $message
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# Parasitics from the SPEF, or the flow's estimate from the layer values
proc parasitics { spef estimate } {
  if { $spef ne "-" } {
    read_spef $spef
  } else {
    estimate_parasitics -$estimate
  }
}

# The flow's final report reads its SDC, propagates every clock and then
# reads the SPEF.
proc flow_setup { sdc spef estimate } {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  parasitics $spef $estimate
}

# The port budgets of a mode ask for clock arrivals while the SDC is read,
# so the parasitics come first. They are read again afterwards, because the
# timer keeps the reduced nets of that first query and would miss the SDC's
# loads on them.
proc mode_setup { mode constraints spef estimate } {
  set files [dict get {
    full  { clocks.sdc clocks_full.sdc common.sdc ports.sdc resets.sdc crossings.sdc }
    low   { clocks.sdc clocks_low.sdc common.sdc ports.sdc resets.sdc crossings.sdc }
    shift { clocks_shift.sdc common.sdc ports_shift.sdc }
  } $mode]
  parasitics $spef $estimate
  set ::clock_tree_built 1
  foreach file $files {
    uplevel #0 [list source $constraints/$file]
  }
  foreach clock [all_clocks] {
    if { ![$clock is_virtual] } {
      set_propagated_clock $clock
    }
  }
  parasitics $spef $estimate
}

# flow/parasitics.tcl sets the platform's values and then each corner's
# own, so it must come after define_corners.
if { [catch {
  if { $estimate eq "-" } {
    source $platform/setRC.tcl
  } else {
    set ::env(PLATFORM_DIR) $platform
    uplevel #0 [list source $layer_parasitics]
  }
  if { $sdc ne "-" } {
    flow_setup $sdc $spef $estimate
  } else {
    mode_setup $mode $constraints $spef $estimate
  }
} message] } {
  fail $message
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# One line per endpoint and path group, times in ns
proc ns { seconds } {
  format %.6f [expr { $seconds * 1e9 }]
}

set corner_option [expr { $estimate eq "-" ? {} : {-corner slow} }]

if { [catch {
  set path_ends [find_timing_paths -path_delay max -group_path_count 100000000 \
                   -endpoint_path_count 1 {*}$corner_option]
  if { [llength $path_ends] == 0 } {
    error "no timed endpoint"
  }
  # Written under a temporary name, so that a run that stops part way
  # leaves no table that reads as whole.
  set channel [open $output.part w]
  puts $channel [join {
    endpoint role slack arrival required capture_latency skew margin
    startpoint capture_clock
  } \t]

  # The startpoint_clock property crashes one of the timers on a path from
  # an unclocked port, so only the capture clock is written.
  set worst 1e9
  foreach path_end $path_ends {
    set capture_clock [$path_end target_clk]
    set worst [expr { min($worst, [get_property $path_end slack]) }]
    puts $channel [join [list \
      [get_full_name [$path_end pin]] \
      [$path_end check_role] \
      [format %.6f [get_property $path_end slack]] \
      [ns [$path_end data_arrival_time]] \
      [ns [$path_end data_required_time]] \
      [ns [$path_end target_clk_delay]] \
      [ns [$path_end clk_skew]] \
      [ns [$path_end margin]] \
      [get_full_name [get_property $path_end startpoint]] \
      [expr { $capture_clock in { NULL "" } ? "-" : [get_name $capture_clock] }]] \t]
  }
  close $channel
  file rename -force $output.part $output
} message] } {
  fail $message
}

puts "SLACKS [llength $path_ends] path ends written to $output, worst [format %.4f $worst] ns"
report_worst_slack -max -digits 4
exit 0
