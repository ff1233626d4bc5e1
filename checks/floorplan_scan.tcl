set passed 0
set failed 0

proc judge {name ok text} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $text"
    } else {
        incr failed
        puts "FAIL $name: $text"
    }
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc setting {text name} {
    if {![regexp -line "^\\s*(?:export\\s+)?$name\\s*\\??=\\s*(\\S+)" $text -> value]} {
        return ""
    }
    return $value
}

proc setting_words {text name} {
    if {![regexp -line "^\\s*(?:export\\s+)?$name\\s*\\??=\\s*(.*?)\\s*$" $text -> value]} {
        return ""
    }
    return [join $value " "]
}

# clock root of a net, through buffers, inverters and clock gates
proc clock_root {net} {
    global clock_roots
    set name [$net getName]
    if {[info exists clock_roots($name)]} {
        return $clock_roots($name)
    }
    set root ""
    foreach port [$net getBTerms] {
        set root [$port getName]
    }
    foreach iterm [$net getITerms] {
        if {$root ne "" || [$iterm getIoType] ne "OUTPUT"} {
            continue
        }
        set driver [$iterm getInst]
        set through [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : ""}]
        foreach input [$driver getITerms] {
            if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL" && [[$input getMTerm] getSigType] in {SIGNAL CLOCK}
                    && ($through eq "" || [[$input getMTerm] getName] eq $through)} {
                set root [clock_root [$input getNet]]
                break
            }
        }
    }
    set clock_roots($name) $root
    return $root
}

# whether a net carries scan_en, through buffers and pairs of inverters
proc from_scan_en {net} {
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] {
            if {[$port getName] eq "scan_en"} {
                return [expr {!$inverted}]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(INV|CKINV)} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^(BUF|HB)} $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# scan flip-flops and scan_out ports that a net reaches through buffers and
# through AND gates whose other input is scan_en
proc scan_loads {net} {
    set found {}
    foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} {
            lappend found [$port getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]
                  || ([regexp {^AND2x} $master] && $pin in {A B}
                      && [from_scan_en [[$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]] getNet]])} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[scan_loads $out]
            }
        }
    }
    return $found
}

# design
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
    read_lef $lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set config [read [open $::env(FLOW_CONFIG)]]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

# routing layers
set upper {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 7} {
        lappend upper [$layer getName]
    }
}
judge stack/technology [expr {![llength $upper] && [$tech findLayer M7] ne "NULL"}] \
    "routing layers above M7 in the technology: [expr {[llength $upper] ? $upper : "none"}]"
judge stack/flow_setting [expr {[setting $config MAX_ROUTING_LAYER] eq "M7"}] \
    "MAX_ROUTING_LAYER is '[setting $config MAX_ROUTING_LAYER]' (M7)"
set high_shapes 0
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
                incr high_shapes
            }
        }
    }
}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} {
                incr high_shapes
            }
        }
    }
}
judge stack/shapes [expr {$high_shapes == 0}] "$high_shapes supply or pin shapes above M7"

# outline
# die and core as frozen at RTL freeze
set die [$block getDieArea]
set die_box [format "%.3f %.3f %.3f %.3f" [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set core_box [format "%.3f %.3f %.3f %.3f" [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
judge outline/die [expr {$die_box eq "0.000 0.000 233.221 156.890"}] \
    [format "die %s um, %.0f um2 (0 0 233.221 156.890, at most 36600 um2)" $die_box \
        [expr {[microns [$die dx]] * [microns [$die dy]]}]]
judge outline/core [expr {$core_box eq "2.052 2.160 231.174 154.710"}] \
    "core $core_box um (2.052 2.160 231.174 154.710)"
set ratio [expr {$core_width / $core_height}]
judge outline/aspect [expr {abs($ratio - 1.502) <= 0.015}] \
    [format "core %.2f x %.2f um, %.3f:1 east-west (1.502:1 within 1%%)" $core_width $core_height $ratio]
judge outline/flow_settings [expr {[setting_words $config DIE_AREA] eq "0 0 233.221 156.890"
                                   && [setting_words $config CORE_AREA] eq "2.052 2.160 231.174 154.710"}] \
    "DIE_AREA '[setting_words $config DIE_AREA]', CORE_AREA '[setting_words $config CORE_AREA]'"

# starting utilization
# synthesized cells and macros over the core: the scan swap's growth of each
# flip-flop and the cells that placement and repair add are taken off, and
# one point either side of 52.1%, the figure at RTL freeze, covers the rounding
# (spare cells count as added)
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set added_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^SDF([HL])x(\d)_ASAP7_75t_(\w+)$} $name -> edge size flavour]} {
        set plain [[ord::get_db] findMaster DFF${edge}QNx[expr {min($size, 3)}]_ASAP7_75t_$flavour]
        if {$plain ne "NULL"} {
            set scan_growth [expr {$scan_growth + $area - [microns [$plain getWidth]] * [microns [$plain getHeight]]}]
        }
    } elseif {[regexp {^(input|output|wire|max_|split|rebuffer|hold|place|clkbuf|clkload|cts|fanout|scan_out_buffer|scan_out_gate|spare_)|_scan_inv$} [$inst getName]]} {
        set added_area [expr {$added_area + $area}]
    }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set starting [expr {100 * ($cell_area - $scan_growth - $added_area + $macro_area) / $core_area}]
judge utilization [expr {abs($starting - 52.1) <= 1.0}] [format \
    "starting %.1f%% (52.1 within 1 point), placed %.1f%%: cells %.0f um2 (scan growth %.0f, added by the flow %.0f), macros %.0f um2, core %.0f um2" \
    $starting $utilization $cell_area $scan_growth $added_area $macro_area $core_area]

# macro keep-outs
set blocked 0
foreach macro $macros {
    set box [$macro getBBox]
    set halo [$macro getHalo]
    if {$halo eq "NULL"} {
        judge keepout/[$macro getName] 0 "no keep-out halo"
        continue
    }
    set left [expr {[$box xMin] - [$halo xMin]}]
    set bottom [expr {[$box yMin] - [$halo yMin]}]
    set right [expr {[$box xMax] + [$halo xMax]}]
    set top [expr {[$box yMax] + [$halo yMax]}]
    set least [tcl::mathfunc::min [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    if {[microns $least] < 1.0} {
        judge keepout/[$macro getName] 0 "halo of [microns $least] um (at least 1)"
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMax] > $left && [$cell xMin] < $right && [$cell yMax] > $bottom && [$cell yMin] < $top} {
            incr blocked
        }
    }
}
judge keepout/cells [expr {$blocked == 0}] "$blocked standard cells inside a macro or its keep-out"

# way SRAM row
proc pin_centre {inst pin axis} {
    set box [[$inst findITerm $pin] getBBox]
    return [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
}
set ways [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} \
    [lmap inst $macros { if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue; set inst }]]
set count [llength $ways]
judge ways/count [expr {$count > 0 && $count % 2 == 0}] "$count way SRAMs"
if {$count > 0} {
    set south [tcl::mathfunc::max {*}[lmap inst $ways { microns [expr {[[$inst getBBox] yMin] - [$core yMin]}] }]]
    judge ways/south_edge [expr {$south <= 2.0}] [format "highest way SRAM starts %.2f um above the core's south edge (at most 2)" $south]
    set east [microns [expr {[$core xMax] - [[[lindex $ways end] getBBox] xMax]}]]
    judge ways/flush_east [expr {abs($east) <= 0.06}] [format "row ends %.3f um from the core's east edge" $east]
    set banks [lmap inst $ways { expr {[string match *u_bank0* [$inst getName]] ? 0 : [string match *u_bank1* [$inst getName]] ? 1 : "?"} }]
    judge ways/banks [expr {$banks eq [lsort $banks] && [lsearch -exact $banks ?] < 0}] "banks from west to east: $banks"
    foreach {west east} $ways {
        set name "[$west getName] | [$east getName]"
        set west_box [$west getBBox]
        set east_box [$east getBBox]
        set channel [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
        set facing [expr {[pin_centre $west clk x] > ([$west_box xMin] + [$west_box xMax]) / 2
                          && [pin_centre $east clk x] < ([$east_box xMin] + [$east_box xMax]) / 2}]
        set upright 1
        foreach inst [list $west $east] {
            if {[pin_centre $inst clk y] >= [pin_centre $inst {rd_out[0]} y]} {
                set upright 0
            }
        }
        judge ways/pair/$name [expr {$facing && $upright && $channel >= 11.5 && $channel <= 13.0}] \
            [format "pins face each other (%s), clock south of read data (%s), channel %.2f um (about 12)" \
            [expr {$facing ? "yes" : "no"}] [expr {$upright ? "yes" : "no"}] $channel]
    }

    # back-to-back gaps: M4 wide-metal spacing between the obstructions, on the site grid
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set gaps {}
    set bad_gaps {}
    for {set i 2} {$i < $count} {incr i 2} {
        set west_box [[lindex $ways $i-1] getBBox]
        set east_box [[lindex $ways $i] getBBox]
        set gap [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
        lappend gaps [format %.3f $gap]
        if {$gap < 0.072 || ([$east_box xMin] - [$core xMin]) % $site_width != 0} {
            lappend bad_gaps [format %.3f $gap]
        }
    }
    judge ways/back_to_back [expr {[llength $gaps] == $count / 2 - 1 && ![llength $bad_gaps]}] \
        "gaps $gaps um (at least 0.072, macros on sites)"
}

# chain-head SRAMs
set heads [lmap inst $macros { if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue; set inst }]
judge heads/count [expr {[llength $heads] == 2}] "[llength $heads] chain-head SRAMs (2)"
foreach inst $heads {
    set box [$inst getBBox]
    set north [microns [expr {[$core yMax] - [$box yMax]}]]
    set east_pins [expr {[pin_centre $inst clk x] > ([$box xMin] + [$box xMax]) / 2}]
    set east_half [expr {[$box xMin] > ([$core xMin] + [$core xMax]) / 2}]
    judge heads/[$inst getName] [expr {$north <= 2.0 && $north >= 0 && $east_pins && $east_half}] \
        [format "%.2f um below the north edge (at most 2), pins facing east (%s), in the east half (%s)" \
        $north [expr {$east_pins ? "yes" : "no"}] [expr {$east_half ? "yes" : "no"}]]
}

# pin sides
set die [$block getDieArea]
set corner_reach [expr {25.0 * $dbu}]
set row_start [expr {$count ? [[[lindex $ways 0] getBBox] xMin] : [$die xMax]}]
set misplaced {}
set unplaced {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$port getBBox]
    if {![llength [$port getBPins]] || [$box xMax] < [$box xMin]} {
        lappend unplaced $name
        continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge [lindex [lsort -integer -index 1 [list \
        [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
        [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]] 0 0]
    if {[regexp {^(if|op)_} $name]} {
        set ok [expr {$edge eq "west"}]
    } elseif {[regexp {^l2_} $name]} {
        set ok [expr {$edge eq "east"}]
    } elseif {[regexp {^(pg|ring)_} $name]} {
        set ok [expr {$edge eq "north"}]
    } elseif {[regexp {^scan_} $name]} {
        set ok [expr {$edge eq "south" && $x < $row_start}]
    } elseif {$name in {clk rst_n}} {
        set ok [expr {$edge in {south west} && $x - [$die xMin] <= $corner_reach && $y - [$die yMin] <= $corner_reach}]
    } else {
        set ok 0
    }
    if {!$ok} {
        lappend misplaced "$name ($edge)"
    }
}
judge pins/placed [expr {![llength $unplaced]}] "[llength $unplaced] ports without a pin shape [lrange $unplaced 0 4]"
judge pins/sides [expr {![llength $misplaced]}] "[llength $misplaced] ports off their side [lrange $misplaced 0 7]"

# spare islands
# Release 1.3 on carries islands of spare cells named spare_ISLAND_*, each
# with its own tie-high and tie-low cell. Earlier releases carry none.
proc tie_driver {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}
set islands [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} {
        dict lappend islands $index $inst
    }
}
set spare_expected 0
if {[info exists ::env(SPARE_ISLANDS)] && $::env(SPARE_ISLANDS) ne ""} {
    set spare_expected $::env(SPARE_ISLANDS)
}
set unused_spares [dict create]
if {$spare_expected == 0} {
    judge spare/none [expr {[dict size $islands] == 0}] "[dict size $islands] spare islands (none before release 1.3)"
} else {
    set spare_count 0
    set centres {}
    set loose {}
    set driving {}
    set foreign {}
    set unfixed {}
    set used {}
    dict for {index cells} $islands {
        set x 0.0
        set y 0.0
        foreach inst $cells {
            lassign [$inst getLocation] ix iy
            set x [expr {$x + $ix}]
            set y [expr {$y + $iy}]
            if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
                lappend unfixed [$inst getName]
            }
            if {[string match TIE* [[$inst getMaster] getName]]} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
                        continue
                    }
                    foreach load [$net getITerms] {
                        if {$load ne $iterm && ![string match "spare_${index}_*" [[$load getInst] getName]]} {
                            lappend foreign [[$load getInst] getName]
                        }
                    }
                    if {[llength [$net getBTerms]]} {
                        lappend foreign [$net getName]
                    }
                }
                continue
            }
            incr spare_count

            # A spare is used once a revision has wired it: then no input is
            # tied and its output drives a load. An unused one has every input
            # on its island's ties and an open output.
            set tied {}
            set wired {}
            set floating {}
            set loaded {}
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                set net [$iterm getNet]
                set pin "[$inst getName]/[$mterm getName]"
                if {[$iterm getIoType] eq "INPUT"} {
                    set tie [tie_driver $net]
                    if {$net eq "NULL"} {
                        lappend floating $pin
                    } elseif {$tie ne "" && [string match "spare_${index}_*" [$tie getName]]} {
                        lappend tied $pin
                    } else {
                        lappend wired $pin
                    }
                } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    lappend loaded $pin
                }
            }
            if {![llength $wired]} {
                lappend loose {*}$floating
                lappend driving {*}$loaded
                if {![llength $floating] && [string match SDF* [[$inst getMaster] getName]]} {
                    dict set unused_spares $inst 1
                }
            } elseif {![llength $tied] && ![llength $floating] && [llength $loaded]} {
                lappend used [$inst getName]
            } else {
                lappend loose {*}$floating {*}$tied
                if {![llength $loaded]} {
                    lappend loose "[$inst getName] drives nothing"
                }
            }
        }
        lappend centres [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
    }
    judge spare/islands [expr {[dict size $islands] == $spare_expected}] \
        "[dict size $islands] islands ($spare_expected), $spare_count spares, [dict size $unused_spares] of them unused flip-flops"

    # reach of the islands
    set farthest 0.0
    set farthest_cell ""
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] ix iy
        set nearest 1e12
        foreach centre $centres {
            lassign $centre cx cy
            set nearest [expr {min($nearest, hypot($ix - $cx, $iy - $cy))}]
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_cell [$inst getName]
        }
    }
    judge spare/spacing [expr {[llength $centres] > 0 && [microns $farthest] <= 20.0}] \
        [format "every logic cell within %.1f um of an island (at most 20), farthest %s" [microns $farthest] $farthest_cell]
    judge spare/tied_inputs [expr {![llength $loose]}] \
        "[llength $loose] spare inputs floating, or tied on a used spare, or not on their island's tie cells [lrange $loose 0 3]"
    set used_expected 0
    if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
        set used_expected $::env(SPARES_USED)
    }
    judge spare/used [expr {[llength $used] == $used_expected}] \
        "[llength $used] spares wired by a revision ($used_expected), each with no tied input and a load"
    judge spare/open_outputs [expr {![llength $driving] && ![llength $foreign]}] \
        "[llength $driving] spare outputs with loads [lrange $driving 0 3], [llength $foreign] tie loads outside their island [lrange $foreign 0 3]"
    judge spare/fixed [expr {![llength $unfixed]}] "[llength $unfixed] spares not fixed [lrange $unfixed 0 3]"
}

# scan flip-flops
set plain {}
set flop_domain [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        lappend plain [$inst getName]
    } elseif {[string match SDF* $master]} {
        set root [clock_root [[$inst findITerm CLK] getNet]]
        dict set flop_domain $inst $root
    }
}
judge scan/all_flops [expr {![llength $plain]}] "[llength $plain] flip-flops without scan [lrange $plain 0 3]"

# scan chains, traced from each scan_in
set lengths {}
set seen [dict create]
set chain_faults {}
for {set index 0} {$index < 8} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$index\] drives nothing"
        lappend lengths 0
        continue
    }
    set net [$port getNet]
    set length 0
    set domains {}
    set last ""
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend chain_faults "chain $index: [llength $loads] scan loads after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
            break
        }
        set load [lindex $loads 0]
        if {$load eq "scan_out\[$index\]"} {
            break
        }
        if {[string match scan_out* $load] || [dict exists $seen $load]} {
            lappend chain_faults "chain $index: reaches $load"
            break
        }
        dict set seen $load $index
        incr length
        set last $load
        lappend domains [dict get $flop_domain $load]
        set net [[$load findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend chain_faults "chain $index: [$load getName] has no QN net"
            break
        }
    }
    lappend lengths $length
    set wanted [expr {$index == 7 ? "ring_clk" : "clk"}]
    if {[llength [lsort -unique $domains]] > 1 || ($length && [lindex $domains 0] ne $wanted)} {
        lappend chain_faults "chain $index: domains [lsort -unique $domains] ($wanted)"
    }
    if {$last ne "" && [regexp {(^|[./])stage1(\$|_reg|$)} [$last getName]]} {
        lappend chain_faults "chain $index ends on the synchronizer stage [$last getName]"
    }
}
# Unused spare flip-flops, with every input on their island's ties, are on
# no chain until a revision uses them.
set orphans 0
set spares_left_out 0
foreach inst [dict keys $flop_domain] {
    if {[dict exists $seen $inst]} {
        continue
    } elseif {[dict exists $unused_spares $inst]} {
        incr spares_left_out
    } else {
        incr orphans
    }
}
judge scan/chains [expr {![llength $chain_faults] && $orphans == 0}] \
    "8 chains of $lengths flip-flops, $orphans scan flip-flops on no chain, $spares_left_out unused spare flip-flops left out; [expr {[llength $chain_faults] ? [lrange $chain_faults 0 3] : "no faults"}]"
set core_lengths [lrange $lengths 0 6]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
judge scan/balance [expr {$shortest > 0 && $longest <= 1.05 * $shortest}] \
    "clk chains of $shortest to $longest flip-flops (within 5%)"

puts "floorplan_scan: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
