set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
    read_lef $lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(DEF)

# taps and fill have no function
set dropped {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
        lappend dropped $inst
    }
}
foreach inst $dropped {
    odb::dbInst_destroy $inst
}

write_verilog $::env(NETLIST)
