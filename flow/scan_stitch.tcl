set block [ord::get_db_block]
set db [ord::get_db]
array unset ::clock_roots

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

# net on a pin, made when the pin has none
proc pin_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# serpentine order over horizontal bands, so that every link is short
proc serpentine {flops band_height} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {$y / $band_height}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# scan flip-flops by clock domain
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    if {![$inst isPlaced]} {
        error "scan_stitch: [$inst getName] is not placed, so the chains can't follow the placement"
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    switch -- $root {
        clk { lappend core_flops $inst }
        ring_clk { lappend ring_flops $inst }
        default { error "scan_stitch: [$inst getName] is clocked from '$root', not from clk or ring_clk" }
    }
}

# chains 0 to 6, equal counts in stripes from west to east
set core_chains 7
if {[llength $core_flops] < $core_chains || [llength $ring_flops] == 0} {
    error "scan_stitch: [llength $core_flops] clk and [llength $ring_flops] ring_clk scan flip-flops"
}
set band_height [expr {round(3.0 * [$block getDefUnits])}]
set by_x [lmap entry [lsort -integer -index 0 [lmap inst $core_flops { list [lindex [$inst getLocation] 0] $inst }]] { lindex $entry 1 }]
set total [llength $by_x]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [serpentine [lrange $by_x $first $last] $band_height]
}

# chain 7, the ring_clk domain
lappend chains [serpentine $ring_flops $band_height]

# a synchronizer's first stage moves to just before its second stage, so
# that it drives nothing but that stage and never ends a chain
set moved 0
foreach inst [concat $core_flops $ring_flops] {
    set name [$inst getName]
    if {![regexp {^(u_.*[./])stage1((\$|_reg).*)?$} $name -> path tail]} {
        continue
    }
    set second [$block findInst ${path}stage2$tail]
    if {$second eq "NULL"} {
        error "scan_stitch: $name has no second stage ${path}stage2$tail"
    }
    set chains [lmap chain $chains { lsearch -all -inline -not -exact $chain $inst }]
    for {set index 0} {$index < [llength $chains]} {incr index} {
        set chain [lindex $chains $index]
        set at [lsearch -exact $chain $second]
        if {$at >= 0} {
            lset chains $index [linsert $chain $at $inst]
            incr moved
            break
        }
    }
}

# balance within 5%
set lengths [lmap chain [lrange $chains 0 [expr {$core_chains - 1}]] { llength $chain }]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest > 1.05 * $shortest} {
    error "scan_stitch: core chains of $shortest to $longest flip-flops are not within 5%"
}

# scan enable, which gates the scan outputs
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
    error "scan_stitch: no scan_en port with a net"
}
set scan_en_net [$scan_en_port getNet]

# stitching
for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_stitch: no port scan_in\[$index\] or scan_out\[$index\]"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $previous
    }
    foreach inst $chain {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [pin_net $block $inst QN]
    }

    # the RTL ties the scan output low; the tie cell behind the port buffers
    # is cut away, and the last flip-flop drives its net through a gate
    set load $scan_out
    set net [$scan_out getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match TIELO* $master]} {
            if {[$net getITermCount] + [$net getBTermCount] == 2} {
                odb::dbInst_destroy $cell
            } else {
                $load disconnect
                set net [odb::dbNet_create $block "scan_out_chain_$index"]
                $load connect $net
            }
            break
        }
        if {![regexp {^(BUF|HB)} $master]} {
            error "scan_stitch: scan_out\[$index\] is driven by [$cell getName] ($master), not by a tie cell"
        }
        set load [$cell findITerm A]
        set net [$load getNet]
    }
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_out_chain_$index"]
        $load connect $net
    }
    # The output is gated by scan_en, so in functional mode it stays low as
    # in the RTL, whatever the chain's last flip-flop holds after reset. Port
    # buffering skips the gated net, which case analysis makes constant, so
    # the stitch buffers the port itself and keeps buffer removal off it.
    set last [lindex $chain end]
    set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$index"]
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_en_net
    [$gate findITerm Y] connect $gated
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net
    $buffer setDoNotTouch 1
    foreach inst [list $gate $buffer] {
        $inst setLocation {*}[$last getLocation]
        $inst setPlacementStatus PLACED
    }

    puts [format "scan_stitch: chain %d (%s) %d flip-flops, from %s to %s" $index \
        [expr {$index < $core_chains ? "clk" : "ring_clk"}] [llength $chain] [[lindex $chain 0] getName] [$last getName]]
}

# supplies of the new buffers
global_connect

puts "scan_stitch: core chains of $shortest to $longest flip-flops, $moved synchronizer first stages placed before their second stage"
