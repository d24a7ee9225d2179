# The block's own constraints (its view session): a clock, budgets, a 5 fF load, a driving cell
# on the data input, the derates of on-chip variation.
create_clock -name clk -period 500 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]
set_input_delay -clock clk 200 [get_ports d]
set_output_delay -clock clk 200 [get_ports q]
set_load 5 [get_ports q]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports d]
