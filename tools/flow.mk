# tools
export OPENROAD_EXE = /usr/local/bin/laypnr
SYNTH_EXE = /usr/local/bin/gatesyn
PICTURE_EXE = openroad

# Report stamps carry the run's time otherwise, and the content
# stamps of later stages would see a change on every run.
export EDA_NO_STAMP = 1

# layout commands of the router's own, for the flow's hooks
export LAYOUT_TOOL_TCL = $(PROJECT_DIR)/tools/layout.tcl

# The tree builder spends skew on timing unless -max_skew bounds it. Skew is
# judged with the early and late derates, about 29 ps at 290 ps of latency,
# so the tree's own skew is held to 30 ps of the 80 ps limit.
export CTS_TOOL_ARGS = -max_skew 30

# synthesis
SYNTH_CMD = $(SYNTH_EXE) $(PROJECT_DIR)/tools/synth.tcl

# stock flow stages
ORFS_CMD = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_CONFIG) PROJECT_DIR=$(PROJECT_DIR) \
    WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(RUN) SDC_FILE=$(SDC_FILE) \
    OPENROAD_EXE=$(OPENROAD_EXE)

# pictures
PICTURE_CMD = QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -exit -no_init -no_splash

# Edges over capacity after the last full global route, as the router reports
# them. It accepts such edges where tracks are left, so the Makefile stops on
# them before detailed routing, and also when the route's table is missing.
GRT_OVERFLOW = GRT-9010\] [0-9]+ gcell edges exceed
GRT_CLEAN = ^Total +[0-9]+ +[0-9]+ +[0-9.]+% +0 / +0 / +0 *$$

# A constraint that names no object is only a warning of the timer, so the
# stage logs are searched for these messages and the stage fails on any.
SDC_UNMATCHED = ^\[WARNING STA-[0-9]+\] .*( not found\.| does nothing)

# DEF of a stage's database, for the sign-off command and the pictures
DEF_CMD = $(OPENROAD_EXE) -exit -no_init $(PROJECT_DIR)/flow/write_def.tcl

# equivalence job
include $(PROJECT_DIR)/tools/eqcheck/equiv.mk
