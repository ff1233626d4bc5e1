source [file join [file dirname [info script]] clock_trunk.tcl]

# trunk wires, kept on M6 and M7 through routing and repair
apply_clock_trunk_rules $::env(CLOCK_TRUNK_LEVELS)

# upper layer reserve
# M6 and M7 reach no cell pin, and their straps are already counted as
# blockages, so they keep a smaller reserve than the platform's 25%. Signals
# that cross the SRAM row east to west can only use M6 above the macros.
set_global_routing_layer_adjustment M6-M7 0.10
