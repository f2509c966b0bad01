# ============================================================================
# flow.sdc   Constraints for synthesis, placement and routing
# ============================================================================

# Mode full with test_mode and scan_en left free, so that the scan paths are
# timed and repaired beside the functional ones. Sign-off holds both by case
# analysis in each of its modes. Once the clock tree is built, the flow sets
# ::clock_tree_built to 1 and reads this file again, so that the port budgets
# count from the mean clock arrival.

set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

set ::core_period 7.8125

# The core clock starts at the OR of the two gated clocks. As a combinational
# copy of clk_hi its latency follows the gate's clock pin, not the register
# that drives the gate's enable.
create_generated_clock -name core -combinational \
    -source [get_ports clk_hi] -master_clock clk_hi \
    [get_pins u_clock_ctrl.u_switch.u_or.u_cell/X]

set_clock_uncertainty -setup 0.2344 [get_clocks core]
set_clock_uncertainty -hold  0.05   [get_clocks core]

# clk_core carries the core clock to the gaze receiver. A generated clock on
# the port keeps it a clock rather than an output without a delay.
create_generated_clock -name clk_core -combinational \
    -source [get_pins u_clock_ctrl.u_switch.u_or.u_cell/X] -master_clock core \
    [get_ports clk_core]

set_clock_uncertainty -setup 0.2344 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05   [get_clocks clk_core]

# Outside a switch the clk_lo gate is closed in full, so only clk_hi reaches
# the core clock. The switch itself is covered by simulation.
set_case_analysis 0 [get_pins u_clock_ctrl.u_switch.u_lo_gate.u_cell/GATE]

# ----------------------------------------------------------------------------
# Scan clock
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 1.2  [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# scan_clk meets the functional clocks only behind the test muxes, which pass
# one or the other, never both.
set_clock_groups -logically_exclusive \
    -group [get_clocks scan_clk] \
    -group [get_clocks {clk_hi clk_lo core clk_core clk_smp pclk}]

# ----------------------------------------------------------------------------
# Functional ports and crossings
# ----------------------------------------------------------------------------

source $constraints/common.sdc
source $constraints/ports.sdc
source $constraints/crossings.sdc

# ----------------------------------------------------------------------------
# Test and reset ports
# ----------------------------------------------------------------------------

set scan_outside [at_mean_arrival scan_clk]
set test_inputs  [get_ports {scan_en scan_in[*]}]

set_input_delay  {*}$scan_outside -max 20.0 $test_inputs
set_input_delay  {*}$scan_outside -min  0.0 $test_inputs
set_output_delay {*}$scan_outside -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min  0.0 [get_ports {scan_out[*]}]

# test_mode is static. It changes only while every clock is stopped, so no
# path from it is timed.
set_false_path -from [get_ports test_mode]

# With test_mode free the reset synchronizers also pass the raw resets to
# every flip-flop, which only capture tests use. The resets keep the bound of
# modes full and low on the synchronizers alone, where they arrive
# asynchronously and removal has no meaning.
set reset_synchronizers [get_pins {u_clock_ctrl.*reset.stage*/RESET_B}]

set_max_delay -ignore_clock_latency 4.0 -from [get_ports {rst_n presetn}] -to $reset_synchronizers
set_false_path -hold -from [get_ports {rst_n presetn}]
