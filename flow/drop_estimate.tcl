proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc milliwatts {watts} {
    return [format %.2f [expr {1e3 * $watts}]]
}

# total power in watts from the timer's report, the last group's for a design
proc reported_power {args} {
    set file [file join $::out_dir power.json]
    report_power {*}$args -format json -digits 6 > $file
    set channel [open $file]
    set totals [regexp -all -inline {"total": *([-0-9.eE+]+)} [read $channel]]
    close $channel
    if {[llength $totals] == 0} {
        error "no total power in $file"
    }
    return [lindex $totals end]
}

# settings
set platform $::env(PLATFORM_DIR)
set corner [setting DROP_CORNER TT]
set vt_list [setting DROP_VT {LVT SLVT}]
set supply [setting DROP_SUPPLY 0.7]
set activity [setting DROP_ACTIVITY 0.05]
set clocks [setting DROP_CLOCKS {clk 1111 ring_clk 10000}]
set macro_estimates [setting DROP_MACRO_MW {fakeram_256x128 4.0 fakeram7_128x64 1.5}]
set macro_mode [setting DROP_MACRO_MODE add]
set source_size [setting DROP_SOURCE_SIZE 1.0]
set nets [setting DROP_NETS {VDD VSS}]
set feed $::env(DROP_FEED)
set out_dir [setting DROP_OUT drop]
file mkdir $out_dir
if {$macro_mode ni {add set}} {
    error "DROP_MACRO_MODE must be add or set, not $macro_mode"
}

# libraries
foreach vt $vt_list {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*] {
        read_liberty $file
    }
}
foreach master [dict keys $macro_estimates] {
    read_liberty $platform/lib/NLDM/$master.lib
}

# layout
if {[info exists ::env(DROP_DB)]} {
    read_db $::env(DROP_DB)
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_list {
        read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
    }
    foreach master [dict keys $macro_estimates] {
        read_lef $platform/lef/$master.lef
    }
    read_def $::env(DROP_DEF)
}
source $platform/setRC.tcl
foreach {layer ohms} [setting DROP_LAYER_RC {}] {
    set_layer_rc -layer $layer -resistance $ohms
}
foreach {layer ohms} [setting DROP_VIA_RC {}] {
    set_layer_rc -via $layer -resistance $ohms
}

# clocks and wires
foreach {clock period} $clocks {
    create_clock -name $clock -period $period [get_ports $clock]
    puts "clock $clock period $period ps"
}

# A placed database has no clock tree yet, and its clock nets timed as
# propagated would drive thousands of pins with one slew, so they stay ideal.
if {[info exists ::env(DROP_SPEF)]} {
    set_propagated_clock [all_clocks]
    read_spef $::env(DROP_SPEF)
    puts "wires from $::env(DROP_SPEF), clocks propagated"
} else {
    estimate_parasitics -placement
    puts "wires estimated from the placement, clocks ideal"
}
set_power_activity -global -activity $activity
puts "activity $activity per clock period on every net but the clocks, $corner libraries"

# macro power
# Each macro takes the timer's power plus its estimate, or the estimate alone
# with DROP_MACRO_MODE set.
set macro_timer 0.0
set macro_added 0.0
dict for {master estimate} $macro_estimates {
    set cells [get_cells -hierarchical -filter "ref_name == $master"]
    if {[llength $cells] == 0} {
        error "no instance of $master"
    }
    set master_timer 0.0
    set master_power 0.0
    foreach cell $cells {
        set timer [reported_power -instances $cell]
        set power [expr {1e-3 * $estimate}]
        if {$macro_mode eq "add"} {
            set power [expr {$power + $timer}]
        }
        set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $cell] getName] -power $power
        set master_timer [expr {$master_timer + $timer}]
        set master_power [expr {$master_power + $power}]
    }
    set count [llength $cells]
    puts "macro $master: $count instances, estimate $estimate mW each,\
          timer [milliwatts [expr {$master_timer / $count}]] mW each,\
          $macro_mode: [milliwatts [expr {$master_power / $count}]] mW each"
    set macro_timer [expr {$macro_timer + $master_timer}]
    set macro_added [expr {$macro_added + $master_power}]
}

# total power
set timer_total [reported_power]
set total [expr {$timer_total - $macro_timer + $macro_added}]
puts "power: timer [milliwatts $timer_total] mW, of which macros [milliwatts $macro_timer] mW;\
      macros taken as [milliwatts $macro_added] mW; total [milliwatts $total] mW"

# feed points
set channel [open $feed]
set text [read $channel]
close $channel
foreach net $nets {
    if {![regexp "\n$net = \\\[(.*?)\n\\\]" $text -> body]} {
        error "$feed lists no feed points of $net"
    }
    set volts [expr {[string match VSS* $net] ? 0.0 : $supply}]
    set points [regexp -all -inline {\["M7", ([-0-9.]+), ([-0-9.]+)\]} $body]
    set lines {}
    foreach {-> x y} $points {
        lappend lines "$x, $y, $source_size, $volts"
    }
    if {[llength $lines] == 0 || [llength $lines] != [llength [regexp -all -inline {\[} $body]]} {
        error "$feed: feed points of $net not understood"
    }
    set channel [open [file join $out_dir $net.vsrc] w]
    puts $channel [join $lines \n]
    close $channel
    set sources($net) [llength $lines]
}

# static drop
foreach net $nets {
    set volts [expr {[string match VSS* $net] ? 0.0 : $supply}]
    set_pdnsim_net_voltage -net $net -voltage $volts
    set voltages [file join $out_dir $net.voltage.csv]
    analyze_power_grid -net $net -vsrc [file join $out_dir $net.vsrc] -voltage_file $voltages

    set channel [open $voltages]
    gets $channel
    set worst -1.0
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] name - - x y voltage
        set drop [expr {abs($voltage - $volts)}]
        if {$drop > $worst} {
            set worst $drop
            set place [list $name $x $y]
        }
    }
    close $channel
    if {$worst < 0} {
        error "$voltages holds no voltage"
    }
    lassign $place name x y
    puts [format "drop %s %.2f mV %.3f%% at %s (%.3f, %.3f) um, %d feed points" \
              $net [expr {1e3 * $worst}] [expr {100.0 * $worst / $supply}] $name $x $y $sources($net)]
}
