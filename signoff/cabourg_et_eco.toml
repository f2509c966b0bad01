# ----------------------------------------------------------------------------
# cabourg_et_eco.toml   Sign-off configuration of the release 1.1 ECO
# ----------------------------------------------------------------------------

include = ["signoff/cabourg_et.common.toml", "signoff/cabourg_et_eco.frozen.toml"]
name    = "cabourg_et"
design  = "eco/design.json"

# The patched RTL, its new netlist and the ECO layout
[files]
synth = "build/eco/synth/cabourg_et.v"
def   = "build/flow/results/ihp-sg13g2/cabourg_et/eco/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/cabourg_et/eco/6_final.gds"

# The [frozen] table, with the release 1.0 layout (make eco-start) as its
# start, stands in the included file that make eco generates; the committed
# copy must equal the one just built.
[[rebuilt]]
committed = "signoff/cabourg_et_eco.frozen.toml"
built     = "build/eco/frozen.toml"

# An ECO moves no cell of the start layout
[[goal]]
figure = "cells_moved"
max    = 0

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
