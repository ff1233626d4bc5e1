# timing and DEF after detailed placement
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $::env(REPORTS_DIR)/3_5_place_dp_paths.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

# supply connections of every cell
check_power_grid -net VDD
check_power_grid -net VSS

write_def $::env(RESULTS_DIR)/3_place.def
