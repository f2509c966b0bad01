# ============================================================================
# patch.tcl   ECO step 1, spare cells connected on the start database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb eco_0_start.sdc
source $::env(ECO_HOME)/common.tcl

set block [ord::get_db_block]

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
    mark_touched $net
    lappend ::new_nets $name
  }
  return $net
}

# Spare cells and their tie nets are dont_touch. The mark is lifted for
# the move of one pin and put back, so that no later step changes them.
proc eco_connect { name pin net_name } {
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "ECO patch: no pin $name/$pin"
  }
  set net [get_net $net_name]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $net $old] {
    if { $object ne "NULL" && [$object isDoNotTouch] } {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if { $old ne "NULL" } {
    $iterm disconnect
    mark_touched $old
  }
  $iterm connect $net
  mark_touched $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  incr ::moved_pins
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

set ::new_nets {}
set ::moved_pins 0
set cells_before [llength [$block getInsts]]
source $::env(ECO_PATCH)
if { [llength [$block getInsts]] != $cells_before } {
  error "ECO patch: the cell count changed"
}

set record [open $::env(ECO_RECORD)/patch.txt w]
puts $record "pins_moved $::moved_pins"
puts $record "nets_created [llength $::new_nets]"
puts $record "nets_touched [llength [touched_nets]]"
foreach name $::new_nets {
  puts $record "created $name"
}
close $record
puts "ECO patch: $::moved_pins pins moved, [llength $::new_nets] nets created, [llength [touched_nets]] nets touched"

write_eco_db eco_1_patch
