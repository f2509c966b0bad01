# ============================================================================
# Makefile   Build, check and hand-off targets of cabourg_et
# ============================================================================

BUILD     ?= build
THREADS   ?= 4
FIT_LANES ?= 2
CONFIG    := signoff/cabourg_et.toml
ECO_CONFIG = signoff/cabourg_et_eco.toml
PYTHON    ?= python3

include tools/synth.mk
include tools/pnr.mk
include tools/eco.mk

PLACED_DEF := $(PNR_RESULTS)/3_place.def
FINAL_DEF  := $(PNR_RESULTS)/6_final.def

.PHONY: all model-test cases bench mutants verify xcheck assert-mutants formal early floorplan-check picture \
        layout-checks clock-report scan-shift endpoints power-low ci signoff handoff handoff-check \
        eco-faults eco-source-check eco-xcheck eco-assert-mutants eco-verify eco-layout-checks eco-scan-shift \
        signoff-1.0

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

# ----------------------------------------------------------------------------
# Release 1.1 ECO: fault runs and checks of the patched copy
# ----------------------------------------------------------------------------

# The patched copy (design.json, rtl/ and tb/ with every patch of eco/
# applied) is made by make eco-source.
ECO_SOURCE ?= $(BUILD)/eco/src
ECO_FAULTS := $(BUILD)/eco/faults

# Release 1.0 RTL with the rule assertions and the 1.1 bench only. Each fault
# run must fail first on the assertion of its rule.
eco-faults:
	rm -rf $(ECO_FAULTS)/src
	mkdir -p $(ECO_FAULTS)/src
	cp -r rtl tb design.json $(ECO_FAULTS)/src/
	for file in eco/01_rule_assertions.patch eco/03_bench.patch; do \
	    patch -d $(ECO_FAULTS)/src -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$file || exit 1; \
	done
	sh tools/eco_faults.sh $(ECO_FAULTS)/src $(ECO_FAULTS)

eco-source-check:
	@test -f $(ECO_SOURCE)/design.json -a -d $(ECO_SOURCE)/rtl -a -d $(ECO_SOURCE)/tb || \
	    { echo "$(ECO_SOURCE) is missing: make the patched copy first (make eco-source)"; exit 1; }

eco-xcheck: eco-source-check
	sh tools/xcheck.sh $(BUILD)/eco/xcheck $(ECO_SOURCE)

eco-assert-mutants: eco-source-check
	sh tools/assert_mutants.sh $(BUILD)/eco/assert_mutants $(ECO_SOURCE)

# The 1.1 testbench on the patched RTL, with its coverage and mutants
eco-verify: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/eco_verify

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

clock-report: $(FINAL_DEF)
	sh tools/clock_report.sh $(FINAL_DEF) --spef $(PNR_RESULTS)/6_final.spef

# Shift through every chain of the routed netlist in test mode
scan-shift: $(FINAL_DEF)
	$(PYTHON) scripts/scan_shift.py --netlist $(PNR_RESULTS)/6_final.v \
	    --work $(BUILD)/scan_shift --threads $(THREADS)

# LOW power from the low run's activity in mode low
power-low: $(FINAL_DEF)
	signoff run $(CONFIG) --only power -j $(THREADS) -D power_run=test=low -D power_mode=low \
	    --out $(BUILD)/signoff/power_low

# Ten worst setup and hold endpoints of each mode, from the sign-off run's
# parasitics where it left them
ENDPOINT_SPEFS ?=
endpoints: $(FINAL_DEF)
	sh scripts/endpoints.sh $(PNR_RESULTS) $(BUILD)/endpoints $(ENDPOINT_SPEFS)

picture: $(FINAL_DEF)
	$(PYTHON) scripts/layout_picture.py $(FINAL_DEF) $(BUILD)/layout.png

# The same checks on the ECO's layout, with the frozen comparison against
# the release 1.0 layout, and the scan shift of its netlist
ECO_FINAL_DEF = $(ECO_RESULTS)/6_final.def

$(ECO_FINAL_DEF):
	@test -s $@ || { echo "$@ is missing: run make eco first"; exit 1; }

eco-layout-checks: $(ECO_FINAL_DEF)
	signoff run $(ECO_CONFIG) --only routing,slack,frozen,rebuilt -j $(THREADS) --out $(BUILD)/signoff/eco_layout

eco-scan-shift: $(ECO_FINAL_DEF)
	$(PYTHON) scripts/scan_shift.py --netlist $(ECO_RESULTS)/6_final.v \
	    --work $(BUILD)/eco/scan_shift --threads $(THREADS)

# ----------------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------------

# Release 1.1: the release 1.0 layout is rebuilt from the frozen sources as
# the ECO's start, and the checks judge the ECO and its patched RTL.
ci: model-test eco-verify eco-xcheck eco-assert-mutants eco-faults formal synth layout-final early \
    floorplan-check eco eco-equiv eco-layout-checks eco-scan-shift

# The sign-off tool makes neither the reset check nor the scan shift, so both
# follow it. SIGNOFF_FLAGS=--release applies the release bars. make signoff
# signs off release 1.1 (the ECO), and make signoff-1.0 release 1.0.
SIGNOFF_FLAGS ?=
signoff: eco
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) eco-xcheck eco-scan-shift

signoff-1.0: layout-final
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) xcheck scan-shift

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# Views for the chip from the signed-off layout of release 1.1, which this
# target only reads and never rebuilds (doc/integration.rst, section 1)
HANDOFF_RESULTS ?= $(ECO_RESULTS)

handoff:
	PNR_EXE=$(PNR_EXE) THREADS=$(THREADS) sh tools/handoff.sh $(HANDOFF_RESULTS) $(BUILD)/handoff

# The views of make handoff timed from themselves in every mode and corner
# against the sign-off slack of the same layout (make eco-layout-checks
# writes it), the Liberty views' port arcs against flat timing, the SDC files
# read afresh, and the abstract's supply pins. Results go to
# build/handoff/check.
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/eco_layout/report.json

handoff-check: $(HANDOFF_RESULTS)/6_final.def
	THREADS=$(THREADS) sh scripts/handoff_check.sh $(BUILD)/handoff $(HANDOFF_SIGNOFF) $(HANDOFF_RESULTS)
