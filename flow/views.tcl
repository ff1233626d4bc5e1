# timing model, one corner a session
# With several corners loaded, the fast model takes the slow corner's clock to
# output delays, which hides hold misses at the chip.
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set_thread_count $::env(VIEWS_THREADS)

# libraries of this corner only
foreach lib_file $::env([dict get {ss SLOW_LIB_FILES ff FAST_LIB_FILES} $corner]) {
    read_liberty $lib_file
}
read_db $::env(RESULTS_DIR)/6_final.odb

# constraints as signed off, less the driving cells
# A driving cell on the clock port would be counted into every arc of the
# model, and the chip adds its own driver in front of the block. The SDC is
# read as before the tree, so that every port delay names its clock alone and
# can be set to 0 below, and the clocks are propagated here. The router writes
# the same model as with the tree's reference pins.
read_sdc $::env(VIEWS_MODEL_SDC)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# extracted wires
read_spef $::env(RESULTS_DIR)/6_final.spef
report_parasitic_annotation

# mean register clock arrival, which the port budgets count from
set arrivals {}
foreach clock {clk ring_clk} {
    set arrival [mean_clock_arrival $clock]
    if {$arrival <= 0} {
        error "$clock has no propagated arrival at its registers"
    }
    lappend arrivals [format "%s %.1f ps" $clock $arrival]
}
puts "mean clock arrival at $corner: [join $arrivals {, }]"

set model $::env(VIEWS_LIBERTY)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $model.body
set in [open $model.body]
set lines [split [read $in] "\n"]
close $in

# port arc tables of the written model
# The router's clock to output arcs leave out the SDC's derates, 5% on the
# latest and on the earliest arrival, its setup arcs count too little of the
# data pin's slew (5.5 ps at 80 ps on op_req_va[39] at SS), and its arcs of
# rst_n and ring_rst_n take off the clock latency that their set_max_delay
# bound ignores. Every table of a setup, hold or clock to output arc is
# therefore timed again on the block below. The model keeps the router's
# pins, pin loads, indices, transitions and clock tree paths.
set kinds {setup_rising setup hold_rising hold rising_edge delay}
set templates {}
set tables {}
set ports {}
set row_points {}
set column_points {}
for {set number 0} {$number < [llength $lines]} {incr number} {
    set line [lindex $lines $number]
    if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
        continue
    }
    if {[info exists template]} {
        if {[regexp {^\s*(variable_[12])\s*:\s*(\w+);} $line -> key value]} {
            dict set templates $template $key $value
        } elseif {[regexp {^\s*(index_[12])\("([^"]*)"\);} $line -> key value]} {
            dict set templates $template $key [lmap point [split $value ,] {expr {double($point)}}]
        } elseif {[regexp {^\s*\}} $line]} {
            unset template
        }
        continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set direction ""
        set pin_load 0.0
    } elseif {[regexp {^\s*direction\s*:\s*(\w+);} $line -> direction]} {
    } elseif {[regexp {^\s*capacitance\s*:\s*([-0-9.eE]+);} $line -> pin_load]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set related ""
        set timing_type ""
        set early 0
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> timing_type]} {
    } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
        # The router writes the earliest arrival of a clock to output arc in
        # the group with an sdf_cond, as the header of its library says.
        set early 1
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)\s*\{} $line -> table table_template]
              && [dict exists $kinds $timing_type]} {
        set kind [dict get $kinds $timing_type]
        if {$kind eq "delay"} {
            set kind [expr {$early ? "min" : "max"}]
        }
        if {![dict exists $templates $table_template index_2]} {
            error "$pin $timing_type: template $table_template has not two indices"
        }
        set axes [dict get $templates $table_template]
        set expected {related_pin_transition constrained_pin_transition}
        if {$direction eq "output"} {
            set expected {input_net_transition total_output_net_capacitance}
        }
        if {[list [dict get $axes variable_1] [dict get $axes variable_2]] ne $expected} {
            error "$pin $timing_type: template $table_template is not of a [join $expected { by }] table"
        }
        set first [expr {$number + 1}]
        if {![regexp {^\s*values\(} [lindex $lines $first]]} {
            error "$pin $timing_type: $table does not start with its values"
        }
        set last $first
        while {![string match {*);} [lindex $lines $last]]} {
            incr last
        }

        # An output's loads count beyond its pin capacitance.
        set rows [dict get $axes index_1]
        set columns [lmap point [dict get $axes index_2] {expr {$direction eq "output" ? $point - $pin_load : $point}}]
        lappend tables [dict create pin $pin direction $direction kind $kind edge [lindex [regexp -inline {rise|fall} $table] 0] \
            clock $related first $first last $last rows $rows columns $columns]
        dict lappend ports [list $direction $pin] $related
        dict lappend row_points [list $direction $related] {*}$rows
        dict lappend column_points [list $direction $pin] {*}$columns
    }
}
if {![llength $tables]} {
    error "no port arc found in the written model"
}

# points timed between the index points
# A timer reads between index points on straight lines, and the block's own
# timing bends, so each slew interval is also timed at its middle and each
# load interval at its sixteenths and at the specification's load.
# Eighths left a gap of 0.02 ps at 30 fF on the run 013 layout.
proc subdivide {points parts} {
    set found $points
    foreach low [lrange $points 0 end-1] high [lrange $points 1 end] {
        for {set part 1} {$part < $parts} {incr part} {
            lappend found [expr {$low + double($part) / $parts * ($high - $low)}]
        }
    }
    return $found
}
set row_points [dict map {key points} $row_points {subdivide [lsort -real -unique $points] 2}]
set column_points [dict map {key points} $column_points {
    if {[lindex $key 0] eq "output"} {
        lappend points [expr {double($::env(VIEWS_LOAD))}]
        subdivide [lsort -real -unique $points] 16
    } else {
        subdivide [lsort -real -unique $points] 2
    }
}]

# no uncertainty, as in the router's model, and every port delay at 0 at its
# own clock's edge
# The chip's constraints bring the uncertainty of its own clock.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set clock_of {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_of [get_full_name $source] [get_name $clock]
    }
}
dict for {key clocks} $ports {
    lassign $key direction pin
    foreach clock [lsort -unique $clocks] {
        set_${direction}_delay 0 -clock [dict get $clock_of $clock] [get_ports $pin]
    }
}

# setup times of the paths under a set_max_delay bound, by endpoint
# The chip times such an input, a reset into a synchronizer, against a bound
# of its own, so the model carries the block's share of the bound, the path
# and the setup time, and not a requirement against the next clock edge.
proc bound_margins {port edge} {
    with_output_to_variable text [list report_checks -${edge}_from $port -path_delay max \
        -group_path_count 1 -endpoint_path_count 1 -format json]
    set found {}
    set entry {}
    foreach {match key value} [regexp -all -inline -line {^  "(type|endpoint|margin)": "?([^",]*)"?,?$} $text] {
        dict set entry $key $value
        if {$key eq "margin"} {
            if {[dict get $entry type] eq "path_delay"} {
                dict set found [dict get $entry endpoint] [expr {[dict get $entry margin] * 1e12}]
            }
            set entry {}
        }
    }
    return $found
}

# worst figure of each port, edge and side at one condition
# With the input at 0, a setup requirement is the period less the slack and a
# hold requirement the negative slack. An output takes the arrival itself.
proc time_ports {direction pins} {
    set found {}
    foreach pin $pins {
        set port [get_ports $pin]
        foreach edge {rise fall} {
            set margins {}
            if {[dict exists $::bounded $pin $edge]} {
                set margins [bound_margins $port $edge]
            }
            foreach side {max min} {
                set option [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
                foreach path [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                    set launch [get_name [get_property $path startpoint_clock]]
                    set capture [get_name [get_property $path endpoint_clock]]
                    set clock_pin [get_full_name [lindex [get_property [get_clocks $capture] sources] 0]]
                    set other [get_full_name [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]]
                    if {$launch ne $capture} {
                        error "$pin: a path from $launch to $capture, which the model can't carry"
                    }
                    if {[llength [get_ports -quiet $other]]} {
                        error "$pin: a path through the block to the port $other, which the model can't carry"
                    }
                    set points [get_property $path points]
                    if {$side eq "max" && [dict exists $margins $other]} {
                        set kind setup
                        set value [expr {[get_property [lindex $points end] arrival]
                            - [get_property [lindex $points 0] arrival] + [dict get $margins $other]}]
                    } elseif {$direction eq "input"} {
                        set slack [get_property $path slack]
                        set kind [expr {$side eq "max" ? "setup" : "hold"}]
                        set value [expr {$side eq "max" ? [get_property [get_clocks $capture] period] - $slack : -$slack}]
                    } else {
                        set kind $side
                        set value [get_property [lindex $points end] arrival]
                    }
                    set key [list $pin $kind $edge $clock_pin]
                    if {![dict exists $found $key]
                        || ($kind eq "min" ? $value < [dict get $found $key] : $value > [dict get $found $key])} {
                        dict set found $key $value
                    }
                }
            }
        }
    }
    return $found
}

# inputs under a bound
set bounded {}
dict for {key clocks} $ports {
    lassign $key direction pin
    if {$direction eq "input"} {
        foreach edge {rise fall} {
            if {[dict size [bound_margins [get_ports $pin] $edge]]} {
                dict set bounded $pin $edge 1
            }
        }
    }
}
puts "inputs under a set_max_delay bound: [lsort [dict keys $bounded]]"

# sweep
# Each clock pin steps through the slews of its own tables, and each data pin
# through its own slews or each output through its own loads, so that one
# sweep serves tables with different indices.
proc nth {points position} {
    lindex $points [expr {min($position, [llength $points] - 1)}]
}
set timed {}
set conditions 0
set start [clock seconds]
foreach direction {input output} {
    set clocks {}
    dict for {key points} $row_points {
        if {[lindex $key 0] eq $direction} {
            dict set clocks [lindex $key 1] $points
        }
    }
    set pins {}
    dict for {key points} $column_points {
        if {[lindex $key 0] eq $direction} {
            dict set pins [lindex $key 1] $points
        }
    }
    if {![dict size $pins]} {
        continue
    }
    set rows [tcl::mathfunc::max {*}[lmap points [dict values $clocks] {llength $points}]]
    set columns [tcl::mathfunc::max {*}[lmap points [dict values $pins] {llength $points}]]
    for {set row 0} {$row < $rows} {incr row} {
        dict for {clock points} $clocks {
            set_input_transition [nth $points $row] [get_ports $clock]
        }
        for {set column 0} {$column < $columns} {incr column} {
            dict for {pin points} $pins {
                if {$direction eq "input"} {
                    set_input_transition [nth $points $column] [get_ports $pin]
                } else {
                    set_load [nth $points $column] [get_ports $pin]
                }
            }
            dict for {key value} [time_ports $direction [dict keys $pins]] {
                lassign $key pin kind edge clock
                dict set timed [list {*}$key [nth [dict get $clocks $clock] $row] [nth [dict get $pins $pin] $column]] $value
            }
            incr conditions
        }
    }
}
puts "port arcs timed at $conditions conditions in [expr {[clock seconds] - $start}] s"

# tables rewritten
# In each cell of a table, the largest gap between the block's timing at a
# timed point and the value a timer interpolates there moves the cell's
# corners out, later for setup, hold and the latest arrival and earlier for
# the earliest. Every value is then rounded to the safe side.
proc timed_value {pin kind edge clock row column} {
    if {![dict exists $::timed [list $pin $kind $edge $clock $row $column]]} {
        error "$pin $kind $edge against $clock: no path in the block at [format {%.3f, %.3f} $row $column]"
    }
    dict get $::timed [list $pin $kind $edge $clock $row $column]
}
proc inside {points low high} {
    set found {}
    foreach point $points {
        if {$point >= $low && $point <= $high} {
            lappend found $point
        }
    }
    return $found
}
set widened {setup 0.0 hold 0.0 max 0.0 min 0.0}
foreach table [lreverse $tables] {
    dict with table {
        set outward [expr {$kind eq "min" ? -1.0 : 1.0}]
        set sampled_rows [dict get $row_points [list $direction $clock]]
        set sampled_columns [dict get $column_points [list $direction $pin]]
        set values [lmap row $rows {lmap column $columns {timed_value $pin $kind $edge $clock $row $column}}]
        set shifts [lrepeat [llength $rows] [lrepeat [llength $columns] 0.0]]
        for {set i 0} {$i < [llength $rows] - 1} {incr i} {
            lassign [lrange $rows $i $i+1] row_low row_high
            for {set j 0} {$j < [llength $columns] - 1} {incr j} {
                lassign [lrange $columns $j $j+1] column_low column_high
                lassign [lrange [lindex $values $i] $j $j+1] corner_00 corner_01
                lassign [lrange [lindex $values $i+1] $j $j+1] corner_10 corner_11
                set gap 0.0
                foreach row [inside $sampled_rows $row_low $row_high] {
                    set u [expr {($row - $row_low) / ($row_high - $row_low)}]
                    foreach column [inside $sampled_columns $column_low $column_high] {
                        set w [expr {($column - $column_low) / ($column_high - $column_low)}]
                        set read [expr {(1 - $u) * ((1 - $w) * $corner_00 + $w * $corner_01)
                            + $u * ((1 - $w) * $corner_10 + $w * $corner_11)}]
                        set gap [expr {max($gap, $outward * ([timed_value $pin $kind $edge $clock $row $column] - $read))}]
                    }
                }
                foreach {a b} [list $i $j $i [expr {$j + 1}] [expr {$i + 1}] $j [expr {$i + 1}] [expr {$j + 1}]] {
                    lset shifts $a $b [expr {max([lindex $shifts $a $b], $gap)}]
                }
            }
        }
        set text {}
        foreach row_values $values row_shifts $shifts {
            set rounded {}
            foreach value $row_values shift $row_shifts {
                dict set widened $kind [expr {max([dict get $widened $kind], $shift)}]
                set value [expr {$value + $outward * $shift}]
                set value [expr {$kind eq "min" ? floor($value * 100 + 1e-6) / 100 : ceil($value * 100 - 1e-6) / 100}]
                lappend rounded [string map {-0.00 0.00} [format %.2f $value]]
            }
            lappend text "\"[join $rounded ,]\""
        }
        set lines [lreplace $lines $first $last {*}[split " values([join $text ",\\\n "]);" "\n"]]
    }
}
set widening [join [lmap {kind shift} $widened {format "%s %.2f ps" $kind $shift}] ", "]
puts "tables widened by up to: $widening"

# header
set source_sdc [expr {[info exists ::env(VIEWS_SOURCE_SDC)] ? $::env(VIEWS_SOURCE_SDC) : "constraints/$mode.sdc"}]
set header [list \
    "generated by make views (flow/views.tcl) from the routed database, do not edit" \
    "timing model of $::env(DESIGN_NAME) in mode $mode at [string toupper $corner], on the extracted parasitics of the final layout" \
    "constraints: $source_sdc without set_driving_cell, with its on-chip derates and exceptions and without clock uncertainty, which the chip's clock brings" \
    "every setup, hold and clock to output table holds the block's own timing at its index points, timed again in this session" \
    "between index points the block was also timed at the middle of each slew interval, at the sixteenths of each load interval and at $::env(VIEWS_LOAD) fF," \
    "and each table point is moved to the safe side by the largest gap in its cells between that timing and the interpolated table" \
    "(at most $widening), then rounded to the safe side by at most 0.01 ps" \
    "the SRAM macros have typical-only views, used at every corner, so every path through an SRAM is an estimate" \
    "mean clock arrival at the registers, which the port budgets count from: [join $arrivals {, }]"]
set out [open $model w]
puts $out "/* [join $header "\n   "] */"
puts -nonewline $out [join $lines "\n"]
close $out
file delete $model.body
