set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef] {
    read_lef $lef
}
foreach lef {fakeram_256x128 fakeram7_128x64} {
    read_lef $platform/lef/$lef.lef
}
read_def $::env(DEF_FILE)

# The image is drawn without the display controls of the GUI, so the supply
# wires and pins, which would hide the cells, are dropped from this copy.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}

save_image -resolution 0.2 $::env(IMAGE_FILE)
