# The levels' Liberty views against flat timing of the routed design
# (doc/flat_timing.rst, section Views against flat timing): one OpenSTA
# session of one kind and corner, run by flow/lib/flat_views.mk (make
# flat-views); flow/lib/flat_views.py compares the sessions' figures.
#
#   FV_KIND=flat       both levels' final netlists and parasitics, loaded as
#                      flow/lib/flat_timing.tcl loads them (its procedures)
#   FV_KIND=top_view   a one-instance wrapper of the top's views
#                      (surat_msm_CORNER_early.lib read with read_liberty -min,
#                      surat_msm_CORNER_late.lib with -max, the view's cell
#                      without the SDC's cell delay derates, which the views
#                      already carry): the block as its integrator times it
#   FV_KIND=tile_view  the top's final netlist and parasitics with the tile's
#                      view (msm_tile_CORNER.lib) for its eight instances: the
#                      top as the flow and sign-off time it
#   FV_KIND=tile_pair  the same with the tile's early and late views
#                      (msm_tile_CORNER_early.lib with read_liberty -min,
#                      msm_tile_CORNER_late.lib with -max, the tile's cell
#                      without the SDC's cell delay derates): the top as the
#                      hand-off's view sessions time it
#
# Every session reads the same SDC (FV_SDC): the top's hand-off SDC of mode
# func with its port budgets counted from the clock's edge at the port (no
# reference pin, which the wrapper does not have), so that each port's slack
# differs between the sessions only by what the view models differently. The
# clocks are propagated, with on-chip variation, recovery/removal and clock
# gating checks, as in flat timing; clock reconvergence pessimism removal is
# off in every session, so that a required time at a pin does not depend on
# the path's start.
#
# Settings from the environment: FV_KIND, FV_CORNER (ss, ff), FV_SDC,
# FV_LIBS (Liberty of the corner, the macros' too), FV_OUT (the figures, a
# TSV), FV_ROOT (repository), FV_THREADS; flat: FLAT_TOP_V, FLAT_TOP_SPEF,
# FLAT_TILE_V, FLAT_TILE_SPEF, FV_WORK (a folder for flat_timing's own files);
# top_view: FV_VIEW_LIB_MIN, FV_VIEW_LIB_MAX (the early and the late view),
# FV_VIEW_CELL (surat_msm), FV_WRAPPER (the wrapper netlist, its module
# FV_WRAPPER_TOP); tile_view: FV_VIEW_LIB, FLAT_TOP_V, FLAT_TOP_SPEF;
# tile_pair: FV_VIEW_LIB_MIN, FV_VIEW_LIB_MAX, FV_VIEW_CELL (msm_tile),
# FLAT_TOP_V, FLAT_TOP_SPEF. Optional FV_PATHS: paths to write beside FV_OUT
# (fv::paths).
#
# The TSV (times in ps) has one record a line, the first word its kind:
#   port      NAME DIR setup_slack hold_slack
#             a port of the top: worst slack of the paths from an input
#             port, or to an output port
#   tile_pin  TILE PIN DIR setup_slack hold_slack LOADS
#             a tile pin: worst slack of the paths through it (in flat: over
#             the tile's own loads of an input's net, the top's loads of an
#             output's net; with the view: at the view's input pin, over the
#             top's loads of an output's net)
#   tile_arr  TILE PIN arrival_max_rise arrival_max_fall arrival_min_rise
#             arrival_min_fall slack_max_rise slack_max_fall slack_min_rise
#             slack_min_fall (tile_view: at the view's pin)
#   tile_clk  TILE late early   (tile_view, tile_pair: clk arrival at the view's pin)
#   clock     NAME late early   (flat: register clock latencies, from the
#             arrival at the clk port: top = the top's registers and macro
#             clock pins, all = every flip-flop of both levels, and TILE =
#             the latest and earliest register of each tile, absolute)
#   view_read ROLE FILE   a view the session read: ROLE min (read_liberty
#             -min), max (-max) or plain
#   view_derate CELL early late   (top_view, tile_pair) the cell delay derates set on
#             the view's cell after the SDC (1.00 1.00: none)
#   error     TEXT
# A figure that has no path is written as 'none'.

namespace eval ::fv {
  variable kind $::env(FV_KIND)
  variable corner $::env(FV_CORNER)
  variable sdc [file normalize $::env(FV_SDC)]
  variable out [file normalize $::env(FV_OUT)]
  variable root [file normalize $::env(FV_ROOT)]
  variable threads [expr { [info exists ::env(FV_THREADS)] ? $::env(FV_THREADS) : 4 }]
  variable clock_ports [expr { [info exists ::env(FV_CLOCK_PORTS)] ? $::env(FV_CLOCK_PORTS) : "clk apb_pclk" }]
  variable records {}
  variable started [clock milliseconds]
}

# flat_timing.tcl's procedures (loading, Liberty views, latency).
namespace eval ::flat { variable library_only 1 }
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

proc fv::record { args } {
  variable records
  lappend records [join $args "\t"]
}

proc fv::num { value } {
  if { $value eq "" || ![string is double -strict $value] || abs($value) > 1e6 } {
    return none
  }
  return [format %.2f $value]
}

proc fv::log { args } {
  puts "FV: [join $args]"
  flush stdout
}

# Worst slack of a pin or port, setup (max) and hold (min), in ps.
proc fv::slacks { object } {
  return [list [fv::num [get_property $object slack_max]] [fv::num [get_property $object slack_min]]]
}

# Whether a leaf pin is held constant (case analysis, tie cells).
proc fv::constant { pin } {
  return [expr { [sta::pin_sim_logic_value $pin] in { 0 1 } }]
}

# The leaf pins that a top-level port's net reaches.
proc fv::port_leaves { name } {
  set pin [[sta::top_instance] find_pin $name]
  set leaves {}
  set it [$pin connected_pin_iterator]
  while { [$it has_next] } {
    set other [$it next]
    if { [$other is_leaf] } {
      lappend leaves $other
    }
  }
  $it finish
  return [list $pin $leaves]
}

proc fv::worst { values } {
  set numbers [lsearch -all -inline -not $values none]
  if { [llength $numbers] == 0 } {
    return none
  }
  return [format %.2f [tcl::mathfunc::min {*}$numbers]]
}

# The leaf pins on the flat net of a pin: {loads inside BLOCK} {loads outside
# BLOCK}, top-level ports counted outside.
proc fv::net_loads { pin block } {
  set inside {}
  set outside {}
  set it [$pin connected_pin_iterator]
  while { [$it has_next] } {
    set other [$it next]
    if { [$other is_top_level_port] } {
      if { [get_property [get_ports [get_full_name $other]] direction] eq "output" } {
        lappend outside $other
      }
      continue
    }
    if { ![$other is_leaf] || ![$other is_load] } {
      continue
    }
    if { [string first "$block/" [get_full_name $other]] == 0 } {
      lappend inside $other
    } else {
      lappend outside $other
    }
  }
  $it finish
  return [list $inside $outside]
}

proc fv::loads_slacks { pins } {
  set setup {}
  set hold {}
  foreach pin $pins {
    lassign [fv::slacks $pin] s h
    lappend setup $s
    lappend hold $h
  }
  return [list [fv::worst $setup] [fv::worst $hold]]
}

# Per-transition arrival at a leaf pin, in ps.
proc fv::arrival { pin rf min_max } {
  set vertex [lindex [$pin vertices] 0]
  if { $vertex eq "" } {
    return none
  }
  set path [sta::vertex_worst_arrival_path_rf $vertex $rf $min_max]
  if { $path eq "NULL" || $path eq "" } {
    return none
  }
  return [fv::num [expr { [$path arrival] * 1e12 }]]
}

proc fv::settings { } {
  # Settings that flat_timing.tcl's loader reads.
  set ::env(FLAT_MODE) func
  set ::env(FLAT_CORNER) $::fv::corner
  set ::env(FLAT_SDC) $::fv::sdc
  set ::env(FLAT_LIBS) $::env(FV_LIBS)
  set ::env(FLAT_ROOT) $::fv::root
  set ::env(FLAT_THREADS) $::fv::threads
  foreach name { FLAT_TOP_V FLAT_TOP_SPEF FLAT_TILE_V FLAT_TILE_SPEF } {
    if { ![info exists ::env($name)] } {
      set ::env($name) /dev/null
    }
  }
  if { [info exists ::env(FV_WORK)] } {
    set ::env(FLAT_OUT) $::env(FV_WORK)
  } else {
    set ::env(FLAT_OUT) [file join [file dirname $::fv::out] work_$::fv::kind\_$::fv::corner]
  }
  flat::settings
}

# The SDC and the analysis settings, as flat::load applies them.
proc fv::constrain { } {
  unset -nocomplain ::env(MSM_SCAN_FREE)
  set here [pwd]
  cd $::fv::root
  if { [catch { uplevel #0 [list source $::fv::sdc] } message] } {
    cd $here
    error "$::fv::sdc: $message"
  }
  cd $here
  foreach clock [all_clocks] {
    if { ![$clock is_virtual] } {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# A view session: the Liberty files of the corner (with flat timing's copies
# of the clock gates), the view, a netlist, and for the top the parasitics.
# A view is read plain (FV_VIEW_LIB), or as an early and a late view
# (FV_VIEW_LIB_MIN with read_liberty -min, FV_VIEW_LIB_MAX with -max), as the
# chip's owner reads the top's; then the view's cell (FV_VIEW_CELL) is kept
# from the SDC's cell delay derates, whose effect inside the block the views
# already carry, unless FV_VIEW_SDC_DERATES names the SDC's (the tile's pair,
# written for a level above that derates it as any cell).
proc fv::load_view { netlist top_module spef } {
  sta::set_thread_count $::fv::threads
  suppress_msg 1212
  foreach lib $::env(FV_LIBS) {
    read_liberty [flat::timer_view $lib [file join $::env(FLAT_OUT) liberty $::fv::corner]]
  }
  set pair [expr { [info exists ::env(FV_VIEW_LIB_MIN)] && $::env(FV_VIEW_LIB_MIN) ne "" }]
  if { $pair } {
    read_liberty -min $::env(FV_VIEW_LIB_MIN)
    fv::record view_read min [file normalize $::env(FV_VIEW_LIB_MIN)]
    read_liberty -max $::env(FV_VIEW_LIB_MAX)
    fv::record view_read max [file normalize $::env(FV_VIEW_LIB_MAX)]
  } else {
    read_liberty $::env(FV_VIEW_LIB)
    fv::record view_read plain [file normalize $::env(FV_VIEW_LIB)]
  }
  read_verilog $netlist
  if { ![link_design $top_module] } {
    error "$top_module does not link"
  }
  if { $spef ne "" } {
    read_spef $spef
  }
  fv::constrain
  if { $pair } {
    set cells [get_lib_cells */$::env(FV_VIEW_CELL)]
    if { [llength $cells] != 2 } {
      error "[llength $cells] Liberty cells $::env(FV_VIEW_CELL), expected 2 (early and late)"
    }
    if { [info exists ::env(FV_VIEW_SDC_DERATES)] && $::env(FV_VIEW_SDC_DERATES) ne "" } {
      # A pair written for a level above that derates the cell as any other
      # (the tile's, handoff_views.py --above-derates): the SDC's derates,
      # which FV_VIEW_SDC_DERATES names, stay on the cell.
      lassign $::env(FV_VIEW_SDC_DERATES) early late
      fv::record view_derate $::env(FV_VIEW_CELL) [format %.2f $early] [format %.2f $late]
    } else {
      set_timing_derate -early -cell_delay 1.0 $cells
      set_timing_derate -late -cell_delay 1.0 $cells
      fv::record view_derate $::env(FV_VIEW_CELL) 1.00 1.00
    }
  }
}

# The top's ports: worst slack from each input, to each output.
proc fv::ports { } {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if { $name in $::fv::clock_ports } {
      continue
    }
    # A port that reaches no cell, or that is held constant, has no path (the
    # timer gives an unconnected input port a slack of minus its input delay).
    lassign [fv::port_leaves $name] pin leaves
    if { [llength $leaves] == 0 || [fv::constant $pin] } {
      fv::record port $name $direction none none
      continue
    }
    lassign [fv::slacks $port] setup hold
    fv::record port $name $direction $setup $hold
  }
}

proc fv::tiles { } {
  set tiles {}
  foreach inst [get_cells *] {
    if { [get_property $inst ref_name] eq "msm_tile" } {
      lappend tiles [get_full_name $inst]
    }
  }
  if { [llength $tiles] != 8 } {
    error "[llength $tiles] instances of msm_tile, expected 8"
  }
  return [lsort -dictionary $tiles]
}

# Tile pins in the flat design (hierarchical pins).
proc fv::flat_tile_pins { } {
  foreach tile [fv::tiles] {
    foreach pin [get_pins $tile/*] {
      set name [lindex [split [get_full_name $pin] /] end]
      if { $name in { clk VDD VSS } } {
        continue
      }
      set direction [get_property $pin direction]
      lassign [fv::net_loads $pin $tile] inside outside
      set loads [expr { $direction eq "input" ? $inside : $outside }]
      set varying [lsearch -all -inline -not [lmap l $loads { fv::constant $l }] 1]
      if { [llength $varying] == 0 } {
        # No load, or every load held constant: no path.
        fv::record tile_pin $tile $name $direction none none [llength $loads]
        continue
      }
      lassign [fv::loads_slacks $loads] setup hold
      fv::record tile_pin $tile $name $direction $setup $hold [llength $loads]
    }
  }
}

# Tile pins with the view (leaf pins of the view's instances).
proc fv::view_tile_pins { } {
  foreach tile [fv::tiles] {
    set clk [get_pins $tile/clk]
    lassign [flat::latency $clk clk] edge late early
    fv::record tile_clk $tile [fv::num $late] [fv::num $early]
    foreach pin [get_pins $tile/*] {
      set name [lindex [split [get_full_name $pin] /] end]
      if { $name in { clk VDD VSS } } {
        continue
      }
      set direction [get_property $pin direction]
      if { $direction eq "input" } {
        if { [fv::constant $pin] } {
          lassign { none none } setup hold
        } else {
          lassign [fv::slacks $pin] setup hold
        }
        set count 1
      } else {
        lassign [fv::net_loads $pin $tile] inside outside
        lassign [fv::loads_slacks $outside] setup hold
        set count [llength $outside]
      }
      fv::record tile_pin $tile $name $direction $setup $hold $count
      set figures {}
      foreach { min_max } { max min } {
        foreach rf { rise fall } {
          lappend figures [fv::arrival $pin $rf $min_max]
        }
      }
      foreach property { slack_max_rise slack_max_fall slack_min_rise slack_min_fall } {
        lappend figures [fv::num [get_property $pin $property]]
      }
      fv::record tile_arr $tile $name {*}$figures
    }
  }
}

# Clock latencies in the flat design, counted from the clk port's own
# arrival (its driving cell's delay left out, as the views have none).
proc fv::flat_clock { } {
  set port_pin [[sta::top_instance] find_pin clk]
  set found [flat::latency $port_pin clk]
  if { $found eq {} } {
    error "no clock arrival at the clk port"
  }
  lassign $found edge port_late port_early
  fv::record clock port [fv::num $port_late] [fv::num $port_early]
  set top_late {}
  set top_early {}
  set all_late {}
  set all_early {}
  set by_tile [dict create]
  foreach pin [all_registers -clock_pins] {
    set found [flat::latency $pin clk]
    if { $found eq {} } {
      continue
    }
    lassign $found edge late early
    set name [get_full_name $pin]
    set block [flat::block_of $name]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if { $block eq "" } {
      lappend top_late $late
      lappend top_early $early
    } else {
      dict lappend by_tile $block [list $late $early]
    }
    if { [string match DFF* $cell] || [string match SDF* $cell] } {
      lappend all_late $late
      lappend all_early $early
    }
  }
  if { [llength $top_late] == 0 } {
    error "no register of the top reached by clk"
  }
  fv::record clock top [fv::num [expr { [tcl::mathfunc::max {*}$top_late] - $port_late }]] \
    [fv::num [expr { [tcl::mathfunc::min {*}$top_early] - $port_early }]]
  fv::record clock all [fv::num [expr { [tcl::mathfunc::max {*}$all_late] - $port_late }]] \
    [fv::num [expr { [tcl::mathfunc::min {*}$all_early] - $port_early }]]
  dict for { tile pairs } $by_tile {
    set late [tcl::mathfunc::max {*}[lmap p $pairs { lindex $p 0 }]]
    set early [tcl::mathfunc::min {*}[lmap p $pairs { lindex $p 1 }]]
    fv::record clock $tile [fv::num $late] [fv::num $early]
  }
}

# The paths of FV_PATHS ('from:PORT', 'to:PORT' or 'through:PIN' words), each check's worst,
# written to FV_OUT with .paths.txt for the reader: the same paths in every session.
proc fv::paths { } {
  if { ![info exists ::env(FV_PATHS)] || $::env(FV_PATHS) eq "" } {
    return
  }
  set f [open [file rootname $::fv::out].paths.txt w]
  puts $f "Paths of FV_PATHS: session $::fv::kind, corner $::fv::corner (ps)."
  foreach item $::env(FV_PATHS) {
    lassign [split $item :] how name
    if { $how ni { from to through } || $name eq "" } {
      error "FV_PATHS: '$item' is not from:PORT, to:PORT or through:PIN"
    }
    set object [expr { $how eq "through" ? [get_pins -quiet $name] : [get_ports -quiet $name] }]
    if { [llength $object] == 0 } {
      puts $f "\n=== $item: not in this session's netlist"
      continue
    }
    foreach min_max { max min } {
      puts $f "\n=== $item $min_max"
      sta::redirect_string_begin
      report_checks -$how $object -path_delay $min_max -format full_clock_expanded \
        -fields { slew cap input_pins } -digits 2
      puts $f [sta::redirect_string_end]
    }
  }
  close $f
}

proc fv::write { } {
  variable records
  file mkdir [file dirname $::fv::out]
  set f [open $::fv::out.tmp w]
  puts $f "# Views against flat timing: session $::fv::kind, corner $::fv::corner, times in ps."
  puts $f "# Generated by flow/lib/flat_views.tcl; SDC $::fv::sdc;\
 [format %.0f [expr { ([clock milliseconds] - $::fv::started) / 1000.0 }]] s."
  foreach line $records {
    puts $f $line
  }
  puts $f "end"
  close $f
  file rename -force $::fv::out.tmp $::fv::out
  fv::log "wrote $::fv::out ([llength $records] records)"
}

fv::settings
if { [catch {
  switch -- $::fv::kind {
    flat {
      flat::load
      sta::set_crpr_enabled 0
      fv::ports
      fv::flat_tile_pins
      fv::flat_clock
    }
    top_view {
      fv::load_view $::env(FV_WRAPPER) $::env(FV_WRAPPER_TOP) ""
      sta::set_crpr_enabled 0
      fv::ports
    }
    tile_view -
    tile_pair {
      fv::load_view $::env(FLAT_TOP_V) surat_msm $::env(FLAT_TOP_SPEF)
      sta::set_crpr_enabled 0
      fv::ports
      fv::view_tile_pins
    }
    default {
      error "FV_KIND is '$::fv::kind', not flat, top_view, tile_view or tile_pair"
    }
  }
  fv::paths
} message options] } {
  puts stderr [dict get $options -errorinfo]
  fv::record error $message
  fv::write
  exit 1
}
fv::write
