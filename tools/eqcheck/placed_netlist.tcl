set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
    read_lef $lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(DEF)

# taps, fill and decaps have no function
# Cells are dropped by name, so one that reaches a signal net stops the run
# rather than leave the comparison with a cut net.
set dropped {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            puts "error: [$inst getName] ([[$inst getMaster] getName]) drives or reads signal net [$net getName]"
            exit 1
        }
    }
    lappend dropped $inst
}
foreach inst $dropped {
    odb::dbInst_destroy $inst
}
puts "dropped [llength $dropped] taps, fill and decap cells"

write_verilog $::env(NETLIST)
