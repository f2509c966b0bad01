# ============================================================================
# Makefile   Build, check and hand-off targets of cabourg_et
# ============================================================================

BUILD     ?= build
THREADS   ?= 4
FIT_LANES ?= 2
CONFIG    := signoff/cabourg_et.toml
PYTHON    ?= python3

include tools/synth.mk
include tools/pnr.mk
include tools/eco.mk

PLACED_DEF := $(PNR_RESULTS)/3_place.def
FINAL_DEF  := $(PNR_RESULTS)/6_final.def

.PHONY: all model-test cases bench mutants verify xcheck assert-mutants formal early floorplan-check picture \
        layout-checks clock-report scan-shift capture-hold endpoints power-low gate-count spare-count gating-bench gating-faults \
        reset-bench reset-faults frames-bench frames-faults mode-faults lost-faults ci signoff handoff handoff-check \
        release-build

all: layout-final

# ----------------------------------------------------------------------------
# Model and test cases
# ----------------------------------------------------------------------------

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# The case folders are generated and committed; this rewrites them.
cases:
	$(PYTHON) -m model.generate

# ----------------------------------------------------------------------------
# Testbench on the RTL
# ----------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(THREADS) --out $(BUILD)/signoff/mutants

# The testbench with its coverage and mutants, as CI runs it since the RTL
# freeze
verify:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/verify

# Four-state run of the RTL through power-up reset
xcheck:
	sh tools/xcheck.sh $(BUILD)/xcheck

# RTL assertions must fail on planted changes of the memory enables and the
# ellipse stage's product requests
assert-mutants:
	sh tools/assert_mutants.sh $(BUILD)/assert_mutants

# Proofs of the edge list debug read (formal/README.rst). Every task runs in
# turn, and a failed, undecided or timed-out task fails the target.
formal:
	mkdir -p $(BUILD)/formal
	cd formal && sby -f --sequential -j 1 --prefix $(abspath $(BUILD))/formal/debug_read debug_read.sby

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

# The checks read the saved layout and never start the flow themselves: a
# check that ran the flow again could rewrite the GDS while another reads
# it. A missing layout stops them.
$(PLACED_DEF) $(FINAL_DEF) $(LAYOUT_NETLIST):
	@test -s $@ || { echo "$@ is missing: run make layout-final first"; exit 1; }

early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff/early

floorplan-check: $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk

# Router rules, opens and shorts, and slack in every mode and corner of the
# final layout, with the pending list applied.
layout-checks: $(FINAL_DEF)
	signoff run $(CONFIG) --only routing,slack -j $(THREADS) --out $(BUILD)/signoff/layout

clock-report: $(FINAL_DEF) $(PNR_PARASITICS)/slow.spef $(PNR_PARASITICS)/typ.spef $(PNR_PARASITICS)/fast.spef
	sh tools/clock_report.sh $(FINAL_DEF) --spef '$(PNR_PARASITICS)/{corner}.spef'

# Shift through every chain of the routed netlist in test mode
scan-shift: $(FINAL_DEF)
	$(PYTHON) scripts/scan_shift.py --netlist $(PNR_RESULTS)/6_final.v \
	    --work $(BUILD)/scan_shift --threads $(THREADS)

# Hold of every path in scan capture at the fast corner, the crossings
# between the functional domains called out, and setup at the slow corner
# for information (design review, section 4, case H7).
# CAPTURE_HOLD_TARGET may raise the hold target of 0.050 ns.
CAPTURE_HOLD_OUT    ?= $(BUILD)/capture_hold
CAPTURE_HOLD_TARGET ?=

capture-hold: $(FINAL_DEF) $(PNR_PARASITICS)/slow.spef $(PNR_PARASITICS)/fast.spef
	CAPTURE_HOLD_TARGET=$(CAPTURE_HOLD_TARGET) sh scripts/capture_hold.sh $(PNR_RESULTS)/6_final.v \
	    '$(PNR_PARASITICS)/{corner}.spef' $(CAPTURE_HOLD_OUT)

# LOW power from the low run's activity in mode low, against its target of
# 7.8 mW (specification 6.4)
power-low: $(FINAL_DEF)
	signoff run $(CONFIG) --only power -j $(THREADS) -D power_run=test=low -D power_mode=low \
	    --out $(BUILD)/signoff/power_low
	$(PYTHON) scripts/figure_check.py $(BUILD)/signoff/power_low/report.json power_mw 7.8 --check power

# Gating testbench runs on the RTL and both netlists, and against planted
# faults (tb/gating/README.rst)
gating-bench: $(FINAL_DEF)
	THREADS=$(THREADS) sh tools/gating_bench.sh $(BUILD)/gating/rtl
	THREADS=$(THREADS) sh tools/gating_bench.sh $(BUILD)/gating/synth $(SYNTH_DIR)/cabourg_et.v
	THREADS=$(THREADS) sh tools/gating_bench.sh $(BUILD)/gating/final $(PNR_RESULTS)/6_final.v

gating-faults:
	THREADS=$(THREADS) sh tools/gating_faults.sh $(BUILD)/gating/faults

# Reset testbench runs on the RTL and, where they exist, on both netlists
# (tb/reset/README.rst). RESET_SRC names a copy that holds design.json and
# rtl/. Every step runs, and the target fails if a run failed. reset-faults
# runs the RTL of release 2.1, taken from its commit, and passes only if
# debug_cut, snapshot_cut and request_cuts fail there on their own checks
# and the other reset runs pass.
RESET_SRC     ?= .
RESET_THREADS ?= 3
RESET_FAULTS_COMMIT  = $(word 1,$(release_2.1))

reset-bench:
	status=0; \
	RESET_SRC=$(RESET_SRC) THREADS=$(RESET_THREADS) sh tools/reset_bench.sh $(BUILD)/reset/rtl || status=1; \
	if [ -s $(SYNTH_DIR)/cabourg_et.v ]; then \
	    THREADS=$(RESET_THREADS) sh tools/reset_bench.sh $(BUILD)/reset/synth $(SYNTH_DIR)/cabourg_et.v || status=1; \
	fi; \
	if [ -s $(PNR_RESULTS)/6_final.v ]; then \
	    THREADS=$(RESET_THREADS) sh tools/reset_bench.sh $(BUILD)/reset/final $(PNR_RESULTS)/6_final.v || status=1; \
	fi; \
	exit $$status

reset-faults:
	rm -rf $(BUILD)/reset/release_2.1
	mkdir -p $(BUILD)/reset/release_2.1
	git archive $(RESET_FAULTS_COMMIT) design.json rtl | tar -x -C $(BUILD)/reset/release_2.1
	RESET_SRC=$(BUILD)/reset/release_2.1 THREADS=$(RESET_THREADS) FAULTS=1 sh tools/reset_bench.sh $(BUILD)/reset/faults

# Frame testbench runs on the RTL (tb/frames/README.rst). FRAMES_SRC names a
# copy that holds design.json and rtl/. frames-faults runs the RTL of the
# release 2.2 ECO (release 2.1 with the B1 and B6 fix), taken from its
# commit, and passes only if every run fails there on the checks of its
# fault. mode-faults runs mode_reset on the RTL of commit 221c199, whose
# clock switch took a MODE write that rst_n cut short, and passes only if
# the run fails there on its clock and status checks. lost-faults runs
# lost_count on a copy of the current RTL with the one-line fault of
# tb/frames/faults/lost_field.patch, and passes only if the run fails there
# on its lost check.
FRAMES_SRC           ?= .
FRAMES_THREADS       ?= 3
FRAMES_FAULTS_COMMIT  = 252e9f4
MODE_FAULTS_COMMIT    = 221c199

frames-bench:
	FRAMES_SRC=$(FRAMES_SRC) THREADS=$(FRAMES_THREADS) sh tools/frames_bench.sh $(BUILD)/frames/rtl

frames-faults:
	rm -rf $(BUILD)/frames/eco_2.2
	mkdir -p $(BUILD)/frames/eco_2.2
	git archive $(FRAMES_FAULTS_COMMIT) design.json rtl | tar -x -C $(BUILD)/frames/eco_2.2
	FRAMES_SRC=$(BUILD)/frames/eco_2.2 THREADS=$(FRAMES_THREADS) FAULTS=1 sh tools/frames_bench.sh $(BUILD)/frames/faults

mode-faults:
	rm -rf $(BUILD)/frames/mode_request
	mkdir -p $(BUILD)/frames/mode_request
	git archive $(MODE_FAULTS_COMMIT) design.json rtl | tar -x -C $(BUILD)/frames/mode_request
	FRAMES_SRC=$(BUILD)/frames/mode_request THREADS=1 FAULTS=mode sh tools/frames_bench.sh $(BUILD)/frames/mode_faults

lost-faults:
	rm -rf $(BUILD)/frames/lost_field
	mkdir -p $(BUILD)/frames/lost_field
	cp -R design.json rtl $(BUILD)/frames/lost_field/
	patch -d $(BUILD)/frames/lost_field -p1 --forward --no-backup-if-mismatch < tb/frames/faults/lost_field.patch
	FRAMES_SRC=$(BUILD)/frames/lost_field THREADS=1 FAULTS=lost sh tools/frames_bench.sh $(BUILD)/frames/lost_faults

# Flip-flops behind clock gates by unit, and the ungated ones by the classes
# of specification 6.3.4
gate-count: $(FINAL_DEF)
	$(PYTHON) scripts/gate_count.py $(PNR_RESULTS)/6_final.v scripts/ungated.tsv --table $(BUILD)/gate_count.rst

# Spare cells by type, island and region, each island's mix and ties, and
# the distance from every register to the nearest spare flip-flop
SPARE_DEF ?= $(FINAL_DEF)

spare-count: $(SPARE_DEF)
	$(PYTHON) scripts/spare_count.py --def $(SPARE_DEF) --islands --base

# The load of the counter snapshots and the debug read data must not depend
# on presetn between pclk edges (specification 2.4.1). NETLIST may name the
# synthesized netlist or that of a patched copy.
NETLIST ?= $(PNR_RESULTS)/6_final.v

.PHONY: load-enable-check
load-enable-check: $(NETLIST)
	$(PYTHON) scripts/load_enable_resets.py $(NETLIST) --kit $(KIT)

# Ten worst setup and hold endpoints of each mode, from the sign-off run's
# parasitics where it left them
ENDPOINT_SPEFS ?=
endpoints: $(FINAL_DEF)
	sh scripts/endpoints.sh $(PNR_RESULTS) $(BUILD)/endpoints $(ENDPOINT_SPEFS)

picture: $(FINAL_DEF)
	$(PYTHON) scripts/layout_picture.py $(FINAL_DEF) $(BUILD)/layout.png

# ----------------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------------

ci: model-test verify xcheck assert-mutants formal frames-bench lost-faults synth equiv-synth layout-final early floorplan-check \
    layout-checks equiv-layout scan-shift gate-count spare-count

# The sign-off tool makes neither the reset check, the scan shift, the gate
# count, the LOW power figure, the clock report nor the gating runs on the
# netlists, so these follow it, with the workload's
# FULL power against its target of specification 6.4. SIGNOFF_FLAGS=--release
# applies the release bars.
SIGNOFF_FLAGS ?=
signoff: layout-final
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(PYTHON) scripts/figure_check.py $(BUILD)/signoff/cabourg_et/report.json power_mw 17.6 --check power
	$(MAKE) xcheck scan-shift gate-count power-low clock-report gating-bench

# ----------------------------------------------------------------------------
# Earlier releases
# ----------------------------------------------------------------------------

# make release-build RELEASE=1.0, 1.1, 2.0 or 2.1 rebuilds that release from its own
# commit in a clean work tree under build/release and checks its final DEF
# against the MD5 recorded at its sign-off. Each entry gives the commit, the
# make target that builds its layout, the layout variant and the MD5.
RELEASE     ?= 1.1
release_1.0 := 89d5502 layout-final base 0654733b7f634391ec17654527f8077e
release_1.1 := f191ede eco eco 9207dc15c832cab32ba90505ccc9a9f3
release_2.0 := 8a037d0 layout-final base 3169b3ab96211d3df6e610a93c7708e0
release_2.1 := 242a9ce synth,layout-final base e8035d99d89b3f9f1a2418dd5f28b258

release-build:
	@test -n "$(release_$(RELEASE))" || { echo "unknown release '$(RELEASE)'"; exit 1; }
	sh scripts/build_release.sh $(RELEASE) $(release_$(RELEASE)) $(abspath $(BUILD))/release/$(RELEASE) $(THREADS)

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# Views for the chip from the signed-off layout, which this target only
# reads and never rebuilds (doc/integration.rst, section 1)
HANDOFF_RESULTS ?= $(PNR_RESULTS)

handoff:
	PNR_EXE=$(PNR_EXE) THREADS=$(THREADS) sh tools/handoff.sh $(HANDOFF_RESULTS) $(BUILD)/handoff

# The views of make handoff timed from themselves in every mode and corner
# against the sign-off slack of the same layout (make layout-checks
# writes it), the Liberty views' port arcs against flat timing, the SDC files
# read afresh, and the abstract's supply pins. Results go to
# build/handoff/check.
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/layout/report.json

handoff-check: $(HANDOFF_RESULTS)/6_final.def
	THREADS=$(THREADS) sh scripts/handoff_check.sh $(BUILD)/handoff $(HANDOFF_SIGNOFF) $(HANDOFF_RESULTS)
