# ============================================================================
# clocks.sdc   Source clocks of the functional modes
# ============================================================================

# ----------------------------------------------------------------------------
# Oscillators
# ----------------------------------------------------------------------------

create_clock -name clk_hi  -period  7.8125 [get_ports clk_hi]
create_clock -name clk_lo  -period 31.25   [get_ports clk_lo]

set_clock_uncertainty -setup 0.2344 [get_clocks clk_hi]
set_clock_uncertainty -setup 0.9375 [get_clocks clk_lo]

# ----------------------------------------------------------------------------
# Sample and APB clocks
# ----------------------------------------------------------------------------

create_clock -name clk_smp -period 25.0    [get_ports clk_smp]
create_clock -name pclk    -period 20.0    [get_ports pclk]

set_clock_uncertainty -setup 0.75   [get_clocks clk_smp]
set_clock_uncertainty -setup 0.6    [get_clocks pclk]

# ----------------------------------------------------------------------------
# Hold margin
# ----------------------------------------------------------------------------

set_clock_uncertainty -hold  0.05   [get_clocks {clk_hi clk_lo clk_smp pclk}]
