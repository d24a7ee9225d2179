# Planted comparison SDC for tests/test_flat_views.py (hand-written): the clock and its
# uncertainties are all that the comparison reads.
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
