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
include $(PROJECT_DIR)/mk/signoff.mk

DESIGN := jambolan_tlb
# flow variants: release 1.0 is base, release 1.1's ECO on it is eco,
# release 1.2, the 1.0 GHz grade of release 1.1's RTL, is 1ghz, release 1.3,
# the grade with spare cells, is spare, release 1.4, its metal-only revision,
# is metal, and release 1.5, a new layout of the fixed RTL with its spare
# cells, is respin_spare on respin
GRADE := $(if $(filter 1ghz spare metal respin respin_spare,$(RUN)),1ghz)
DESIGN_JSON := $(if $(filter eco,$(RUN)),eco/design.json,$(if $(filter metal,$(RUN)),eco/design_metal.json,$(if $(filter respin respin_spare,$(RUN)),eco/design_respin.json,$(if $(GRADE),eco/design_1ghz.json,design.json))))
RTL_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/$(DESIGN_JSON)"))["files"]))'))
SDC_FILE ?= $(PROJECT_DIR)/constraints/$(if $(GRADE),1ghz/)func.sdc
SHIFT_SDC_FILE := $(PROJECT_DIR)/constraints/shift.sdc
SYNTH_PARAMETERS ?=
MACRO_NAMES := fakeram_256x128 fakeram7_128x64

PLATFORM_DIR := $(BUILD)/platform/asap7
FLOW_WORK := $(BUILD)/flow
# the spare variants keep the netlist of the layout that they start from
SYNTH_DIR := $(FLOW_WORK)/synth/$(if $(filter spare,$(RUN)),1ghz,$(if $(filter respin_spare,$(RUN)),respin,$(RUN)))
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
CTS_DB := $(RESULTS)/4_cts.odb
CTS_DEF := $(RESULTS)/4_cts.def
CLOCK_CHECK := $(REPORTS)/4_cts_clock_tree.txt
GRT_DB := $(RESULTS)/5_1_grt.odb
GRT_DEF := $(RESULTS)/5_1_grt.def
ROUTE_DB := $(RESULTS)/5_route.odb
ROUTE_DEF := $(RESULTS)/5_route.def
FINAL_DEF := $(RESULTS)/6_final.def
FINAL_GDS := $(RESULTS)/6_final.gds
FINAL_SPEF := $(RESULTS)/6_final.spef
ROUTED_CLOCK_CHECK := $(REPORTS)/6_final_clock_tree.txt
ROUTED_PICTURE := $(PROJECT_DIR)/doc/layout_routed.png
ROUTED_PICTURE_BUILD := $(FLOW_WORK)/pictures/$(RUN)/layout_routed.png

FLOW_CONFIG := $(PROJECT_DIR)/flow/config$(if $(GRADE),_$(GRADE)).mk
FLOW_SETTINGS := $(sort $(PROJECT_DIR)/flow/config.mk $(FLOW_CONFIG))
PDN_SCRIPT := $(PROJECT_DIR)/flow/pdn.tcl
MACRO_SCRIPTS := $(PROJECT_DIR)/flow/macros.tcl

include $(PROJECT_DIR)/mk/eco.mk
include $(PROJECT_DIR)/mk/grade.mk
include $(PROJECT_DIR)/mk/spare.mk
include $(PROJECT_DIR)/mk/metal.mk
include $(PROJECT_DIR)/mk/respin.mk

.PHONY: platform synth floorplan gpl place picture cts grt route gds routed_picture FORCE
.DELETE_ON_ERROR:

platform: $(PLATFORM_DONE)
synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
gpl: $(GPL_DB)
place: $(PLACE_DB)
picture: $(PICTURE)
cts: $(CTS_DB) $(CLOCK_CHECK)
grt: $(GRT_DB)
route: $(ROUTE_DB)
gds: $(FINAL_GDS) $(ROUTED_CLOCK_CHECK)
routed_picture: $(ROUTED_PICTURE)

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

# The ECO, spare and metal variants end with 6_1_fill.odb, from which the
# stock flow's final report and GDS merge run.
define final_from_fill
	rm -f $(filter-out %.inputs,$(wildcard $(RESULTS)/6_final.* $(RESULTS)/6_1_merged.gds))
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.sdc
	$(ORFS_CMD) do-6_report do-gds
	$(call check_logs,$(LOGS)/6_*.log)
	grep -E '^timing' $(LOGS)/6_report.log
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

# The ECO, spare and metal variants have their own stages after synthesis, in
# mk/eco.mk, mk/spare.mk and mk/metal.mk.
ifeq ($(filter eco spare metal respin_spare,$(RUN)),)

# floorplan, macros, taps and power grid
$(FLOORPLAN_DB).inputs: FORCE $(SYNTH_NETLIST)
	$(call stamp,$(SYNTH_NETLIST) $(SDC_FILE) $(PLATFORM_DONE) $(FLOW_SETTINGS) \
	    $(PROJECT_DIR)/flow/floorplan.tcl $(MACRO_SCRIPTS) $(PDN_SCRIPT) \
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

# clock tree, then timing repair against the tree
$(CTS_DB).inputs: FORCE $(PLACE_DB)
	$(call stamp,$(PLACE_DB).inputs $(FLOW_SETTINGS) $(SDC_FILE) $(LAYOUT_TOOL_TCL) \
	    $(addprefix $(PROJECT_DIR)/flow/,clock_branch.tcl clock_tree.tcl clock_trunk.tcl report.tcl),$(ORFS_CMD) $(CTS_TOOL_ARGS))

$(CTS_DB): $(CTS_DB).inputs
	rm -f $(filter-out %.inputs,$(wildcard $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*))
	$(ORFS_CMD) do-4_1_cts do-4_cts
	$(call check_logs,$(LOGS)/4_*.log)
	grep -E '^(timing|pin channel|south branch|clock trunk)' $(LOGS)/4_1_cts.log
	DB_FILE=$@ DEF_FILE=$(CTS_DEF) $(DEF_CMD)

# insertion delay and skew with the SRAM clock pins, on the flow's own estimate
$(CLOCK_CHECK): $(CTS_DB) $(PROJECT_DIR)/checks/clock_tree.sh $(PROJECT_DIR)/checks/clock_tree.tcl
	cd $(PROJECT_DIR) && PLATFORM_DIR=$(PLATFORM_DIR) WORK=$(FLOW_WORK)/checks/$(RUN)/4_cts \
	    checks/clock_tree.sh $(CTS_DEF) $(SDC_FILE) $(RESULTS)/4_cts_slow.spef $(RESULTS)/4_cts_fast.spef > $@.new \
	    || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# global route with repair on its parasitics
$(GRT_DB).inputs: FORCE $(CTS_DB)
	$(call stamp,$(CTS_DB).inputs $(LAYOUT_TOOL_TCL) $(addprefix $(PROJECT_DIR)/flow/,route_layers.tcl global_route.tcl),$(ORFS_CMD))

$(GRT_DB): $(GRT_DB).inputs | $(CLOCK_CHECK)
	rm -f $(filter-out %.inputs,$(wildcard $(RESULTS)/5_* $(RESULTS)/6_*))
	$(ORFS_CMD) do-5_1_grt
	$(call check_logs,$(LOGS)/5_1_*.log)
	sed -n '/^global route: full route after repair/,$$p' $(LOGS)/5_1_grt.log > $(REPORTS)/5_1_grt_final_route.txt
	grep -E '$(GRT_CLEAN)' $(REPORTS)/5_1_grt_final_route.txt && ! grep -E '$(GRT_OVERFLOW)' $(REPORTS)/5_1_grt_final_route.txt \
	    || { echo "global route ends with overflow, or its congestion table is missing"; exit 1; }
	grep -E '^timing' $(LOGS)/5_1_grt.log
	DB_FILE=$@ DEF_FILE=$(GRT_DEF) $(DEF_CMD)

# detailed route and fill
$(ROUTE_DB).inputs: FORCE $(GRT_DB)
	$(call stamp,$(GRT_DB).inputs $(LAYOUT_TOOL_TCL) $(addprefix $(PROJECT_DIR)/flow/,detail_route.tcl report.tcl),$(ORFS_CMD))

$(ROUTE_DB): $(ROUTE_DB).inputs
	rm -f $(filter-out %.inputs,$(wildcard $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*))
	$(ORFS_CMD) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call check_logs,$(LOGS)/5_2_*.log $(LOGS)/5_3_*.log)
	grep -E '^timing|^Violations left' $(LOGS)/5_2_route.log
	DB_FILE=$@ DEF_FILE=$(ROUTE_DEF) $(DEF_CMD)

# extraction, final report and the merged GDS
$(FINAL_GDS).inputs: FORCE $(ROUTE_DB)
	$(call stamp,$(ROUTE_DB).inputs $(PROJECT_DIR)/flow/final_report.tcl,$(ORFS_CMD))

$(FINAL_GDS): $(FINAL_GDS).inputs
	rm -f $(filter-out %.inputs,$(wildcard $(RESULTS)/6_*))
	$(ORFS_CMD) do-finish do-gds
	$(call check_logs,$(LOGS)/6_*.log)
	grep -E '^timing' $(LOGS)/6_report.log

endif

$(ROUTED_CLOCK_CHECK): $(FINAL_GDS) $(PROJECT_DIR)/checks/clock_tree.sh $(PROJECT_DIR)/checks/clock_tree.tcl
	cd $(PROJECT_DIR) && PLATFORM_DIR=$(PLATFORM_DIR) WORK=$(FLOW_WORK)/checks/$(RUN)/6_final \
	    checks/clock_tree.sh $(FINAL_DEF) $(SDC_FILE) $(FINAL_SPEF) $(FINAL_SPEF) > $@.new \
	    || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# picture of the routed design
$(ROUTED_PICTURE_BUILD): $(FINAL_GDS) $(PROJECT_DIR)/flow/picture.tcl
	@mkdir -p $(@D)
	cd $(PROJECT_DIR) && PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(FINAL_DEF) IMAGE_FILE=$@ \
	    $(PICTURE_CMD) flow/picture.tcl

$(ROUTED_PICTURE): $(ROUTED_PICTURE_BUILD)
	cp $< $@

# hand-off views
include $(PROJECT_DIR)/mk/views.mk
