# ============================================================================
# eco.mk   Metal-only ECO of release 2.2 on the spare cells
# ============================================================================

ECO_DIR     ?= $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_SYNTH   := $(ECO_DIR)/synth
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-source eco-synth eco eco-equiv eco-equiv-rtl eco-check-mapper

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# A fresh copy every time, so that a patch never lands on its own output.
# Each patch is tried with --dry-run first, so that one that does not apply
# cleanly leaves no half-patched copy behind.
$(ECO_SRC)/.applied: design.json $(wildcard rtl/* tb/* constraints/*) $(ECO_PATCHES)
	rm -rf $(ECO_SRC) $(ECO_SYNTH)/rtl.f
	mkdir -p $(ECO_SRC)
	cp -r rtl tb constraints design.json $(ECO_SRC)/
	for file in $(ECO_PATCHES); do \
	    echo "patch $$file"; \
	    patch -d $(ECO_SRC) -p1 --forward --batch --no-backup-if-mismatch --dry-run < $$file > $(ECO_SRC)/patch.log 2>&1 \
	        && patch -d $(ECO_SRC) -p1 --forward --batch --no-backup-if-mismatch < $$file > $(ECO_SRC)/patch.log 2>&1 \
	        && ! grep -q -i 'fuzz\|offset\|hunk' $(ECO_SRC)/patch.log \
	        || { cat $(ECO_SRC)/patch.log; echo "$$file does not apply cleanly"; rm -rf $(ECO_SRC); exit 1; }; \
	done
	touch $@

# Sign-off reads the copy through a design.json whose paths start at the
# repository root.
$(ECO_DIR)/design.json: $(ECO_SRC)/.applied
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    design["files"] = [sys.argv[2] + "/" + name for name in design["files"]]; \
	    design["bench"]["files"] = [sys.argv[2] + "/" + name for name in design["bench"]["files"]]; \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' $(ECO_SRC)/design.json $(ECO_SRC) $@

eco-source: $(ECO_SRC)/.applied $(ECO_DIR)/design.json

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The same script and rules as make synth, on the copy's file list
ECO_RTL = $(shell test -f $(ECO_SRC)/design.json && python3 -c 'import json; \
    print(" ".join("$(ECO_SRC)/" + name for name in json.load(open("$(ECO_SRC)/design.json"))["files"]))')

eco-synth: $(ECO_SRC)/.applied
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH) SYNTH_RTL="$(ECO_RTL)"

# ----------------------------------------------------------------------------
# ECO steps on laypnr
# ----------------------------------------------------------------------------

ECO_VARIANT ?= eco
ECO_RESULTS  = $(PNR_WORK)/results/ihp-sg13g2/cabourg_et/$(ECO_VARIANT)
ECO_LOGS     = $(PNR_WORK)/logs/ihp-sg13g2/cabourg_et/$(ECO_VARIANT)
ECO_REPORTS  = $(PNR_WORK)/reports/ihp-sg13g2/cabourg_et/$(ECO_VARIANT)
ECO_RECORD   = $(abspath $(ECO_DIR))/record
ECO_LIBERTY  = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(CORNER).lib

ECO_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(PNR_WORK) \
  FLOW_VARIANT=$(ECO_VARIANT) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(PNR_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_SYNTH)/cabourg_et.v) \
  SDC_FILE=$(abspath $(PNR_SDC)) \
  LAYOUT_SDC=$(abspath $(PNR_SDC)) \
  ECO_HOME=$(CURDIR)/eco \
  FLOW_SCRIPTS=$(CURDIR)/flow \
  ECO_RECORD=$(ECO_RECORD) \
  ECO_PATCH=$(abspath $(ECO_DIR))/patch.tcl

# A step writes its database last, so a step that stops leaves none, and
# the flow's log pipe cannot hide the failure.
define eco_step
	rm -f $@
	mkdir -p $(ECO_RECORD)
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(basename $(notdir $@)) $(2) > /dev/null
	@test -s $@ || { tail -20 $(ECO_LOGS)/$(basename $(notdir $@)).log; echo "$@ was not written"; exit 1; }
endef

# The start is the routed base of the build that runs the stage.
$(ECO_RESULTS)/eco_0_start.odb: $(PNR_RESULTS)/6_final.odb $(PNR_RESULTS)/6_final.sdc
	mkdir -p $(ECO_RESULTS)
	cp $(PNR_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_0_start.sdc
	cp $< $@

$(ECO_DIR)/start.dump: $(ECO_RESULTS)/eco_0_start.odb eco/dump_netlist.tcl
	$(call eco_step,eco/dump_netlist.tcl,ECO_DUMP_STAGE=eco_0_start ECO_DUMP=$(abspath $@))

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/start.dump $(SYNTH_DIR)/cabourg_et.v $(ECO_SYNTH)/cabourg_et.v \
                      eco/spare_patch.py eco/exact.py eco/netlists.py
	mkdir -p $(ECO_RECORD)
	python3 eco/spare_patch.py --liberty $(ECO_LIBERTY) --release $(SYNTH_DIR)/cabourg_et.v \
	    --new $(ECO_SYNTH)/cabourg_et.v --layout $(ECO_DIR)/start.dump --threads $(PNR_THREADS) \
	    --patch $@.new --names $(ECO_DIR)/names.txt --report $(ECO_RECORD)/mapping.txt
	mv $@.new $@

$(ECO_RESULTS)/eco_1_patch.odb: $(ECO_RESULTS)/eco_0_start.odb $(ECO_DIR)/patch.tcl eco/patch.tcl eco/common.tcl
	$(call eco_step,eco/patch.tcl)

$(ECO_RESULTS)/eco_2_route.odb: $(ECO_RESULTS)/eco_1_patch.odb eco/route.tcl flow/route.tcl eco/common.tcl
	$(call eco_step,eco/route.tcl)

# No cell is added or moved, so fill stays as it is: the routed database is
# the flow's fill stage, and the flow's own final report and GDS follow.
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/eco_2_route.odb
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_fill.*
	cp $(ECO_RESULTS)/eco_2_route.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/eco_2_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/eco_2_route.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_MAKE) do-6_report do-gds > $(ECO_LOGS)/eco_final.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_final.log; exit 1; }
	@test -s $(ECO_RESULTS)/6_final.def && test -s $(ECO_RESULTS)/6_final.v && test -s $@

$(ECO_DIR)/final.dump: $(ECO_RESULTS)/6_final.gds eco/dump_netlist.tcl
	$(call eco_step,eco/dump_netlist.tcl,ECO_DUMP_STAGE=6_final ECO_DUMP=$(abspath $@))

# The final database must give the new netlist's function at every register
# input and output port on vectors other than the patch's, and exactly at
# every input of the changed groups' registers.
$(ECO_RECORD)/verify.txt: $(ECO_DIR)/final.dump $(ECO_SYNTH)/cabourg_et.v eco/spare_patch.py
	python3 eco/spare_patch.py --verify --liberty $(ECO_LIBERTY) --release $(SYNTH_DIR)/cabourg_et.v \
	    --new $(ECO_SYNTH)/cabourg_et.v --layout $(ECO_DIR)/final.dump --threads $(PNR_THREADS) \
	    --names $(ECO_DIR)/names.txt --report $@.new
	mv $@.new $@

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------

# Figures of the change against the start database, and the flow's final
# slack beside the base's
$(ECO_RECORD)/figures.txt: $(ECO_RECORD)/verify.txt $(ECO_DIR)/final.dump $(ECO_DIR)/start.dump eco/figures.py
	python3 eco/figures.py --start $(ECO_DIR)/start.dump --final $(ECO_DIR)/final.dump \
	    --record $(ECO_RECORD) --names $(ECO_DIR)/names.txt \
	    --base-metrics $(PNR_WORK)/logs/ihp-sg13g2/cabourg_et/$(PNR_VARIANT)/6_report.json \
	    --metrics $(ECO_LOGS)/6_report.json > $@.new
	mv $@.new $@

eco: eco-synth
	$(MAKE) --no-print-directory $(ECO_RECORD)/figures.txt
	cat $(ECO_RECORD)/figures.txt

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The patched RTL against its synthesized netlist, then that netlist against
# the ECO's routed one, as make equiv-layout does for the base
eco-equiv: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory equiv-layout BUILD=$(ECO_DIR) SYNTH_DIR=$(ECO_SYNTH) SYNTH_RTL="$(ECO_RTL)" \
	    LAYOUT_NETLIST=$(ECO_RESULTS)/6_final.v
