# ============================================================================
# synth.tcl   Synthesis script for cabourg_et
# ============================================================================
#
# Run from the repository root as
#   gatesyn tools/synth.tcl NAME=VALUE ...
# with the names below. tools/synth.mk passes them.

array set setting {
  rtl_list   ""
  out_dir    build/synth
  fit_lanes  2
  threads    4
  hierarchy  0
  stages     ""
}
foreach word $argv {
  set at [string first = $word]
  if {$at < 1 || ![info exists setting([string range $word 0 $at-1])]} {
    error "synth.tcl: unknown setting '$word'"
  }
  set setting([string range $word 0 $at-1]) [string range $word $at+1 end]
}
if {$setting(rtl_list) eq ""} { error "synth.tcl: rtl_list is not given" }

set_thread_count $setting(threads)
file mkdir $setting(out_dir)

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------

set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner  slow_1p08V_125C
set macros  {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
}

# The first file sets the units, so the cells go ahead of the macros.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
flow_source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Scan flops are swapped in after the floorplan and delay cells belong to hold
# repair. The plain latch gate has no test input, so it is used only where the
# clock switch instantiates it.
set_dont_use -quiet {
  sg13g2_IOPad*
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_sdf*
  sg13g2_dlygate*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set sources {}
set list [open $setting(rtl_list)]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $list

read_rtl -top cabourg_et -parameter FIT_LANES=$setting(fit_lanes) {*}$sources

# Units stay apart only for the per-unit count, never in the delivered netlist.
if {$setting(hierarchy)} {
  set_keep_hierarchy {
    clock_ctrl smp_frontend smp_fifo binner image_proc fitter gaze_tx apb_regs
  }
}

# ----------------------------------------------------------------------------
# Registers and clock gates
# ----------------------------------------------------------------------------

# Registers keep their names, their polarity and their constant or equal
# twins, so that the netlist can be compared register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

set_reset_inputs {rst_n presetn}

# Enables of four bits or more become scan-enabled gates. At most five
# flip-flops hang on one gate, which keeps the clock-pin slew without a buffer.
# The gate's test input is tied low here and joined to scan_en with the scan chains.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 5

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff constraints/flow.sdc

if {$setting(stages) ne ""} {
  synthesize -effort medium -stages $setting(stages)
  write_hints $setting(stages)
} else {
  synthesize -effort medium
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set out $setting(out_dir)
report_results                    > $out/results.txt
report_cell_usage                 > $out/cells.txt
report_estimate -path_count 4     > $out/estimate.txt
report_checks -path_count 40 -format end  > $out/endpoints.txt
report_checks -path_count 10      > $out/paths.txt
report_check_types                > $out/electrical.txt

if {!$setting(hierarchy)} {
  write_register_record $out/registers.tsv
  write_netlist $out/cabourg_et.v
}
