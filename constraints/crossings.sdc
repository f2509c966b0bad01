# ============================================================================
# crossings.sdc   Bounds on paths between unrelated clocks
# ============================================================================

# Every crossing ends in a two-stage synchronizer or in a word that a
# synchronized flag qualifies. Each is bounded by the period of the faster
# clock of its pair, with the clock trees left out, so that Gray pointers and
# qualified words settle within one cycle. Hold between unrelated clocks has
# no meaning and is cut.

set core_apb    [expr {min($::core_period, 20.0)}]
set core_sample [expr {min($::core_period, 25.0)}]

# ----------------------------------------------------------------------------
# Sample FIFO and front end, clk_smp and core
# ----------------------------------------------------------------------------

# Write pointer, FIFO words and the shadow thresholds into the core
set_max_delay -ignore_clock_latency $core_sample -from [get_clocks clk_smp] -to [get_clocks core]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks core]

# Read pointer, threshold load count and core_ready into the front end
set_max_delay -ignore_clock_latency $core_sample -from [get_clocks core] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks core] -to [get_clocks clk_smp]

# ----------------------------------------------------------------------------
# Registers, pclk and the sample domain
# ----------------------------------------------------------------------------

# Sample shadows and the commit handshake
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks pclk] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_smp]

# Sample counters into their snapshot and the commit acknowledge
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks clk_smp] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks pclk]

# ----------------------------------------------------------------------------
# Registers, pclk and core
# ----------------------------------------------------------------------------

# Core shadows, freeze, commit handshake and debug requests
set_max_delay -ignore_clock_latency $core_apb -from [get_clocks pclk] -to [get_clocks core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core]

# Core counters into their snapshot, debug answers and interrupt events
set_max_delay -ignore_clock_latency $core_apb -from [get_clocks core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks core] -to [get_clocks pclk]

# ----------------------------------------------------------------------------
# Clock switch, clk_lo
# ----------------------------------------------------------------------------

# MODE.LOW and the handshake request into the switch. The request rises
# three pclk cycles after the MODE change that it covers, and this bound
# keeps the change ahead of it by more than a clk_lo period.
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks pclk] -to [get_clocks clk_lo]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_lo]

# Handshake answer into STATUS and the switch-done interrupt
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks clk_lo] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_lo] -to [get_clocks pclk]

# Switch toggle into the front end
set_max_delay -ignore_clock_latency 25.0 -from [get_clocks clk_lo] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_lo] -to [get_clocks clk_smp]

# clk_lo side of the enable handshake into the clk_hi synchronizer
set_max_delay -ignore_clock_latency 7.8125 -from [get_clocks clk_lo] -to [get_clocks clk_hi]
set_false_path -hold -from [get_clocks clk_lo] -to [get_clocks clk_hi]

# Falling-edge copy of the clk_hi enable into the clk_lo synchronizer
set_max_delay -ignore_clock_latency 7.8125 -from [get_clocks clk_hi] -to [get_clocks clk_lo]
set_false_path -hold -from [get_clocks clk_hi] -to [get_clocks clk_lo]
