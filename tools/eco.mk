# ============================================================================
# eco.mk   Functional ECO on the release 1.0 layout
# ============================================================================

ECO_DIR     ?= $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_SYNTH   := $(ECO_DIR)/synth
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-source eco-synth eco-start eco eco-picture eco-equiv

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# A fresh copy every time, so that a patch never lands on its own output.
# patch --dry-run first, so that a patch that does not apply cleanly leaves
# no half-patched copy behind.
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

eco-source: $(ECO_SRC)/.applied

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The same rules as make synth, on the copy's file list
ECO_RTL = $(shell test -f $(ECO_SRC)/design.json && python3 -c 'import json; \
    print(" ".join("$(ECO_SRC)/" + name for name in json.load(open("$(ECO_SRC)/design.json"))["files"]))')

eco-synth: $(ECO_SRC)/.applied
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH) SYNTH_RTL="$(ECO_RTL)"

# ----------------------------------------------------------------------------
# Start database
# ----------------------------------------------------------------------------

# The frozen inputs must be those of release 1.0 before the release layout is
# rebuilt or reused (eco/release_1.0.md5, written by eco/manifest.sh).
eco-start:
	sh eco/manifest.sh --check eco/release_1.0.md5
	$(MAKE) --no-print-directory synth layout-final

# ----------------------------------------------------------------------------
# ECO steps on laypnr
# ----------------------------------------------------------------------------

ECO_VARIANT ?= eco
ECO_RESULTS  = $(PNR_WORK)/results/ihp-sg13g2/cabourg_et/$(ECO_VARIANT)
ECO_LOGS     = $(PNR_WORK)/logs/ihp-sg13g2/cabourg_et/$(ECO_VARIANT)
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

$(ECO_RESULTS)/eco_0_start.odb: $(PNR_RESULTS)/6_final.odb $(PNR_RESULTS)/6_final.sdc
	mkdir -p $(ECO_RESULTS)
	cp $(PNR_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_0_start.sdc
	cp $< $@

$(ECO_DIR)/start.dump: $(ECO_RESULTS)/eco_0_start.odb eco/dump_netlist.tcl
	$(call eco_step,eco/dump_netlist.tcl,ECO_DUMP_STAGE=eco_0_start ECO_DUMP=$(abspath $@))

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/start.dump $(SYNTH_DIR)/cabourg_et.v $(ECO_SYNTH)/cabourg_et.v eco/cone_patch.py
	mkdir -p $(ECO_RECORD)
	python3 eco/cone_patch.py --liberty $(ECO_LIBERTY) --release $(SYNTH_DIR)/cabourg_et.v \
	    --new $(ECO_SYNTH)/cabourg_et.v --layout $(ECO_DIR)/start.dump --threads $(PNR_THREADS) \
	    --patch $@.new --report $(ECO_RECORD)/cones.txt
	mv $@.new $@

ECO_COMMON = eco/common.tcl flow/geometry.tcl

$(ECO_RESULTS)/eco_1_patch.odb: $(ECO_RESULTS)/eco_0_start.odb $(ECO_DIR)/patch.tcl eco/patch.tcl $(ECO_COMMON)
	$(call eco_step,eco/patch.tcl)

$(ECO_RESULTS)/eco_2_place.odb: $(ECO_RESULTS)/eco_1_patch.odb eco/place.tcl eco/scan_insert.tcl $(ECO_COMMON)
	$(call eco_step,eco/place.tcl)

$(ECO_RESULTS)/eco_3_repair.odb: $(ECO_RESULTS)/eco_2_place.odb eco/repair.tcl $(ECO_COMMON)
	$(call eco_step,eco/repair.tcl)

$(ECO_RESULTS)/eco_4_route.odb: $(ECO_RESULTS)/eco_3_repair.odb eco/route.tcl flow/route.tcl $(ECO_COMMON)
	$(call eco_step,eco/route.tcl)

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/eco_4_route.odb eco/fill.tcl $(ECO_COMMON)
	$(call eco_step,eco/fill.tcl)

# The flow's own final report and GDS, on the ECO's variant
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	rm -f $(ECO_RESULTS)/6_final.*
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_MAKE) do-6_report do-gds > $(ECO_LOGS)/eco_final.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_final.log; exit 1; }
	@test -s $(ECO_RESULTS)/6_final.def && test -s $@

$(ECO_DIR)/final.dump: $(ECO_RESULTS)/6_final.gds eco/dump_netlist.tcl
	$(call eco_step,eco/dump_netlist.tcl,ECO_DUMP_STAGE=6_final ECO_DUMP=$(abspath $@))

# The final netlist must agree with the new one at every register input and
# output, on vectors other than those that chose the patch.
$(ECO_RECORD)/verify.txt: $(ECO_DIR)/final.dump $(ECO_SYNTH)/cabourg_et.v eco/cone_patch.py
	python3 eco/cone_patch.py --verify --liberty $(ECO_LIBERTY) --release $(SYNTH_DIR)/cabourg_et.v \
	    --new $(ECO_SYNTH)/cabourg_et.v --layout $(ECO_DIR)/final.dump --threads $(PNR_THREADS) \
	    --report $@.new
	mv $@.new $@

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------

# Figures of the change against the start database, and the flow's final
# slack beside the release's
$(ECO_RECORD)/figures.txt: $(ECO_RECORD)/verify.txt $(ECO_DIR)/final.dump $(ECO_DIR)/start.dump eco/figures.py
	python3 eco/figures.py --start $(ECO_DIR)/start.dump --final $(ECO_DIR)/final.dump \
	    --record $(ECO_RECORD) --release-metrics $(PNR_WORK)/logs/ihp-sg13g2/cabourg_et/$(PNR_VARIANT)/6_report.json \
	    --metrics $(ECO_LOGS)/6_report.json > $@.new
	mv $@.new $@

# The sign-off [frozen] table of the ECO, which the committed copy in
# signoff/ must equal
$(ECO_DIR)/frozen.toml: $(ECO_RECORD)/figures.txt eco/frozen_except.py
	python3 eco/frozen_except.py $< $@

eco: eco-start eco-synth
	$(MAKE) --no-print-directory $(ECO_RECORD)/figures.txt $(ECO_DIR)/frozen.toml
	cat $(ECO_RECORD)/figures.txt

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

ECO_PICTURE ?= $(ECO_DIR)/eco_cells.png

eco-picture: $(ECO_DIR)/final.dump $(ECO_DIR)/start.dump
	$(PYTHON) eco/picture.py --def $(ECO_RESULTS)/6_final.def --start $(ECO_DIR)/start.dump \
	    --final $(ECO_DIR)/final.dump --release runs/pictures/layout.png $(ECO_PICTURE)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The patched RTL against its synthesized netlist, then that netlist against
# the ECO's routed one, as make equiv-layout does for the release
eco-equiv: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory equiv-layout BUILD=$(ECO_DIR) SYNTH_DIR=$(ECO_SYNTH) SYNTH_RTL="$(ECO_RTL)" \
	    LAYOUT_NETLIST=$(ECO_RESULTS)/6_final.v
