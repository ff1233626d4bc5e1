# release 1.2: the 1.0 GHz grade
# A new implementation of release 1.1's RTL (the patched sources of the ECO)
# from synthesis at 1.000 ns, in the outline, macros and pins of release 1.1.
ifeq ($(RUN),1ghz)

$(SYNTH_NETLIST).inputs: $(ECO_SOURCES_DONE)

export EQUIV_DESIGN = eco/design_1ghz.json

MACRO_SCRIPTS += $(PROJECT_DIR)/flow/macros_1ghz.tcl
PDN_SCRIPT := $(PROJECT_DIR)/flow/pdn_1ghz.tcl

endif
