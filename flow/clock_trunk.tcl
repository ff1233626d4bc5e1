source $::env(LAYOUT_TOOL_TCL)

# Trunk of the core clock: the nets from the clk pin down to the top branch
# point of the tree, and the south branch from its head to the foot buffers
# of the pin channels. Both route on M6 and M7 at double spacing. The width
# stays at the minimum, because the width tables of M6 and M7 allow 0.032 um
# and then 0.16 um, so a double-width wire of 0.064 um is not legal there.

proc clock_net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc clock_net_after {iterm} {
    foreach pin [[$iterm getInst] getITerms] {
        if {[$pin getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL"} {
            return [$pin getNet]
        }
    }
    return NULL
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# nets of the trunk, found by the tree's structure
proc clock_trunk_nets {levels} {
    set block [ord::get_db_block]
    set port [$block findBTerm clk]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "clock_trunk: no clk port net"
    }
    set trunk {}
    set level_nets [list [$port getNet]]
    for {set level 0} {$level <= $levels} {incr level} {
        set next {}
        foreach net $level_nets {
            lappend trunk $net
            foreach iterm [clock_net_loads $net] {
                if {[is_repeater [$iterm getInst]]} {
                    set after [clock_net_after $iterm]
                    if {$after ne "NULL"} {
                        lappend next $after
                    }
                }
            }
        }
        set level_nets $next
    }

    # south branch, from its head through any repeaters to the feet
    set head [$block findInst clk_sram_branch]
    if {$head eq "NULL"} {
        error "clock_trunk: no south branch head clk_sram_branch"
    }
    set branch_nets [list [clock_net_after [lindex [$head getITerms] 0]]]
    while {[llength $branch_nets] > 0} {
        set net [lindex $branch_nets 0]
        set branch_nets [lrange $branch_nets 1 end]
        lappend trunk $net
        foreach iterm [clock_net_loads $net] {
            set inst [$iterm getInst]
            if {[is_repeater $inst] && ![string match clk_sram_foot_* [$inst getName]]} {
                lappend branch_nets [clock_net_after $iterm]
            }
        }
    }
    return [lsort -unique $trunk]
}

proc apply_clock_trunk_rules {levels} {
    set block [ord::get_db_block]
    if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
        create_ndr -name clock_trunk -spacing {M6:M7 *2}
    }
    set names {}
    foreach net [clock_trunk_nets $levels] {
        assign_ndr -ndr clock_trunk -net [$net getName]
        lappend names [$net getName]
    }
    route_on_layers [get_nets $names] M6-M7
    puts "clock trunk: [llength $names] nets on M6 and M7 at double spacing: [join $names {, }]"
}
