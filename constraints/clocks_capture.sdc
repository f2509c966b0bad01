# ============================================================================
# clocks_capture.sdc   Scan clock and case analysis of scan capture
# ============================================================================

# ----------------------------------------------------------------------------
# Scan clock
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 1.2  [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# clk_core carries the core clock tree, which scan_clk drives in test mode.
# A generated clock on the port keeps it a clock rather than an output
# without a delay.
create_generated_clock -name clk_core -combinational \
    -source [get_ports scan_clk] -master_clock scan_clk \
    [get_ports clk_core]

set_clock_uncertainty -setup 0.2344 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05   [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# Test mode: every test mux passes scan_clk, so the core, sample and APB
# domains and the clock switch share one clock, and the paths between them
# are timed like any other.
set_case_analysis 1 [get_ports test_mode]

# Capture: every scan flop takes its functional input and every clock gate
# follows its enable.
set_case_analysis 0 [get_ports scan_en]

# The resets are held released, as in shift, so a capture pattern that
# pulses them is not timed here. Timed from the tester like the other
# inputs, a reset that moves half a cycle after the edge would leave the
# falling-edge flops of scan_clk no time.
set_case_analysis 1 [get_ports {rst_n presetn}]
