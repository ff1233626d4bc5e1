# timing summary of a stage, one line a corner, and its worst paths
proc report_stage {stage} {
    set paths $::env(REPORTS_DIR)/${stage}_paths.rpt
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $paths
    report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $paths
    foreach corner {slow fast} {
        puts [format "timing %s %s: setup %.1f ps, tns %.1f ps, hold %.1f ps, hold tns %.1f ps" $stage $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    report_design_area
}

# end of an incremental global route, detailed route of the changed nets,
# extraction, and the timing of both
proc route_incremental {stage} {
    global_route -end_incremental
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    report_stage ${stage}_1_grt

    detailed_route -output_drc $::env(REPORTS_DIR)/${stage}_route_drc.rpt -verbose 1
    if {[check_antennas -report_file $::env(REPORTS_DIR)/${stage}_antennas.log]} {
        repair_antennas
        detailed_route -output_drc $::env(REPORTS_DIR)/${stage}_route_drc.rpt -verbose 1
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/${stage}_route.spef
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    report_stage ${stage}_2_route
}
