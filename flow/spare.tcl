# spare-cell islands on release 1.2's routed database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] report.tcl]
set_thread_count $::env(NUM_CORES)

read_db $::env(SPARE_START_DB)
read_sdc $::env(SPARE_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(SPARE_PLAN)

# start cells, for the count of moved ones
set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [$inst getLocation]
}
set fill_masters $::env(FILL_CELLS)

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# fill gives way around each island's centre
# Only fill cells are taken out, in a window that holds the island about four
# times over, so that legalization finds free sites next to the centre.
set window [expr {int($::env(SPARE_WINDOW) * $dbu)}]
set bucket [expr {2 * $window}]
set windows {}
foreach island $spare_islands {
    lassign $island index x y cells
    set cx [expr {int($x * $dbu)}]
    set cy [expr {int($y * $dbu)}]
    foreach bx [list [expr {($cx - $window) / $bucket}] [expr {($cx + $window) / $bucket}]] {
        foreach by [list [expr {($cy - $window) / $bucket}] [expr {($cy + $window) / $bucket}]] {
            dict lappend windows $bx,$by [list $cx $cy]
        }
    }
}
set fill_removed 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} {
        continue
    }
    lassign [$inst getLocation] ix iy
    set key [expr {$ix / $bucket}],[expr {$iy / $bucket}]
    if {![dict exists $windows $key]} {
        continue
    }
    foreach centre [lsort -unique [dict get $windows $key]] {
        lassign $centre cx cy
        if {abs($ix - $cx) <= $window && abs($iy - $cy) <= $window} {
            odb::dbInst_destroy $inst
            incr fill_removed
            break
        }
    }
}

# spares and tie cells, at the island's centre
set spares {}
set tie_nets {}
foreach island $spare_islands {
    lassign $island index x y cells
    set cx [expr {int($x * $dbu)}]
    set cy [expr {int($y * $dbu)}]
    foreach cell $cells {
        lassign $cell name master_name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no master $master_name"
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation $cx $cy
        $inst setPlacementStatus PLACED
        lappend spares $inst
    }
    set high [odb::dbNet_create $block spare_${index}_high]
    set low [odb::dbNet_create $block spare_${index}_low]
    lappend tie_nets $high $low
    [[$block findInst spare_${index}_tie_hi] findITerm H] connect $high
    [[$block findInst spare_${index}_tie_lo] findITerm L] connect $low

    # every input tied, NAND inputs high and the rest low
    foreach cell $cells {
        lassign $cell name master_name
        if {[string match "TIE*" $master_name]} {
            continue
        }
        set net [expr {[string match "NAND*" $master_name] ? $high : $low}]
        foreach iterm [[$block findInst $name] getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                $iterm connect $net
            }
        }
    }
}
global_connect
puts "spare: [llength $spare_islands] islands, [llength $spares] cells placed, $fill_removed fill cells removed"

# legalization moves the new cells only
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $spares $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
check_placement -verbose

# spares are fixed and kept out of every later repair and resize
set farthest 0
foreach inst $spares {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}
foreach island $spare_islands {
    lassign $island index x y cells
    foreach cell $cells {
        lassign [[$block findInst [lindex $cell 0]] getLocation] ix iy
        set distance [expr {hypot($ix / double($dbu) - $x, $iy / double($dbu) - $y)}]
        set farthest [expr {max($farthest, $distance)}]
    }
}
puts [format "spare: farthest cell %.2f um from its island's centre" $farthest]

# tie nets routed
route_incremental spare

# rows refilled
filler_placement $fill_masters
global_connect
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# moved and removed start cells, fill aside
set moved 0
set gone 0
set fill_gone 0
foreach {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {[string match "FILLER_*" $name]} {
            incr fill_gone
        } else {
            incr gone
        }
    } elseif {[$inst getLocation] ne $place} {
        incr moved
    }
}
puts "spare: $moved start cells moved, $gone start cells removed, $fill_gone fill cells not placed again"
if {$moved > 0 || $gone > 0} {
    error "spare insertion moved or removed cells of release 1.2"
}

# release 1.5 takes the result on to its port buffers
set out [expr {[info exists ::env(SPARE_OUT)] ? $::env(SPARE_OUT) : "6_1_fill"}]
write_db $::env(RESULTS_DIR)/$out.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$out.sdc
