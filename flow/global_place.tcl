# channel mouth blockages
# They shape global placement only. The detailed placer would count the taps
# and edge cells under them as misplaced, so they go before it.
set block [ord::get_db_block]
set mouths [lmap blockage [$block getBlockages] {
    expr {[$blockage getMaxDensity] > 0 ? $blockage : [continue]}
}]
foreach blockage $mouths {
    odb::dbBlockage_destroy $blockage
}
puts "channel mouth blockages removed: [llength $mouths]"

# timing after global placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $::env(REPORTS_DIR)/3_3_place_gp_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(REPORTS_DIR)/3_3_place_gp_paths.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# constraint gaps
set gaps $::env(REPORTS_DIR)/3_3_place_gp_check_setup.rpt
check_setup -verbose > $gaps
if {[file size $gaps] > 0} {
    error "constraints leave gaps after global placement, see $gaps"
}

# supply connections of the grid and macros
# The cells are not on their rows yet, so they are judged after detailed placement.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# macros fixed inside the core and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        error "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
puts "macros checked: [llength $macros]"
