# ============================================================================
# clocks_shift.sdc   Scan clock and case analysis of mode shift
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

# Test mode: every test mux passes scan_clk and the reset synchronizers pass
# the raw resets.
set_case_analysis 1 [get_ports test_mode]

# Shift: every scan flop takes its chain input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Shift keeps both resets released, or every chain would clear. Some flops
# take the falling edge of scan_clk, which leaves a reset that moves half a
# cycle after the tester's edge no time at all.
set_case_analysis 1 [get_ports {rst_n presetn}]
