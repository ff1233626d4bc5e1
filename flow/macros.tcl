set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [$core xMin]
set core_lly [$core yMin]
set core_urx [$core xMax]
set core_ury [$core yMax]

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set m4_tracks [$block findTrackGrid [$tech findLayer M4]]
set m4_y [lrange [$m4_tracks getGridY] 0 1]
set track_origin [lindex $m4_y 0]
set track_pitch [expr {[lindex $m4_y 1] - [lindex $m4_y 0]}]

set ::macro_grid [list $core_lly $row_height $track_origin $track_pitch]

set way_channel [expr {round(12.9 * $dbu)}]
set back_gap [expr {round(0.072 * $dbu)}]
set head_channel [expr {round(8.0 * $dbu)}]
set walker_share 0.25
set halo [expr {round(1.0 * $dbu)}]

proc macros_of {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc snap_down {value origin step} {
    return [expr {$origin + (($value - $origin) / $step) * $step}]
}

# Places a macro with its lower left corner at x and the first row boundary
# from y in the given direction at which the pins sit on M4 tracks.
proc place_on_tracks {inst x y orient direction} {
    lassign $::macro_grid core_lly row_height track_origin track_pitch
    set y [expr {$core_lly + (($y - $core_lly) / $row_height) * $row_height}]
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] eq "SIGNAL"} break
    }
    for {set step 0} {$step < 64} {incr step} {
        $inst setOrient $orient
        $inst setLocation $x $y
        set box [$pin getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {($centre - $track_origin) % $track_pitch == 0} {
            $inst setPlacementStatus LOCKED
            return
        }
        set y [expr {$y + $direction * $row_height}]
    }
    error "no row boundary puts the pins of [$inst getName] on M4 tracks"
}

proc keep_out {inst halo} {
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# way SRAM row
# Pairs face each other across a pin channel (R180 on the west, MX on the east),
# so clock and address pins are at the south end and read data at the north end.
set ways [concat [macros_of fakeram_256x128 {(^|[./])u_bank0[./]}] [macros_of fakeram_256x128 {(^|[./])u_bank1[./]}]]
if {[llength $ways] % 2 != 0 || [llength $ways] == 0} {
    error "expected an even number of way SRAMs in u_bank0 and u_bank1, found [llength $ways]"
}
set all_ways [macros_of fakeram_256x128 {.}]
if {[llength $all_ways] != [llength $ways]} {
    error "[llength $all_ways] way SRAMs in the design, [llength $ways] of them in the banks"
}

set master [[lindex $ways 0] getMaster]
set way_width [$master getWidth]
set x [expr {$core_urx - $way_width}]
foreach {east west} [lreverse $ways] {
    set x [snap_down $x $core_llx $site_width]
    place_on_tracks $east $x $core_lly MX 1
    set x [snap_down [expr {$x - $way_channel - $way_width}] $core_llx $site_width]
    place_on_tracks $west $x $core_lly R180 1
    set x [expr {$x - $back_gap - $way_width}]
}
set row_start [[[lindex $ways 0] getBBox] xMin]
if {$row_start < $core_llx} {
    error "the way SRAM row is longer than the core is wide"
}
puts [format "way SRAM row: %d macros from x %.3f to %.3f um" [llength $ways] \
    [expr {double($row_start) / $dbu}] [expr {double($core_urx) / $dbu}]]

foreach inst $ways {
    keep_out $inst $halo
}

# back-to-back gaps
# The obstructions of both macros fill M1 to M4 to their edges, so the gaps
# must hold the wide-metal spacing. They hold no track and, with the rows cut
# around the macros, no site.
set ordered [lsort -integer -index 0 [lmap inst $ways {list [[$inst getBBox] xMin] $inst}]]
for {set i 1} {$i < [llength $ordered]} {incr i} {
    set left [lindex $ordered $i-1 1]
    set right [lindex $ordered $i 1]
    set gap [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
    if {$gap < $back_gap} {
        error [format "[$left getName] and [$right getName] stand %.3f um apart" [expr {double($gap) / $dbu}]]
    }
}

# pin channel mouths
# About 400 nets leave each channel northward and turn at its mouth, so the
# cells there are held to a lower density to leave the turns their tracks.
set mouth_height [expr {round(12.0 * $dbu)}]
set mouth_overhang [expr {round(3.0 * $dbu)}]
set row_top [[[lindex $ways 0] getBBox] yMax]
for {set i 1} {$i < [llength $ordered]} {incr i 2} {
    set west_edge [[[lindex $ordered $i-1 1] getBBox] xMax]
    set east_edge [[[lindex $ordered $i 1] getBBox] xMin]
    create_blockage -region [list \
        [expr {double($west_edge - $mouth_overhang) / $dbu}] [expr {double($row_top + $halo) / $dbu}] \
        [expr {double($east_edge + $mouth_overhang) / $dbu}] [expr {double($row_top + $halo + $mouth_height) / $dbu}]] \
        -max_density 40
}

# chain-head SRAMs
# They stand against the north edge west of the walker, pins facing east (MY).
set heads [macros_of fakeram7_128x64 {(^|[./])u_chain_cache[./]}]
if {[llength $heads] != [llength [macros_of fakeram7_128x64 {.}]]} {
    error "chain-head SRAMs found outside u_chain_cache"
}
set head_width [[[lindex $heads 0] getMaster] getWidth]
set head_height [[[lindex $heads 0] getMaster] getHeight]
set x [expr {$core_urx - round(($core_urx - $core_llx) * $walker_share) - $head_width}]
foreach inst [lreverse $heads] {
    set x [snap_down $x $core_llx $site_width]
    place_on_tracks $inst $x [expr {$core_ury - $head_height}] MY -1
    keep_out $inst $halo
    set x [expr {$x - $head_channel - $head_width}]
}

foreach inst [concat $ways $heads] {
    set box [$inst getBBox]
    puts [format "%-50s %-5s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
