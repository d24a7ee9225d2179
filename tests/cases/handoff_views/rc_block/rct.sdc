# The level above: the same clock and derates, budgets at its ports, a driving cell on every
# input (the clock's too), as the top's hand-off SDC drives them.
create_clock -name clk -period 500 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]
set_input_delay -clock clk 150 [get_ports din]
set_output_delay -clock clk 150 [get_ports dout]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports dout]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_propagated_clock [all_clocks]
