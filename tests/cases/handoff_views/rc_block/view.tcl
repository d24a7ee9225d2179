# The view session of the block rcb, as flow/lib/abstract.tcl writes a level's view: the SDC with
# its driving cells recorded and left out and its derates recorded, a 20 ps input transition, the
# parasitics read after the SDC, the timing brought up to date, write_timing_model, then
# flow/lib/handoff_view_figures.tcl in the same session. Settings from the environment: HV_LIBS,
# HV_CASE (this folder), HV_OUT, HV_ROOT; MSM_VIEW_FIGURES, DESIGN_NAME and CORNERS as
# handoff_view_figures.tcl reads them.
foreach lib $::env(HV_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HV_CASE)/rcb.v
link_design rcb
set ::view_driving_cells {}
set ::view_derate_calls {}
rename ::set_driving_cell ::hv_set_driving_cell
proc ::set_driving_cell { args } {
  lappend ::view_driving_cells $args
}
rename ::set_timing_derate ::msm_view_set_timing_derate
proc ::set_timing_derate { args } {
  lappend ::view_derate_calls $args
  uplevel 1 [list ::msm_view_set_timing_derate {*}$args]
}
read_sdc $::env(HV_CASE)/rcb.sdc
rename ::set_driving_cell {}
rename ::hv_set_driving_cell ::set_driving_cell
set view_slew_ps 20
set_input_transition $view_slew_ps [all_inputs]
set view_check_slews_ps { 10 20 40 80 160 320 }
set view_clock_slews_ps { 10 20 40 80 160 320 }
set view_output_loads_ff { 0 5 10 20 40 80 }
set ::view_spef $::env(HV_CASE)/rcb.spef
read_spef $::view_spef
report_worst_slack -max -digits 1
write_timing_model -library_name rcb $::env(HV_OUT)/rcb.lib
source $::env(HV_ROOT)/flow/lib/handoff_view_figures.tcl
