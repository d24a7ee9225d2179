# The small block's view session (OpenSTA), as flow/lib/abstract.tcl writes a level's view: the
# block's SDC, a 20 ps input transition, write_timing_model, then flow/lib/handoff_view_figures.tcl
# in the same session, which also measures the setup and hold at the transitions of
# view_check_slews_ps. Settings from the environment: HV_LIBS (Liberty files), HV_CASE (this
# folder), HV_OUT (output folder), HV_ROOT (the repository); MSM_VIEW_FIGURES, DESIGN_NAME
# and CORNERS as handoff_view_figures.tcl reads them.
foreach lib $::env(HV_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HV_CASE)/blk.v
link_design blk
read_sdc $::env(HV_CASE)/blk.sdc
set view_slew_ps 20
set_input_transition $view_slew_ps [all_inputs]
set view_check_slews_ps { 10 20 40 80 160 320 }
write_timing_model -library_name blk $::env(HV_OUT)/blk.lib
source $::env(HV_ROOT)/flow/lib/handoff_view_figures.tcl
