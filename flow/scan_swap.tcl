set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
    error "scan_swap: the design has no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en_net
}

# swap to SDFH or SDFL of the same size and flavour
# the kit's scan flip-flops have QN only, so a flip-flop with Q gets an
# inverter after the new QN to keep its function
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![regexp {^DFF(H|L)Q(N?)x(\d)_ASAP7_75t_(\w+)$} $old_master -> edge negated size flavour]} {
        continue
    }
    set new_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_${flavour}]
    if {$new_master eq "NULL"} {
        error "scan_swap: no scan flip-flop for $old_master"
    }

    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $new_master $name]

    [$scan_inst findITerm CLK] connect [dict get $pins CLK]
    if {[dict exists $pins D]} {
        [$scan_inst findITerm D] connect [dict get $pins D]
    }
    [$scan_inst findITerm SE] connect $scan_en_net

    if {$negated eq "N"} {
        if {[dict exists $pins QN]} {
            [$scan_inst findITerm QN] connect [dict get $pins QN]
        }
    } elseif {[dict exists $pins Q]} {
        set inverse_net [odb::dbNet_create $block ${name}_scan_qn]
        [$scan_inst findITerm QN] connect $inverse_net
        set inverter [odb::dbInst_create $block [$db findMaster INVx3_ASAP7_75t_${flavour}] ${name}_scan_inv]
        [$inverter findITerm A] connect $inverse_net
        [$inverter findITerm Y] connect [dict get $pins Q]
        incr inverted
    }
    incr swapped
}

# nothing left without scan
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF} $master]} {
        error "scan_swap: [$inst getName] ($master) has no scan equivalent"
    }
}

puts "scan_swap: $swapped flip-flops swapped to scan flip-flops, $inverted with an output inverter"
