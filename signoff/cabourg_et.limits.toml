# ----------------------------------------------------------------------------
# cabourg_et.limits.toml   Sign-off limits from the specification
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 210000                  # ceiling at twice the planned 105,000 cells

[limits]
ir_drop_pct = 3                 # static drop on each supply rail

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "core"
modes          = ["full"]
period_ns      = 7.8125
uncertainty_ns = [0.05, 0.2344]

[[timing.clock]]
name           = "core"
modes          = ["low"]
period_ns      = 31.25
uncertainty_ns = [0.05, 0.9375]

[[timing.clock]]
name           = "clk_hi"
modes          = ["full", "low"]
period_ns      = 7.8125
uncertainty_ns = [0.05, 0.2344]

[[timing.clock]]
name           = "clk_lo"
modes          = ["full", "low"]
period_ns      = 31.25
uncertainty_ns = [0.05, 0.9375]

[[timing.clock]]
name           = "clk_smp"
modes          = ["full", "low"]
period_ns      = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name           = "pclk"
modes          = ["full", "low"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# Any other clock, such as a generated one, at least the fastest margin
[[timing.clock]]
name           = "*"
uncertainty_ns = [0.05, 0.2344]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Sample bus and IR gate, timed at the pin of the forwarded sample clock
[[timing.port]]
name      = "smp_*"
modes     = ["full", "low"]
input_ns  = [1.0, 11.0]
output_ns = [0.0, 11.0]
against   = "pin"

# Gaze port, 65% of the core period in each mode
[[timing.port]]
name       = "gz_*"
modes      = ["full", "low"]
input_pct  = [0.0, 65.0]
output_pct = [0.0, 65.0]

# APB
[[timing.port]]
name      = "apb_*"
modes     = ["full", "low"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Every port, and the rest in scan shift: half the period, drive and load
[[timing.port]]
name       = "*"
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "sg13g2_buf_4"
load_ff    = 20

# ----------------------------------------------------------------------------
# Throughput and latency
# ----------------------------------------------------------------------------

# Worst over every run that prints the figure
[[goal]]
figure = "bench_max_cycles_per_sample"
max    = 3.2

[[goal]]
figure = "bench_max_result_latency_cycles"
max    = 40000

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline that 62% starting utilization gives the frozen netlist and its
# 14 memories (6.31 mm2), with room for a few repair cells; under 7 mm2
[[goal]]
figure = "die_area_um2"
max    = 6400000
