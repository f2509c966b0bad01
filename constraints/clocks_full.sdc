# ============================================================================
# clocks_full.sdc   Core clock and case analysis of mode full
# ============================================================================

set ::core_period 7.8125

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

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

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# Functional operation: every test mux passes its functional clock.
set_case_analysis 0 [get_ports test_mode]

# Functional operation: scan flops and clock gates take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# Outside a switch the clk_lo gate is closed in full, so only clk_hi reaches
# the core clock. The switch itself is covered by simulation.
set_case_analysis 0 [get_pins u_clock_ctrl.u_switch.u_lo_gate.u_cell/GATE]
