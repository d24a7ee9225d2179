# The level above the small block, timed one way (HV_KIND): flat (the block's netlist),
# pair (the early view with -min, the late view with -max, the block's cell without cell
# delay derates), scalar_pair (the same from the figures at the view's 20 ps alone),
# above_pair (the pair written with --above-derates 0.95 1.05, the block's cell with the
# level above's derates, as every cell), pair_twice (planted: the pair with the level
# above's derates on the block's cell, which counts them twice) or single (write_timing_model's view alone, as
# before). Prints one line
# per port: 'SLACK port setup hold' (ps; 'none' where a port has no path of the check). Settings from the environment: HV_KIND, HV_LIBS,
# HV_CASE, HV_OUT.
set kind $::env(HV_KIND)
foreach lib $::env(HV_LIBS) {
  read_liberty $lib
}
switch -- $kind {
  flat {
    read_verilog $::env(HV_CASE)/blk.v
  }
  pair -
  pair_twice {
    read_liberty -min $::env(HV_OUT)/blk_early.lib
    read_liberty -max $::env(HV_OUT)/blk_late.lib
  }
  scalar_pair {
    read_liberty -min $::env(HV_OUT)/blk_scalar_early.lib
    read_liberty -max $::env(HV_OUT)/blk_scalar_late.lib
  }
  above_pair {
    read_liberty -min $::env(HV_OUT)/blk_above_early.lib
    read_liberty -max $::env(HV_OUT)/blk_above_late.lib
  }
  single {
    read_liberty $::env(HV_OUT)/blk.lib
  }
  default {
    error "HV_KIND is '$kind'"
  }
}
read_verilog $::env(HV_CASE)/top.v
link_design top
read_sdc $::env(HV_CASE)/top.sdc
if { $kind in { pair scalar_pair } } {
  set cells [get_lib_cells */blk]
  set_timing_derate -early -cell_delay 1.0 $cells
  set_timing_derate -late -cell_delay 1.0 $cells
}
foreach port { din rin dout } {
  set figures {}
  foreach property { slack_max slack_min } {
    set value [get_property [get_ports $port] $property]
    lappend figures [expr { abs($value) > 1e6 ? "none" : [format %.3f $value] }]
  }
  puts "SLACK $port [join $figures { }]"
}
