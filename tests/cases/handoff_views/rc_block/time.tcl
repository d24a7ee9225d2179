# The level above rcb, timed one way (HV_KIND): flat (the block's netlist and parasitics) or
# pair (the early view with -min, the late view with -max from HV_PAIR, the block's cell without
# cell delay derates). Prints 'SLACK port setup hold' (ps) for din and dout. Settings from the
# environment: HV_KIND, HV_LIBS, HV_CASE, HV_OUT, HV_PAIR (the pair's file stem, rcb by default).
set kind $::env(HV_KIND)
foreach lib $::env(HV_LIBS) {
  read_liberty $lib
}
set stem [expr { [info exists ::env(HV_PAIR)] ? $::env(HV_PAIR) : "rcb" }]
switch -- $kind {
  flat {
    read_verilog $::env(HV_CASE)/rcb.v
  }
  pair {
    read_liberty -min $::env(HV_OUT)/${stem}_early.lib
    read_liberty -max $::env(HV_OUT)/${stem}_late.lib
  }
  default {
    error "HV_KIND is '$kind'"
  }
}
read_verilog $::env(HV_CASE)/rct.v
link_design rct
read_spef $::env(HV_CASE)/rct.spef
if { $kind eq "flat" } {
  read_spef -path u_blk $::env(HV_CASE)/rcb.spef
}
read_sdc $::env(HV_CASE)/rct.sdc
if { $kind eq "pair" } {
  set cells [get_lib_cells */rcb]
  set_timing_derate -early -cell_delay 1.0 $cells
  set_timing_derate -late -cell_delay 1.0 $cells
}
foreach port { din dout } {
  set figures {}
  foreach property { slack_max slack_min } {
    set value [get_property [get_ports $port] $property]
    lappend figures [expr { abs($value) > 1e6 ? "none" : [format %.3f $value] }]
  }
  puts "SLACK $port [join $figures { }]"
}
