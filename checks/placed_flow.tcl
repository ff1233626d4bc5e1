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

# design at the slow corner
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
    read_lef $lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_128x64.lef
foreach flavour {LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_def $::env(DEF)

set block [ord::get_db_block]

# constraints of every mode
# The modes are read in turn, and each SDC creates its clocks again, which
# drops every constraint that named the old ones. Messages are captured so
# that a name matching nothing fails instead of passing as a warning. Case
# analysis names no clock, so the holds of the mode before, on ports, scan
# enables and scan-output gates, are taken back first. Every mode must time
# every endpoint.
set held [concat [get_ports *] [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"] \
    [get_pins -quiet scan_out_gate_*/B]]
foreach sdc $::env(SDC_FILES) {
    set mode [file rootname [file tail $sdc]]
    foreach object $held {
        unset_case_analysis $object
    }
    sta::redirect_string_begin
    set code [catch { read_sdc $sdc } error]
    set messages [sta::redirect_string_end]
    set complaints [lsearch -all -inline -regexp [split $messages "\n"] {(?i)warning|error}]
    if {$code} {
        lappend complaints $error
    }
    judge sdc/$mode [expr {![llength $complaints]}] \
        "[llength $complaints] warnings or errors while reading $sdc [lrange $complaints 0 2]"

    sta::redirect_string_begin
    set code [catch { check_setup -verbose } clean]
    set report [sta::redirect_string_end]
    set findings [dict create]
    set kind ""
    foreach line [split $report "\n"] {
        if {[regexp {^Warning: There (?:is|are) \d+ (.*?)\.?$} $line -> kind]} {
            dict set findings $kind {}
        } elseif {[regexp {^\s+(\S.*)$} $line -> object] && $kind ne ""} {
            dict lappend findings $kind $object
        } elseif {[string trim $line] ne ""} {
            lappend complaints "unread check_setup line: $line"
            dict set findings unread [list $line]
        }
    }
    if {$code} {
        dict set findings error [list $clean]
    }
    set endpoints {}
    foreach kind [dict keys $findings] {
        if {[string match "unconstrained endpoint*" $kind]} {
            set endpoints [dict get $findings $kind]
            dict unset findings $kind
        }
    }
    set text [lmap kind [dict keys $findings] { format "%s (%d) %s" $kind [llength [dict get $findings $kind]] [lrange [dict get $findings $kind] 0 2] }]
    judge constrained/$mode [expr {![dict size $findings]}] \
        "check_setup: [expr {[dict size $findings] ? $text : "clean"}]"
    judge endpoints/$mode [expr {![llength $endpoints]}] "[llength $endpoints] endpoints untimed [lrange $endpoints 0 3]"
}

# placement
set legal [expr {![catch { check_placement } message]}]
judge placement $legal [expr {$legal ? "check_placement is clean" : $message}]

# macros
set faults {}
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
set core [$block getCoreArea]
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
        lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        lappend faults "$name is turned [$inst getOrient]"
    }
    foreach other $macros {
        set far [$other getBBox]
        if {$other ne $inst && [$box xMax] > [$far xMin] && [$box xMin] < [$far xMax] && [$box yMax] > [$far yMin] && [$box yMin] < [$far yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
}
judge macros [expr {[llength $macros] && ![llength $faults]}] \
    "[llength $macros] macros, [llength $faults] faults [lrange $faults 0 3]"

# supplies
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
judge supply/pins [expr {![llength $loose]}] "[llength $loose] supply pins on no supply net [lrange $loose 0 3]"
foreach net {VDD VSS} {
    set whole [expr {![catch { check_power_grid -net $net } message]}]
    judge supply/$net [expr {$whole && $message ne "0"}] [expr {$whole ? "check_power_grid is clean" : $message}]
}

puts "placed_flow: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
