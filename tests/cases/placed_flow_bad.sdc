create_clock -name clk -period 1111 [get_ports clk]
set_input_delay -clock clk 100 [get_ports {rst_n scan_en in_a scan_in[*]}]
set_input_delay -clock clk 100 [get_ports in_misspelled]
set_output_delay -clock clk 100 [get_ports scan_out[*]]
