set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_llx [expr {double([$die xMin]) / $dbu}]
set die_lly [expr {double([$die yMin]) / $dbu}]
set die_urx [expr {double([$die xMax]) / $dbu}]
set die_ury [expr {double([$die yMax]) / $dbu}]
set die_width [expr {$die_urx - $die_llx}]
set die_box [list $die_llx $die_lly $die_urx $die_ury]

proc ports_like {args} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $args {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

proc macro_extent {master_name} {
    set box {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set bbox [$inst getBBox]
        set edges [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        if {$box eq {}} {
            set box $edges
        } else {
            set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
        }
    }
    if {$box eq {}} {
        error "no instance of $master_name"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap value $box {expr {double($value) / $dbu}}]
}

# Spreads the ports evenly over one stretch of an edge, in the given order,
# each on the nearest free track of its layer.
proc spread {ports die_box edge from to layer} {
    lassign $die_box die_llx die_lly die_urx die_ury
    set count [llength $ports]
    if {$count == 0} {
        error "no ports for the $edge edge between $from and $to"
    }
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            west  { set location [list $die_llx $along] }
            east  { set location [list $die_urx $along] }
            south { set location [list $along $die_lly] }
            north { set location [list $along $die_ury] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    puts [format "%-5s %7.2f to %7.2f um on %s: %d ports, %.3f um apart" $edge $from $to $layer $count $step]
}

set way_row [macro_extent fakeram_256x128]
set chain_heads [macro_extent fakeram7_128x64]

# lookup ports, west edge
set west_split [expr {($die_lly + $die_ury) / 2}]
spread [ports_like op_*] $die_box west [expr {$die_lly + 10}] $west_split M4
spread [ports_like if_*] $die_box west $west_split [expr {$die_ury - 2}] M4

# L2 port, east edge above the way SRAMs
spread [ports_like l2_*] $die_box east [expr {[lindex $way_row 3] + 2}] [expr {$die_ury - 2}] M4

# purge and ring, north edge on both sides of the chain-head SRAMs
spread [ports_like pg_*] $die_box north [expr {$die_llx + 0.25 * $die_width}] [expr {[lindex $chain_heads 0] - 4}] M5
spread [ports_like ring_*] $die_box north [expr {[lindex $chain_heads 2] + 4}] [expr {$die_urx - 3}] M5

# clock, reset and scan, south edge at the west end
spread [concat clk rst_n [ports_like scan_*]] $die_box south [expr {$die_llx + 2}] [expr {[lindex $way_row 0] - 4}] M5

set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ni {NONE UNPLACED}} continue
    $bterm getName
}]
if {[llength $unplaced] > 0} {
    error "ports without a place: $unplaced"
}
