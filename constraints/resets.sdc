# ============================================================================
# resets.sdc   Resets and scan ports of modes full and low
# ============================================================================

# ----------------------------------------------------------------------------
# Resets, south
# ----------------------------------------------------------------------------

# rst_n and presetn are asserted asynchronously and reach only the reset
# synchronizers here. The bound keeps their nets short. Removal against any
# one clock has no meaning, so hold is cut.
set_max_delay -ignore_clock_latency 4.0 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ----------------------------------------------------------------------------
# Scan ports, south
# ----------------------------------------------------------------------------

set scan_bound [expr {0.5 * 40.0}]

# scan_en is held low, so no flip-flop takes its chain input and scan_in is
# never captured. The scan ports are bounded like asynchronous ports, to the
# half scan period that shift leaves inside the block, and hold is cut.
set_max_delay -ignore_clock_latency $scan_bound -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

# scan_out carries the last flip-flop of each chain, which only the tester
# reads, and only in test mode. It takes the same bound, without hold.
set_max_delay -ignore_clock_latency $scan_bound -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
