# release 1.2, the 1.0 GHz grade: the settings of releases 1.0 and 1.1 with
# the grade's constraints
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export CONSTRAINTS_SDC = $(PROJECT_DIR)/constraints/1ghz/func.sdc

# macros, with a lower density above the way row
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros_1ghz.tcl

# repair on extracted wires
# On the first routed layout of the grade, sign-off read 5.7 ps of hold at FF
# on a purge input against 6.7 ps in the flow, so the last repair keeps more.
export ROUTED_HOLD_MARGIN = 10

# power grid of the grade
export PDN_TCL = $(FLOW_DIR)/pdn_1ghz.tcl
