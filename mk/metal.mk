# release 1.4: metal-only revision of release 1.3
# Synthesis takes the revision's RTL (eco/design_metal.json) for the
# equivalence proofs only. The layout starts from release 1.3's final database
# (variant spare), which must be built first, and changes wires alone.
SPARE_RESULTS = $(FLOW_WORK)/results/asap7/$(DESIGN)/spare
METAL_DIR = $(BUILD)/metal
METAL_SRC = $(METAL_DIR)/src
METAL_PATCHES = $(PROJECT_DIR)/eco/rtl_metal.patch $(wildcard $(PROJECT_DIR)/eco/tb_metal.patch)
METAL_SOURCES_DONE = $(METAL_SRC).done

.PHONY: metal_sources

metal_sources: $(METAL_SOURCES_DONE)

# release 1.1's patched copies with the revision's patches on top
$(METAL_SOURCES_DONE).inputs: FORCE $(ECO_SOURCES_DONE)
	$(call stamp,$(ECO_SOURCES_DONE) $(METAL_PATCHES),metal sources)

$(METAL_SOURCES_DONE): $(METAL_SOURCES_DONE).inputs
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/models $(METAL_SRC)/
	set -e; for patch in $(METAL_PATCHES); do patch -d $(METAL_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	cp $< $@

ifeq ($(RUN),metal)

# islands of release 1.3 and the spares that the revision wires, for the
# floorplan and scan check
SPARE_ISLANDS = 54
SPARES_USED = 17

$(SYNTH_NETLIST).inputs: $(METAL_SOURCES_DONE)

export EQUIV_DESIGN = eco/design_metal.json

# spares wired into the walker's next state on release 1.3's database
METAL_FILL_DB = $(RESULTS)/6_1_fill.odb

$(METAL_FILL_DB).inputs: FORCE $(SYNTH_NETLIST)
	$(call stamp,$(SPARE_RESULTS)/6_final.gds.inputs $(FLOW_SETTINGS) $(addprefix $(PROJECT_DIR)/flow/,metal.tcl report.tcl route_layers.tcl),$(ORFS_CMD))

$(METAL_FILL_DB): $(METAL_FILL_DB).inputs
	rm -f $(filter-out %.inputs,$(wildcard $(RESULTS)/*))
	METAL_START_DB=$(SPARE_RESULTS)/6_final.odb METAL_START_SDC=$(SPARE_RESULTS)/6_final.sdc \
	    $(ORFS_CMD) run RUN_SCRIPT=$(PROJECT_DIR)/flow/metal.tcl RUN_LOG_NAME_STEM=metal
	grep -E '^(metal:|timing)' $(LOGS)/metal.log

# the stock flow's final report and GDS merge
$(FINAL_GDS).inputs: FORCE $(METAL_FILL_DB)
	$(call stamp,$(METAL_FILL_DB).inputs $(PROJECT_DIR)/flow/final_report.tcl,$(ORFS_CMD))

$(FINAL_GDS): $(FINAL_GDS).inputs
	$(final_from_fill)

endif
