source $::env(LAYOUT_TOOL_TCL)
source [file join [file dirname [info script]] report.tcl]

# hold repair on extracted wires
repair_on_extraction $::env(RCX_RULES) $::env(ROUTED_HOLD_MARGIN)

# timing of the repaired wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route.spef
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
report_stage 5_2_route
