set corner $::env(MODEL_ARCS_CORNER)
set point $::env(MODEL_ARCS_POINT)
set_thread_count $::env(VIEWS_THREADS)

# layout and the corner's libraries
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib_file $::env([dict get {ss SLOW_LIB_FILES ff FAST_LIB_FILES} $corner]) {
    read_liberty $lib_file
}
read_def $::env(MODEL_ARCS_DEF)

# constraints of the model, with propagated clocks
# The SDC is read as before the tree, so that every port delay names its
# clock alone and can be set to 0 below.
read_sdc $::env(MODEL_ARCS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MODEL_ARCS_SPEF)

# no clock uncertainty
# The model carries none, because the chip's clock brings its own, so the
# block is timed without it too.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# slew of every input and load of every output at this point
set in [open $::env(MODEL_ARCS_CONDITIONS)]
set lines [split [string trimright [read $in] "\n"] "\n"]
close $in
if {[lindex $lines end] ne "end"} {
    error "$::env(MODEL_ARCS_CONDITIONS) is cut short"
}
set conditions {}
set current ""
foreach line [lrange $lines 0 end-1] {
    if {[regexp {^point (\S+)$} $line -> current]} {
        continue
    }
    if {![regexp {^(slew|load) (\S+) (\S+)$} $line -> what name value] || ![string is double -strict $value]} {
        error "$::env(MODEL_ARCS_CONDITIONS): line not understood: $line"
    }
    if {$current eq $point} {
        dict set conditions $name [list $what $value]
    }
}
if {![dict size $conditions]} {
    error "$::env(MODEL_ARCS_CONDITIONS) has no point $point"
}

set out [open $::env(MODEL_ARCS_OUT) w]
puts $out "corner $corner"
puts $out "point $point"

# ports of the netlist
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inputs {}
set outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports} {
        set direction clock
    } elseif {$direction eq "input"} {
        lappend inputs $port
    } elseif {$direction eq "output"} {
        lappend outputs $port
    }
    puts $out "port $name $direction"
    if {$direction in {input output clock}} {
        set what [expr {$direction eq "output" ? "load" : "slew"}]
        if {![dict exists $conditions $name] || [lindex [dict get $conditions $name] 0] ne $what} {
            error "$name has no $what at point $point"
        }
        set value [lindex [dict get $conditions $name] 1]
        if {$what eq "slew"} {
            set_input_transition $value $port
        } else {
            set_load $value $port
        }
        puts $out "$what $name $value"
    }
}

# worst path of each path group
proc path_ends {args} {
    find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1
}

# every port delay at 0 at its own clock's edge
# The clocks are all found first, because each new delay times the block
# again.
set delays {}
foreach port $inputs {
    foreach path [path_ends -from $port -path_delay min_max] {
        dict set delays [list input [get_full_name $port] [get_name [get_property $path startpoint_clock]]] 1
    }
}
foreach port $outputs {
    foreach path [path_ends -to $port -path_delay min_max] {
        dict set delays [list output [get_full_name $port] [get_name [get_property $path endpoint_clock]]] 1
    }
}
foreach key [dict keys $delays] {
    lassign $key direction name clock
    set_${direction}_delay 0 -clock [get_clocks $clock] [get_ports $name]
}

# setup and hold of the inputs
# With the input at 0, a setup requirement is the period less the slack, and
# a hold requirement the negative slack. A path under a set_max_delay bound,
# a reset into a synchronizer, needs the path and the setup time within the
# bound, which the chip's own bound counts, whatever the clock's period.
foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        with_output_to_variable report [list report_checks -${edge}_from $port -path_delay max \
            -group_path_count 1 -endpoint_path_count 1 -format json]
        set bounds {}
        set entry {}
        foreach {match key value} [regexp -all -inline -line {^  "(type|endpoint|margin)": "?([^",]*)"?,?$} $report] {
            dict set entry $key $value
            if {$key eq "margin" && [dict get $entry type] eq "path_delay"} {
                dict set bounds [dict get $entry endpoint] [expr {$value * 1e12}]
            }
        }
        foreach {side kind} {max setup min hold} {
            foreach path [path_ends -${edge}_from $port -path_delay $side] {
                set capture [get_property $path endpoint_clock]
                set endpoint [get_full_name [get_property $path endpoint]]
                set slack [get_property $path slack]
                if {$kind eq "setup" && [dict exists $bounds $endpoint]} {
                    set points [get_property $path points]
                    set value [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival] \
                        + [dict get $bounds $endpoint]}]
                } elseif {$kind eq "setup"} {
                    set value [expr {[get_property $capture period] - $slack}]
                } else {
                    set value [expr {-$slack}]
                }
                puts $out [format "arc %s %s %s %s %s %.3f %s" $name $kind $edge \
                    [get_name [get_property $path startpoint_clock]] [get_name $capture] $value $endpoint]
            }
        }
    }
}

# clock to output, from the launching edge
foreach port $outputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach side {max min} {
            foreach path [path_ends -${edge}_to $port -path_delay $side] {
                set arrival [get_property [lindex [get_property $path points] end] arrival]
                puts $out [format "arc %s %s %s %s %s %.3f %s" $name $side $edge \
                    [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]] \
                    $arrival [get_full_name [get_property $path startpoint]]]
            }
        }
    }
}
puts $out "end"
close $out
