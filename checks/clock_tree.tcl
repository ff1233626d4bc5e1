set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set corner_tag [dict get {slow SS fast FF} $corner]

# views of the corner
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach file [glob $platform_dir/lef/asap7sc7p5t_28_{R,L,SL}_1x_*.lef $platform_dir/lef/fakeram*.lef] {
    read_lef $file
}
foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_${corner_tag}_nldm_*.lib*] {
    read_liberty $file
}

# the SRAM views are typical only and serve both corners
foreach file [glob $platform_dir/lib/NLDM/fakeram*.lib] {
    read_liberty $file
}
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)
set_cmd_units -time ps
set_propagated_clock [all_clocks]

# parasitics
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    set parasitics "SPEF $::env(SPEF_FILE)"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# sinks: register clock pins and every macro pin on a clock net
set sinks [all_registers -clock_pins]
set macros {}
foreach inst [get_cells *] {
    if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        continue
    }
    lappend macros [get_full_name $inst]
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin clocks] ne ""} {
            lappend sinks $pin
        }
    }
}
set sinks [lsort -unique [lmap pin $sinks {get_full_name $pin}]]

set failed 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[get_property $clock sources] eq ""} {
        puts "corner $corner clock $name: virtual, no sinks"
        continue
    }
    set early ""
    set late ""
    set count 0
    set macro_pins 0
    set unknown {}
    foreach pin_name $sinks {
        set pin [get_pins $pin_name]
        if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $name] < 0} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        set early_arrival [get_property $pin arrival_min_rise]
        if {![string is double -strict $arrival] || ![string is double -strict $early_arrival]} {
            lappend unknown $pin_name
            continue
        }
        incr count
        if {[get_full_name [get_cells -of_objects $pin]] in $macros} {
            incr macro_pins
        }
        # skew is taken from the early arrival of one sink to the late arrival of another
        if {$early eq "" || $early_arrival < [lindex $early 0]} {
            set early [list $early_arrival $pin_name]
        }
        if {$late eq "" || $arrival > [lindex $late 0]} {
            set late [list $arrival $pin_name]
        }
    }
    if {[llength $unknown] > 0} {
        puts "clock_tree: $corner $name: no arrival at [llength $unknown] sinks, such as [lindex $unknown 0]"
        set failed 1
        continue
    }
    if {$count == 0} {
        puts "clock_tree: $corner $name: no sinks"
        set failed 1
        continue
    }
    set skew [expr {[lindex $late 0] - [lindex $early 0]}]
    puts [format "corner %s clock %s: %d sinks (%d macro pins), latency %.1f to %.1f ps, skew %.1f ps" \
        $corner $name $count $macro_pins [lindex $early 0] [lindex $late 0] $skew]
    puts "  earliest [lindex $early 1], latest [lindex $late 1]"
    puts [format "figure %s %s %.1f %.1f" $corner $name [lindex $late 0] $skew]
}
puts "parasitics: $parasitics"
exit $failed
