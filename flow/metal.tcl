# metal-only revision on release 1.3's routed database
# No cell is added, removed, moved or resized: spares near the walker's state
# registers leave their ties and gate the next state of u_walker.state with
# the purge's handshake, and only wires change.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] report.tcl]
set_thread_count $::env(NUM_CORES)

read_db $::env(METAL_START_DB)
read_sdc $::env(METAL_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# registers by the name that synthesis gave them, with their escapes taken off
proc register {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] registers named $prefix"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is on no net"
    }
    return $net
}

# state registers of the walker and the purge unit
set walker {}
set purge {}
for {set bit 0} {$bit < 4} {incr bit} {
    lappend walker [register "u_walker.state\[$bit\]\$"]
}
for {set bit 0} {$bit < 2} {incr bit} {
    lappend purge [register "u_purge.state\[$bit\]\$"]
}
set next [lmap inst $walker {pin_net $inst D}]
set current_n [lmap inst $walker {pin_net $inst QN}]
set purge_next [lmap inst $purge {pin_net $inst D}]

# spares by distance from the walker's state registers
set cx 0
set cy 0
foreach inst $walker {
    lassign [$inst getLocation] x y
    incr cx $x
    incr cy $y
}
set cx [expr {$cx / 4}]
set cy [expr {$cy / 4}]
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_} [$inst getName]] || [string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set tied 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match spare_*_high [$net getName]] && ![string match spare_*_low [$net getName]]} {
                set tied 0
            }
        }
    }
    if {$tied} {
        lassign [$inst getLocation] x y
        lappend free [list [expr {hypot($x - $cx, $y - $cy) / $dbu}] [$inst getName]]
    }
}
set free [lsort -real -index 0 $free]
set used {}
set touched {}

proc take {master} {
    global free used touched block
    foreach entry $free {
        lassign $entry distance name
        set inst [$block findInst $name]
        if {[lsearch -exact $used $name] < 0 && [string match "${master}_*" [[$inst getMaster] getName]]} {
            lappend used $name
            # the spare and its tie net were kept from repair by dont_touch
            $inst setDoNotTouch 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$iterm getIoType] eq "INPUT"} {
                    lappend touched [$net getName]
                    $net setDoNotTouch 0
                    $iterm disconnect
                }
            }
            puts [format "metal: %s (%s) %.1f um from the walker's state registers" $name $master $distance]
            return $inst
        }
    }
    error "no free spare $master"
}

proc gate {master inputs name} {
    global block touched
    set inst [take $master]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
        lappend touched [$net getName]
    }
    set out [odb::dbNet_create $block $name]
    [$inst findITerm Y] connect $out
    lappend touched $name
    return $out
}

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# hold: the purge unit goes to START (2'b01) while the walker goes to
# S_L2_REQUEST (4'b0110), and each state bit then keeps its value
# The walker's next state is never 4'b111x, and it is 4'b0111 only from
# S_L2_REQUEST or S_L2_WAIT, whose bits 1 and 2 are 1 and bits 0 and 3 are 0.
# So with starting = purge next state START:
#   next1' = next1 & !(starting & next2 & !state1)
#   next2' = next2 & !(starting & next1 & !state2)
#   next0' = next0 | (starting & next1 & next2 & state0), and so bit 3
# Bits 1 and 2 carry l2_req_ready's late path, so their late inputs pass one
# gate each; the spares are taken nearest first in this order.
foreach bit {1 2} {
    set cell($bit) [take AOI21x1]
    set next_n($bit) [gate INVx2 [list A [lindex $next $bit]] metal_next${bit}_n]
}
set purge_bit0_n [gate INVx2 [list A [lindex $purge_next 0]] metal_purge_next0_n]
set starting [gate NOR2x1 [list A [lindex $purge_next 1] B $purge_bit0_n] metal_purge_starting]
foreach bit {1 2} {
    set other [lindex $next [expr {3 - $bit}]]
    set early_n [gate NAND2x1 [list A $starting B [lindex $current_n $bit]] metal_start${bit}_n]
    set early [gate INVx2 [list A $early_n] metal_start${bit}]
    set held [odb::dbNet_create $block metal_next${bit}_held]
    foreach {pin net} [list A1 $early A2 $other B $next_n($bit)] {
        [$cell($bit) findITerm $pin] connect $net
        lappend touched [$net getName]
    }
    [$cell($bit) findITerm Y] connect $held
    lappend touched [$held getName] [[lindex $next $bit] getName]
    [[lindex $walker $bit] findITerm D] disconnect
    [[lindex $walker $bit] findITerm D] connect $held
}
set upper_n [gate NAND2x1 [list A [lindex $next 1] B [lindex $next 2]] metal_next_upper_n]
set upper [gate INVx2 [list A $upper_n] metal_next_upper]
set hold_n [gate NAND2x1 [list A $starting B $upper] metal_hold_n]
foreach bit {0 3} {
    set next_n($bit) [gate INVx2 [list A [lindex $next $bit]] metal_next${bit}_n]
    set held [gate OAI21x1 [list A1 $hold_n A2 [lindex $current_n $bit] B $next_n($bit)] metal_next${bit}_held]
    lappend touched [[lindex $next $bit] getName]
    [[lindex $walker $bit] findITerm D] disconnect
    [[lindex $walker $bit] findITerm D] connect $held
}
puts "metal: [llength $used] spares used"

# new and changed nets routed again
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage metal_1_grt

detailed_route -output_drc $::env(REPORTS_DIR)/metal_route_drc.rpt -verbose 1
if {[check_antennas -report_file $::env(REPORTS_DIR)/metal_antennas.log]} {
    error "antenna violations after the metal-only route"
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/metal_route.spef
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
report_stage metal_2_route
puts "metal: [llength [lsort -unique $touched]] nets touched"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
