# The level above: the same clock and derates, budgets at its ports.
create_clock -name clk -period 500 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]
set_input_delay -clock clk 150 [get_ports {din rin}]
set_output_delay -clock clk 150 [get_ports dout]
# The block's data inputs at a transition between two of the tables' points (80 and 160 ps),
# its clock at the view's own.
set_input_transition 20 [get_ports clk]
set_input_transition 120 [get_ports {din rin}]
set_load 4 [get_ports dout]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_propagated_clock [all_clocks]
set_max_delay 300 -ignore_clock_latency -from [get_ports rin]
set_false_path -hold -from [get_ports rin]
