# ============================================================================
# patch.tcl   ECO step 1, logic patch on the start database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb eco_0_start.sdc
source $::env(ECO_HOME)/common.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Patch commands
# ----------------------------------------------------------------------------

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    error "ECO patch: no instance $name"
  }
  return $inst
}

proc get_net { name } {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    mark_new $net
    mark_touched $net
  }
  return $net
}

proc new_cell { name master_name } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    error "ECO patch: no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if { $inst eq "NULL" } {
    error "ECO patch: $name exists already"
  }
  mark_new $inst
  return $inst
}

# Every pin that leaves a net marks the net, so that the sweep and the
# router find it.
proc rewire { iterm net } {
  set old [$iterm getNet]
  if { $old eq $net } {
    return
  }
  if { $old ne "NULL" } {
    $iterm disconnect
    mark_touched $old
    lappend ::left_nets $old
  }
  $iterm connect $net
  mark_touched $net
}

proc eco_register { name master_name } {
  set inst [new_cell $name $master_name]
  [$inst findITerm SCE] connect $::scan_enable
  lappend ::new_registers $inst
}

proc eco_cell { name master_name } {
  new_cell $name $master_name
}

proc eco_drive { name pin net_name } {
  rewire [[find_inst $name] findITerm $pin] [get_net $net_name]
}

proc eco_connect { name pin net_name } {
  rewire [[find_inst $name] findITerm $pin] [get_net $net_name]
}

# An output port keeps its buffer, whose input moves to the new net.
proc eco_port { port net_name } {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [get_net $net_name]
  set driver [driver_of [$bterm getNet]]
  if { $driver ne "NULL" && [regexp {_buf_} [[[$driver getInst] getMaster] getName]] } {
    rewire [[$driver getInst] findITerm A] $net
  } else {
    mark_touched [$bterm getNet]
    lappend ::left_nets [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    mark_touched $net
  }
}

# Clock pins are joined once the registers are placed.
proc eco_clock { name pin siblings } {
  set inst [find_inst $name]
  odb::dbStringProperty_create $inst eco_clock_siblings [join $siblings "\n"]
}

# A removed register leaves its chain: the scan path closes over it.
proc eco_remove { name } {
  set inst [find_inst $name]
  set scan_in [$inst findITerm SCD]
  set source [expr { $scan_in eq "NULL" ? "NULL" : [$scan_in getNet] }]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    if { [$iterm isOutputSignal] && $source ne "NULL" } {
      foreach load [$net getITerms] {
        set pin [[$load getMTerm] getName]
        set cell [[$load getInst] getName]
        if { $pin eq "SCD" || [string match scan_lockup_* $cell] || [string match scan_out_buffer_* $cell] } {
          rewire $load $source
        }
      }
    }
    mark_touched $net
    lappend ::left_nets $net
  }
  lappend ::removed [$inst getName]
  odb::dbInst_destroy $inst
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

set ::left_nets {}
set ::new_registers {}
set ::removed {}
source $::env(ECO_PATCH)

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

# Logic left without loads goes, back through its inputs. Registers, memories
# and cells kept from removal stay.
set swept {}
set pending {}
foreach net $::left_nets {
  lappend pending [$net getName]
}
while { [llength $pending] } {
  set net [$block findNet [lindex $pending end]]
  set pending [lrange $pending 0 end-1]
  if { $net eq "NULL" || [llength [$net getBTerms]] } {
    continue
  }
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if { $loads } {
    continue
  }
  if { $driver ne "NULL" } {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master isSequential] || [$master isBlock] || [$inst isDoNotTouch] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if { [$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial] } {
        lappend pending [$input getName]
        mark_touched $input
      }
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set record [open $::env(ECO_RECORD)/patch.txt w]
puts $record "cells_swept [llength $swept]"
puts $record "registers_removed [llength $::removed]"
foreach name $swept {
  puts $record "swept $name"
}
foreach name $::removed {
  puts $record "removed $name"
}
close $record
puts "ECO patch: [llength [new_cells]] cells added, [llength $swept] swept, [llength $::removed] registers removed"

write_eco_db eco_1_patch
