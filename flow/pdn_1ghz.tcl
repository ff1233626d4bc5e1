add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3 -snap_to_grid

# VSS has 15 feed points against 24 of VDD, so M6 and M7 carry two VSS straps
# for each VDD strap. Each VDD strap lies midway between two VSS straps.
add_pdn_stripe -grid core -layer M6 -width 0.544 -pitch 3.584 -offset 2.5 -nets VSS -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.544 -pitch 7.168 -offset 4.292 -nets VDD -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 3.584 -offset 1.6 -nets VSS -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 7.168 -offset 3.392 -nets VDD -snap_to_grid

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAM grid
# M5 straps cross the macros' M4 supply bars and join the M6 straps above.
# The pitch is half the core's, which keeps the straps of release 1.1 and adds
# a pair between them. M5 carries few signal wires over the macros.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_128x64} -voltage_domains CORE -halo 0.3
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 1.0 -snap_to_grid
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
