# clock wires estimated at M5 values
# The platform's clock wire figure is 51 ohm/um, while the tree routes on M4
# to M7 at 12 to 20 ohm/um, so the estimate would build a tree for wires that
# are about three times slower than the ones it gets.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set foot_cell BUFx12f_ASAP7_75t_L
set branch_cell BUFx24_ASAP7_75t_L

proc clock_pin_of {inst} {
    foreach pin [get_pins -of_objects [get_nets clk]] {
        if {[sta::sta_to_db_inst [$pin instance]] eq $inst} {
            return $pin
        }
    }
    error "[$inst getName] has no clock pin on the net clk"
}

# insert_buffer appends a number to the names it is given
# A net must not share its name with an instance, or a SPEF reader takes the
# net's inner nodes for pins of that instance and drops its wires.
proc name_plainly {buffer name net_name} {
    set inst [sta::sta_to_db_inst $buffer]
    $inst rename $name
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            [$iterm getNet] rename $net_name
        }
    }
}

# way SRAMs from west to east, in facing pairs
set ways {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend ways [list [[$inst getBBox] xMin] $inst]
    }
}
set ways [lmap entry [lsort -integer -index 0 $ways] {lindex $entry 1}]
if {[llength $ways] == 0 || [llength $ways] % 2 != 0} {
    error "expected facing pairs of way SRAMs, found [llength $ways] macros"
}

# one buffer at the foot of each pin channel
# It drives the clock pins of the two SRAMs that face each other across the
# channel, so that the tree sees one sink there with its own delay behind it.
set feet {}
set index 0
foreach {west east} $ways {
    if {[$west getOrient] ne "R180" || [$east getOrient] ne "MX"} {
        error "pin channel $index: expected R180 and MX, found [$west getOrient] and [$east getOrient]"
    }
    set pins [list [clock_pin_of $west] [clock_pin_of $east]]
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set pin_box [[$west findITerm clk] getBBox]
    set x [expr {([$west_box xMax] + [$east_box xMin]) / 2.0 / $dbu}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set foot [insert_buffer -buffer_cell $foot_cell -load_pins $pins -location [list $x $y] \
        -buffer_name clk_sram_foot_$index -net_name clk_sram_foot_$index]
    name_plainly $foot clk_sram_foot_$index clk_sram_pair_$index
    lappend feet $foot
    puts [format "pin channel %d: foot buffer clk_sram_foot_%d at (%.2f, %.2f) um" $index $index $x $y]
    incr index
}

# branch along the south edge
# Its head stands at the west end of the row, between the clock pin and the
# first channel, so the tree reaches it from near its root.
set first_box [[lindex $ways 0] getBBox]
set x [expr {([$first_box xMin] / $dbu) - 4.0}]
set branch_loads [lmap foot $feet {get_pins -of_objects $foot -filter "direction == input"}]
set branch [insert_buffer -buffer_cell $branch_cell -load_pins $branch_loads -location [list $x $y] \
    -buffer_name clk_sram_branch -net_name clk_sram_branch]
name_plainly $branch clk_sram_branch clk_sram_row
puts [format "south branch: head clk_sram_branch at (%.2f, %.2f) um, %d foot buffers" $x $y [llength $feet]]

# kept through tree building and repair
set_dont_touch [concat $feet [list $branch]]
