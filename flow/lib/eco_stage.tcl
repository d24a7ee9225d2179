# The eco stage of one level (flow/lib/flow.mk), run by ORFS's 'run' target
# with the late corners (slow and fast), in two passes (MSM_ECO_PASS):
#   1. the round: reads the route stage's database (5_3_fillcell.odb, which
#      the route stage leaves as is), runs the level's ECO (flow/LEVEL/eco.tcl,
#      procedure LEVEL::eco, with the rounds of flow/lib/eco.tcl) and writes
#      5_route.odb; writes the stage's excerpt, runs/LEVEL/eco.txt;
#   2. the touch-up: reads the round's 5_route.odb with its wires extracted
#      in a session of its own, runs LEVEL::eco_touch_up where the level has
#      one (msm::eco::touch_up: hold on the extracted wires) and writes
#      5_route.odb again if that changed it; adds its lines to the excerpt.
# The final stage reads 5_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(MSM_ROOT) flow lib msm.tcl]
source [file join $::env(MSM_ROOT) flow lib eco.tcl]

set pass [expr { [info exists ::env(MSM_ECO_PASS)] ? $::env(MSM_ECO_PASS) : 1 }]
if { $pass != 1 && $pass != 2 } {
  error "eco: MSM_ECO_PASS is $pass, not 1 or 2"
}
set db [expr { $pass == 1 ? "5_3_fillcell.odb" : "5_route.odb" }]

# The SDC's port budgets count from the registers' mean clock arrival once the
# tree is built, as in the flow's own stages after the tree.
set ::clock_tree_built 1
load_design $db 5_route.sdc
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

msm::load_level
namespace eval :: [list source [file join $::msm::root flow $::msm::level eco.tcl]]
set started [clock seconds]
msm::eco::apply_port_allowance

if { $pass == 1 } {
  ::${::msm::level}::eco
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  msm::eco::report_after
  set title "$::msm::level, stage eco (5_3_fillcell.odb to 5_route.odb)"
  set mode w
} else {
  if { [info commands ::${::msm::level}::eco_touch_up] == "" } {
    msm::eco::note "touch-up: the level has none (${::msm::level}::eco_touch_up)"
  } elseif { [::${::msm::level}::eco_touch_up] } {
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    msm::eco::report_after
  }
  set title "touch-up pass (5_route.odb, extracted again, to 5_route.odb)"
  set mode a
}
file mkdir $::env(MSM_RUNS)
set out [open [file join $::env(MSM_RUNS) eco.txt] $mode]
puts $out "$title, [clock format [clock seconds] -gmt 1 -format {%Y-%m-%d %H:%M UTC}]"
puts $out "written by flow/lib/eco_stage.tcl; corners [sta::scenes]; wires extracted by OpenRCX\
 with the kit's rules; slacks in ps"
foreach line $::msm::eco::lines {
  puts $out $line
}
puts $out [format "run time %.1f min" [expr { ([clock seconds] - $started) / 60.0 }]]
close $out
