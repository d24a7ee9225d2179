# The small block's own constraints, as a level's SDC gives them: a clock, port budgets and a
# load (write_timing_model sets those aside), and the derates of on-chip variation.
create_clock -name clk -period 500 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]
set_input_delay -clock clk 200 [get_ports {d r}]
set_output_delay -clock clk 200 [get_ports q]
set_load 4 [get_ports q]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {d r}]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_propagated_clock [all_clocks]
set_max_delay 300 -ignore_clock_latency -from [get_ports r]
set_false_path -hold -from [get_ports r]
