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
# paths, the latest and the earliest arrival from the edge at the clock port,
# also at each external load of view_output_loads_ff (set by
# flow/lib/abstract.tcl) with the port's transition, from which
# flow/lib/handoff_views.py writes the clock-to-output and output transition
# tables over the load (write_timing_model's table takes the driver's delay
# at the lumped load, without the wire between the driver and the port).
# The setup and hold margins and the arrivals at the outputs are measured
# again with the clock ports at each transition of view_clock_slews_ps (the
# data inputs at the view's own), from which the tables get their dependence
# on the clock pin's transition. Last, the inputs' margins are measured with
# the SDC's driving cells on the data inputs ('driven', the recorded
# set_driving_cell calls of ::view_driving_cells), and the driving cell's
# delay into each input's net made a lumped capacitance equal to the view's
# pin capacitance ('drive'): the delay that the level above, driving the
# view's pin with that cell, counts before the view's requirement. A level
# above times the view's pin as a lumped load; flat timing sees the routed
# net (at the top's grid_dr_ready the view was 9.2 ps kinder for hold at SS,
# make flat-views at 96aaff8). The SDC's derates come back for this phase
# from the recorded set_timing_derate calls (::view_derate_calls).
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
#   output_load PIN RF CLOCK EDGE late|early LOAD derated
#                   (derated, LOAD fF on the port, at each of
#                   view_output_loads_ff)
#   output_slew PIN RF late|early LOAD SLEW  (the port's transition there)
#   clock_slew SLEW  a clock transition of the tables (ps)
#   input_clock PIN RF CLOCK EDGE setup|hold SLEW derated
#   output_clock PIN RF CLOCK EDGE late|early SLEW derated  (no port loads)
#                   (the clock ports at SLEW, each of view_clock_slews_ps but
#                   the view's own)
#   input_driven PIN RF CLOCK EDGE setup|hold derated
#                   (through the SDC's driving cell, from its input)
#   drive   PIN RF early late   the driving cell's delay into the view's
#                   pin capacitance as a lumped load (with the derates)
#   pin_cap PIN MIN MAX  an input's net capacitance (pins and wire, fF)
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
  # The external loads of the clock-to-output tables (fF) and the clock
  # transitions of the tables (ps).
  variable output_loads [expr { [info exists ::view_output_loads_ff] ? $::view_output_loads_ff : {} }]
  variable clock_slews [expr { [info exists ::view_clock_slews_ps] ? $::view_clock_slews_ps : {} }]
  # Rows written as they are measured ({kind words...}).
  variable rows {}
}

# A line in the session's log with the seconds since the figures began.
proc view_figures::phase { name } {
  puts "MSM: view figures: $name done ([expr { [clock seconds] - $view_figures::started }] s)"
  flush stdout
}

proc view_figures::row { args } {
  variable rows
  lappend rows $args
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

# The port's transition at each output (ps), early (min) and late (max).
proc view_figures::output_slews { load outputs } {
  foreach port $outputs {
    set pin [get_full_name $port]
    foreach rf { rise fall } {
      foreach { check min_max } { early min late max } {
        set slew [get_property $port slew_${min_max}_$rf]
        if { $slew eq "" || ![string is double -strict $slew] } {
          error "no $min_max $rf transition at the output $pin"
        }
        row output_slew $pin $rf $check $load [format %.5f $slew]
      }
    }
  }
}

# The clock ports (sources of the clocks that have one).
proc view_figures::clock_ports { clocks } {
  set ports {}
  foreach clock $clocks {
    foreach source [get_property $clock sources] {
      set port [get_ports -quiet [get_full_name $source]]
      if { [llength $port] == 1 } {
        lappend ports $port
      }
    }
  }
  return $ports
}

# The top-level net of an input port: its own name, as in the netlist's
# module (a port is a net of the module).
proc view_figures::port_net { name } {
  set net [get_nets -quiet $name]
  if { [llength $net] != 1 } {
    error "no net $name at the input port $name"
  }
  return $net
}

# The arrival (ps, min or max, of the data transition RF) at the loads of an
# input port's net: the timer counts a driving cell's delay into the edges
# from the port to its loads, which on a lumped net all see the same arrival
# (the first load's is taken); "" when the port has no load.
proc view_figures::load_arrival { name rf min_max } {
  set pin [[sta::top_instance] find_pin $name]
  set load ""
  set it [$pin connected_pin_iterator]
  while { [$it has_next] } {
    set other [$it next]
    if { [$other is_leaf] && [$other is_load] } {
      set load $other
      break
    }
  }
  $it finish
  if { $load eq "" } {
    return ""
  }
  set vertex [lindex [$load vertices] 0]
  if { $vertex eq "" } {
    return ""
  }
  set path [sta::vertex_worst_arrival_path_rf $vertex $rf $min_max]
  if { $path eq "NULL" || $path eq "" } {
    return ""
  }
  return [ps [$path arrival]]
}

# The inputs through the SDC's driving cells, and each driving cell's delay
# into the view's pin capacitance as a lumped load; with the SDC's derates
# (set again after the plain figures), last (a driving cell and a net's
# lumped load cannot be taken back).
proc view_figures::driven { inputs } {
  variable launch
  if { ![info exists ::view_driving_cells] } {
    error "the session recorded no set_driving_cell calls (::view_driving_cells;\
 flow/lib/abstract.tcl)"
  }
  if { [llength $::view_driving_cells] == 0 } {
    error "the SDC sets no driving cell: the inputs cannot be measured through one"
  }
  # The view SDCs set no driving cell on a clock (flow/lib/abstract.tcl).
  foreach call $::view_driving_cells {
    ::set_driving_cell {*}$call
  }
  # The view's pin capacitance of each input (write_timing_model's: the
  # net's pin and wire capacitance, max), before the nets become lumped.
  set scene [sta::cmd_scene]
  set lumped {}
  foreach port $inputs {
    set name [get_full_name $port]
    set net [port_net $name]
    set pins_max [expr { [$net pin_capacitance $scene max] * 1e15 }]
    set pins_min [expr { [$net pin_capacitance $scene min] * 1e15 }]
    set wire [expr { [$net wire_capacitance $scene max] * 1e15 }]
    lappend lumped [list $net [expr { $pins_max + $wire }] $pins_min $pins_max]
  }
  measure_inputs driven $inputs
  # Each input's net as one lumped capacitance, the view's pin capacitance:
  # a net load replaces the net's parasitics in the delay calculation.
  foreach item $lumped {
    lassign $item net cap pins_min pins_max
    set_load -min [expr { max(0.0, $cap - $pins_min) }] $net
    set_load -max [expr { max(0.0, $cap - $pins_max) }] $net
  }
  # The launch clock's arrival at each port, set far from the SDC's input
  # delays so that it is the earliest (min) and the latest (max) there.
  set offset 10000.0
  foreach port $inputs {
    set_input_delay -min -$offset -clock $launch -add_delay $port
    set_input_delay -max $offset -clock $launch -add_delay $port
  }
  # The vertices' arrivals are read directly: the timing first brought up to date.
  sta::find_timing
  foreach port $inputs {
    set name [get_full_name $port]
    foreach rf { rise fall } {
      set early [load_arrival $name $rf min]
      set late [load_arrival $name $rf max]
      if { $early eq "" || $late eq "" } {
        # No load, or none that the launch reaches (held constant): no arc.
        continue
      }
      row drive $name $rf [format %.5f [expr { $early + $offset }]] \
        [format %.5f [expr { $late - $offset }]]
    }
  }
  foreach port $inputs {
    unset_input_delay -clock $launch $port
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
  # the load that the level above budgets (a check of the load tables below).
  variable loads
  foreach port $outputs {
    set loads([get_full_name $port]) [expr { ([sta::port_ext_pin_cap $port max] \
      + [sta::port_ext_wire_cap $port max]) * 1e15 }]
  }
  measure_outputs derated _sdc_load $outputs $clocks
  phase "outputs at the SDC's loads"
  set_load -pin_load 0 $outputs
  set_load -wire_load 0 $outputs
  # Each input's net capacitance (pins and wire, fF), min and max: the view's
  # pin capacitance is write_timing_model's max; the early view takes the
  # min, with which the level above's early (min) analysis loads the pin
  # (at a tile's clock pin in the top the max made the early clock 2.4 ps
  # late at SS, make flat-views at 26dbab0).
  set scene [sta::cmd_scene]
  # Inputs only: at an output the timer keeps the port load of its first
  # reduction in the net's capacitance (OpenSTA 3.1, tests/cases/handoff_views/rc_block).
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set net [port_net $name]
    set caps {}
    foreach min_max { min max } {
      lappend caps [format %.5f [expr { ([$net pin_capacitance $scene $min_max] \
        + [$net wire_capacitance $scene $min_max]) * 1e15 }]]
    }
    row pin_cap $name {*}$caps
  }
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
  phase derated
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
  phase "inputs' transitions"
  # At the other clock transitions (the clock ports' transition; the data
  # inputs keep the view's): the margins, and the arrivals at the outputs
  # without port loads.
  variable clock_slews
  set clock_sources [clock_ports $clocks]
  foreach slew $clock_slews {
    if { $slew == $view_slew } {
      continue
    }
    set_input_transition $slew $clock_sources
    measure_inputs clock@$slew $inputs
    measure_outputs clock@$slew "" $outputs $clocks
  }
  set_input_transition $view_slew $clock_sources
  phase "clock transitions"
  unset_timing_derate
  measure plain $inputs $outputs $clocks
  phase plain
  # The SDCs of both levels set derates: none recorded means the recording
  # missed them, and the figures below would be measured without them.
  if { ![info exists ::view_derate_calls] || [llength $::view_derate_calls] == 0 } {
    error "the session recorded no set_timing_derate calls (::view_derate_calls;\
 flow/lib/abstract.tcl)"
  }
  foreach call $::view_derate_calls {
    ::msm_view_set_timing_derate {*}$call
  }
  # The arrivals and transitions at the outputs at each external load, with
  # the derates. The timer keeps a net's reduced parasitics when a port's
  # load changes (OpenSTA 3.1: the arrival at a port behind a 1.5 kOhm wire
  # stayed at its 5 fF value for loads of 0 to 10 fF), so the parasitics are
  # read again at each load (::view_spef, flow/lib/abstract.tcl).
  variable output_loads
  if { [llength $output_loads] } {
    # ::view_spef "": a design without parasitics, nothing to read again.
    if { ![info exists ::view_spef] || ($::view_spef ne "" && ![file exists $::view_spef]) } {
      error "no parasitics to read again at each output load (::view_spef)"
    }
    foreach load $output_loads {
      set_load -pin_load $load $outputs
      set_load -wire_load 0 $outputs
      if { $::view_spef ne "" } {
        read_spef $::view_spef
      }
      measure_outputs load@$load "" $outputs $clocks
      output_slews $load $outputs
    }
  }
  phase "outputs' loads"
  # Through the SDC's driving cells, with the derates (last).
  driven $inputs
  phase "inputs through the driving cells"

  set fh [open $out.tmp w]
  puts $fh "# Written by flow/lib/handoff_view_figures.tcl in the session of flow/lib/abstract.tcl\
 ($::env(DESIGN_NAME), corner $::env(CORNERS)): per-pin margins and clock-to-output\
 arrivals (ps) with the SDC's derates (derated) and without (plain)."
  set count 0
  variable loads
  foreach pin [lsort [array names loads]] {
    puts $fh [join [list load $pin [format %.5f $loads($pin)]] "\t"]
  }
  puts $fh [join [list view_slew $view_slew] "\t"]
  foreach slew $clock_slews {
    puts $fh [join [list clock_slew $slew] "\t"]
  }
  foreach key [lsort [dict keys $figures]] {
    set entry [dict get $figures $key]
    set values {}
    foreach phase { derated plain } {
      lappend values [expr { [dict exists $entry $phase] ? [format %.5f [dict get $entry $phase]] : "none" }]
    }
    puts $fh [join [concat $key $values] "\t"]
    incr count
    foreach phase [lsort -dictionary [dict keys $entry *@*]] {
      lassign [split $phase @] kind point
      set value [format %.5f [dict get $entry $phase]]
      set words [lrange $key 1 end]
      switch -- $kind {
        derated { set words [concat input_slew $words $point $value] }
        clock { set words [concat [lindex $key 0]_clock $words $point $value] }
        load { set words [concat output_load $words $point $value] }
        default { error "figure phase $phase" }
      }
      puts $fh [join $words "\t"]
      incr count
    }
    if { [dict exists $entry driven] } {
      puts $fh [join [concat input_driven [lrange $key 1 end] [format %.5f [dict get $entry driven]]] "\t"]
      incr count
    }
  }
  variable rows
  foreach r $rows {
    puts $fh [join $r "\t"]
    incr count
  }
  puts $fh "end"
  close $fh
  file rename -force $out.tmp $out
  puts "MSM: $count view figures in $out ([expr { [clock seconds] - $view_figures::started }] s)"
}

view_figures::run
