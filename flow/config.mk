# ============================================================================
# config.mk   Layout flow settings for cabourg_et
# ============================================================================

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME     = cabourg_et
export DESIGN_NICKNAME = cabourg_et
export PLATFORM        = ihp-sg13g2

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist \
        RM_IHPSG13_1P_256x32_c2_bm_bist \
        RM_IHPSG13_1P_512x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS       = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

export CORNERS = slow fast

# Vias at the technology LEF's resistance and the corners' capacitance
# factors, as sign-off extracts
export LAYER_PARASITICS_FILE = $(FLOW_DIR)parasitics.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is computed by floorplan.tcl from these values, the macros'
# LEF sizes and the area of the netlist.
export FLOORPLAN_UTILIZATION = 62
export MACRO_HALO            = 10
export CHANNEL_WIDTH         = 120
export CORRIDOR_WIDTH        = 376
export DIE_MARGIN            = 30
export SOUTH_BAND_MIN        = 300

# Registers of each image's datapath, fenced into that image's channel
# with the logic that feeds only them, up to the given depth
export IMAGE_A_CELLS     = u_binner?u_image_a?*
export IMAGE_B_CELLS     = u_binner?u_image_b?*
export FENCE_CONE_DEPTH  = 12

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)scan_swap.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macros.tcl
export POST_TAPCELL_TCL    = $(FLOW_DIR)tapcell_post.tcl
export MAKE_TRACKS         = $(FLOW_DIR)tracks.tcl
export PDN_TCL             = $(FLOW_DIR)pdn.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Light derating while placing; routing sets its own.
export ROUTING_LAYER_ADJUSTMENT = 0.05

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Timing-driven global placement left chains of small buffers on the
# memories' write data and masks that repair could not undo (placed WNS
# -1.33 ns against -0.01 ns without it), so it stays off.
export PLACE_DENSITY          = 0.70
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1

# Design repair at placement and global route aims 25% inside the slew and
# capacitance limits. Weak drivers in the channel fences reach loads across
# the memory columns round the macros. On a trial of release 2.2 an a22oi_1
# drove 450 um of wire into a slew buffer, which sign-off read at 3.3 ns
# against the limit of 2.5 ns, and the routed repair undid each of its
# rounds that touched it because they lost slack.
export SLEW_MARGIN = 25
export CAP_MARGIN  = 25

export SCAN_CHAINS           = 16
export SCAN_LOCKUP_CELL      = sg13g2_dllrq_1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)fences.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)place_post.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# cts_pre.tcl places the core trunk and the trees inside the channels and
# hands the stock step only the net of clk_lo. cts_post.tcl grows the other
# trees, balances the branches and repairs. The cells' fanout limit of 8
# binds the leaves, and each leaf's clock pins lie in a box whose width and
# height add up to at most CLOCK_LEAF_SPAN um, so that its wire stays short.
# A clock gate whose registers span more than CLOCK_GATE_SPAN um is copied
# for each group of them.
# Repair waits for the constraints to be read again with the tree built.
# Setup and hold are repaired with 0.45 and 0.15 ns in hand: behind the two
# gate levels of release 2.0 the registers' clocks were 3.8 ns long, and
# sign-off's 5% derate on their unshared parts took up to 0.33 ns that the
# flow's estimate did not see (run r19). Once extracted, a long clock branch
# came out up to 0.12 ns later at the fast corner than its global route
# estimate, and weak gates on long wires up to 0.01 ns slower at the slow one.
export CTS_CLUSTER_SIZE       = 8
export CLOCK_LEAF_SPAN        = 200
export CLOCK_GATE_SPAN        = 800
export SETUP_SLACK_MARGIN     = 0.45
export HOLD_SLACK_MARGIN      = 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)cts_post.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)route.tcl

# Hold is repaired once more on the routed layout. The route step drops the
# clock tree step's margins, so they are passed under names of their own.
# The routed hold margin is 0.10 ns: the 0.060 ns target of sign-off, the
# 0.021 ns by which sign-off's extraction reads below the flow's, and about
# 0.02 ns to spare. A margin of 0.15 ns added 3,500 hold cells (+1.2% area)
# on the release 2.1 layout for no gain that sign-off needs.
export ROUTE_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export ROUTE_HOLD_MARGIN  = 0.10

# Plain fill only: the kit's decap cells break rule M1.b beside routed wires.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
