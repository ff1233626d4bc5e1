source [file join [file dirname [info script]] report.tcl]

# extracted wires at both corners
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_stage 6_final
