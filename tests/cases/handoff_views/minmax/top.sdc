create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 100 -clock clk [get_ports din]
set_output_delay 100 -clock clk [get_ports dout]
