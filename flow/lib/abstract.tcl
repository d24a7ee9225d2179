# A level's abstract for the level above: its LEF and one Liberty timing view
# for the corner in CORNERS (one corner a session: with several loaded, every
# view gets the slow clock-to-output). Run by ORFS's 'run' target (see the
# project's Makefile) with MSM_ABSTRACT_SOURCE, the stage's database stem
# (3_place, 4_cts, 6_final).
#
# Against ORFS's own generate_abstract:
#   - the project's SDC is read without its driving cells: write_timing_model
#     counts a port's driving cell into every arc from that port, and the
#     level above drives each pin with its own cells ('signoff help levels').
#     With the data inputs' BUFx2 kept (only the clock's was left out), the
#     tile's view was 4 to 26 ps kinder than flat timing at its inputs
#     (Surat-MSM flat timing across the hierarchy, section Views against flat
#     timing). Every input gets a transition of view_slew_ps instead;
#   - from the clock tree on, clock wires are estimated on M5, as the flow
#     estimates them when it builds and repairs the tree (flow/LEVEL/clock.tcl);
#     the view's clock tree path (the insertion delay) is what the top's tree
#     builder balances the tile's clock pins with;
#   - with MSM_VIEW_FIGURES (make handoff), flow/lib/handoff_view_figures.tcl
#     then measures each arc with the SDC's derates in the same session;
#   - with MSM_VIEW_BLOCK_PAIRS ('CELL EARLY_LIB LATE_LIB ...', the top's
#     sessions in make handoff), each hardened block is read as its early and
#     late view (read_liberty -min and -max, in place of its pair in the
#     corner's list, which the session's list then leaves out), its cells
#     with the SDC's cell delay derates, for which the pair is written
#     (handoff_views.py --above-derates);
#   - beside each view, LEVEL_CORNER.clock gives the registers' mean clock
#     arrival, with which the top's tree and ECO centre the tiles' registers
#     on the top's own (flow/surat_msm/clock.tcl and eco.tcl).

source $::env(SCRIPTS_DIR)/load.tcl

set stem $::env(MSM_ABSTRACT_SOURCE)
set view_corner $::env(CORNERS)
if { [llength $view_corner] != 1 } {
  error "abstract: one corner a session (CORNERS = $view_corner)"
}

# The database and the project's SDC (not the stage's written copy, which has
# the clock port's driving cell in it).
set ::env(MSM_VIEW) 1
if { $stem in {4_cts 5_route 6_final} } {
  set ::clock_tree_built 1
}
# As ORFS's load_design, but with the project's SDC.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set block_pairs [expr { [info exists ::env(MSM_VIEW_BLOCK_PAIRS)] ? $::env(MSM_VIEW_BLOCK_PAIRS) : "" }]
if { [llength $block_pairs] % 3 != 0 } {
  error "abstract: MSM_VIEW_BLOCK_PAIRS is not CELL EARLY_LIB LATE_LIB triples ($block_pairs)"
}
foreach { block_cell block_early block_late } $block_pairs {
  if { [llength [get_lib_cells -quiet */$block_cell]] != 0 } {
    error "abstract: $block_cell is in a Liberty file of the corner's list already"
  }
  read_liberty -corner $view_corner -min $block_early
  read_liberty -corner $view_corner -max $block_late
  puts "MSM: $block_cell read as $block_early (-min) and $block_late (-max)"
}
read_db $::env(RESULTS_DIR)/$stem.odb
# The SDC's set_driving_cell is left out while it is read, its calls kept
# (::view_driving_cells); every set_timing_derate call of the session is
# kept too (::view_derate_calls): flow/lib/handoff_view_figures.tcl measures
# the inputs through the SDC's driving cells last, with the derates set again.
set ::view_driving_cells {}
set ::view_derate_calls {}
rename ::set_driving_cell ::msm_abstract_set_driving_cell
proc ::set_driving_cell { args } {
  lappend ::view_driving_cells $args
}
rename ::set_timing_derate ::msm_view_set_timing_derate
proc ::set_timing_derate { args } {
  lappend ::view_derate_calls $args
  uplevel 1 [list ::msm_view_set_timing_derate {*}$args]
}
read_sdc $::env(MSM_SDC_FILE)
rename ::set_driving_cell {}
rename ::msm_abstract_set_driving_cell ::set_driving_cell
# A block's pair is written for a level above that derates its cell as any
# other (handoff_views.py --above-derates): the SDC's derates stay on it.
foreach { block_cell block_early block_late } $block_pairs {
  set block_cells [get_lib_cells */$block_cell]
  if { [llength $block_cells] != 2 } {
    error "abstract: [llength $block_cells] Liberty cells $block_cell, expected 2 (early and late)"
  }
}
set view_slew_ps 20
set_input_transition $view_slew_ps [all_inputs]
# The input transitions (ps) at which flow/lib/handoff_view_figures.tcl
# measures each input's setup and hold for the early and late views' tables:
# from the view's own to the top's slowest data pins (146 to 280 ps at the
# tiles' worst inputs in flat timing, up to 330 ps at any), the
# ASAP7 libraries' default_max_transition (320 ps) at the end.
set view_check_slews_ps { 10 20 40 80 160 320 }
# The clock pins' transitions (ps) at which the setup, hold and
# clock-to-output are measured as well, for their dependence on the clock
# pin's transition (17 to 199 ps at the tiles' clock pins in the top), and
# the external loads (fF) at which the clock-to-output and the output
# transition are measured for the tables over the load (up to 22.2 fF on a
# tile's output in the top).
set view_clock_slews_ps { 10 20 40 80 160 320 }
set view_output_loads_ff { 0 5 10 20 40 80 }
source $::env(PLATFORM_DIR)/setRC.tcl

if { [file exists $::env(RESULTS_DIR)/$stem.spef] } {
  set ::view_spef $::env(RESULTS_DIR)/$stem.spef
  read_spef $::view_spef
} else {
  if { $stem in {4_cts 5_route 6_final} } {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
}
if { $stem in {4_cts 5_route 6_final} } {
  set_propagated_clock [all_clocks]
}
# write_timing_model includes the source latency in the model.
set_clock_latency -source 0 [all_clocks]

# The registers' mean clock arrival at this corner (late, rising edge, with
# the SDC's derates), beside the view: the level above centres the block's
# registers on its own with it. The view's clock tree paths give only the
# earliest and the latest register, without derates; the tile's mean lay
# 17 ps above their midpoint in flat timing (build of commit b383095: the
# view's 191.8 to 222.2 ps against a mean of about 224 ps).
# Timing is brought up to date first: on the top's final database (SPEF read,
# no estimate) the first arrival read as a property stopped the session in
# sta::Graph::pinVertices (signal 11, make handoff of commit c1e8546), before
# any timing graph had been built.
report_worst_slack -max -digits 1
set clock_arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if { ![string match DFF* $ref] && ![string match SDF* $ref] } {
    continue
  }
  set a [get_property $pin arrival_max_rise]
  if { $a == "" || $a == "INF" || $a == "-INF" } {
    continue
  }
  lappend clock_arrivals $a
}
if { [llength $clock_arrivals] == 0 } {
  error "abstract: no register clock pin has an arrival"
}
set sum 0.0
foreach a $clock_arrivals {
  set sum [expr { $sum + $a }]
}
set fh [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.clock w]
puts $fh "# Written by flow/lib/abstract.tcl from $stem at corner $view_corner: clock arrival\
 (ps, late, rising) at the registers' clock pins from the clock port, with a\
 $view_slew_ps ps input transition and the SDC's derates."
puts $fh [format "registers %d" [llength $clock_arrivals]]
puts $fh [format "earliest %.2f" [tcl::mathfunc::min {*}$clock_arrivals]]
puts $fh [format "mean %.2f" [expr { $sum / [llength $clock_arrivals] }]]
puts $fh [format "latest %.2f" [tcl::mathfunc::max {*}$clock_arrivals]]
close $fh

write_timing_model -scene $view_corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
puts "MSM: abstract of $stem at corner $view_corner written"

# The top's hand-off (make handoff sets MSM_VIEW_FIGURES for it alone): the
# per-pin figures with the SDC's derates, from which flow/lib/handoff_views.py
# writes the early and the late view. Written after the view and the LEF,
# which it leaves as they are.
if { [info exists ::env(MSM_VIEW_FIGURES)] && $::env(MSM_VIEW_FIGURES) ne "" } {
  source [file join [file dirname [file normalize [info script]]] handoff_view_figures.tcl]
}
