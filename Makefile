PROJECT_DIR := $(abspath $(dir $(firstword $(MAKEFILE_LIST))))
BUILD := $(PROJECT_DIR)/build
FLOW_HOME ?= /opt/orfs/flow
RUN ?= base
NUM_CORES := 8

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

include $(PROJECT_DIR)/tools/flow.mk
-include $(PROJECT_DIR)/mk/model.mk
-include $(PROJECT_DIR)/mk/ci.mk

DESIGN := jambolan_tlb
RTL_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc
SYNTH_PARAMETERS ?=
MACRO_NAMES := fakeram_256x128 fakeram7_128x64

PLATFORM_DIR := $(BUILD)/platform/asap7
FLOW_WORK := $(BUILD)/flow
SYNTH_DIR := $(FLOW_WORK)/synth/$(RUN)
RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN)/$(RUN)
REPORTS := $(FLOW_WORK)/reports/asap7/$(DESIGN)/$(RUN)
LOGS := $(FLOW_WORK)/logs/asap7/$(DESIGN)/$(RUN)

PLATFORM_DONE := $(PLATFORM_DIR).done
SYNTH_NETLIST := $(SYNTH_DIR)/synth.v
FLOORPLAN_DB := $(RESULTS)/2_floorplan.odb
GPL_DB := $(RESULTS)/3_3_place_gp.odb
PLACE_DB := $(RESULTS)/3_place.odb
PLACE_DEF := $(RESULTS)/3_place.def
PICTURE := $(PROJECT_DIR)/doc/layout_placed.png
PICTURE_BUILD := $(FLOW_WORK)/pictures/$(RUN)/layout_placed.png

FLOW_SETTINGS := $(PROJECT_DIR)/flow/config.mk

.PHONY: platform synth floorplan gpl place picture FORCE
.DELETE_ON_ERROR:

platform: $(PLATFORM_DONE)
synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
gpl: $(GPL_DB)
place: $(PLACE_DB)
picture: $(PICTURE)

# content stamps
# A stage's .inputs file holds the sha256 of its inputs and settings. It is
# rewritten only when that changes, so a stage reruns on new content and not on
# new dates. Later stages hash the .inputs file of the stage before them.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# constraints that match nothing
define check_logs
	@if grep -E '$(SDC_UNMATCHED)' $(1); then echo "constraints name objects that do not exist"; exit 1; fi
endef

# platform
$(PLATFORM_DONE).inputs: FORCE
	$(call stamp,$(PROJECT_DIR)/flow/setup_platform.py,$(FLOW_HOME))

$(PLATFORM_DONE): $(PLATFORM_DONE).inputs
	python3 $(PROJECT_DIR)/flow/setup_platform.py $(FLOW_HOME)/platforms/asap7 $(PLATFORM_DIR)
	cp $< $@

# synthesis
$(SYNTH_NETLIST).inputs: FORCE $(PLATFORM_DONE)
	$(call stamp,$(RTL_FILES) $(SDC_FILE) $(PROJECT_DIR)/tools/synth.tcl $(PLATFORM_DONE),$(SYNTH_CMD) $(SYNTH_PARAMETERS))

$(SYNTH_NETLIST): $(SYNTH_NETLIST).inputs
	rm -rf $(SYNTH_DIR)/*.txt $(SYNTH_DIR)/stages $@
	mkdir -p $(SYNTH_DIR)
	cd $(PROJECT_DIR) && PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUT=$(SYNTH_DIR) NUM_CORES=$(NUM_CORES) \
	    DESIGN_NAME=$(DESIGN) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC_FILE) MACRO_NAMES="$(MACRO_NAMES)" \
	    SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" $(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/synth.log

# floorplan, macros, taps and power grid
$(FLOORPLAN_DB).inputs: FORCE $(SYNTH_NETLIST)
	$(call stamp,$(SYNTH_NETLIST) $(SDC_FILE) $(PLATFORM_DONE) $(FLOW_SETTINGS) \
	    $(addprefix $(PROJECT_DIR)/flow/,floorplan.tcl macros.tcl pdn.tcl) \
	    $(PROJECT_DIR)/flow/scan_swap.tcl,$(ORFS_CMD))

$(FLOORPLAN_DB): $(FLOORPLAN_DB).inputs
	rm -f $(filter-out %.inputs,$(wildcard $(RESULTS)/[123]_* $(RESULTS)/*.def))
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc
	$(ORFS_CMD) do-1_synth do-floorplan
	$(call check_logs,$(LOGS)/1_*.log $(LOGS)/2_*.log)

# global placement, pins and scan chains
$(GPL_DB).inputs: FORCE $(FLOORPLAN_DB)
	$(call stamp,$(FLOORPLAN_DB).inputs $(FLOW_SETTINGS) \
	    $(addprefix $(PROJECT_DIR)/flow/,pins.tcl global_place_skip_io.tcl global_place.tcl) \
	    $(PROJECT_DIR)/flow/scan_stitch.tcl,$(ORFS_CMD))

$(GPL_DB): $(GPL_DB).inputs
	rm -f $(filter-out %.inputs,$(wildcard $(RESULTS)/3_* $(RESULTS)/*.def))
	$(ORFS_CMD) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call check_logs,$(LOGS)/3_*.log)

# resizing and detailed placement
$(PLACE_DB).inputs: FORCE $(GPL_DB)
	$(call stamp,$(GPL_DB).inputs $(FLOW_SETTINGS) $(PROJECT_DIR)/flow/detail_place.tcl,$(ORFS_CMD))

$(PLACE_DB): $(PLACE_DB).inputs
	rm -f $(filter-out %.inputs,$(wildcard $(RESULTS)/3_4_* $(RESULTS)/3_5_* $(RESULTS)/3_place.*))
	$(ORFS_CMD) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call check_logs,$(LOGS)/3_4_*.log $(LOGS)/3_5_*.log)

# picture of the placed design
$(PICTURE_BUILD).inputs: FORCE $(PLACE_DB)
	$(call stamp,$(PLACE_DB).inputs $(PROJECT_DIR)/flow/picture.tcl,$(PICTURE_CMD))

$(PICTURE_BUILD): $(PICTURE_BUILD).inputs
	cd $(PROJECT_DIR) && PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(PLACE_DEF) IMAGE_FILE=$@ \
	    $(PICTURE_CMD) flow/picture.tcl

$(PICTURE): $(PICTURE_BUILD)
	cp $< $@
