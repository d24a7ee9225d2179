# The per-pin figures of a level's hand-off Liberty views with the SDC's
# derates (doc/handoff.rst, section Liberty views). Sourced by
# flow/lib/abstract.tcl after write_timing_model, in the same session and
# corner, when MSM_VIEW_FIGURES names the output file (make handoff sets it
# for the top only); flow/lib/handoff_views.py then writes the early and the
# late view from write_timing_model's view and these figures.
#
# write_timing_model sets the SDC's port delays, port loads and derates aside
# while it measures. This step does the same with the port delays and loads,
# and measures twice: with the SDC's derates ('derated'), and without them
# ('plain'), which must give write_timing_model's own values (the rewrite
# checks that, so that both measure the same thing). Per input pin and input
# transition, for each clock and edge that captures its paths, the largest
# margin over the path ends, as write_timing_model defines it:
#
#   setup  late data delay from the pin - early clock latency + setup time
#   hold   late clock latency - early data delay from the pin + hold time
#
# (in the derated figure without the clock latency where the path end is a
# path delay, as the SDC's path delays ignore the latency). The derated
# setup and hold figures are also measured at each input transition of
# view_check_slews_ps (set by flow/lib/abstract.tcl; the input pins' own
# transition, the clock ports' staying at view_slew_ps), from which
# flow/lib/handoff_views.py writes tables indexed by the constrained pin's
# transition;
# and per output pin and transition, for each clock edge that launches its
# paths, the latest and the earliest arrival from the edge at the clock port.
# The data are launched at one input pin at a time by a virtual clock at time
# 0, which no exception of the SDC names, as write_timing_model's own default
# arrival is named by none.
#
# The file (times in ps, loads in fF, tab-separated):
#   load    PIN the SDC's load at an output (pin and wire)
#   view_slew SLEW  the input transition of the view and of the rows
#                   'input' (ps)
#   input   PIN RF CLOCK EDGE setup|hold derated plain
#   input_slew PIN RF CLOCK EDGE setup|hold SLEW derated
#                   (at each transition of view_check_slews_ps but the
#                   view's own)
#   output  PIN RF CLOCK EDGE late|early derated plain   (no port loads)
#   output  PIN RF CLOCK EDGE late_sdc_load|early_sdc_load derated none
#                                                        (the SDC's loads)
#   end

namespace eval view_figures {
  variable out $::env(MSM_VIEW_FIGURES)
  variable launch msm_view_launch
  # {kind pin rf clock edge check} -> {phase value}
  variable figures [dict create]
  variable started [clock seconds]
  # The view's input transition, and the transitions of the setup and hold
  # tables (ps).
  variable view_slew [expr { [info exists ::view_slew_ps] ? $::view_slew_ps : 20 }]
  variable check_slews [expr { [info exists ::view_check_slews_ps] ? $::view_check_slews_ps : {} }]
}

proc view_figures::ps { seconds } {
  return [expr { $seconds * 1e12 }]
}

proc view_figures::keep { key phase value } {
  variable figures
  set entry [expr { [dict exists $figures $key] ? [dict get $figures $key] : [dict create] }]
  if { [dict exists $entry $phase] } {
    set old [dict get $entry $phase]
    lassign $key kind pin rf clock edge check
    # The largest margin (inputs), the latest or the earliest arrival (outputs).
    if { $kind eq "output" && $check eq "early" } {
      set value [expr { min($old, $value) }]
    } else {
      set value [expr { max($old, $value) }]
    }
  }
  dict set entry $phase $value
  dict set figures $key $entry
}

proc view_figures::measure { phase inputs outputs clocks } {
  measure_inputs $phase $inputs
  measure_outputs $phase "" $outputs $clocks
}

# The largest setup and hold margins of each input pin and transition
# against each clock edge that captures its paths; PHASE names the figure
# (derated, plain, or derated@SLEW at another input transition).
proc view_figures::measure_inputs { phase inputs } {
  variable launch
  set launch_clock [get_clocks $launch]
  foreach port $inputs {
    set pin [get_full_name $port]
    foreach rf { rise fall } {
      set_input_delay 0 -clock $launch -$rf -add_delay $port
      set ends [find_timing_paths -from $launch_clock -path_delay min_max \
        -group_path_count 1000000 -endpoint_path_count 1]
      unset_input_delay -clock $launch $port
      foreach end $ends {
        set edge [$end target_clk_edge]
        if { $edge eq "NULL" || $edge eq "" } {
          continue
        }
        set clock [get_name [$edge clock]]
        if { $clock eq $launch } {
          continue
        }
        # The arrival at the vertex, from the launch edge at 0 (the path end's
        # data arrival time adds the launch edge that the timer pairs).
        set arrival [[$end path] arrival]
        set latency [$end target_clk_delay]
        set margin [$end margin]
        # A path delay (set_max_delay, set_min_delay) of this SDC ignores the
        # clock latency (-ignore_clock_latency), and so does the level above,
        # which reads the same exception: in the derated figure the latency
        # is left out. write_timing_model subtracts it, which made the view
        # of the resets kinder than flat timing by the latency (the plain
        # figure keeps its formula, to be checked against its value).
        set ignored [expr { $phase ne "plain" && [$end is_path_delay] ? 0.0 : $latency }]
        if { [$end min_max] eq "max" } {
          set check setup
          set value [expr { $arrival - $ignored + $margin }]
        } else {
          set check hold
          set value [expr { $ignored - $arrival + $margin }]
        }
        set edge_rf [expr { [$edge transition] eq "^" ? "rise" : "fall" }]
        keep [list input $pin $rf $clock $edge_rf $check] $phase [ps $value]
      }
    }
  }
}

# Latest and earliest arrival at each output from each clock edge; SUFFIX
# names the load ("" without port loads, _sdc_load with the SDC's).
proc view_figures::measure_outputs { phase suffix outputs clocks } {
  foreach port $outputs {
    set pin [get_full_name $port]
    foreach clock $clocks {
      foreach edge { rise fall } {
        # The edge's time in the clock's waveform (seconds).
        set edge_time [lindex [$clock waveform] [expr { $edge eq "rise" ? 0 : 1 }]]
        foreach rf { rise fall } {
          set ends [find_timing_paths -${edge}_from $clock -${rf}_to $port -path_delay min_max \
            -unconstrained -group_path_count 1 -endpoint_path_count 1]
          foreach end $ends {
            set arrival [ps [expr { [$end data_arrival_time] - $edge_time }]]
            set check [expr { [$end min_max] eq "max" ? "late" : "early" }]
            keep [list output $pin $rf [get_name $clock] $edge $check$suffix] $phase $arrival
          }
        }
      }
    }
  }
}

proc view_figures::run { } {
  variable out
  variable launch
  variable figures
  set clocks [lsearch -all -inline -not -exact [lmap c [all_clocks] { expr { [llength [get_property $c sources]] ? $c : "" } }] ""]
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  # As write_timing_model: no output delays, no port loads. The SDC's input
  # delays stay (unsetting those with a reference pin stopped the session in
  # sta::ArrivalVisitor::enqueueRefPinInputDelays, signal 11); the measurement
  # keeps to the paths that the launch clock starts, one input pin and
  # transition at a time.
  foreach clock [all_clocks] {
    unset_output_delay -clock $clock $outputs
    unset_output_delay -clock $clock -clock_fall $outputs
  }
  # First, with the SDC's loads and derates: the arrivals at the outputs at
  # the load that the level above budgets, where flow/lib/handoff_views.py
  # sets the clock-to-output tables (write_timing_model's tables take the
  # driver's delay at the lumped load, the routed wire's resistance aside).
  variable loads
  foreach port $outputs {
    set loads([get_full_name $port]) [expr { ([sta::port_ext_pin_cap $port max] \
      + [sta::port_ext_wire_cap $port max]) * 1e15 }]
  }
  measure_outputs derated _sdc_load $outputs $clocks
  set_load -pin_load 0 $outputs
  set_load -wire_load 0 $outputs
  set period [tcl::mathfunc::min {*}[lmap c $clocks { get_property $c period }]]
  create_clock -name $launch -period $period
  # The launch clock shares no period with apb_pclk; the margins do not depend
  # on the edges that the timer pairs.
  # (OpenROAD's command, or OpenSTA's in an OpenSTA session.)
  if { [info commands suppress_message] ne "" } {
    suppress_message STA 1010
  } else {
    suppress_msg 1010
  }
  measure derated $inputs $outputs $clocks
  # The setup and hold margins at the other input transitions of the tables
  # (the data inputs' transition; the clock ports keep the view's).
  variable view_slew
  variable check_slews
  foreach slew $check_slews {
    if { $slew == $view_slew } {
      continue
    }
    set_input_transition $slew $inputs
    measure_inputs derated@$slew $inputs
  }
  set_input_transition $view_slew $inputs
  unset_timing_derate
  measure plain $inputs $outputs $clocks

  set fh [open $out.tmp w]
  puts $fh "# Written by flow/lib/handoff_view_figures.tcl in the session of flow/lib/abstract.tcl\
 ($::env(DESIGN_NAME), corner $::env(CORNERS)): per-pin margins and clock-to-output\
 arrivals (ps) with the SDC's derates (derated) and without (plain)."
  set count 0
  variable loads
  foreach pin [lsort [array names loads]] {
    puts $fh [join [list load $pin [format %.5f $loads($pin)]] "\t"]
  }
  variable view_slew
  puts $fh [join [list view_slew $view_slew] "\t"]
  foreach key [lsort [dict keys $figures]] {
    set entry [dict get $figures $key]
    set values {}
    foreach phase { derated plain } {
      lappend values [expr { [dict exists $entry $phase] ? [format %.5f [dict get $entry $phase]] : "none" }]
    }
    puts $fh [join [concat $key $values] "\t"]
    incr count
    foreach phase [lsort -dictionary [dict keys $entry derated@*]] {
      set slew [lindex [split $phase @] 1]
      puts $fh [join [concat input_slew [lrange $key 1 end] $slew [format %.5f [dict get $entry $phase]]] "\t"]
      incr count
    }
  }
  puts $fh "end"
  close $fh
  file rename -force $out.tmp $out
  puts "MSM: $count view figures in $out ([expr { [clock seconds] - $view_figures::started }] s)"
}

view_figures::run
