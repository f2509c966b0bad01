# ============================================================================
# macros.tcl   Macro placement, halos, blockages and channel fences
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set layout [macro_stack]
set halo $::env(MACRO_HALO)
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

dict for {name place} [dict get $layout macros] {
  lassign $place x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

# Hard blockages over each macro and its halo, clipped to the core, keep
# standard cells off the macros and out of the gaps between them.
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set halo_dbu [dbu $halo]
  odb::dbBlockage_create $block \
    [expr { max([$box xMin] - $halo_dbu, [$core xMin]) }] \
    [expr { max([$box yMin] - $halo_dbu, [$core yMin]) }] \
    [expr { min([$box xMax] + $halo_dbu, [$core xMax]) }] \
    [expr { min([$box yMax] + $halo_dbu, [$core yMax]) }]
}

# ----------------------------------------------------------------------------
# Channel fences
# ----------------------------------------------------------------------------

# Each image's capture registers and datapath are fenced into the channel
# that its banks' pins face. Other cells stay out of the channels.
#
# The registers and banks are found by name. Their logic has no names of
# its own in the netlist, so a gate joins them when every load it drives is
# already a member, which takes in the cone that feeds only the fenced
# registers and banks. A gate other than a buffer or inverter also joins
# when every input comes from a member: the read select of the six banks
# then stands in the channel, and one word leaves it in place of six banks'
# read data. The banks themselves stay out of the group.
proc fed_by_members { inst members } {
  set inputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" || [$net isSpecial] } {
      continue
    }
    if { [llength [$net getBTerms]] } {
      return 0
    }
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] && ![dict exists $members [$driver getInst]] } {
        return 0
      }
    }
    incr inputs
  }
  return [expr { $inputs > 1 }]
}

proc fence_members { patterns } {
  set block [ord::get_db_block]
  set members [dict create]
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if { [string match $pattern [$inst getName]] } {
        dict set members $inst 1
        break
      }
    }
  }

  set frontier [dict keys $members]
  for { set level 0 } { $level < $::env(FENCE_CONE_DEPTH) && [llength $frontier] } { incr level } {
    set candidates [dict create]
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || [$net isSpecial] } {
          continue
        }
        foreach other [$net getITerms] {
          if { ([$iterm isInputSignal] && [$other isOutputSignal])
               || ([$iterm isOutputSignal] && [$other isInputSignal]) } {
            dict set candidates [$other getInst] 1
          }
        }
      }
    }
    set frontier {}
    foreach inst [dict keys $candidates] {
      if { [dict exists $members $inst] || [[$inst getMaster] isBlock]
           || [[$inst getMaster] isSequential] } {
        continue
      }
      set inside 1
      foreach iterm [$inst getITerms] {
        if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
          continue
        }
        set net [$iterm getNet]
        if { [llength [$net getBTerms]] } {
          set inside 0
        }
        foreach load [$net getITerms] {
          if { [$load isInputSignal] && ![dict exists $members [$load getInst]] } {
            set inside 0
          }
        }
      }
      if { !$inside } {
        set inside [fed_by_members $inst $members]
      }
      if { $inside } {
        dict set members $inst 1
        lappend frontier $inst
      }
    }
  }
  return [lmap inst [dict keys $members] {
    if { [[$inst getMaster] isBlock] } { continue }
    set inst
  }]
}

foreach image { a b } {
  set patterns $::env(IMAGE_[string toupper $image]_CELLS)
  set members [fence_members $patterns]
  if { [llength $members] == 0 } {
    error "no cell matches the image $image datapath patterns: $patterns"
  }

  set region [odb::dbRegion_create $block channel_$image]
  $region setRegionType EXCLUSIVE
  foreach box [dict get $layout channels $image] {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  set group [odb::dbGroup_create $region image_$image]
  foreach inst $members {
    $group addInst $inst
  }
  puts "Channel $image fences [llength $members] cells"
}
