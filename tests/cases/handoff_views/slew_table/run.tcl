# The setup and hold times that OpenSTA takes from a view's tables at several transitions of the
# data pin (tests/test_handoff_views.py). ST_LIB: the view; ST_SLEWS: the transitions (ps) at
# the port d, which drives the view's pin d without a wire; the clock's stays at 20 ps. Prints
# per transition and data edge the setup and the hold time that the timer used (ps):
#   TIME 60 rise 50.000 21.000
set here [file dirname [file normalize [info script]]]
read_liberty $::env(ST_LIB)
read_verilog $here/top.v
link_design top
create_clock -name clk -period 500 [get_ports clk]
set_input_delay -clock clk 0 [get_ports d]
set_input_transition 20 [get_ports clk]
foreach slew $::env(ST_SLEWS) {
  set_input_transition $slew [get_ports d]
  foreach rf { rise fall } {
    set times {}
    foreach min_max { max min } {
      set end [lindex [find_timing_paths -path_delay $min_max -${rf}_to [get_pins u_blk/d]] 0]
      lappend times [format %.3f [expr { [$end margin] * 1e12 }]]
    }
    puts "TIME $slew $rf [join $times { }]"
  }
}
