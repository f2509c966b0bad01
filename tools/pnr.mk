# ============================================================================
# pnr.mk   Layout flow targets on laypnr
# ============================================================================

PNR_EXE      ?= /usr/local/bin/laypnr
PNR_THREADS  ?= 6
PNR_NETLIST  ?= build/synth/cabourg_et.v
PNR_SDC      ?= constraints/flow.sdc
PNR_WORK     ?= $(CURDIR)/build/flow
PNR_VARIANT  ?= base
PNR_RESULTS   = $(PNR_WORK)/results/ihp-sg13g2/cabourg_et/$(PNR_VARIANT)
PNR_REPORTS   = $(PNR_WORK)/reports/ihp-sg13g2/cabourg_et/$(PNR_VARIANT)

# The netlist comes from synthesis, so the flow's own synthesis outputs are
# copied in and marked old (-o): make then starts at the floorplan.
PNR_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(PNR_WORK) \
  FLOW_VARIANT=$(PNR_VARIANT) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(PNR_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) \
  SDC_FILE=$(abspath $(PNR_SDC)) \
  LAYOUT_SDC=$(abspath $(PNR_SDC)) \
  POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/route_hold.tcl \
  -o $(PNR_RESULTS)/1_2_yosys.v \
  -o $(PNR_RESULTS)/1_2_yosys.sdc

# A netlist or SDC of new content drops every stage after it. One that is
# only newer, as after synthesis of RTL that changed in assertions alone,
# keeps them: the flow takes both files as old (-o).
$(PNR_RESULTS)/1_2_yosys.v: $(PNR_NETLIST)
	mkdir -p $(PNR_RESULTS)
	if cmp -s $< $@; then touch $@; else \
	    rm -f $(PNR_RESULTS)/1_synth.* $(PNR_RESULTS)/[2-6]_*; cp $< $@; fi

# The SDC sources its neighbours, so the flow's copy only sources it. Its
# last line holds the checksum of every constraint file.
$(PNR_RESULTS)/1_2_yosys.sdc: $(PNR_SDC) $(wildcard $(dir $(PNR_SDC))*.sdc)
	mkdir -p $(PNR_RESULTS)
	{ echo "source $(abspath $(PNR_SDC))"; \
	  cat $(sort $(wildcard $(dir $(PNR_SDC))*.sdc)) | md5sum | sed 's/^/# constraints /'; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; touch $@; else \
	    rm -f $(PNR_RESULTS)/1_synth.* $(PNR_RESULTS)/[2-6]_*; mv $@.new $@; fi

PNR_INPUTS = $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc

.PHONY: layout-floorplan layout-place layout-cts layout-grt layout-route layout-final layout-timing long-paths \
        slack-correlation

layout-floorplan: $(PNR_INPUTS)
	$(PNR_MAKE) floorplan

layout-place: $(PNR_INPUTS)
	$(PNR_MAKE) place

layout-cts: $(PNR_INPUTS)
	$(PNR_MAKE) cts

layout-grt: $(PNR_INPUTS)
	$(PNR_MAKE) grt

layout-route: $(PNR_INPUTS)
	$(PNR_MAKE) route

layout-final: $(PNR_INPUTS)
	$(PNR_MAKE) finish

# Timing of a saved stage at the slow corner, full mode (PNR_STAGE)
PNR_STAGE ?= 3_place

layout-timing: $(PNR_INPUTS)
	$(PNR_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/timing.tcl STAGE=$(PNR_STAGE) \
	  RUN_LOG_NAME_STEM=timing_$(PNR_STAGE)

# Core endpoints whose data part exceeds LONG_PATHS_THRESHOLD ns at the slow
# corner on the placed database, by register group
LONG_PATHS_THRESHOLD ?= 7.0

long-paths:
	LONG_PATHS_DB=$(PNR_RESULTS)/3_place.odb LONG_PATHS_THRESHOLD=$(LONG_PATHS_THRESHOLD) LONG_PATHS_CLOCKS=core \
	  $(PNR_EXE) -no_splash -no_init -threads $(PNR_THREADS) -exit scripts/long_paths.tcl

# Setup slack of every endpoint of a saved stage at the slow corner, for
# scripts/slack_correlation.py. With SLACK_ESTIMATE (placement or
# global_routing) the stage is timed on the flow's own estimate, so the
# corners, their libraries and the wire values are taken from the flow's
# make variables rather than restated here.
SLACK_STAGE    ?= 6_final
SLACK_ESTIMATE ?=
SLACK_SDC      ?=
SLACK_MODE     ?= $(if $(SLACK_SDC),,full)
SLACK_OUT      ?= $(abspath $(BUILD))/slack_correlation/$(SLACK_STAGE).tsv

pnr_setting = $(shell $(PNR_MAKE) -s --no-print-directory print-$(1) | sed -n 's/^$(1): //p')
pnr_corners = $(call pnr_setting,CORNERS)
upper       = $(shell echo $(1) | tr a-z A-Z)

slack-correlation:
	mkdir -p $(dir $(SLACK_OUT))
	env SLACK_DB=$(PNR_RESULTS)/$(SLACK_STAGE).odb SLACK_OUT=$(SLACK_OUT) \
	    SLACK_SPEF=$(if $(SLACK_ESTIMATE),,$(PNR_RESULTS)/$(SLACK_STAGE).spef) SLACK_ESTIMATE=$(SLACK_ESTIMATE) \
	    SLACK_SDC=$(SLACK_SDC) SLACK_MODE=$(SLACK_MODE) \
	    CORNERS='$(pnr_corners)' \
	    $(foreach corner,$(pnr_corners),$(call upper,$(corner))_LIB_FILES='$(call pnr_setting,$(call upper,$(corner))_LIB_FILES)') \
	    LAYER_PARASITICS_FILE='$(call pnr_setting,LAYER_PARASITICS_FILE)' \
	    PLATFORM_DIR='$(call pnr_setting,PLATFORM_DIR)' \
	  $(PNR_EXE) -no_splash -no_init -threads $(PNR_THREADS) -exit scripts/slack_correlation.tcl

# Parasitics of the final layout as sign-off reads them: extracted from the
# final DEF on the technology LEF (the flow's database holds a tenth of its
# via resistances) and scaled per corner
PNR_PARASITICS ?= $(abspath $(BUILD))/parasitics

$(PNR_PARASITICS)/nominal.spef: $(PNR_RESULTS)/6_final.def
	mkdir -p $(PNR_PARASITICS)
	env HANDOFF_DEF=$< HANDOFF_SPEF=$@.part $(PNR_EXE) -exit -no_splash -threads 1 flow/handoff_spef.tcl \
	    > $(PNR_PARASITICS)/extract.log 2>&1 || { tail -5 $(PNR_PARASITICS)/extract.log; exit 1; }
	mv $@.part $@

$(PNR_PARASITICS)/slow.spef $(PNR_PARASITICS)/typ.spef $(PNR_PARASITICS)/fast.spef: $(PNR_PARASITICS)/nominal.spef
	sh scripts/scale_spef.sh $(basename $(notdir $@)) $< $@
