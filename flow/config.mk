PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR = $(PROJECT_DIR)/flow

# design and platform
export DESIGN_NAME = jambolan_tlb
export DESIGN_NICKNAME = jambolan_tlb
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_DIR)/build/platform/asap7
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
override export NUM_CORES = 8

# macros
MACRO_NAMES = fakeram_256x128 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# synthesis
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/flow/synth/$(FLOW_VARIANT)/synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc

# corners
# The SRAM views are typical only, so the same file serves both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# cells barred from placement and repair
# The platform sets this list with a plain assignment, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
    DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFLQN*_ASAP7* DFFASRHQN*_ASAP7* DHLx* DLLx*

# floorplan
# The outline is that of RTL freeze, where 52% utilization and a 1.5:1 core
# gave these boxes (on the site and row grid), so that no netlist change moves it.
export DIE_AREA = 0 0 233.221 156.890
export CORE_AREA = 2.052 2.160 231.174 154.710
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export SCAN_SWAP_TCL = $(FLOW_DIR)/scan_swap.tcl

# macros and rows
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/global_place_skip_io.tcl
export SCAN_STITCH_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl

# clock tree
# The SRAM branch is built before the tree, so the tree balances it with the
# registers. The SDC is read again after the tree and timing repaired there,
# because the port budgets follow the clock arrival at the registers.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_branch.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export CONSTRAINTS_SDC = $(PROJECT_DIR)/constraints/func.sdc
export CLOCK_TRUNK_LEVELS = 2
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = $(CTS_TOOL_ARGS) -apply_ndr none -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# timing repair, ps
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# repair on extracted wires after detailed routing
# Input hold at the fast corner lost up to 10 ps from the global route's
# estimate to the extracted wires. A hold margin of 20 ps before routing
# cost 4,500 more buffers, so the last repair is made on extraction instead.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route.tcl
export ROUTED_HOLD_MARGIN = 5

# fill and final report
# The stock antenna steps stay in the flow, but the technology LEF has no
# antenna rules, so they find nothing to repair. The platform's extraction
# rules describe ten layers. The database has none above M7, so the tables of
# the upper layers are never used, and M7 takes those for wires with nothing
# above them, as it has on this stack.
export FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
export SKIP_REPORT_METRICS = 1
