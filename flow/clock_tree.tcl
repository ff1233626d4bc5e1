source [file join [file dirname [info script]] clock_trunk.tcl]
source [file join [file dirname [info script]] report.tcl]

# trunk wires
apply_clock_trunk_rules $::env(CLOCK_TRUNK_LEVELS)

# every clock port drives a tree
# A clock with few registers can be left without one, which sign-off fails.
set block [ord::get_db_block]
foreach clock_port {clk ring_clk} {
    set net [[$block findBTerm $clock_port] getNet]
    set loads [llength [clock_net_loads $net]]
    if {$loads > 1} {
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [$net getName]] \
            -buffer_name ${clock_port}_root -net_name ${clock_port}_root
        puts "clock $clock_port drove $loads pins from its port: root buffer added"
    }
}

# scan enable tree
# Repair can leave a scan output gate on the port net beside the tree's
# first buffer, so the port gets a root buffer of its own.
set scan_en_net [[$block findBTerm scan_en] getNet]
set scan_en_loads [clock_net_loads $scan_en_net]
if {[llength $scan_en_loads] > 1} {
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [$scan_en_net getName]] \
        -buffer_name scan_en_root -net_name scan_en_root
    puts "scan_en drove [llength $scan_en_loads] pins from its port: root buffer added"
    set scan_en_loads [clock_net_loads $scan_en_net]
}
if {[llength $scan_en_loads] != 1 || ![is_repeater [[lindex $scan_en_loads 0] getInst]]} {
    error "scan_en drives [llength $scan_en_loads] pins from its port, not one buffer"
}

# constraints again, with port budgets against the tree
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)

estimate_parasitics -placement
report_stage 4_1_cts_before_repair
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_1_cts

# estimated wires for the clock tree check
estimate_parasitics -placement -spef_file $::env(RESULTS_DIR)/4_cts.spef
