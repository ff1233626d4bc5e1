# release 1.1: functional ECO on release 1.0's routed database
ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(PROJECT_DIR)/eco/rtl.patch $(wildcard $(PROJECT_DIR)/eco/tb.patch)
ECO_SOURCES_DONE = $(ECO_SRC).done

.PHONY: eco_sources

eco_sources: $(ECO_SOURCES_DONE)

# patched copies of the RTL, bench and models
$(ECO_SOURCES_DONE).inputs: FORCE
	$(call stamp,$(wildcard $(PROJECT_DIR)/rtl/*.sv $(PROJECT_DIR)/tb/*.sv $(PROJECT_DIR)/models/*.sv) $(ECO_PATCHES),eco sources)

$(ECO_SOURCES_DONE): $(ECO_SOURCES_DONE).inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(PROJECT_DIR)/models $(ECO_SRC)/
	set -e; for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	cp $< $@

# synthesis of the patched RTL, with release 1.0's script and constraints
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/synth.v
ECO_RTL_FILES = $(subst $(PROJECT_DIR)/rtl/,$(ECO_SRC)/rtl/,$(RTL_FILES))

.PHONY: eco_synth
eco_synth: $(ECO_NETLIST)

$(ECO_NETLIST).inputs: FORCE $(ECO_SOURCES_DONE) $(PLATFORM_DONE)
	$(call stamp,$(ECO_RTL_FILES) $(SDC_FILE) $(PROJECT_DIR)/tools/synth.tcl $(PLATFORM_DONE),$(SYNTH_CMD) $(SYNTH_PARAMETERS))

$(ECO_NETLIST): $(ECO_NETLIST).inputs
	rm -rf $(ECO_SYNTH_DIR)/*.txt $(ECO_SYNTH_DIR)/stages $@
	mkdir -p $(ECO_SYNTH_DIR)
	cd $(PROJECT_DIR) && PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUT=$(ECO_SYNTH_DIR) NUM_CORES=$(NUM_CORES) \
	    DESIGN_NAME=$(DESIGN) RTL_FILES="$(ECO_RTL_FILES)" SDC_FILE=$(SDC_FILE) MACRO_NAMES="$(MACRO_NAMES)" \
	    SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" $(SYNTH_CMD) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)' $(ECO_SYNTH_DIR)/synth.log

# patch: changed registers and their cones, removed registers, dead gates
ECO_PATCH = $(ECO_DIR)/patch.tcl
ECO_START = $(FLOW_WORK)/results/asap7/$(DESIGN)/$(RUN)
ECO_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*) \
    $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

.PHONY: eco_patch eco_layout eco

eco_patch: $(ECO_PATCH)

$(ECO_PATCH).inputs: FORCE $(ECO_NETLIST) $(FINAL_GDS)
	$(call stamp,$(ECO_NETLIST) $(FINAL_GDS).inputs $(PROJECT_DIR)/flow/eco_patch.py,eco patch)

$(ECO_PATCH): $(ECO_PATCH).inputs
	cd $(PROJECT_DIR) && python3 flow/eco_patch.py --routed $(ECO_START)/6_final.v --patched $(ECO_NETLIST) \
	    --lib $(ECO_LIBS) --out $@.new | tee $(ECO_DIR)/patch.log
	mv $@.new $@

# layout: the patch on release 1.0's routed database, placed, routed and filled
# The stock flow's final report and GDS merge then run on it as flow variant eco.
ECO_ORFS_CMD = $(subst FLOW_VARIANT=$(RUN),FLOW_VARIANT=eco,$(ORFS_CMD))
ECO_RESULTS = $(FLOW_WORK)/results/asap7/$(DESIGN)/eco
ECO_LOGS = $(FLOW_WORK)/logs/asap7/$(DESIGN)/eco
ECO_FILL_DB = $(ECO_RESULTS)/6_1_fill.odb
ECO_FINAL_DEF = $(ECO_RESULTS)/6_final.def
ECO_FINAL_GDS = $(ECO_RESULTS)/6_final.gds

# repair margins of the new cones, in ps
# Setup keeps the margin that sign-off's extraction took from the flow's last
# estimate on release 1.0. Hold repair mends new misses only.
ECO_SETUP_MARGIN = 30
ECO_HOLD_MARGIN = -0.1

eco_layout: $(ECO_FILL_DB)
eco: $(ECO_FINAL_GDS)

$(ECO_FILL_DB).inputs: FORCE $(ECO_PATCH)
	$(call stamp,$(ECO_PATCH) $(FINAL_GDS).inputs $(FLOW_SETTINGS) $(LAYOUT_TOOL_TCL) \
	    $(addprefix $(PROJECT_DIR)/flow/,eco.tcl report.tcl route_layers.tcl clock_trunk.tcl),$(ECO_ORFS_CMD) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN))

$(ECO_FILL_DB): $(ECO_FILL_DB).inputs
	rm -rf $(filter-out %.inputs,$(wildcard $(ECO_RESULTS)/*))
	mkdir -p $(ECO_RESULTS)
	ECO_START_DB=$(ECO_START)/6_final.odb ECO_START_SDC=$(ECO_START)/6_final.sdc ECO_PATCH=$(ECO_PATCH) \
	    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	    $(ECO_ORFS_CMD) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco
	grep -E '^(eco:|timing)' $(ECO_LOGS)/eco.log

$(ECO_FINAL_GDS).inputs: FORCE $(ECO_FILL_DB)
	$(call stamp,$(ECO_FILL_DB).inputs $(PROJECT_DIR)/flow/final_report.tcl,$(ECO_ORFS_CMD))

$(ECO_FINAL_GDS): $(ECO_FINAL_GDS).inputs
	rm -f $(filter-out %.inputs,$(wildcard $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_merged.gds))
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS_CMD) do-6_report do-gds
	$(call check_logs,$(ECO_LOGS)/6_*.log)
	grep -E '^timing' $(ECO_LOGS)/6_report.log
