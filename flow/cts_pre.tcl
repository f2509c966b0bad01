# ============================================================================
# cts_pre.tcl   Clock sources, gate drivers and the core trunk
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]

# The spare islands' gates are dont_touch, which forbids moving their
# clock pins to the new taps and tree buffers, so it is lifted until the
# trees are built (cts_post.tcl).
set ::spare_gates {}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && [string match sg13g2_slgcp* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 0
    lappend ::spare_gates $inst
  }
}

# ----------------------------------------------------------------------------
# Clock sources
# ----------------------------------------------------------------------------

# The clock muxes and the switch's OR keep their size through the tree
# steps and repair. In the tree step they were once taken down to the
# smallest mux, which made every core register 0.07 ns later in LOW (run
# r27).
foreach inst [$block getInsts] {
  if { [regexp {^u_clock_ctrl\.(u_\w+_mux|u_switch\.u_or)\.u_cell$} [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}

# The placer pulls the clock muxes and the switch towards the middle of
# their loads, up to a millimetre from the clock pins, and every sink then
# pays for that wire. They are put back in rows beside their pins.
proc pin_location { name } {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc gather { patterns x y width } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set x [expr { max($x - $width / 2, [um [$core xMin]]) }]
  set y [expr { min(max($y, [um [$core yMin]]), [um [$core yMax]] - $row_height) }]
  set left $x
  set found [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        if { [$inst getPlacementStatus] ne "FIRM" } {
          dict lappend found $pattern [list $name $inst]
        }
        break
      }
    }
  }
  set moved 0
  foreach pattern $patterns {
    if { ![dict exists $found $pattern] } {
      continue
    }
    foreach pair [lsort -index 0 [dict get $found $pattern]] {
      set inst [lindex $pair 1]
      set cell_width [um [[$inst getMaster] getWidth]]
      if { $x + $cell_width > $left + $width } {
        set x $left
        set y [expr { $y + $row_height }]
      }
      $inst setLocation [dbu $x] [dbu $y]
      $inst setPlacementStatus PLACED
      set x [expr { $x + $cell_width }]
      incr moved
    }
  }
  return $moved
}

# Clock control beside its pins
lassign [pin_location clk_hi] core_x core_y
lassign [pin_location pclk] apb_x apb_y
lassign [pin_location clk_smp] smp_x smp_y

set moved [gather {
  u_clock_ctrl.u_hi_mux.u_cell
  u_clock_ctrl.u_lo_mux.u_cell
  u_clock_ctrl.u_switch.u_hi_gate.u_cell
  u_clock_ctrl.u_switch.u_lo_gate.u_cell
  u_clock_ctrl.u_switch.u_or.u_cell
  u_clock_ctrl.u_core_mux.u_cell
  u_clock_ctrl.u_switch.*
} $core_x $core_y 40]
incr moved [gather { u_clock_ctrl.u_apb_mux.u_cell } $apb_x $apb_y 10]
incr moved [gather { u_clock_ctrl.u_smp_mux.u_cell } $smp_x $smp_y 10]
puts "Clock sources: $moved cells placed beside the clock pins"

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Placed clock cells
set ::clock_cells {}
proc clock_cell { name master x y input } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  # A net may not share its cell's name: the written netlist would declare
  # both, which netlist readers refuse.
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend ::clock_cells $inst
  return $output
}

proc centre { iterms } {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2 }]
    set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2 }]
  }
  set count [llength $iterms]
  return [list [um [expr { $sum_x / $count }]] [um [expr { $sum_y / $count }]]]
}

proc move_sinks { iterms net } {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Width plus height of the box of {item x y} entries, and the index of its
# longer side in an entry
proc box_span { items } {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set wide [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set high [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  return [list [expr { $wide + $high }] [expr { $wide >= $high ? 1 : 2 }]]
}

# The entries cut in two at the middle along that side
proc cut_longer { items side } {
  set ordered [lsort -real -index $side $items]
  set middle [expr { [llength $ordered] / 2 }]
  return [list [lrange $ordered 0 [expr { $middle - 1 }]] [lrange $ordered $middle end]]
}

# Sinks halved along the longer side of their box until at most eight
# remain in a group, with width and height adding up to at most the span
proc halves { items { span 1e9 } } {
  if { [llength $items] <= 1 } {
    return [list $items]
  }
  lassign [box_span $items] extent side
  if { [llength $items] <= 8 && $extent <= $span } {
    return [list $items]
  }
  lassign [cut_longer $items $side] first second
  return [concat [halves $first $span] [halves $second $span]]
}

# Trees inside a channel fence are built here, because the builder keeps
# its cells out of fences and left them up to a millimetre away. The sinks
# are halved into leaves within the leaf span, each leaf gets a buffer at
# its middle, and the buffers are cut into runs of at most eight by position
# along the channel until eight or fewer remain on the driving net.
proc channel_tree { name net } {
  set level 0
  while { 1 } {
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend sinks $iterm
      }
    }
    if { [llength $sinks] <= 8 } {
      return
    }
    if { $level == 0 } {
      set items [lmap iterm $sinks { concat [list $iterm] [centre [list $iterm]] }]
      set runs [lmap group [halves $items $::env(CLOCK_LEAF_SPAN)] { lmap item $group { lindex $item 0 } }]
    } else {
      set ordered [lmap pair [lsort -real -index 0 [lmap iterm $sinks {
        list [lindex [centre [list $iterm]] 0] $iterm
      }]] { lindex $pair 1 }]
      set count [expr { ([llength $ordered] + 7) / 8 }]
      set size [expr { ([llength $ordered] + $count - 1) / $count }]
      set runs {}
      for { set run 0 } { $run < $count } { incr run } {
        lappend runs [lrange $ordered [expr { $run * $size }] [expr { ($run + 1) * $size - 1 }]]
      }
    }
    set master [expr { $level == 0 ? "sg13g2_buf_8" : "sg13g2_buf_16" }]
    set run 0
    foreach members $runs {
      lassign [centre $members] x y
      move_sinks $members [clock_cell ${name}_${level}_$run $master $x $y $net]
      incr run
    }
    incr level
  }
}

# A gate whose registers lie in groups far apart is copied once for each
# group, so that every copy sits among its own registers and takes the
# clock from the tap of its region. One gate over groups a millimetre apart
# ended the latest branch of the core tree (run r27). The registers are
# halved along the longer side of their box until each group spans at most
# CLOCK_GATE_SPAN um or holds fewer than 32.
proc gate_groups { items span } {
  if { [llength $items] < 32 } {
    return [list $items]
  }
  lassign [box_span $items] extent side
  if { $extent <= $span } {
    return [list $items]
  }
  lassign [cut_longer $items $side] first second
  return [concat [gate_groups $first $span] [gate_groups $second $span]]
}

set ::gate_copies [dict create]
set copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match sg13g2_slgcp* [$master getName]] || [$inst isFixed] || [$inst getGroup] ne "NULL" } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set items {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load [$iterm getInst]
    if { [[$load getMaster] isBlock] || [$load findITerm GCLK] ne "NULL" } {
      set items {}
      break
    }
    lappend items [concat [list $iterm] [centre [list $iterm]]]
  }
  set groups [gate_groups $items $::env(CLOCK_GATE_SPAN)]
  if { [llength $groups] < 2 } {
    continue
  }
  dict set ::gate_copies [$inst getName] 1
  set number 0
  foreach group [lrange $groups 1 end] {
    incr number
    set name [$inst getName]_$number
    set copy [odb::dbInst_create $block $master $name]
    foreach pin { CLK GATE SCE } {
      set input [[$inst findITerm $pin] getNet]
      if { $input ne "NULL" } {
        [$copy findITerm $pin] connect $input
      }
    }
    set output [odb::dbNet_create $block ${name}_gclk]
    $output setSigType CLOCK
    [$copy findITerm GCLK] connect $output
    move_sinks [lmap item $group { lindex $item 0 }] $output
    dict set ::gate_copies $name 1
    incr copies
  }
}
puts "Clock gates over far groups: [expr { [dict size $::gate_copies] - $copies }] gates, $copies copies added"

# A gate goes to the middle of the registers that it clocks. The gate comes
# in one weak size, so one with five to eight loads drives a buffer of four
# beside it, which drives them all. Gates inside a channel fence drive a
# larger buffer with a tree built here. The builder grows the trees of the
# others straight from the gate, whose first buffer it puts beside it: a
# driver of our own there was one more stage on every gated branch.
set gate_nets {}
set deep_gates [dict create]
set gate_count 0
set driven_count 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_slgcp* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  lassign [centre $loads] x y
  $net setSigType CLOCK
  # The spare islands' gates are fixed beside their two flip-flops.
  if { [$inst isFixed] } {
    continue
  }
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  incr gate_count
  set count [llength $loads]
  if { $count <= 4 } {
    continue
  }
  incr driven_count
  if { $count <= 8 } {
    move_sinks $loads [clock_cell clkgate_drive_$gate_count sg13g2_buf_4 [expr { $x + 4 }] $y $net]
    continue
  }
  if { [$inst getGroup] ne "NULL" } {
    set master [expr { $count > 64 ? "sg13g2_buf_16" : "sg13g2_buf_8" }]
    set driven [clock_cell clkgate_drive_$gate_count $master [expr { $x + 8 }] $y $net]
    move_sinks $loads $driven
    channel_tree clkgate_leaf_$gate_count $driven
  } else {
    lappend gate_nets [$net getName]
    dict set deep_gates [$inst getName] 1
  }
}
puts "Clock gates: $gate_count gates moved to their registers, $driven_count with a driver"

# ----------------------------------------------------------------------------
# Core trunk
# ----------------------------------------------------------------------------

# Placed buffers carry the core clock from the core mux up the corridor to
# a hub in each channel and on to a station at each bank column. Every sink
# of the old root net moves to a tap. cts_post.tcl grows the trees of the
# south band and corridor taps, and the trees of the channel taps are built
# here. The unit gates, the memory clock pins with their capture gates, and
# clk_core get taps of their own, so that cts_post.tcl can delay each branch
# to meet the others. The unit gates keep only their own registers, and a
# unit gate copied for far groups joins the gate tap of its region instead.
#
# Every other clock gate is a sink of the tap of its region. A gate with a
# tree of its own ends the deepest branches of the core (the gate and its
# tree took about 1 ns in run r20), so those gates get taps of their own:
# one in the corridor, and in the south band one west and one east of the
# core mux, each at the middle of its gates and straight on the root
# buffer. A single south band tap beside the root drove its buffers over up
# to 1.7 mm of wire. The register taps are then delayed to meet them.
proc trunk_cell { name master x y input } {
  set output [clock_cell clktrunk_$name $master $x $y $input]
  dict set ::clock_trunk $name [list [lindex $::clock_cells end] $output]
  return $output
}

set ::clock_trunk [dict create]
set root [[[$block findInst u_clock_ctrl.u_core_mux.u_cell] findITerm X] getNet]
$root setSigType CLOCK

# Stack geometry, from the placed memories
set banks [dict create]
set south_top [um [[$block getCoreArea] yMax]]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set south_top [expr { min($south_top, [um [$box yMin]]) }]
  if { [regexp {u_image_([ab])\.u_bank([0-5])\.} [$inst getName] -> image bank] } {
    dict set banks $image$bank [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
if { [dict size $banks] != 12 } {
  error "expected 12 image banks, found [dict size $banks]"
}
set corridor_left [lindex [dict get $banks a0] 2]
set corridor_right [lindex [dict get $banks a1] 0]
set corridor_x [expr { ($corridor_left + $corridor_right) / 2 }]
set channel_y [dict create]
foreach image { a b } {
  set bottom [lindex [dict get $banks ${image}3] 3]
  set top [lindex [dict get $banks ${image}0] 1]
  dict set channel_y $image [list $bottom $top [expr { ($bottom + $top) / 2 }]]
}
set bank_x [dict create]
foreach column { 0 1 2 } {
  lassign [dict get $banks a$column] left - right
  dict set bank_x $column [expr { ($left + $right) / 2 }]
}
set column_split [expr { ([lindex [dict get $banks a1] 2] + [lindex [dict get $banks a2] 0]) / 2 }]

# Core mux
lassign [[$block findInst u_clock_ctrl.u_core_mux.u_cell] getLocation] root_x root_y
set root_x [um $root_x]
set root_y [um $root_y]

# Sinks of the old root net, by the tap that will take them
set groups [dict create]
foreach iterm [$root getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set x [um $x]
  set y [um $y]
  set station ""
  if { [regexp {u_image_([ab])\.u_bank([0-5])\.} $name -> image bank] } {
    set station $image[expr { $bank % 3 }]
  }
  regexp {u_(edge_list|line_buf)\.} $name -> station
  if { $station ne "" && [string match sg13g2_slgcp* $master] } {
    dict lappend groups gate_$station $iterm
  } elseif { $station ne "" && [[$inst getMaster] isBlock] } {
    dict lappend groups memory_$station $iterm
  } elseif { [regexp {^u_(\w+)\.u_unit_gate\.} $name -> unit] && ![dict exists $::gate_copies $name] } {
    dict lappend groups unit_$unit $iterm
  } elseif { $name eq "u_gaze_tx.u_clk_core.u_cell" } {
    dict lappend groups clk_core $iterm
  } else {
    # The corridor runs past the channels, outside their fences.
    set region south
    if { $y > $south_top && $x >= $corridor_left && $x <= $corridor_right } {
      set region corridor
    } else {
      foreach image { a b } {
        lassign [dict get $channel_y $image] bottom top
        if { $y >= $bottom - 10 && $y <= $top + 10 } {
          set column [expr { $x < $corridor_x ? 0 : ($x < $column_split ? 1 : 2) }]
          set region channel_$image$column
        }
      }
    }
    # The island gates spread over the whole south band. On the south tap
    # they made a tree 1 ns longer than its registers need, which every
    # other branch was then delayed to meet, so they join the gate taps,
    # whose trees span the band already.
    set spare [string match spare_* $name]
    if { $region eq "south" && ([dict exists $deep_gates $name] || $spare) } {
      set region gates_[expr { $x < $root_x ? "west" : "east" }]
    } elseif { $region eq "corridor" && ([dict exists $deep_gates $name] || $spare) } {
      set region gates_corridor
    }
    dict lappend groups $region $iterm
  }
}

# The root buffer beside the core mux drives only the spine, the two taps
# of the south band's gates and the branch buffer of the other south band
# taps.
set base [trunk_cell root sg13g2_buf_16 [expr { $root_x + 6 }] $root_y $root]
set branch [trunk_cell branch sg13g2_buf_16 [expr { $root_x + 12 }] $root_y $base]
set spine_low [trunk_cell spine_low sg13g2_buf_16 $corridor_x [expr { $south_top / 2 }] $base]
set spine_high [trunk_cell spine_high sg13g2_buf_16 $corridor_x \
  [expr { [lindex [dict get $channel_y b] 0] - 200 }] $spine_low]
foreach image { a b } {
  set hub($image) [trunk_cell hub_$image sg13g2_buf_16 $corridor_x \
    [lindex [dict get $channel_y $image] 2] $spine_high]
}

# Taps
set build_nets {}
dict for { group iterms } $groups {
  lassign [centre $iterms] x y
  if { [regexp {^(gate|memory)_[ab][0-2]$} $group] } {
    continue
  }
  switch -glob $group {
    south          { set parent $branch ; set x [expr { $root_x + 18 }] ; set y $root_y }
    gates_west - gates_east { set parent $base }
    corridor       { set parent $spine_high ; set x $corridor_x }
    gates_corridor { set parent $spine_high ; set x [expr { $corridor_x + 12 }] }
    channel_*      { set image [string index $group end-1]
                     set parent $hub($image)
                     set x [expr { [dict get $bank_x [string index $group end]] + 24 }]
                     set y [lindex [dict get $channel_y $image] 2] }
    memory_edge_list - memory_line_buf { continue }
    default        { set parent $branch }
  }
  set net [trunk_cell $group sg13g2_buf_16 $x $y $parent]
  move_sinks $iterms $net
  if { [regexp {^(south|corridor|gates_\w+)$} $group] } {
    lappend build_nets [$net getName]
  } elseif { [string match channel_* $group] } {
    channel_tree clkchannel_$group $net
  }
}

# The gate tap of a station drives both rows' capture gates and feeds the
# tap of the two memory clock pins.
foreach image { a b } {
  foreach column { 0 1 2 } {
    set station $image$column
    set x [dict get $bank_x $column]
    set y [lindex [dict get $channel_y $image] 2]
    set gate_net [trunk_cell gate_$station sg13g2_buf_8 $x $y $hub($image)]
    move_sinks [dict get $groups gate_$station] $gate_net
    set memory_net [trunk_cell memory_$station sg13g2_buf_8 [expr { $x - 12 }] $y $gate_net]
    move_sinks [dict get $groups memory_$station] $memory_net
  }
}
# A memory behind a unit gate is a sink of that gate's tree instead.
foreach station { edge_list line_buf } {
  if { ![dict exists $groups memory_$station] || ![dict exists $::clock_trunk gate_$station] } {
    continue
  }
  lassign [centre [dict get $groups memory_$station]] x y
  set memory_net [trunk_cell memory_$station sg13g2_buf_8 $x [expr { $y - 12 }] \
    [lindex [dict get $::clock_trunk gate_$station] 1]]
  move_sinks [dict get $groups memory_$station] $memory_net
}

# ----------------------------------------------------------------------------
# Switch registers
# ----------------------------------------------------------------------------

# Each source gate takes its clock straight from its test mux. The switch
# registers on the same clock get buffers of their own, which also keep
# them after the gate for the gate's hold check. A buffer takes six loads,
# because the stock step then copies the inverters of the falling-edge
# registers out to their loads.
foreach side { hi lo } {
  set net [[[$block findInst u_clock_ctrl.u_${side}_mux.u_cell] findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getInst] getName] ne "u_clock_ctrl.u_switch.u_${side}_gate.u_cell" } {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  lassign [[$block findInst u_clock_ctrl.u_${side}_mux.u_cell] getLocation] x y
  for { set first 0 } { $first < [llength $loads] } { incr first 6 } {
    set buffer [insert_buffer -load_pins [lrange $loads $first [expr { $first + 5 }]] \
      -buffer_cell sg13g2_buf_4 -location [list [um $x] [expr { [um $y] + 4 }]] \
      -buffer_name clkswitch_$side -net_name clkswitch_${side}_net]
    lappend ::clock_cells [$block findInst [get_full_name $buffer]]
  }
}

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------

# Clock cells in a channel join its fence. Once legal they are fixed, so
# that later legalizations and the fence script leave them in place.
foreach inst $::clock_cells {
  set group [fence_group_at $inst]
  if { $group ne "NULL" } {
    $group addInst $inst
  }
}
detailed_placement
foreach inst $::clock_cells {
  $inst setPlacementStatus FIRM
}

# A gate follows a driver that legalization moved away from it. Where the
# channel fence was full, a driver went 200 um away (trial of release 2.2),
# and the gate's output wire to it took 0.35 ns at the slow corner. The
# gate's input comes from a tap buffer that drives it alone.
set followed 0
foreach inst $::clock_cells {
  if { ![string match clkgate_drive_* [$inst getName]] } {
    continue
  }
  set gate [[driver_of [[$inst findITerm A] getNet]] getInst]
  lassign [$inst getLocation] drive_x drive_y
  lassign [$gate getLocation] gate_x gate_y
  if { abs($drive_x - $gate_x) + abs($drive_y - $gate_y) > [dbu 20] } {
    $gate setLocation [expr { $drive_x - [[$gate getMaster] getWidth] }] $drive_y
    incr followed
  }
}
if { $followed } {
  detailed_placement
}
puts "Clock gates moved beside their drivers: $followed"

# ----------------------------------------------------------------------------
# Wiring rule and tree builder
# ----------------------------------------------------------------------------

# Trunk nets at twice the width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
assign_ndr -ndr clock_trunk -net [$root getName]
foreach name { root branch spine_low spine_high hub_a hub_b } {
  assign_ndr -ndr clock_trunk -net [[lindex [dict get $::clock_trunk $name] 1] getName]
}

# cts_post.tcl builds the trees of the core taps, the gates and the sample
# and APB clocks, then that of scan_clk, and leaves the trunk as it stands.
# The stock step balanced the sample clock's gates by chains of up to 40
# buffers, and built before the trees below it a chain of 6 ns on scan_clk,
# so it gets only the net of clk_lo, whose one sink needs no tree.
set ::clock_tree_args [list -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE)]
set ::env(CTS_ARGS) [list -clk_nets [list [[[$block findBTerm clk_lo] getNet] getName]] {*}$::clock_tree_args]
set ::scan_clock_net [[[$block findBTerm scan_clk] getNet] getName]
foreach mux { u_smp_mux u_apb_mux } {
  set net [[[$block findInst u_clock_ctrl.$mux.u_cell] findITerm X] getNet]
  $net setSigType CLOCK
  lappend build_nets [$net getName]
}
lappend build_nets {*}$gate_nets
set ::clock_build_nets $build_nets
puts "Core trunk: [dict size $::clock_trunk] trunk cells, [llength $build_nets] nets for the builder"
