# release 1.2, the 1.0 GHz grade: the settings of releases 1.0 and 1.1 with
# the grade's constraints
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export CONSTRAINTS_SDC = $(PROJECT_DIR)/constraints/1ghz/func.sdc

# macros, with a lower density above the way row
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros_1ghz.tcl
