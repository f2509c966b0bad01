# ============================================================================
# synth.mk   Synthesis and equivalence targets
# ============================================================================
#
# Included by the top Makefile, or run alone from the repository root:
#   make -f tools/synth.mk synth FIT_LANES=2

BUILD     ?= build
THREADS   ?= 4
FIT_LANES ?= 2
SYNTH_DIR ?= $(BUILD)/synth

KIT       ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
CORNER    ?= slow_1p08V_125C
MACROS    := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
LIBERTY   := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(CORNER).lib \
             $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_$(CORNER).lib)

SYNTH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_SDC := $(wildcard constraints/*.sdc)

.PHONY: synth synth-units equiv-synth equiv-layout

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_DIR)/cabourg_et.v

$(SYNTH_DIR)/rtl.f: design.json
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(SYNTH_RTL) > $@

$(SYNTH_DIR)/cabourg_et.v: $(SYNTH_DIR)/rtl.f $(SYNTH_RTL) $(SYNTH_SDC) tools/synth.tcl
	rm -rf $(SYNTH_DIR)/stages
	gatesyn tools/synth.tcl rtl_list=$(SYNTH_DIR)/rtl.f out_dir=$(SYNTH_DIR) \
	    fit_lanes=$(FIT_LANES) threads=$(THREADS) stages=$(SYNTH_DIR)/stages \
	    > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	python3 tools/cell_count.py $(SYNTH_DIR)/cells.txt > $(SYNTH_DIR)/count.txt
	cat $(SYNTH_DIR)/count.txt

# Per-unit counts come from a second build with the units kept apart.
synth-units: $(SYNTH_DIR)/rtl.f
	mkdir -p $(SYNTH_DIR)/units
	gatesyn tools/synth.tcl rtl_list=$(SYNTH_DIR)/rtl.f out_dir=$(SYNTH_DIR)/units \
	    fit_lanes=$(FIT_LANES) threads=$(THREADS) hierarchy=1 \
	    > $(SYNTH_DIR)/units/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/units/synth.log; exit 1)
	python3 tools/cell_count.py --units $(SYNTH_DIR)/units/cells.txt > $(SYNTH_DIR)/units/count.txt
	cat $(SYNTH_DIR)/units/count.txt

# ----------------------------------------------------------------------------
# Equivalence with the RTL
# ----------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level below.
EQ_ROOT := $(shell realpath -m $(BUILD))/eqcheck

$(EQ_ROOT)/reference.v: $(SYNTH_DIR)/rtl.f $(SYNTH_RTL)
	mkdir -p $(EQ_ROOT)
	gatesyn ref --top cabourg_et $(addprefix --lib ,$(LIBERTY)) -G FIT_LANES=$(FIT_LANES) \
	    --findings $(EQ_ROOT)/reference.findings -o $@ $(SYNTH_RTL) > $(EQ_ROOT)/reference.log 2>&1

equiv-synth: $(EQ_ROOT)/reference.v $(SYNTH_DIR)/cabourg_et.v
	rm -rf $(EQ_ROOT)/synth
	mkdir -p $(EQ_ROOT)/synth/in
	cp $(EQ_ROOT)/reference.v $(EQ_ROOT)/reference.v.boxes $(SYNTH_DIR)/cabourg_et.v $(EQ_ROOT)/synth/in/
	cp -r $(SYNTH_DIR)/stages $(EQ_ROOT)/synth/in/stages
	python3 tools/eqcheck/job.py tools/eqcheck/synth.yaml $(THREADS) $(LIBERTY) > $(EQ_ROOT)/synth/job.yaml
	cd $(EQ_ROOT)/synth && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -3 eqcheck.log; exit $$status

# Routed netlist against the synthesized one, which equiv-synth holds to
# the RTL. A direct proof against the RTL stayed undecided after 36 minutes:
# the synthesis stages that guide it lead to the synthesized netlist only.
LAYOUT_NETLIST ?= $(BUILD)/flow/results/ihp-sg13g2/cabourg_et/base/6_final.v

# A sound netlist pairs in under a minute; a faulty one searches to the end
# of this share before it ends undecided.
LAYOUT_SEARCH_S ?= 300

equiv-layout: equiv-synth $(LAYOUT_NETLIST)
	rm -rf $(EQ_ROOT)/layout
	mkdir -p $(EQ_ROOT)/layout/in
	cp $(EQ_ROOT)/reference.v.boxes $(EQ_ROOT)/layout/in/
	python3 tools/eqcheck/gate_copies.py $(SYNTH_DIR)/cabourg_et.v $(LAYOUT_NETLIST) > $(EQ_ROOT)/layout/golden.v
	python3 tools/eqcheck/drop_ports.py cabourg_et scan_out < $(EQ_ROOT)/layout/golden.v > $(EQ_ROOT)/layout/in/synth.v
	python3 tools/eqcheck/drop_ports.py cabourg_et scan_out < $(LAYOUT_NETLIST) > $(EQ_ROOT)/layout/in/cabourg_et.v
	python3 tools/eqcheck/job.py tools/eqcheck/layout.yaml $(THREADS) $(LIBERTY) > $(EQ_ROOT)/layout/job.yaml
	cd $(EQ_ROOT)/layout && EQCHECK_SEARCH_S=$(LAYOUT_SEARCH_S) eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -3 eqcheck.log; exit $$status
