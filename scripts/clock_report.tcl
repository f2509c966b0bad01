# ============================================================================
# clock_report.tcl   Clock insertion and skew per mode and corner
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/geometry.tcl

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# Insertion and skew limits hold at the slow corner. clk_core's offset from
# the gaze registers' mean uses the 300 ps that sign-off allows registers on
# port paths around their mean.
array set limit {
  core_latency     3.0
  core_skew        0.6
  smp_latency      2.7
  smp_skew         0.5
  clk_core_offset  0.3
  gate_flops       5
  clock_fanout     8
  clock_slew_typ   0.150
}

# Exit code 1 on a miss, 2 on a figure that cannot be measured
set status 0
set misses {}
set unmeasured {}

proc miss { name text } {
  global status misses
  lappend misses "$name: $text"
  set status [expr { max($status, 1) }]
}

proc unmeasured { name text } {
  global status unmeasured
  lappend unmeasured "$name: $text"
  set status 2
}

proc finish { } {
  global status misses unmeasured
  foreach line $unmeasured {
    puts "NOT MEASURED  $line"
  }
  foreach line $misses {
    puts "MISS          $line"
  }
  if { $status == 0 } {
    puts "RESULT pass"
  } else {
    puts "RESULT [expr { $status == 1 ? "fail" : "error" }]"
  }
  exit $status
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
  return $::env($name)
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

# One mode and corner a session, from the CLOCK_REPORT_* variables
if { [catch {
  set design [setting CLOCK_REPORT_DESIGN]
  set mode [setting CLOCK_REPORT_MODE]
  set corner [setting CLOCK_REPORT_CORNER]
  if { $mode ni { full low } } {
    error "mode $mode: full or low"
  }
  if { $corner ni { slow typ fast } } {
    error "corner $corner: slow, typ or fast"
  }

  # A limit given on the command line may only tighten the specification's.
  if { [info exists ::env(CLOCK_REPORT_LIMITS)] } {
    foreach item $::env(CLOCK_REPORT_LIMITS) {
      if { ![regexp {^(\w+)=([0-9.]+)$} $item -> name value] || ![info exists limit($name)] } {
        error "limit $item: expected one of [lsort [array names limit]] as name=value"
      }
      if { $value > $limit($name) } {
        error "limit $name=$value is looser than $limit($name)"
      }
      set limit($name) $value
    }
  }

  set flow_home [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
  set pdk_root [expr { [info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk" }]
  set platform $flow_home/platforms/ihp-sg13g2
  set sram_dir $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram
  set srams {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
  }
  set cell_corner [dict get { slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C } $corner]
  set sram_corner [dict get { slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C } $corner]

  read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
  foreach sram $srams {
    read_liberty $sram_dir/lib/${sram}_$sram_corner.lib
  }
  if { [string match *.def $design] } {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach sram $srams {
      read_lef $sram_dir/lef/$sram.lef
    }
    read_def $design
  } else {
    read_db $design
  }
  set ::env(PLATFORM_DIR) $platform
  source $root/flow/parasitics.tcl

  set ::clock_tree_built 1
  source $root/constraints/clocks.sdc
  source $root/constraints/clocks_$mode.sdc
  source $root/constraints/common.sdc
  set_propagated_clock [all_clocks]

  if { [info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne "" } {
    read_spef $::env(CLOCK_REPORT_SPEF)
    set parasitics "SPEF [file tail $::env(CLOCK_REPORT_SPEF)]"
  } elseif { [info exists ::env(CLOCK_REPORT_PARASITICS)] && $::env(CLOCK_REPORT_PARASITICS) eq "global_routing" } {
    estimate_parasitics -global_routing
    set parasitics "global route estimate"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
} message] } {
  unmeasured setup $message
  finish
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Latency of each sink's active edge, late (max) with the derates of
# common.sdc, and skew as the spread of these latencies. The trees do not
# invert, so a rising-edge sink takes the rising arrival and a falling-edge
# one the falling arrival less half the period. An inverted branch
# therefore shows as half a period too late.
# An idle spare flip-flop is clocked only in shift, through its island's
# shift-only gate, whose enable is tied low. It is counted apart, and only
# while that gate drives its clock pin.
proc idle_spare { pin } {
  if { ![string match spare_* [get_full_name $pin]] } {
    return 0
  }
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    if { [string match spare_*_slgcp_*/GCLK [get_full_name $driver]] } {
      return 1
    }
  }
  return 0
}

proc sink_latencies { clock } {
  set source_clock [get_clocks $clock]
  set half [expr { [get_property $source_clock period] / 2.0 }]
  set found [dict create]
  set ::idle_spares($clock) 0
  foreach { edge pins } [list rise [all_registers -rise_clock $clock -clock_pins] \
                              fall [all_registers -fall_clock $clock -clock_pins]] {
    foreach pin $pins {
      if { [idle_spare $pin] } {
        incr ::idle_spares($clock)
        continue
      }
      set arrival [get_property $pin arrival_max_$edge]
      if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
        error "no $edge arrival of $clock at [get_full_name $pin]"
      }
      if { $edge eq "fall" } {
        set arrival [expr { $arrival - $half }]
      }
      dict set found [get_full_name $pin] $arrival
    }
  }
  return $found
}

proc statistics { values } {
  set count [llength $values]
  if { $count == 0 } {
    error "no sinks"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr { [tcl::mathop::+ {*}$values] / double($count) }]
  return [list $count $low $high $mean [expr { $high - $low }]]
}

# Timing names of an instance's input pins; database names keep escapes.
proc sta_pins { inst } {
  set names {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend names [get_full_name [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
    }
  }
  return $names
}

proc row { label count low high mean skew } {
  puts [format "  %-34s %6d  %7.3f  %7.3f  %7.3f  %7.3f" $label $count $low $high $mean $skew]
}

puts "Clock report: [file tail $design], mode $mode, corner $corner, $parasitics"
puts [format "  %-34s %6s  %7s  %7s  %7s  %7s" tree sinks min max mean skew]

set trees [dict create]
foreach { tree clock } { core core clk_smp clk_smp } {
  if { [catch {
    set latencies [sink_latencies $clock]
    lassign [statistics [dict values $latencies]] count low high mean skew
    dict set trees $tree $latencies
    row "$tree (from [expr { $tree eq "core" ? ($mode eq "full" ? "clk_hi" : "clk_lo") : "clk_smp" }])" \
      $count $low $high $mean $skew
    puts "    idle spare flip-flops behind their island gate, not counted: $::idle_spares($clock)"
    if { $corner eq "slow" } {
      set prefix [expr { $tree eq "core" ? "core" : "smp" }]
      if { $high > $limit(${prefix}_latency) } {
        miss "$tree latency" [format "%.3f ns over %.3f ns" $high $limit(${prefix}_latency)]
      }
      if { $skew > $limit(${prefix}_skew) } {
        miss "$tree skew" [format "%.3f ns over %.3f ns" $skew $limit(${prefix}_skew)]
      }
    }
  } message] } {
    unmeasured $tree $message
  }
}

# A register that no clock reaches would drop out of the figures above, so
# the mode's registers are counted against those that the clocks reach.
if { [catch {
  set clocked [dict create]
  foreach pin [all_registers -clock [all_clocks] -clock_pins] {
    dict set clocked [get_full_name $pin] 1
  }
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    if { ![dict exists $clocked [get_full_name $pin]] } {
      lappend unclocked [get_full_name $pin]
    }
  }
  puts "  registers: [dict size $clocked] clocked, [llength $unclocked] without a clock"
  if { [llength $unclocked] } {
    unmeasured registers "[llength $unclocked] without a clock, first [lindex $unclocked 0]"
  }
} message] } {
  unmeasured registers $message
}

# ----------------------------------------------------------------------------
# Groups of the core tree
# ----------------------------------------------------------------------------

# Sinks by unit, two levels down, with the memories' clock pins apart
if { [dict exists $trees core] } {
  puts "  core by group:"
  set groups [dict create]
  dict for { pin arrival } [dict get $trees core] {
    set parts [split $pin ./]
    if { [string match */A_CLK $pin] } {
      set group "memory clock pins"
    } elseif { [llength $parts] > 2 && [string match u_* [lindex $parts 1]] } {
      set group [join [lrange $parts 0 1] .]
    } else {
      set group [lindex $parts 0]
    }
    dict lappend groups $group $arrival
  }
  foreach group [lsort [dict keys $groups]] {
    lassign [statistics [dict get $groups $group]] count low high mean skew
    row "  $group" $count $low $high $mean $skew
  }
}

# ----------------------------------------------------------------------------
# Memory clock pins against their capture registers
# ----------------------------------------------------------------------------

if { [dict exists $trees core] } {
  set latencies [dict get $trees core]
  set worst ""
  set checked 0
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros [$inst getName]
    }
  }
  foreach name $macros {
    if { [catch {
      set clock_pin $name/A_CLK
      if { ![dict exists $latencies $clock_pin] } {
        error "$clock_pin is no sink of the core tree"
      }
      set captures {}
      set outputs {}
      foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
          lappend outputs [$iterm getNet]
        }
      }
      foreach register [walk_registers $outputs on 2] {
        foreach register_clock [sta_pins $register] {
          if { [dict exists $latencies $register_clock] } {
            lappend captures [dict get $latencies $register_clock]
          }
        }
      }
      if { ![llength $captures] } {
        error "no capture registers found behind $name/A_DOUT"
      }
      set earliest [tcl::mathfunc::min {*}$captures]
      set lead [expr { $earliest - [dict get $latencies $clock_pin] }]
      if { $worst eq "" || $lead < [lindex $worst 0] } {
        set worst [list $lead $name [llength $captures]]
      }
      if { $lead < 0 } {
        miss "memory clock" [format "%s A_CLK %.3f ns after its first capture register" $name [expr { -$lead }]]
      }
      incr checked
    } message] } {
      unmeasured "memory clock" $message
    }
  }
  if { $worst ne "" } {
    puts [format "  memory clock pins: %d checked, least lead over capture registers %.3f ns (%s)" \
      $checked [lindex $worst 0] [lindex $worst 1]]
  }
  if { $checked == 0 || $checked != [llength $macros] } {
    unmeasured "memory clock" "$checked of [llength $macros] memories checked"
  }
}

# ----------------------------------------------------------------------------
# clk_core against the gaze registers
# ----------------------------------------------------------------------------

if { [dict exists $trees core] } {
  if { [catch {
    set latencies [dict get $trees core]
    set gaze {}
    set registers [gaze_registers]
    foreach register $registers {
      foreach register_clock [sta_pins $register] {
        if { [dict exists $latencies $register_clock] } {
          dict set gaze $register_clock [dict get $latencies $register_clock]
        }
      }
    }
    lassign [statistics [dict values $gaze]] count low high mean skew
    row "gaze port registers" $count $low $high $mean $skew
    set port [get_property [get_ports clk_core] arrival_max_rise]
    if { ![string is double -strict $port] || abs($port) > 1e6 } {
      error "no arrival at clk_core"
    }
    set offset [expr { $port - $mean }]
    puts [format "  clk_core pin arrival %.3f ns, %+.3f ns from the gaze registers' mean" $port $offset]
    if { abs($offset) > $limit(clk_core_offset) } {
      miss clk_core [format "%+.3f ns from the gaze mean, limit %.3f ns" $offset $limit(clk_core_offset)]
    }
  } message] } {
    unmeasured clk_core $message
  }
}

# ----------------------------------------------------------------------------
# Clock gates, fanout and slew
# ----------------------------------------------------------------------------

# A leaf gate drives at most five flip-flops unless a buffer follows it.
set block [ord::get_db_block]
set gates 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_slgcp* [[$inst getMaster] getName]] } {
    continue
  }
  incr gates
  set net [[$inst findITerm GCLK] getNet]
  if { $net eq "NULL" } {
    unmeasured "clock gate" "[$inst getName] drives nothing"
    continue
  }
  set flops 0
  foreach load [$net getITerms] {
    if { [$load isInputSignal] && [[[$load getInst] getMaster] isSequential] } {
      incr flops
    }
  }
  if { $flops > $limit(gate_flops) } {
    miss "clock gate" "[$inst getName] drives $flops flip-flops directly"
  }
}

# Every net driven by a pin of the clock networks
set widest 0
set widest_net ""
foreach net [$block getNets] {
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  if { $driver eq "NULL" } {
    continue
  }
  set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if { ![sta::is_clock $driver_pin] } {
    continue
  }
  if { $loads > $widest } {
    set widest $loads
    set widest_net [$net getName]
  }
  if { $loads > $limit(clock_fanout) } {
    miss "clock fanout" "[$net getName] drives $loads pins"
  }
}
puts "  clock gates: $gates sg13g2_slgcp, widest clock net $widest loads ($widest_net)"

set slew 0
set slew_pin ""
dict for { tree latencies } $trees {
  foreach pin [dict keys $latencies] {
    foreach edge { rise fall } {
      set value [get_property [get_pins $pin] slew_max_$edge]
      if { [string is double -strict $value] && $value > $slew } {
        set slew $value
        set slew_pin $pin
      }
    }
  }
}
puts [format "  largest clock-pin slew %.3f ns (%s)" $slew $slew_pin]
if { $corner eq "typ" && $slew > $limit(clock_slew_typ) } {
  miss "clock slew" [format "%.3f ns at %s, limit %.3f ns" $slew $slew_pin $limit(clock_slew_typ)]
}

finish
