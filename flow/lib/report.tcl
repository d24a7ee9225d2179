# Report of one stage of one level, run by ORFS's 'run' target (see
# flow/lib/flow.mk) with MSM_STAGE set: loads the stage's database with the
# flow's libraries (slow corner) and SDC, then writes
#   build/flow/LEVEL/report/STAGE_{cells,timing,paths}.txt   full reports
#   runs/LEVEL/STAGE.txt                                     a short excerpt
# The SDC carries the 5% early and late derates and the clock uncertainty.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(MSM_ROOT) flow lib msm.tcl]

set stage $::env(MSM_STAGE)
set db_of_stage [dict create synth 1_synth floorplan 2_floorplan place 3_place \
  cts 4_cts route 5_route final 6_final]
set stem [dict get $db_of_stage $stage]
# Once the tree exists, the SDC's port budgets count from the mean arrival at
# the registers (reference pins), as in the flow's own repair after the tree.
if { $stage in {cts route final} } {
  set ::clock_tree_built 1
}
load_design $stem.odb $stem.sdc

file mkdir $::env(MSM_REPORTS) $::env(MSM_RUNS)
set full [file join $::env(MSM_REPORTS) $stage]
set lines {}
lappend lines "$::msm::level, stage $stage ($stem.odb), [clock format [clock seconds] -gmt 1 \
  -format {%Y-%m-%d %H:%M UTC}]"
lappend lines "written by flow/lib/report.tcl; corner SS (0.63 V, 100 C), SDC [file tail $::env(SDC_FILE)]"

# Cells.
set c [msm::report::cells]
set vt [dict get $c by_vt]
set n [dict get $c cells]
set slvt_pct [expr { $n > 0 ? 100.0 * [dict get $vt SLVT] / $n : 0 }]
lappend lines [format "cells %d (flops %d), cell area %.1f um2; LVT %d, RVT %d, SLVT %d (%.1f%%);\
 taps %d; macros %d (%.1f um2)" $n [dict get $c flops] [dict get $c area_um2] \
  [dict get $vt LVT] [dict get $vt RVT] [dict get $vt SLVT] $slvt_pct [dict get $c taps] \
  [dict get $c macros] [dict get $c macro_area_um2]]

# Outline and utilisation, once there is a floorplan.
set die [[msm::block] getDieArea]
if { [$die dx] > 0 } {
  lassign [msm::report::utilisation] core_area used util
  set core [[msm::block] getCoreArea]
  lappend lines [format "die %.2f x %.2f um, core %.2f x %.2f um (%.1f um2),\
 utilisation %.1f%% (cells, taps and macros over the core)" \
    [msm::um [$die dx]] [msm::um [$die dy]] [msm::um [$core dx]] [msm::um [$core dy]] \
    $core_area [expr { 100 * $util }]]
}

if { $stage == "synth" && [info exists ::env(SYNTH_WRAPPED_OPERATORS)] &&
  $::env(SYNTH_WRAPPED_OPERATORS) != "" } {
  lappend lines "note: with the wrapped operators, ABC9 leaves high-fanout nets unbuffered;\
 the slack below is the raw netlist's, before the floorplan's and placement's buffering"
}

# Timing: placement parasitics from the stage of placement on, ideal clocks
# until the tree is built.
# At the end, the extracted parasitics of the final database where the flow
# wrote them.
set spef [file join $::env(RESULTS_DIR) 6_final.spef]
if { $stage == "final" && [file exists $spef] } {
  read_spef $spef
} elseif { $stage in {place cts route final} } {
  estimate_parasitics -placement
}
if { $stage in {cts route final} } {
  # Clock wires as the flow estimates them from the tree on (M5, the layer the
  # trunks take; flow/LEVEL/clock.tcl).
  if { !($stage == "final" && [file exists $spef]) } {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  set_propagated_clock [all_clocks]
}
set wns [expr { 1e12 * [sta::worst_slack_cmd max] }]
set tns [expr { 1e12 * [sta::total_negative_slack_cmd max] }]
set whs [expr { 1e12 * [sta::worst_slack_cmd min] }]
lappend lines [format "setup: worst slack %.1f ps, total negative slack %.1f ps;\
 hold: worst slack %.1f ps (flow SDC: scan_en free, its own paths over one shift period)" \
  $wns $tns $whs]

# The functional mode as sign-off times it: scan_en held low (the flow leaves
# it free so that shift paths get hold repair). The paths below are of this
# view.
if { [llength [get_ports -quiet scan_en]] > 0 } {
  set_case_analysis 0 [get_ports scan_en]
  set wns [expr { 1e12 * [sta::worst_slack_cmd max] }]
  set tns [expr { 1e12 * [sta::total_negative_slack_cmd max] }]
  set whs [expr { 1e12 * [sta::worst_slack_cmd min] }]
  lappend lines [format "functional mode (scan_en held low): setup worst slack %.1f ps,\
 total negative slack %.1f ps; hold worst slack %.1f ps" $wns $tns $whs]
}

# Clock tree figures, once there is a tree: insertion delay and skew.
if { $stage in {cts route final} } {
  report_clock_skew > ${full}_clock_skew.txt
  report_clock_min_period > ${full}_clock_period.txt
  # Per clock: the arrival at the clock pins of its flip-flops.
  foreach clock [all_clocks] {
    set name [get_property $clock name]
    set latencies {}
    foreach pin [all_registers -clock $name -clock_pins] {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if { ![string match DFF* $cell] && ![string match SDF* $cell] } {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if { $arrival != "" && $arrival != "INF" } {
        lappend latencies $arrival
      }
    }
    if { [llength $latencies] > 0 } {
      set lo [tcl::mathfunc::min {*}$latencies]
      set hi [tcl::mathfunc::max {*}$latencies]
      lappend lines [format "clock arrival at flip-flop clock pins of %s (slow corner, late): %.1f to\
 %.1f ps (spread %.1f ps), %d flip-flops" $name $lo $hi [expr { $hi - $lo }] [llength $latencies]]
    }
  }
  # A level with hardened blocks: the arrival at each block's clock pin, and
  # at its registers (the pin plus the block's clock tree path from its
  # Liberty view, earliest and latest), against the level's own registers.
  set pins {}
  foreach pin [get_pins -quiet -hierarchical */clk] {
    set inst [get_cells -of_objects $pin]
    if { [get_property $inst ref_name] != "msm_tile" } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival != "" && $arrival != "INF" } {
      lappend pins $arrival
    }
  }
  if { [llength $pins] > 0 } {
    set view ""
    foreach lib [concat $::env(ADDITIONAL_LIBS) [expr { [info exists ::env(SLOW_LIB_FILES)] ?
      $::env(SLOW_LIB_FILES) : "" }]] {
      if { [file tail $lib] in {msm_tile_slow.lib msm_tile_slow_late.lib} && [file exists $lib] } {
        set view $lib
      }
    }
    set ctp_min 0.0
    set ctp_max 0.0
    if { $view != "" } {
      set f [open $view]
      set text [read $f]
      close $f
      regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"} $text -> ctp_min
      regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"} $text -> ctp_max
    }
    set lo [tcl::mathfunc::min {*}$pins]
    set hi [tcl::mathfunc::max {*}$pins]
    lappend lines [format "tile clock pins: %.1f to %.1f ps; tile registers (pin plus the view's clock\
 tree path %.1f..%.1f ps): %.1f to %.1f ps" $lo $hi $ctp_min $ctp_max [expr { $lo + $ctp_min }] \
      [expr { $hi + $ctp_max }]]
  }
}

report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -format end > ${full}_endpoints.txt
# Worst setup slack and failing endpoints by unit (the first level of the
# register's name), from the worst path to each of up to 5000 endpoints.
report_checks -path_delay max -sort_by_slack -group_path_count 5000 -endpoint_path_count 1 \
  -format end > ${full}_all_endpoints.txt
set by_unit [dict create]
set f [open ${full}_all_endpoints.txt]
while { [gets $f line] >= 0 } {
  if { [regexp {^(\S+)\s+\(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> endpoint slack] } {
    set slash [string last "/" $endpoint]
    set inst [string range $endpoint 0 [expr { $slash - 1 }]]
    if { $slash < 0 } {
      set unit "(output ports)"
    } elseif { [string first "." $inst] >= 0 } {
      set unit [lindex [split $inst "."] 0]
    } elseif { [string match u_* $inst] } {
      set unit $inst
    } else {
      set unit "(level's own registers)"
    }
    if { ![dict exists $by_unit $unit] } {
      dict set by_unit $unit [list $slack 0]
    }
    lassign [dict get $by_unit $unit] worst failing
    if { $slack < $worst } {
      set worst $slack
    }
    if { $slack < 0 } {
      incr failing
    }
    dict set by_unit $unit [list $worst $failing]
  }
}
close $f
set unit_lines {}
foreach unit [lsort [dict keys $by_unit]] {
  lassign [dict get $by_unit $unit] worst failing
  lappend unit_lines [list $worst [format "  %-24s worst %8.1f ps, %5d failing endpoints" $unit $worst $failing]]
}
set unit_lines [lmap u [lsort -real -index 0 $unit_lines] { lindex $u 1 }]

report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded -digits 1 > ${full}_paths.txt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -format full_clock_expanded \
  -digits 1 > ${full}_hold_paths.txt
set out [open ${full}_cells.txt w]
foreach l $lines {
  puts $out $l
}
close $out

# Excerpt: the figures, the 20 worst setup endpoints and the worst path.
set ex [open [file join $::env(MSM_RUNS) $stage.txt] w]
foreach l $lines {
  puts $ex $l
}
puts $ex ""
puts $ex "Functional mode, setup by unit (endpoints' first name level; up to 5000 endpoints read):"
foreach l $unit_lines {
  puts $ex $l
}
puts $ex ""
puts $ex "Functional mode, worst setup endpoints:"
set f [open ${full}_endpoints.txt]
puts $ex [string trimright [read $f]]
close $f
puts $ex ""
puts $ex "Functional mode, worst setup path:"
set f [open ${full}_paths.txt]
set text [read $f]
close $f
set first [string first "Startpoint" $text]
set second [string first "Startpoint" $text [expr { $first + 1 }]]
if { $second < 0 } {
  set second [string length $text]
}
puts $ex [string trimright [string range $text $first [expr { $second - 1 }]]]
close $ex
foreach l $lines {
  msm::log $l
}

# For the layout picture (flow/lib/layout_png.py): the stage's DEF and the LEF
# files it needs.
if { $stage in {place route final} } {
  write_def ${full}.def
  set lefs [list $::env(TECH_LEF) {*}$::env(SC_LEF)]
  if { [info exists ::env(ADDITIONAL_LEFS)] } {
    lappend lefs {*}$::env(ADDITIONAL_LEFS)
  }
  set f [open ${full}_lefs.txt w]
  puts $f [join $lefs " "]
  close $f
}
