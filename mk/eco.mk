# release 1.1: functional ECO on release 1.0's routed database
# Its layout, views and checks are the usual targets with RUN=eco. Synthesis
# takes the patched RTL of eco/design.json; the stages after it start from
# release 1.0's final database (variant base), which must be built first.
BASE_RESULTS = $(FLOW_WORK)/results/asap7/$(DESIGN)/base
ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(PROJECT_DIR)/eco/rtl.patch $(wildcard $(PROJECT_DIR)/eco/tb.patch)
ECO_SOURCES_DONE = $(ECO_SRC).done

# repair margins of the new cones, in ps
# Setup keeps the margin that sign-off's extraction took from the flow's last
# estimate on release 1.0. Hold repair mends new misses only.
ECO_SETUP_MARGIN = 30
ECO_HOLD_MARGIN = -0.1

.PHONY: eco_sources eco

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

eco:
	$(MAKE) --no-print-directory gds RUN=eco

ifeq ($(RUN),eco)

$(SYNTH_NETLIST).inputs: $(ECO_SOURCES_DONE)

# the final equivalence proves the ECO against the patched RTL
export EQUIV_DESIGN = eco/design.json

# patch: changed registers and their cones, removed registers, dead gates
ECO_PATCH = $(RESULTS)/eco_patch.tcl
ECO_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*) \
    $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

$(ECO_PATCH).inputs: FORCE $(SYNTH_NETLIST)
	$(call stamp,$(SYNTH_NETLIST) $(BASE_RESULTS)/6_final.gds.inputs $(PROJECT_DIR)/flow/eco_patch.py,eco patch)

$(ECO_PATCH): $(ECO_PATCH).inputs
	rm -f $(filter-out %.inputs,$(wildcard $(RESULTS)/*))
	cd $(PROJECT_DIR) && python3 flow/eco_patch.py --routed $(BASE_RESULTS)/6_final.v --patched $(SYNTH_NETLIST) \
	    --lib $(ECO_LIBS) --frozen $(SIGNOFF_CONFIG) --out $@.new | tee $(RESULTS)/eco_patch.log
	mv $@.new $@

# the patch on release 1.0's routed database, placed, repaired, routed and filled
ECO_FILL_DB = $(RESULTS)/6_1_fill.odb

$(ECO_FILL_DB).inputs: FORCE $(ECO_PATCH)
	$(call stamp,$(ECO_PATCH).inputs $(FLOW_SETTINGS) $(LAYOUT_TOOL_TCL) \
	    $(addprefix $(PROJECT_DIR)/flow/,eco.tcl report.tcl route_layers.tcl clock_trunk.tcl),$(ORFS_CMD) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN))

$(ECO_FILL_DB): $(ECO_FILL_DB).inputs
	rm -f $(filter-out %.inputs %eco_patch.tcl %eco_patch.log,$(wildcard $(RESULTS)/*))
	ECO_START_DB=$(BASE_RESULTS)/6_final.odb ECO_START_SDC=$(BASE_RESULTS)/6_final.sdc ECO_PATCH=$(ECO_PATCH) \
	    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	    $(ORFS_CMD) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco
	grep -E '^(eco:|timing)' $(LOGS)/eco.log

# the stock flow's final report and GDS merge
$(FINAL_GDS).inputs: FORCE $(ECO_FILL_DB)
	$(call stamp,$(ECO_FILL_DB).inputs $(PROJECT_DIR)/flow/final_report.tcl,$(ORFS_CMD))

$(FINAL_GDS): $(FINAL_GDS).inputs
	$(final_from_fill)

endif
