# ============================================================================
# capture_hold.tcl   Slack of every path in scan capture
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "ERROR $name is not set"
    puts "RESULT error"
    exit 2
  }
  return $::env($name)
}

proc stop { message } {
  puts "ERROR $message"
  puts "RESULT error"
  exit 2
}

set netlist [setting CAPTURE_HOLD_NETLIST]
set spef    [setting CAPTURE_HOLD_SPEF]
set corner  [setting CAPTURE_HOLD_CORNER]
set check   [setting CAPTURE_HOLD_CHECK]
set domains [setting CAPTURE_HOLD_DOMAINS]
set table   [setting CAPTURE_HOLD_TABLE]

if { $check ni { hold setup } } {
  stop "check $check: hold or setup"
}
if { ![file readable $spef] || [file size $spef] == 0 } {
  stop "no parasitics in $spef"
}

# The hold target of 50 ps applies to the slack, on top of the clocks' hold
# uncertainty. A target given on the command line may only raise it.
set target 0.050
if { [info exists ::env(CAPTURE_HOLD_TARGET)] && $::env(CAPTURE_HOLD_TARGET) ne "" } {
  set given $::env(CAPTURE_HOLD_TARGET)
  if { ![string is double -strict $given] || $given < $target } {
    stop "hold target $given is below $target ns"
  }
  set target $given
}

# ----------------------------------------------------------------------------
# Libraries, netlist, parasitics and constraints
# ----------------------------------------------------------------------------

if { [catch {
  source $root/flow/handoff_libraries.tcl
  foreach library [dict get $corner_libraries $corner] {
    read_liberty $library
  }
  read_verilog $netlist
  link_design cabourg_et
  read_spef $spef

  set ::clock_tree_built 1
  foreach file { clocks_capture.sdc common.sdc ports_shift.sdc } {
    source $root/constraints/$file
  }
  set_propagated_clock [all_clocks]
} message] } {
  stop $message
}

# Every driver with a load takes its parasitics from the SPEF, so that a
# SPEF of another layout cannot pass unnoticed. Unused memory outputs have
# no wire.
if { [catch {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set section ""
  set unloaded 0
  set unannotated {}
  foreach line [split $annotation "\n"] {
    if { [regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial] } {
      set section [expr { $partial eq "" ? "whole" : "partial" }]
      continue
    }
    set name [string trim $line]
    if { $name eq "" } {
      continue
    }
    set net [[sta::find_pin $name] net]
    if { $section eq "whole" && ($net eq "NULL" || [llength [get_pins -of_objects $net]] < 2) } {
      incr unloaded
    } else {
      lappend unannotated $name
    }
  }
  if { $section eq "" } {
    error "no parasitic annotation report"
  }
} message] } {
  stop $message
}
if { [llength $unannotated] } {
  stop "[llength $unannotated] drivers with loads lack parasitics, first [lindex $unannotated 0]"
}

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------

# Functional domain of each clocked instance, from capture_domains.tcl
if { [catch {
  set handle [open $domains]
  set domain_of [dict create]
  foreach line [split [read -nonewline $handle] "\n"] {
    lassign [split $line "\t"] name domain
    dict set domain_of $name $domain
  }
  close $handle
} message] } {
  stop "domain table: $message"
}
if { [dict size $domain_of] == 0 } {
  stop "domain table $domains is empty"
}

# The functional modes cut hold between these clocks (crossings.sdc).
set hold_cut [dict create]
if { [catch {
  set handle [open $root/constraints/crossings.sdc]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^\s*set_false_path\s+-hold\s+-from\s+\[get_clocks\s+(\w+)\]\s+-to\s+\[get_clocks\s+(\w+)\]} \
            $line -> from to] } {
      dict set hold_cut $from,$to 1
    }
  }
  close $handle
} message] } {
  stop $message
}
if { [dict size $hold_cut] == 0 } {
  stop "no hold cut between clocks found in crossings.sdc"
}

# Startpoints and endpoints at ports stand outside every domain.
proc domain { pin } {
  global domain_of
  if { [$pin is_top_level_port] } {
    return port
  }
  set name [get_full_name [$pin instance]]
  if { ![dict exists $domain_of $name] } {
    stop "[get_full_name $pin] belongs to no domain"
  }
  return [dict get $domain_of $name]
}

# SCD is the chain input of the kit's scan flip-flops. Capture does not take
# it, but its paths stay in the check, as in shift. A chain that passes from
# one clock root to the next is no crossing of the design, so they are
# listed apart.
proc kind { from to end } {
  if { [$end port_name] eq "SCD" } {
    return chain
  }
  if { $from eq "port" || $to eq "port" } {
    return port
  }
  return [expr { $from eq $to ? "domain" : "crossing" }]
}

# A register that scan_clk does not reach would drop out of every path.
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
} message] } {
  stop $message
}
if { [llength $unclocked] } {
  stop "[llength $unclocked] registers without a clock, first [lindex $unclocked 0]"
}

# ----------------------------------------------------------------------------
# Every endpoint
# ----------------------------------------------------------------------------

set path_delay [dict get { hold min setup max } $check]
set many 1000000

puts "CAPTURE $check corner=$corner spef=[file tail $spef] registers=[dict size $clocked]"
puts "PARASITICS every driver with a load annotated, $unloaded without a load left bare"

proc slack_ns { path_end } {
  return [sta::time_sta_ui [$path_end slack]]
}

if { [catch {
  set handle [open $table w]
  puts $handle "slack\tkind\tfrom\tto\tstartpoint\tendpoint\tcheck"
  set kinds [dict create]
  set misses 0
  set worst {}
  foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count $many -endpoint_path_count 1 -sort_by_slack] {
    if { [$path_end is_unconstrained] } {
      continue
    }
    set slack [slack_ns $path_end]
    set end [$path_end pin]
    set start [[[$path_end path] start_path] pin]
    set from [domain $start]
    set to [domain $end]
    set path_kind [kind $from $to $end]
    set line [format "%.4f\t%s\t%s\t%s\t%s\t%s\t%s" $slack $path_kind $from $to [get_full_name $start] \
      [get_full_name $end] [$path_end check_role]]
    puts $handle $line
    if { [llength $worst] < 10 } {
      lappend worst [split $line "\t"]
    }
    set below [expr { $check eq "hold" && $slack < $target }]
    incr misses $below
    if { ![dict exists $kinds $path_kind] } {
      dict set kinds $path_kind [list $slack 0 0]
    }
    lassign [dict get $kinds $path_kind] first count missed
    dict set kinds $path_kind [list $first [incr count] [incr missed $below]]
  }
  close $handle
} message] } {
  stop $message
}

if { ![llength $worst] } {
  stop "no constrained $check path"
}
lassign [lindex $worst 0] slack path_kind from to start end
set count [tcl::mathop::+ {*}[lmap entry [dict values $kinds] { lindex $entry 1 }]]
puts [format "WORST %s %+.3f ns of %d endpoints, %s from %s to %s" $check $slack $count $path_kind $start $end]
puts [format "  %-8s %9s %8s %6s" kind endpoints worst below]
foreach path_kind { domain crossing chain port } {
  if { [dict exists $kinds $path_kind] } {
    lassign [dict get $kinds $path_kind] first count missed
    puts [format "  %-8s %9d %+8.3f %6s" $path_kind $count $first [expr { $check eq "hold" ? $missed : "-" }]]
  }
}
puts [format "  %8s  %-8s %-8s %-8s %s" slack kind from to path]
foreach entry $worst {
  lassign $entry slack path_kind from to start end
  puts [format "  %+8.3f  %-8s %-8s %-8s %s -> %s" $slack $path_kind $from $to $start $end]
}

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The worst path from each domain into every endpoint of another, so that a
# crossing shows even where a path inside the endpoint's own domain is
# worse.
if { [catch {
  set cells_of [dict create]
  dict for { name domain } $domain_of {
    dict lappend cells_of $domain $name
  }

  set crossings [dict create]
  set handle [open [file rootname $table]_crossings.tsv w]
  puts $handle "slack\tfrom\tto\tstartpoint\tendpoint\tcheck"
  dict for { from names } $cells_of {
    set cells [lmap name $names { sta::find_instance $name }]
    set path_ends [find_timing_paths -path_delay $path_delay -from $cells \
      -group_path_count $many -endpoint_path_count 1 -sort_by_slack]
    foreach path_end $path_ends {
      if { [$path_end is_unconstrained] } {
        continue
      }
      set end [$path_end pin]
      set to [domain $end]
      if { [kind $from $to $end] ne "crossing" } {
        continue
      }
      set slack [slack_ns $path_end]
      set start [get_full_name [[[$path_end path] start_path] pin]]
      puts $handle [format "%.4f\t%s\t%s\t%s\t%s\t%s" $slack $from $to $start [get_full_name $end] \
        [$path_end check_role]]
      if { ![dict exists $crossings $from,$to] } {
        dict set crossings $from,$to [list $slack $start [get_full_name $end] 0 0]
      }
      set entry [dict get $crossings $from,$to]
      lset entry 3 [expr { [lindex $entry 3] + 1 }]
      if { $check eq "hold" && $slack < $target } {
        lset entry 4 [expr { [lindex $entry 4] + 1 }]
      }
      dict set crossings $from,$to $entry
    }
  }
  close $handle
} message] } {
  stop $message
}

puts "CROSSINGS $check, worst path from each domain into every endpoint of another"
puts [format "  %-8s %-8s %-9s %9s %8s %6s  %s" from to functional endpoints worst below path]
foreach pair [lsort [dict keys $crossings]] {
  lassign [split $pair ,] from to
  lassign [dict get $crossings $pair] slack start end endpoints below
  set functional [expr { [dict exists $hold_cut $pair] ? "hold cut" : "timed" }]
  puts [format "  %-8s %-8s %-9s %9d %+8.3f %6s  %s -> %s" $from $to $functional $endpoints $slack \
    [expr { $check eq "hold" ? $below : "-" }] $start $end]
}
foreach pair [lsort [dict keys $hold_cut]] {
  if { ![dict exists $crossings $pair] } {
    lassign [split $pair ,] from to
    puts [format "  %-8s %-8s %-9s %9d" $from $to "hold cut" 0]
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if { $check eq "setup" } {
  puts "RESULT information"
  exit 0
}
if { $misses } {
  puts [format "MISS %d endpoints below the hold target of %.3f ns" $misses $target]
  puts "RESULT fail"
  exit 1
}
puts [format "RESULT pass, every hold slack at or above %.3f ns" $target]
exit 0
