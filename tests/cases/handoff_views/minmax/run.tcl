# Which view OpenSTA takes for which check (tests/test_handoff_views.py). MM_READ: 'min_max'
# reads early.lib with read_liberty -min and late.lib with -max, as the level above reads an
# early and a late view; 'plain' reads both without either option. Prints, per path end, the
# check, the end, the clock-to-output or the setup or hold time that the timer used (ps):
#   VIEW max dout 500.0     (latest clock-to-output, for setup at the output)
#   VIEW min dout 200.0     (earliest, for hold)
#   VIEW max d 33.0         (setup time)
#   VIEW min d 22.0         (hold time)
set here [file dirname [file normalize [info script]]]
if { $::env(MM_READ) eq "min_max" } {
  read_liberty -min $here/early.lib
  read_liberty -max $here/late.lib
} else {
  read_liberty $here/early.lib
  read_liberty $here/late.lib
}
read_verilog $here/top.v
link_design top
read_sdc $here/top.sdc
foreach min_max { max min } {
  set end [lindex [find_timing_paths -path_delay $min_max -to [get_ports dout]] 0]
  puts [format "VIEW %s dout %.1f" $min_max [expr { [[$end path] arrival] * 1e12 }]]
  set end [lindex [find_timing_paths -path_delay $min_max -to [get_pins u_blk/d]] 0]
  puts [format "VIEW %s d %.1f" $min_max [expr { [$end margin] * 1e12 }]]
}
