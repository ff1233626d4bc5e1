source [file join [file dirname [info script]] report.tcl]

# full route of the repaired design
# The incremental updates after repair can leave a few gcell edges over their
# capacity that a full route of the same placement clears.
puts "global route: full route after repair"
global_route -congestion_iterations 30 -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
write_guides $::env(RESULTS_DIR)/route.guide

estimate_parasitics -global_routing
report_stage 5_1_grt
