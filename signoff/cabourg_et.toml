# ----------------------------------------------------------------------------
# cabourg_et.toml   Sign-off configuration of cabourg_et
# ----------------------------------------------------------------------------

include  = "signoff/cabourg_et.common.toml"
design   = "design.json"
patience = 3                    # 111,000 cells and 14 macros

[files]
synth = "build/synth/cabourg_et.v"
def   = "build/flow/results/ihp-sg13g2/cabourg_et/base/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/cabourg_et/base/6_final.gds"

# Over 10,000 cells a release leaves the kit's extra rules out; every run
# does the same, so that the decks finish in the time of a run. They run
# once on the release layout through signoff/cabourg_et_drc.toml.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Footprint and power
# ----------------------------------------------------------------------------

# Release 2.2 takes the place of release 2.1 in the chip, so its die, pins
# and their order stay those of 2.1. The start is the footprint of the 2.1
# layout (scripts/footprint_def.py): die, rows, macros and pins.
[frozen]
start  = "signoff/footprint_2.1.def"
keep   = ["ports", "pin_order"]
reason = "release 2.2 adds the spare-cell islands and the fixes of review cases B1, B6 and F1 to F4 to the release 2.1 design, and its die is sized again at 62% starting utilization (11.34 um taller); the chip takes a new LEF with the ports of 2.1 in the same order on each side"

# Workload power in FULL at the typical corner (specification 9.1)
[[goal]]
figure = "power_mw"
max    = 60

# ----------------------------------------------------------------------------
# Crossings, APB registers
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.hold_request", "u_apb_regs.u_smp_shadow.u_hold_sync.stage2"]
reason = "commit hold request of the config shadow and its acknowledge, levels held until the other side answers. presetn alone resets neither side, so the acknowledge seen always answers the current request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.committed_smp", "u_apb_regs.committed_core"]
to     = ["u_apb_regs.u_smp_shadow.settled"]
reason = "committed set, which changes only while the synchronized hold acknowledge keeps the settled copy from loading. Its reset is asserted only at power-up, while rst_n also holds the settled copy in reset, so presetn alone never changes it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.u_smp_snapshot.request", "u_apb_regs.u_smp_snapshot.ack",
          "u_apb_regs.u_core_snapshot.request", "u_apb_regs.u_core_snapshot.ack"]
reason = "request and acknowledge of the counter snapshots, levels held until the other side answers"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.u_smp_snapshot.captured", "u_apb_regs.u_core_snapshot.captured"]
reason = "counter values, held while the acknowledge is high and loaded into the snapshot once the synchronized acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.u_bin_bridge.request", "u_apb_regs.u_bin_bridge.ack",
          "u_apb_regs.u_edge_bridge.request", "u_apb_regs.u_edge_bridge.ack"]
reason = "request and acknowledge of the debug bridges, levels held until the other side answers"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.debug_addr"]
reason = "debug index, unchanged while a debug read is in progress and taken in the core domain once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.u_bin_bridge.result", "u_apb_regs.u_edge_bridge.result"]
reason = "debug read data, held while the acknowledge is high and loaded into the read data once the synchronized acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.u_packet_event.request", "u_apb_regs.u_dropped_event.request",
          "u_apb_regs.u_lost_event.request", "u_apb_regs.u_packet_event.u_request_sync.stage2",
          "u_apb_regs.u_dropped_event.u_request_sync.stage2", "u_apb_regs.u_lost_event.u_request_sync.stage2"]
reason = "interrupt event pulse synchronizers, a request level into pclk and its synchronized copy back into the core domain as the acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.freeze_request"]
reason = "DEBUG_CTRL freeze request, a level into the core domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_binner.frozen"]
to     = ["u_apb_regs.u_frozen_sync.stage1"]
reason = "STATUS.FROZEN, a register raised while an image is held for debug, into pclk"

# ----------------------------------------------------------------------------
# Testbench runs of the clock gating
# ----------------------------------------------------------------------------

# Sign-off simulates these runs in its coverage and mutants checks only.
# make gating-bench runs them on the RTL and both netlists, as the gating
# testbench's README describes.
[[extra_bench]]
top      = "cabourg_gating_tb"
files    = ["tb/cabourg_tb_pkg.sv", "tb/clock_pulse_monitor.sv", "tb/gating/cabourg_gating_tb.sv"]
plusargs = ["+test=last_beat_stall", "+test=fitter_exits", "+test=image_exits", "+test=debug_idle",
            "+test=reset_core_idle", "+test=reset_apb_idle", "+test=mode_gate"]
