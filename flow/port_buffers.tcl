# buffers between the ports and the logic, on a routed database
# Timing repair after the clock tree can take out the buffer of a port, and
# every port must meet a buffer before any logic. Each such port gets a BUFx2
# next to its pin, legalized with every other cell in place, and only the
# port's net and the new net are routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] report.tcl]
set_thread_count $::env(NUM_CORES)

read_db $::env(PORT_START_DB)
read_sdc $::env(PORT_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set fill_masters $::env(FILL_CELLS)

proc buffered {iterm} {
    regexp {^(BUF|HB|INV|TIE)} [[[$iterm getInst] getMaster] getName]
}

# ports whose net meets logic directly
set bare {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set logic [lmap iterm [$net getITerms] {
        if {[buffered $iterm]} continue
        set iterm
    }]
    if {[llength $logic]} {
        lappend bare $bterm
    }
}
puts "port buffers: [llength $bare] ports without a buffer [lmap bterm $bare { $bterm getName }]"

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# a buffer at each pin, the old net kept on the port
set buffers {}
foreach bterm $bare {
    set name [$bterm getName]
    set clean [regsub -all {[^A-Za-z0-9_]} $name _]
    set net [$bterm getNet]
    set inner [odb::dbNet_create $block port_${clean}_inner]
    set buffer [odb::dbInst_create $block $buffer_master port_buffer_${clean}]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    odb::dbWire_destroy [$net getWire]
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
}
global_connect

# fill gives way within 4 um, and legalization moves the buffers only
set window [expr {4 * $dbu}]
set fill_removed 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} {
        continue
    }
    lassign [$inst getLocation] ix iy
    foreach buffer $buffers {
        lassign [$buffer getLocation] bx by
        if {abs($ix - $bx) <= $window && abs($iy - $by) <= $window} {
            odb::dbInst_destroy $inst
            incr fill_removed
            break
        }
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $buffers $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
check_placement -verbose
foreach buffer $buffers {
    lassign [$buffer getLocation] bx by
    puts [format "port buffers: %s at %.3f %.3f um" [$buffer getName] [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]]
}

route_incremental ports

# rows refilled
filler_placement $fill_masters
global_connect
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "port buffers: [llength $buffers] buffers placed, $fill_removed fill cells removed"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
