set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM
set out $::env(SYNTH_OUT)

set_thread_count $::env(NUM_CORES)

# slow corner libraries
read_liberty [glob $libs/asap7sc7p5t_*_LVT_SS_nldm_*.lib*]
read_liberty [glob $libs/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*]
foreach macro $::env(MACRO_NAMES) {
    read_liberty $libs/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [glob $platform/lef/asap7sc7p5t_28_L_1x_*.lef $platform/lef/asap7sc7p5t_28_SL_1x_*.lef]
flow_source $platform/setRC.tcl

# cells kept out of the netlist
# Flops without a scan twin are barred, so that every register can be swapped
# to SDFH after the floorplan. Scan cells and clock gates come in only by hand.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*
    DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFLQN*_ASAP7* DFFASRHQN*_ASAP7*
    DHLx* DLLx*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer -none

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach param $::env(SYNTH_PARAMETERS) {
    read_rtl -parameter $param
}
read_rtl -top $::env(DESIGN_NAME) -ignore_assertions $::env(RTL_FILES)
link_design

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# instantiated clock gates stay, also where their enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}
puts "clock gates kept: [llength $clock_gates]"

synthesize -effort medium -stages $out/stages

report_results
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_design_area > $out/synth_area.txt
report_checks -path_delay max -group_path_count 20 > $out/synth_paths.txt
write_netlist $out/synth.v
