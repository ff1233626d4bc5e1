# functional ECO on release 1.0's routed database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(LAYOUT_TOOL_TCL)
source [file join [file dirname [info script]] report.tcl]
set_thread_count $::env(NUM_CORES)

read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PATCH)

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "instance $name not found"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "net $name not found"
    }
    return $net
}

# removes a cell and returns the signal nets that it was on
proc remove_cell {name} {
    set inst [find_inst $name]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend nets [$net getName]
        }
    }
    odb::dbInst_destroy $inst
    return $nets
}

proc connect {inst_name pin net_name} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$inst_name has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect [find_net $net_name]
}

# cell placements at the start, for the frozen count
set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}

# routing settings of the flow
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers
global_route -start_incremental

# removed registers, with their scan chains bridged
foreach bridge $eco_scan_bridges {
    connect {*}$bridge
}
set touched_nets {}
foreach name $eco_removed_registers {
    lappend touched_nets {*}[remove_cell $name]
}

# new cone cells
foreach net_name $eco_new_nets {
    odb::dbNet_create $block $net_name
}
foreach cell $eco_new_cells {
    lassign $cell name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    odb::dbInst_create $block $master $name
}
foreach connection $eco_connections {
    connect {*}$connection
    lappend touched_nets [lindex $connection 2]
}
foreach rewire $eco_rewire {
    lassign $rewire name pin net_name
    lappend touched_nets [[[[find_inst $name] findITerm $pin] getNet] getName] $net_name
    connect {*}$rewire
}

# dead gates
foreach name $eco_dead_cells {
    lappend touched_nets {*}[remove_cell $name]
}
set removed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr removed_nets
    }
}
puts "eco: [llength $eco_new_cells] cells added, [llength $eco_dead_cells] swept, [llength $eco_removed_registers] registers removed, $removed_nets nets removed"

# new cells at the middle of what they connect
# Start cells pull each new cell, and new cells pull each other over a few
# rounds, so that a chain of new gates lies between its ends.
set new_insts [lmap cell $eco_new_cells {find_inst [lindex $cell 0]}]
foreach inst $new_insts {
    $inst setLocation {*}[lmap value [[$block getCoreArea] ll] {expr {$value}}]
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst ne $inst && ([$other_inst isPlaced] || $round > 0)} {
                    lassign [$other_inst getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs] == 0} {
            continue
        }
        $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setPlacementStatus PLACED
    }
}
foreach inst $new_insts {
    if {![$inst isPlaced]} {
        error "[$inst getName] connects to no placed cell"
    }
}
global_connect

# start cells and nets stay where they are and as they are
# Locked cells keep their places through every legalization below, and
# dont_touch keeps repair to the new cells and nets and the buffers that it
# adds, and to the start nets that gain loads of the new cones. Repair on
# global routes otherwise buffers other start nets, whose estimate differs
# from their extraction, and their new wires shift hold elsewhere.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
        $inst setPlacementStatus LOCKED
        $inst setDoNotTouch 1
        lappend locked $inst
    }
}
set loaded_nets [lsort -unique [concat [lmap connection $eco_connections {lindex $connection 2}] \
    [lmap rewire $eco_rewire {lindex $rewire 2}]]]
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [lsearch -sorted -exact $loaded_nets [$net getName]] < 0} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
detailed_placement
check_placement -verbose

# nets whose pins changed or moved
foreach net_name [lsort -unique $touched_nets] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage eco_1_grt

# repair of the new cones on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_stage eco_2_grt

# detailed route of the changed nets
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}

# hold and setup repair on extracted wires, as in the flow
# The hold margin stays just under zero, so that only new misses are mended
# and no start path gets buffers.
repair_on_extraction $::env(RCX_RULES) $::env(ECO_HOLD_MARGIN)
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_route.spef
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
report_stage eco_3_route

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
foreach inst $locked {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
check_placement -verbose

# moved and removed start cells
set moved 0
set gone 0
foreach {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr gone
    } elseif {[$inst getLocation] ne [lindex $place 0]} {
        incr moved
    }
}
puts "eco: $moved start cells moved, $gone start cells removed (fill included)"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
