ifndef FINAL_GDS
$(error mk/views.mk names the layout results of the Makefile, so it must be included after them)
endif

# the mode constraints of each variant are named in the prerequisites
.SECONDEXPANSION:

# release 1.5's views are the block's, those of releases 1.0 to 1.4 are kept beside them
VIEWS_DIR = $(BUILD)/views$(if $(filter base,$(RUN)),,_$(RUN))
VIEWS_RELEASE = $(if $(filter base,$(RUN)),1.0,$(if $(filter eco,$(RUN)),1.1,$(if $(filter 1ghz,$(RUN)),1.2,$(if $(filter spare,$(RUN)),1.3,$(if $(filter metal,$(RUN)),1.4)))))
VIEWS_COMMITTED = $(PROJECT_DIR)/views$(if $(VIEWS_RELEASE),/release_$(VIEWS_RELEASE))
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

# constraints of each mode
MODE_SDC_func = $(SDC_FILE)
MODE_SDC_shift = $(SHIFT_SDC_FILE)
mode_sdc_name = $(patsubst $(PROJECT_DIR)/%,%,$(MODE_SDC_$(1)))

# conditions at which the chip reads the models, in ps and fF
# The load is the specification's on every output. The slew lies above the
# slowest input slew that the sign-off driver gives at SS.
MODEL_SLEW = 80
MODEL_LOAD = 5

# sessions of the router, with the stock flow's variables
VIEWS_SESSION = VIEWS_THREADS=$(VIEWS_THREADS) $(ORFS_CMD) LOG_DIR=$(VIEWS_DIR)/logs run

.PHONY: views update_views own-lef_stack own-model_budget own-model_arcs own-view_sdc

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
$(MODEL_SDC): $(MODE_SDC_func)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	! grep -n 'set_driving_cell' $@

# timing model, one session a corner
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(FINAL_GDS) $(MODEL_SDC) $(PROJECT_DIR)/flow/views.tcl
	VIEWS_CORNER=$* VIEWS_MODE=func VIEWS_MODEL_SDC=$(MODEL_SDC) VIEWS_SOURCE_SDC=$(call mode_sdc_name,func) \
	    VIEWS_LOAD=$(MODEL_LOAD) VIEWS_LIBERTY=$@ \
	    $(VIEWS_SESSION) RUN_SCRIPT=$(PROJECT_DIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$*

# constraints of each mode, without the sign-off command's procedures
$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(FINAL_GDS) $$(MODE_SDC_$$*) $(PROJECT_DIR)/flow/views_sdc.tcl
	@mkdir -p $(@D)
	VIEWS_MODE=$* VIEWS_MODE_SDC=$(MODE_SDC_$*) VIEWS_SOURCE_SDC=$(call mode_sdc_name,$*) VIEWS_SDC=$@ \
	    $(VIEWS_SESSION) RUN_SCRIPT=$(PROJECT_DIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$*

# committed copies, after a change of the layout
update_views: $(VIEW_LEF) $(VIEW_LIBS)
	mkdir -p $(VIEWS_COMMITTED)
	cp $^ $(VIEWS_COMMITTED)/

# stack of the abstract, and the port budgets of the models
own-lef_stack: $(VIEW_LEF)
	cd $(PROJECT_DIR) && python3 checks/lef_stack.py $(VIEW_LEF)

own-model_budget: $(VIEW_LIBS)
	cd $(PROJECT_DIR) && python3 checks/model_budget.py $(VIEW_LIBS) --design $(DESIGN_JSON)

# models against the block's own timing on the same layout and extraction
# Each corner is timed at the chip's reading point and at the four ends of
# the tables, the clock's slew at the least or the largest index with the
# data pin's slew or the output's load at the least or the largest.
CHECKS_DIR = $(VIEWS_DIR)/checks
MODEL_ARCS_POINTS = model min_min min_max max_min max_max
MODEL_ARCS_RUNS = $(foreach corner,$(VIEWS_CORNERS),$(foreach point,$(MODEL_ARCS_POINTS),$(corner)_$(point)))
BLOCK_ARCS = $(foreach run,$(MODEL_ARCS_RUNS),$(CHECKS_DIR)/block_$(run).arcs)
arcs_corner = $(firstword $(subst _, ,$(1)))
arcs_point = $(patsubst $(call arcs_corner,$(1))_%,%,$(1))

$(CHECKS_DIR)/conditions_%.txt: $(VIEWS_DIR)/$(DESIGN)_%.lib $(PROJECT_DIR)/checks/model_arcs.py $(PROJECT_DIR)/checks/timing_files.py
	@mkdir -p $(@D)
	cd $(PROJECT_DIR) && python3 checks/model_arcs.py --conditions $< --slew $(MODEL_SLEW) --load $(MODEL_LOAD) > $@

$(CHECKS_DIR)/block_%.arcs: $(FINAL_GDS) $(FINAL_DEF) $(FINAL_SPEF) $(MODEL_SDC) $(foreach corner,$(VIEWS_CORNERS),$(CHECKS_DIR)/conditions_$(corner).txt) \
    $(PROJECT_DIR)/checks/model_arcs.tcl
	@mkdir -p $(@D)
	MODEL_ARCS_CORNER=$(call arcs_corner,$*) MODEL_ARCS_POINT=$(call arcs_point,$*) MODEL_ARCS_CONDITIONS=$(CHECKS_DIR)/conditions_$(call arcs_corner,$*).txt \
	    MODEL_ARCS_DEF=$(FINAL_DEF) MODEL_ARCS_SPEF=$(FINAL_SPEF) MODEL_ARCS_SDC=$(MODEL_SDC) MODEL_ARCS_OUT=$@ \
	    $(VIEWS_SESSION) RUN_SCRIPT=$(PROJECT_DIR)/checks/model_arcs.tcl RUN_LOG_NAME_STEM=model_arcs_$*

# The bad case is a copy of the SS model with the rising clock to output
# tables of if_req_ready at 0, so the check must fail on that arc's maximum
# alone, once at every point.
own-model_arcs: $(VIEW_LIBS) $(BLOCK_ARCS)
	sed '/^    pin("if_req_ready")/,/^    }/{/cell_rise/,/^        }/{/^ *\(values(\)\?"/s/[0-9][0-9.]*/0/g}}' \
	    $(VIEWS_DIR)/$(DESIGN)_ss.lib > $(CHECKS_DIR)/model_arcs_early.lib
	cd $(PROJECT_DIR) && ! python3 checks/model_arcs.py $(foreach point,$(MODEL_ARCS_POINTS),\
	    ss:$(CHECKS_DIR)/model_arcs_early.lib:$(CHECKS_DIR)/block_ss_$(point).arcs) > $(CHECKS_DIR)/model_arcs_early.log
	test "$$(grep -c '^FAIL ' $(CHECKS_DIR)/model_arcs_early.log)" = $(words $(MODEL_ARCS_POINTS))
	test "$$(grep -c '^FAIL ss [a-z_]* if_req_ready max rise against clk: ' $(CHECKS_DIR)/model_arcs_early.log)" = $(words $(MODEL_ARCS_POINTS))
	cd $(PROJECT_DIR) && python3 checks/model_arcs.py $(foreach run,$(MODEL_ARCS_RUNS),\
	    $(call arcs_corner,$(run)):$(VIEWS_DIR)/$(DESIGN)_$(call arcs_corner,$(run)).lib:$(CHECKS_DIR)/block_$(run).arcs)

# constraints of the views against those of constraints/, at every endpoint
SDC_SLACKS = $(foreach mode,$(VIEWS_MODES),$(CHECKS_DIR)/slack_$(mode)_constraints.txt $(CHECKS_DIR)/slack_$(mode)_view.txt)
VIEW_SDC_SESSION = VIEW_SDC_DEF=$(FINAL_DEF) VIEW_SDC_SPEF=$(FINAL_SPEF) VIEW_SDC_OUT=$@ \
    $(VIEWS_SESSION) RUN_SCRIPT=$(PROJECT_DIR)/checks/view_sdc.tcl RUN_LOG_NAME_STEM=$(basename $(@F))

$(CHECKS_DIR)/slack_%_constraints.txt: $(FINAL_GDS) $(FINAL_DEF) $(FINAL_SPEF) $$(MODE_SDC_$$*) $(PROJECT_DIR)/checks/view_sdc.tcl
	@mkdir -p $(@D)
	VIEW_SDC_FILE=$(MODE_SDC_$*) $(VIEW_SDC_SESSION)

$(CHECKS_DIR)/slack_%_view.txt: $(FINAL_GDS) $(FINAL_DEF) $(FINAL_SPEF) $(VIEWS_DIR)/$(DESIGN)_%.sdc $(PROJECT_DIR)/checks/view_sdc.tcl
	@mkdir -p $(@D)
	VIEW_SDC_FILE=$(VIEWS_DIR)/$(DESIGN)_$*.sdc $(VIEW_SDC_SESSION)

# The bad case is a copy of the written func SDC with 100 ps of input delay
# on rst_n, so the check must fail on the setup slack of its synchronizer
# alone, since rst_n has no hold check.
$(CHECKS_DIR)/slack_func_late_reset.txt: $(FINAL_GDS) $(FINAL_DEF) $(FINAL_SPEF) $(VIEWS_DIR)/$(DESIGN)_func.sdc $(PROJECT_DIR)/checks/view_sdc.tcl
	@mkdir -p $(@D)
	sed 's/^set_input_delay 0.0000 \(-clock \[get_clocks {clk}\] -add_delay \[get_ports {rst_n}\]\)$$/set_input_delay 100.0000 \1/' \
	    $(VIEWS_DIR)/$(DESIGN)_func.sdc > $(CHECKS_DIR)/func_late_reset.sdc
	! cmp -s $(VIEWS_DIR)/$(DESIGN)_func.sdc $(CHECKS_DIR)/func_late_reset.sdc
	VIEW_SDC_FILE=$(CHECKS_DIR)/func_late_reset.sdc $(VIEW_SDC_SESSION)

own-view_sdc: $(SDC_SLACKS) $(CHECKS_DIR)/slack_func_late_reset.txt
	cd $(PROJECT_DIR) && ! python3 checks/view_sdc.py \
	    func:$(CHECKS_DIR)/slack_func_constraints.txt:$(CHECKS_DIR)/slack_func_late_reset.txt > $(CHECKS_DIR)/view_sdc_late_reset.log
	test "$$(grep -c '^FAIL ' $(CHECKS_DIR)/view_sdc_late_reset.log)" = 1
	grep '^FAIL func setup u_core_reset_sync.stage1$$_DFF_P_/D: ' $(CHECKS_DIR)/view_sdc_late_reset.log
	cd $(PROJECT_DIR) && python3 checks/view_sdc.py $(foreach mode,$(VIEWS_MODES),\
	    $(mode):$(CHECKS_DIR)/slack_$(mode)_constraints.txt:$(CHECKS_DIR)/slack_$(mode)_view.txt)
