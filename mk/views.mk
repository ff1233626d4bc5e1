ifndef FINAL_GDS
$(error mk/views.mk names the layout results of the Makefile, so it must be included after them)
endif

VIEWS_DIR = $(BUILD)/views
VIEWS_COMMITTED = $(PROJECT_DIR)/views
VIEWS_THREADS = 4
VIEWS_CORNERS = ss ff
VIEWS_MODES = func shift

VIEW_GDS = $(VIEWS_DIR)/$(DESIGN).gds
VIEW_LEF = $(VIEWS_DIR)/$(DESIGN).lef
VIEW_NETLIST = $(VIEWS_DIR)/$(DESIGN).v
VIEW_PHYSICAL_NETLIST = $(VIEWS_DIR)/$(DESIGN)_physical.v
VIEW_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEW_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
VIEW_SDCS = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
MODEL_SDC = $(VIEWS_DIR)/model_func.sdc

# sessions of the router, with the stock flow's variables
VIEWS_SESSION = VIEWS_THREADS=$(VIEWS_THREADS) $(ORFS_CMD) LOG_DIR=$(VIEWS_DIR)/logs run

.PHONY: views update_views own-lef_stack own-model_budget

views: $(VIEW_GDS) $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_PHYSICAL_NETLIST) $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SDCS)

# merged GDS as signed off
$(VIEW_GDS): $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

# The platform's extraction rules hold one process corner, so the flow's
# single extraction serves both corners.
$(VIEWS_DIR)/$(DESIGN)_%.spef: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $(FINAL_SPEF) $@

# abstract and netlists
$(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_PHYSICAL_NETLIST) &: $(FINAL_GDS) $(PROJECT_DIR)/flow/views_abstract.tcl
	@mkdir -p $(@D)
	VIEWS_LEF=$(VIEW_LEF) VIEWS_NETLIST=$(VIEW_NETLIST) VIEWS_PHYSICAL_NETLIST=$(VIEW_PHYSICAL_NETLIST) \
	    $(VIEWS_SESSION) RUN_SCRIPT=$(PROJECT_DIR)/flow/views_abstract.tcl RUN_LOG_NAME_STEM=views_abstract

# constraints of the timing model
# The chip drives the clock pin itself, so the model is written without the
# driving cells of the block's own sign-off.
$(MODEL_SDC): $(PROJECT_DIR)/constraints/func.sdc
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	! grep -n 'set_driving_cell' $@

# timing model, one session a corner
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(FINAL_GDS) $(MODEL_SDC) $(PROJECT_DIR)/flow/views.tcl
	VIEWS_CORNER=$* VIEWS_MODE=func VIEWS_MODEL_SDC=$(MODEL_SDC) VIEWS_LIBERTY=$@ \
	    $(VIEWS_SESSION) RUN_SCRIPT=$(PROJECT_DIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$*

# constraints of each mode, without the sign-off command's procedures
$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(FINAL_GDS) $(PROJECT_DIR)/constraints/%.sdc $(PROJECT_DIR)/flow/views_sdc.tcl
	@mkdir -p $(@D)
	VIEWS_MODE=$* VIEWS_MODE_SDC=$(PROJECT_DIR)/constraints/$*.sdc VIEWS_SDC=$@ \
	    $(VIEWS_SESSION) RUN_SCRIPT=$(PROJECT_DIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$*

# committed copies, after a change of the layout
update_views: $(VIEW_LEF) $(VIEW_LIBS)
	cp $^ $(VIEWS_COMMITTED)/

# stack of the abstract, and the port budgets of the models
own-lef_stack: $(VIEW_LEF)
	cd $(PROJECT_DIR) && python3 checks/lef_stack.py $(VIEW_LEF)

own-model_budget: $(VIEW_LIBS)
	cd $(PROJECT_DIR) && python3 checks/model_budget.py $(VIEW_LIBS)
