# ----------------------------------------------------------------------------
# cabourg_et.common.toml   Sign-off settings shared by every release
# ----------------------------------------------------------------------------

include  = "signoff/cabourg_et.limits.toml"

# The sign-off power is the workload's in full. The low run's activity in
# mode low gives the LOW figure: -D power_run=test=low -D power_mode=low.
[vars]
power_run  = "test=workload"
power_mode = "full"

[power]
workload = "$power_run"
mode     = "$power_mode"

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
from   = ["u_clock_ctrl.u_switch.switch_toggle"]
reason = "toggle of the applied request, synchronized into the front end"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.switch_mode_high"]
reason = "MODE.LOW as the pclk handshake sees it, a register behind the handshake's own synchronizer of MODE, so every value that reaches the switch raises a request. A level that the switch applies only once it has passed the clk_lo request synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.switch_request", "u_clock_ctrl.u_switch.switch_answer"]
reason = "request of the switch handshake into clk_lo and its answer into pclk, levels held until the other side answers. The answer rises only with no switch in progress or waiting, and the request rises at least three pclk cycles after the change of switch_mode_high that it covers, so that change is through its own synchronizer when the request is seen"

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
# Crossings, binner thresholds
# ----------------------------------------------------------------------------

[[crossing]]
scheme   = "qualified"
from     = ["u_apb_regs.u_smp_shadow.shadow"]
to       = ["u_binner.frame_cfg"]
gated_by = ["u_smp_fifo.g_sync*.u_wr_to_rd.stage2"]
reason   = "core thresholds of the config shadow, which loads only at a frame start ahead of that frame's token, and only once the synchronized load count shows that the binner has loaded the thresholds of every token written before. The binner loads them two cycles after it takes the token, which the read side takes only once its synchronized write pointer shows it written, so the shadow is still from before that pointer moves until after the load"

[[crossing]]
scheme = "synchroniser"
from   = ["u_binner.u_load_count.gray"]
reason = "Gray-coded count of the binner's threshold loads, one bit changes per load, into the front end's shadow load"
