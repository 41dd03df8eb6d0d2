create_clock -name clk -period 10.0
set_input_delay -clock clk 1.0 [get_ports {a b c}]
set_output_delay -clock clk 1.0 [get_ports y]
