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
