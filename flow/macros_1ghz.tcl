source [file join [file dirname [info script]] macros.tcl]

# band above the way row
# At 1.000 ns the first global route of the grade ended with two M2 and M4
# edges over capacity 2 to 4 um above the row and 10 um east of a channel
# mouth, where the read data of the channels spreads east and west. Between
# the mouths the band is held to a lower density as well.
set band_density 50
set row_west [[[lindex $ordered 0 1] getBBox] xMin]
set row_east [[[lindex $ordered end 1] getBBox] xMax]
set band_start $row_west
for {set i 1} {$i < [llength $ordered]} {incr i 2} {
    set mouth_west [expr {[[[lindex $ordered $i-1 1] getBBox] xMax] - $mouth_overhang}]
    create_blockage -region [list \
        [expr {double($band_start) / $dbu}] [expr {double($row_top + $halo) / $dbu}] \
        [expr {double($mouth_west) / $dbu}] [expr {double($row_top + $halo + $mouth_height) / $dbu}]] \
        -max_density $band_density
    set band_start [expr {[[[lindex $ordered $i 1] getBBox] xMin] + $mouth_overhang}]
}
create_blockage -region [list \
    [expr {double($band_start) / $dbu}] [expr {double($row_top + $halo) / $dbu}] \
    [expr {double($row_east) / $dbu}] [expr {double($row_top + $halo + $mouth_height) / $dbu}]] \
    -max_density $band_density
