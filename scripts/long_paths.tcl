# ============================================================================
# long_paths.tcl   Long data paths of a placed layout
# ============================================================================

# Usage: LONG_PATHS_DB=3_place.odb [LONG_PATHS_THRESHOLD=7.0] openroad -exit
# scripts/long_paths.tcl. A DEF is read with the kit's LEF files instead.
# LONG_PATHS_CLOCKS may name the capture clocks to keep (core, say).
# Exit code 0 without a long path, 1 with one, 2 if the timing cannot run.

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

set design      [setting LONG_PATHS_DB]
set threshold   [setting LONG_PATHS_THRESHOLD 7.0]
set mode        [setting LONG_PATHS_MODE full]
set constraints [setting LONG_PATHS_CONSTRAINTS $root/constraints]
set kept_clocks [setting LONG_PATHS_CLOCKS *]
set flow_home   [setting FLOW_HOME /opt/orfs/flow]
set pdk_root    [setting PDK_ROOT /opt/pdk]

if { ![string is double -strict $threshold] || $threshold <= 0 } {
  fail "LONG_PATHS_THRESHOLD is not a positive number of ns: $threshold"
}
if { ![file readable $design] } {
  fail "cannot read $design"
}

# ----------------------------------------------------------------------------
# Libraries, layout and constraints
# ----------------------------------------------------------------------------

set platform $flow_home/platforms/ihp-sg13g2
set sram_dir $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
}
set mode_files [dict get {
  full { clocks.sdc clocks_full.sdc common.sdc ports.sdc resets.sdc crossings.sdc }
  low  { clocks.sdc clocks_low.sdc common.sdc ports.sdc resets.sdc crossings.sdc }
} $mode]

# Clocks stay ideal: the port budgets count from the clock edge, as before
# the tree is built.
set ::clock_tree_built 0

if { [catch {
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach sram $srams {
    read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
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

  source $platform/setRC.tcl
  foreach file $mode_files {
    uplevel #0 [list source $constraints/$file]
  }
  estimate_parasitics -placement
} message] } {
  fail $message
}

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# Register group of a pin: bit indices and the register's cell suffix go,
# and the pin stays only where it is not the plain data pin.
proc group_of { name } {
  set name [string map { \\ {} } $name]
  set pin ""
  if { [regexp {^(.*)/([^/]+)$} $name -> name pin] && $pin in { D Q Q_N } } {
    set pin ""
  }
  regsub {\$_[A-Za-z0-9_]*$} $name {} name
  if { $pin ne "" } {
    append name /$pin
  }
  regsub -all {\[[0-9]+\]} $name {} name
  return $name
}

proc instance_of { pin } {
  if { [regexp {^(.*)/[^/]+$} $pin -> instance] } {
    return $instance
  }
  return $pin
}

# ----------------------------------------------------------------------------
# Launch times
# ----------------------------------------------------------------------------

# The launch clock and its arrival at a register's clock pin are read from
# the text path report, the row above the startpoint. Neither the property
# startpoint_clock nor the JSON report serves here: the first crashes one of
# the timers on a path from an unclocked port, and the second gives clock
# pins propagated times under ideal clocks in the same timer.
array set launch {}

proc launch_of { end start } {
  if { [info exists ::launch($start)] } {
    return $::launch($start)
  }
  set port [expr { [get_cells -quiet [instance_of $start]] eq "" }]
  set from [expr { $port ? [get_ports $start] : [get_cells [instance_of $start]] }]
  with_output_to_variable text [list report_checks -path_delay max -from $from -to $end \
                                   -format full -digits 6]
  set clock -
  set above ""
  set time ""
  foreach line [split $text \n] {
    if { $clock eq "-" } {
      regexp {clocked by ([^ )]+)} $line -> clock
    }
    if { ![regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+(.*)$} $line -> row_time description] } {
      continue
    }
    if { [regexp {^[\^v]\s+(\S+)} $description -> pin] && $pin eq $start } {
      set time [expr { $port ? $row_time : $above }]
      break
    }
    set above $row_time
  }

  # An input port has no clock path, so its paths count from the pin.
  if { $time eq "" } {
    fail "no row of $start in the path report to [get_full_name $end]"
  }
  set ::launch($start) [list $time $clock]
  return $::launch($start)
}

# Plain values of a path end. A later search frees the path ends in one of
# the timers, so they are read out before the launch is looked up.
proc path_values { path_end } {
  set capture_clock [$path_end target_clk]
  list [get_full_name [get_property $path_end startpoint]] \
    [expr { [$path_end data_arrival_time] * 1e9 }] \
    [get_property $path_end slack] \
    [expr { $capture_clock in { NULL "" } ? "-" : [get_name $capture_clock] }]
}

# Data part of a path in ns, with its start, slack and clocks
proc measure { end values } {
  lassign $values start arrival slack capture_clock
  lassign [launch_of $end $start] launch_time launch_clock
  list [expr { $arrival - $launch_time }] $start $slack $launch_clock>$capture_clock
}

# ----------------------------------------------------------------------------
# Candidate endpoints
# ----------------------------------------------------------------------------

# One path group per launch clock, so that every endpoint is reached once
# from each clock. Within a clock the budget changes only with the setup
# time and the clock edge, so endpoints whose worst arrival comes within
# 0.5 ns of the threshold are searched in full below.
if { [catch {
  foreach clock [all_clocks] {
    group_path -name launch_[get_name $clock] -from $clock
  }
  set path_ends [find_timing_paths -path_delay max -group_path_count 100000000 \
                   -endpoint_path_count 1]
} message] } {
  fail $message
}
if { [llength $path_ends] == 0 } {
  fail "no timed endpoint"
}

set timed {}
set candidates {}
foreach path_end $path_ends {
  dict set timed [get_full_name [$path_end pin]] 1
  set arrival [expr { ([$path_end data_arrival_time] - [$path_end source_clk_latency]) * 1e9 }]
  if { $arrival > $threshold - 0.5 } {
    dict set candidates [get_full_name [$path_end pin]] 1
  }
}

# ----------------------------------------------------------------------------
# Paths of each candidate, by start group
# ----------------------------------------------------------------------------

# The worst path from every start group in the endpoint's fan-in. Four paths
# per group take both edges at the endpoint.
set long {}
if { [catch {
  dict for {name _} $candidates {
    set end [get_pins $name]
    set starts {}

    # Input ports come back as the top instance among the cells.
    foreach cell [get_fanin -to $end -startpoints_only -only_cells -flat] {
      set cell_name [get_full_name $cell]
      if { $cell_name ne "" } {
        dict lappend starts [group_of $cell_name] $cell
      }
    }
    foreach pin [get_fanin -to $end -startpoints_only -flat] {
      if { [$pin is_top_level_port] } {
        dict lappend starts [group_of [get_full_name $pin]] $pin
      }
    }

    set reached 0
    dict for {start_group objects} $starts {
      set paths [lmap path_end [find_timing_paths -path_delay max -from $objects -to $end \
                                  -group_path_count 1 -endpoint_path_count 4] {
        path_values $path_end
      }]
      incr reached [llength $paths]
      set found ""
      foreach values $paths {
        set path [measure $end $values]
        if { $found eq "" || [lindex $path 0] > [lindex $found 0] } {
          set found $path
        }
      }
      set capture [lindex [split [lindex $found 3] >] 1]
      set kept 0
      foreach pattern $kept_clocks {
        set kept [expr { $kept || [string match $pattern $capture] }]
      }
      if { $found ne "" && [lindex $found 0] > $threshold && $kept } {
        lappend long [list $name $start_group {*}$found]
      }
    }
    if { $reached == 0 } {
      error "no path from the fan-in of $name, which has a timed path"
    }
  }
} message] } {
  fail $message
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "LONG PATHS mode=$mode corner=slow_1p08V_125C threshold=[format %.3f $threshold] ns capture=$kept_clocks"
puts "design [file normalize $design]"
puts "endpoints timed [dict size $timed]"
puts "endpoints searched [dict size $candidates]"
puts ""

# One row per start and end group, then one line per endpoint with its
# longest path
set groups {}
set endpoints {}
foreach entry $long {
  lassign $entry end start_group data start slack clocks
  set key [list $start_group [group_of $end] $clocks]
  if { [dict exists $groups $key] } {
    lassign [dict get $groups $key] ends worst_data worst_slack
    dict set groups $key [list [lsort -unique [concat $ends [list $end]]] \
                            [expr { max($worst_data, $data) }] [expr { min($worst_slack, $slack) }]]
  } else {
    dict set groups $key [list [list $end] $data $slack]
  }
  if { ![dict exists $endpoints $end] || $data > [lindex [dict get $endpoints $end] 0] } {
    dict set endpoints $end [list $data $slack $start $clocks]
  }
}

set rows [lmap {key value} $groups { list {*}$key [llength [lindex $value 0]] {*}[lrange $value 1 2] }]
set rows [lsort -real -decreasing -index 4 $rows]
set start_width [tcl::mathfunc::max 11 {*}[lmap row $rows { string length [lindex $row 0] }]]
set end_width   [tcl::mathfunc::max 9 {*}[lmap row $rows { string length [lindex $row 1] }]]
set format "%-${start_width}s  %-${end_width}s  %-15s  %9s  %9s  %10s"
puts [format $format "Start group" "End group" Clocks Endpoints "Data (ns)" "Slack (ns)"]
foreach row $rows {
  lassign $row start_group end_group clocks count data slack
  puts [format $format $start_group $end_group $clocks $count [format %.3f $data] [format %.3f $slack]]
}
puts ""

set format "%-60s  %-15s  %9s  %10s  %s"
puts [format $format Endpoint Clocks "Data (ns)" "Slack (ns)" "Longest from"]
foreach {end value} [lsort -stride 2 -index {1 0} -real -decreasing $endpoints] {
  lassign $value data slack start clocks
  puts [format $format $end $clocks [format %.3f $data] [format %.3f $slack] $start]
}
puts ""
puts "LONG ENDPOINTS [dict size $endpoints] in [dict size $groups] groups"
exit [expr { [dict size $endpoints] > 0 }]
