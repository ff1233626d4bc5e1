set clk_period 10000
set ring_period 10000

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 33 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# typical-only sram views
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# scan enable
# held high at the scan flip-flops and the scan-output gates, its loads but
# the clock gates. The clock gates' SE pins stay free, because with SE held at
# 1 the timer passes no edge through the kit's clock gate and the registers
# behind it would have no clock. The spare flip-flops' SE is tied low.
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF* && name !~ spare_*"] -filter "lib_pin_name == SE"]
set_case_analysis 1 [get_pins scan_out_gate_*/B]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets against the mean clock arrival, half a period everywhere in shift
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# lookup ports, west edge
set lookup_in [get_ports -filter "direction == input" {if_* op_*}]
set lookup_out [get_ports -filter "direction == output" {if_* op_*}]
set_input_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] $lookup_in
set_input_delay {*}$clk_outside -min 0 $lookup_in
set_output_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] $lookup_out
set_output_delay {*}$clk_outside -min 0 $lookup_out

# l2 memory port, east edge
set l2_in [get_ports -filter "direction == input" l2_*]
set l2_out [get_ports -filter "direction == output" l2_*]
set_input_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] $l2_in
set_input_delay {*}$clk_outside -min 0 $l2_in
set_output_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] $l2_out
set_output_delay {*}$clk_outside -min 0 $l2_out

# purge interface, north edge
set purge_in [get_ports -filter "direction == input" pg_*]
set purge_out [get_ports -filter "direction == output" pg_*]
set_input_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] $purge_in
set_input_delay {*}$clk_outside -min 0 $purge_in
set_output_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] $purge_out
set_output_delay {*}$clk_outside -min 0 $purge_out

# register ring, north edge
set ring_in [get_ports ring_in_*]
set ring_out [get_ports ring_out_*]
set_input_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# scan ports
# chain 7 holds the ring_clk registers, so its ends are timed against ring_clk
set scan_core_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] $scan_core_in
set_input_delay {*}$clk_outside -min 0 $scan_core_in
set_output_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] $scan_core_out
set_output_delay {*}$clk_outside -min 0 $scan_core_out
set_input_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]

# resets
# the zero input delays only give the bound below a start point
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
# rst_n and ring_rst_n are asynchronous at the pin and enter two-stage
# synchronizers, so they get a bound of one core period and no hold check
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n ring_rst_n}]
# asynchronous resets have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clock domain crossings
# clk and ring_clk are asynchronous, and every path between them ends in a
# synchronizer or in data held stable by the register crossing's handshake,
# so it is bounded to one core period instead of being timed as synchronous
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
