set_thread_count $::env(VIEWS_THREADS)

# layout at SS
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib_file $::env(SLOW_LIB_FILES) {
    read_liberty $lib_file
}
read_def $::env(VIEW_SDC_DEF)

# constraints as before the tree, with ideal clocks
read_sdc $::env(VIEW_SDC_FILE)
read_spef $::env(VIEW_SDC_SPEF)

# slack of every endpoint
# An endpoint that ends paths of several groups is listed once for each.
set out [open $::env(VIEW_SDC_OUT) w]
foreach {side kind} {max setup min hold} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
        puts $out [format "%s %s %.3f" $kind [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
}
puts $out "end"
close $out
