# ----------------------------------------------------------------------------
# cabourg_et.toml   Sign-off configuration of cabourg_et
# ----------------------------------------------------------------------------

include  = "signoff/cabourg_et.limits.toml"
design   = "design.json"
patience = 3                    # 125,000 cells and 14 macros

# The sign-off power is the workload's in full. The low run's activity in
# mode low gives the LOW figure: -D power_run=test=low -D power_mode=low.
[vars]
power_run  = "test=workload"
power_mode = "full"

[power]
workload = "$power_run"
mode     = "$power_mode"

# Over 10,000 cells a release leaves the kit's extra rules out; every run
# does the same, so that the decks finish in the time of a run.
[decks]
extra_rules = false

[files]
synth = "build/synth/cabourg_et.v"
def   = "build/flow/results/ihp-sg13g2/cabourg_et/base/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/cabourg_et/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "full"
sdc  = ["constraints/clocks.sdc", "constraints/clocks_full.sdc", "constraints/common.sdc",
        "constraints/ports.sdc", "constraints/resets.sdc", "constraints/crossings.sdc"]

[[mode]]
name = "low"
sdc  = ["constraints/clocks.sdc", "constraints/clocks_low.sdc", "constraints/common.sdc",
        "constraints/ports.sdc", "constraints/resets.sdc", "constraints/crossings.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/clocks_shift.sdc", "constraints/common.sdc", "constraints/ports_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and scan outputs are added after synthesis"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1, reset tied off) where a scan chain passes from one clock root to the next"

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]",
          "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the byte address bits 1:0 are ignored, and no register has a bit above 23"

# ----------------------------------------------------------------------------
# Crossings, resets and test
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["full", "low"]
reason = "asserted asynchronously, released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "set only while every clock is stopped and held for the whole test or operation"

# ----------------------------------------------------------------------------
# Crossings, clock switch
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_ctrl.u_switch.hi_copy"]
reason = "falling-edge copy of the clk_hi gate enable, synchronized into clk_lo"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_clock_ctrl.u_switch.applied_high", "u_clock_ctrl.u_switch.lo_copy"]
to       = ["u_clock_ctrl.u_switch.u_hi_enable_sync.stage1"]
gated_by = ["u_clock_ctrl.u_switch.applied_high", "u_clock_ctrl.u_switch.lo_copy"]
reason   = "applied request for clk_hi and the falling-edge copy of the clk_lo enable, joined by an AND ahead of the clk_hi enable synchronizer. Both are clk_lo registers on opposite edges, so at most one of them changes at a time and the AND cannot glitch"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_ctrl.u_switch.switch_toggle", "u_clock_ctrl.u_switch.clock_low", "u_clock_ctrl.u_switch.switching"]
reason = "clk_lo switch state, synchronized into the front end and the APB registers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.mode_low"]
reason = "MODE.LOW, a level that the switch applies only once it has passed the clk_lo request synchronizer"

# ----------------------------------------------------------------------------
# Crossings, sample FIFO and front end
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_smp_fifo.u_wr_pointer.gray", "u_smp_fifo.u_rd_pointer.gray"]
reason = "Gray-coded FIFO pointers, one bit changes per write or read"

[[crossing]]
scheme = "qualified"
from   = ["u_smp_fifo.entries*"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from   = ["u_binner.core_ready"]
reason = "CORE_READY, a level raised once the images are cleared after rst_n, into the front end and the APB registers"

# ----------------------------------------------------------------------------
# Crossings, APB registers
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.hold_request", "u_apb_regs.u_smp_shadow.u_hold_sync.stage2"]
reason = "commit hold request of the config shadow and its acknowledge, levels held until the other side answers"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.committed_smp", "u_apb_regs.committed_core"]
to     = ["u_apb_regs.u_smp_shadow.settled"]
reason = "committed set, which changes only while the synchronized hold acknowledge keeps the settled copy from loading"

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
# Crossings, binner thresholds
# ----------------------------------------------------------------------------

[[crossing]]
scheme   = "qualified"
from     = ["u_apb_regs.u_smp_shadow.shadow"]
to       = ["u_binner.frame_cfg"]
gated_by = ["u_smp_fifo.g_sync*.u_wr_to_rd.stage2"]
reason   = "core thresholds of the config shadow, which changes only at a frame start ahead of that frame's token. The binner loads them the cycle after it pops the token, which the read side takes only once its synchronized write pointer shows it written"
