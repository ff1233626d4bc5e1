# release 1.3: spare-cell islands on release 1.2's routed database
# The grade's netlist and settings stand. The stages after the plan start
# from the grade's final database (variant 1ghz), which must be built first.
# Release 1.5 places the same islands on its own routed database (variant
# respin_spare on respin).
GRADE_RESULTS = $(FLOW_WORK)/results/asap7/$(DESIGN)/$(if $(filter respin_spare,$(RUN)),respin,1ghz)

# half the side of the window in which fill gives way to an island, in um
SPARE_WINDOW = 4

ifeq ($(RUN),spare)

$(SYNTH_NETLIST).inputs: $(ECO_SOURCES_DONE)

export EQUIV_DESIGN = eco/design_1ghz.json

endif

ifneq ($(filter spare respin_spare,$(RUN)),)

# islands that the specification derives, for the floorplan and scan check
SPARE_ISLANDS = 54

# islands and their cells, from the grade's netlists and layout
SPARE_PLAN = $(RESULTS)/spare_plan.tcl
SPARE_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)

$(SPARE_PLAN).inputs: FORCE
	$(call stamp,$(GRADE_RESULTS)/6_final.gds.inputs $(PROJECT_DIR)/flow/spare_plan.py,spare plan)

$(SPARE_PLAN): $(SPARE_PLAN).inputs
	rm -f $(filter-out %.inputs,$(wildcard $(RESULTS)/*))
	cd $(PROJECT_DIR) && python3 flow/spare_plan.py --synth $(SYNTH_NETLIST) --netlist $(GRADE_RESULTS)/6_final.v \
	    --def $(GRADE_RESULTS)/6_final.def --lef $(SPARE_LEFS) --out $@.new --report $(RESULTS)/spare_plan.txt
	mv $@.new $@

# spares placed in free sites, tied, routed, and the rows refilled
# Release 1.5's port buffers follow on the result (mk/respin.mk).
SPARE_STEM = $(if $(filter respin_spare,$(RUN)),6_1_spare,6_1_fill)
SPARE_FILL_DB = $(RESULTS)/$(SPARE_STEM).odb

$(SPARE_FILL_DB).inputs: FORCE $(SPARE_PLAN)
	$(call stamp,$(SPARE_PLAN).inputs $(FLOW_SETTINGS) $(addprefix $(PROJECT_DIR)/flow/,spare.tcl report.tcl route_layers.tcl),$(ORFS_CMD) $(SPARE_WINDOW))

$(SPARE_FILL_DB): $(SPARE_FILL_DB).inputs
	rm -f $(filter-out %.inputs %spare_plan.tcl %spare_plan.txt,$(wildcard $(RESULTS)/*))
	SPARE_START_DB=$(GRADE_RESULTS)/6_final.odb SPARE_START_SDC=$(GRADE_RESULTS)/6_final.sdc SPARE_PLAN=$(SPARE_PLAN) \
	    SPARE_WINDOW=$(SPARE_WINDOW) SPARE_OUT=$(SPARE_STEM) $(ORFS_CMD) run RUN_SCRIPT=$(PROJECT_DIR)/flow/spare.tcl RUN_LOG_NAME_STEM=spare
	grep -E '^(spare:|timing)' $(LOGS)/spare.log

endif

ifeq ($(RUN),spare)

# the stock flow's final report and GDS merge
$(FINAL_GDS).inputs: FORCE $(SPARE_FILL_DB)
	$(call stamp,$(SPARE_FILL_DB).inputs $(PROJECT_DIR)/flow/final_report.tcl,$(ORFS_CMD))

$(FINAL_GDS): $(FINAL_GDS).inputs
	$(final_from_fill)

endif
