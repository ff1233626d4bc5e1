# release 1.5: a new implementation of release 1.4's RTL with the fixes of
# eco/rtl_respin.patch, from synthesis at 1.000 ns in the footprint of release
# 1.4 (variant respin), and the spare islands of release 1.3 placed on its
# routed database (variant respin_spare)
RESPIN_DIR = $(BUILD)/respin
RESPIN_SRC = $(RESPIN_DIR)/src
RESPIN_PATCHES = $(PROJECT_DIR)/eco/rtl_respin.patch $(wildcard $(PROJECT_DIR)/eco/tb_respin.patch)
RESPIN_SOURCES_DONE = $(RESPIN_SRC).done

.PHONY: respin_sources

respin_sources: $(RESPIN_SOURCES_DONE)

# release 1.4's patched copies with the fixes on top
$(RESPIN_SOURCES_DONE).inputs: FORCE $(METAL_SOURCES_DONE)
	$(call stamp,$(METAL_SOURCES_DONE) $(RESPIN_PATCHES),respin sources)

$(RESPIN_SOURCES_DONE): $(RESPIN_SOURCES_DONE).inputs
	rm -rf $(RESPIN_SRC)
	mkdir -p $(RESPIN_SRC)
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/models $(RESPIN_SRC)/
	set -e; for patch in $(RESPIN_PATCHES); do patch -d $(RESPIN_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	cp $< $@

ifneq ($(filter respin respin_spare,$(RUN)),)

$(SYNTH_NETLIST).inputs: $(RESPIN_SOURCES_DONE)

export EQUIV_DESIGN = eco/design_respin.json

endif

ifeq ($(RUN),respin)

MACRO_SCRIPTS += $(PROJECT_DIR)/flow/macros_1ghz.tcl
PDN_SCRIPT := $(PROJECT_DIR)/flow/pdn_1ghz.tcl

endif

ifeq ($(RUN),respin_spare)

# buffers at the ports that timing repair left bare, on the spare stage's result
PORT_FILL_DB = $(RESULTS)/6_1_fill.odb

$(PORT_FILL_DB).inputs: FORCE $(SPARE_FILL_DB)
	$(call stamp,$(SPARE_FILL_DB).inputs $(FLOW_SETTINGS) $(addprefix $(PROJECT_DIR)/flow/,port_buffers.tcl report.tcl route_layers.tcl),$(ORFS_CMD))

$(PORT_FILL_DB): $(PORT_FILL_DB).inputs
	rm -f $(filter-out %.inputs %spare_plan.tcl %spare_plan.txt %/$(SPARE_STEM).odb %/$(SPARE_STEM).sdc,$(wildcard $(RESULTS)/*))
	PORT_START_DB=$(SPARE_FILL_DB) PORT_START_SDC=$(RESULTS)/$(SPARE_STEM).sdc \
	    $(ORFS_CMD) run RUN_SCRIPT=$(PROJECT_DIR)/flow/port_buffers.tcl RUN_LOG_NAME_STEM=ports
	grep -E '^(port buffers:|timing)' $(LOGS)/ports.log

# the stock flow's final report and GDS merge
$(FINAL_GDS).inputs: FORCE $(PORT_FILL_DB)
	$(call stamp,$(PORT_FILL_DB).inputs $(PROJECT_DIR)/flow/final_report.tcl,$(ORFS_CMD))

$(FINAL_GDS): $(FINAL_GDS).inputs
	$(final_from_fill)

endif
