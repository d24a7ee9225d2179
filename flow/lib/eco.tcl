# Surat-MSM flow library: the ECO round on a routed database (the eco stage,
# between route and final; run by flow/lib/eco_stage.tcl). The level's own
# flow/LEVEL/eco.tcl sets its margins and calls these procedures in order.
#
# One round:
#   1. read the routed wires' extraction (OpenRCX, the kit's rules, made in a
#      session of its own by flow/lib/eco_extract.tcl) into every corner of
#      the session (read_spef -corner), so that repair sees the wires that
#      sign-off extracts, not the global router's estimate;
#   2. remove the filler cells and open an incremental global route;
#   3. the edits: the level's own edits on extracted wires, if any (for the
#      top, the tiles' clock pins against the top's registers);
#      repair_design with a slew margin; repair_timing -setup with a small
#      margin; repair_timing -hold with a hold margin (setup kept); clock
#      leaf drivers whose sinks' slew is too high get the next drive up;
#   4. legalise with every unchanged cell locked, so that only new and
#      resized cells move; close the incremental global route (it reroutes the
#      nets of new, resized and moved cells); destroy the detailed wires of
#      the nets whose terminals the round changed and route them, every other
#      net keeping its wires (the detailed router's first passes then route
#      only nets without wires; its later passes mend the violations where
#      they are); put the fillers back and connect the supplies.
# The round reports the worst setup and hold slack of each corner on
# extracted wires before, on the repair's own view after the repairs, and on
# extracted wires after, into the stage's excerpt, with the hold lost between
# the repair's view and the extracted result.

namespace eval msm::eco {
  variable lines {}
  variable spef_count 0
  # Nets whose terminals an edit changed (name -> net), for the round's
  # report.
  variable changed_nets [dict create]
  # Setup margin (ps) of the round's setup repair.
  variable setup_margin_ps 5
  # A level's own edits on extracted wires, ahead of the repairs (a procedure
  # name, or empty): run inside the incremental global route, so that the
  # nets they change are routed again with the repairs' nets.
  variable pre_repair_edits ""
  # Worst hold slack (ps) of each corner on the repair's view after the last
  # round's repairs (corner -> slack), for the report after the ECO.
  variable repair_view_hold [dict create]
  # Keep the input ports' nets as routed during the hold repairs (a level's
  # setting; see repair_hold).
  variable keep_port_nets 0
  # Hold margin (ps) added for a port's own net where the repair must change
  # it (repair_hold): the hold lost between the placement's estimate of such
  # a net and its extraction, 28.2 and 35.0 ps in build B (run record 031),
  # 15.9 and 18.6 ps in the build of commit 9c1084e.
  variable port_extra_margin_ps 20
  # Allowance (ps) by which the minimum input delays of the ports timed
  # against port_hold_allowance_clock are lowered in every session of the
  # eco stage (apply_port_allowance; a level's setting). Sign-off and the
  # flat timing across the levels choose the reference register of the
  # SDC's port budgets on their own (the register nearest the mean clock
  # arrival, at_mean_arrival), and its early arrival differs from that of
  # the register that the flow's SDC names.
  variable port_hold_allowance_ps 0
  variable port_hold_allowance_clock clk
}

proc msm::eco::note { text } {
  variable lines
  lappend lines $text
  msm::log "eco: $text"
}

# Extract the routed wires and read them into every corner. The first time,
# an estimate is made first: that sets the resizer's parasitics source, so
# that nets that the repairs create or change get the estimate while every
# other net keeps its extracted wires. (Without it, the new nets had no wire
# at all in the resizer's view: a test round on the top left fast-corner hold
# at +2.5 ps against a margin of 20 ps once extracted, and broke setup at the
# slow corner by 65 ps on a port path through a hold buffer with a 33 fF
# wire.)
#
# The routed database's own extraction comes from a session of its own
# (flow/lib/eco_extract.tcl, MSM_ECO_SPEF): extract_parasitics drops the
# detailed router's patches from the session's database, and the round routes
# only the nets that it changed, keeping every other net's wires and patches.
# The extraction after the round (report_after) runs once the database is
# written.
proc msm::eco::read_extracted { } {
  variable spef_count
  if { $spef_count == 0 } {
    # The global router's estimate first, for the level's own edits
    # (remove_buffers there stopped with GRT-0703 under the placement's
    # estimate); the repairs then take the placement's (use_placement_estimate).
    estimate_parasitics -global_routing
    incr spef_count
    if { ![info exists ::env(MSM_ECO_SPEF)] || ![file exists $::env(MSM_ECO_SPEF)] } {
      msm::error "eco: no extraction of the routed database (MSM_ECO_SPEF, flow/lib/eco_extract.tcl)"
    }
    foreach scene [sta::scenes] {
      read_spef -corner $scene $::env(MSM_ECO_SPEF)
    }
    return
  }
  incr spef_count
  set spef [file join $::env(RESULTS_DIR) 5_4_eco_$spef_count.spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
  file delete $spef
}

# The resizer's parasitics source for the nets that the repairs create or
# change becomes the placement's estimate, and the extracted wires are read
# again over it. With the global router's estimate every repair reroutes its
# nets by the incremental global router, which stopped the top's ECO in
# repair_design with GRT-0183 (heap underflow during 3D maze routing, a known
# fault of this OpenROAD's global router) on the build of commit 4b989eb. A
# net that the level's edits changed (a tile pin's chain less a buffer) keeps
# the extraction of the net of its name.
proc msm::eco::use_placement_estimate { } {
  estimate_parasitics -placement
  foreach scene [sta::scenes] {
    read_spef -corner $scene $::env(MSM_ECO_SPEF)
  }
  msm::eco::note "repairs on the placement's estimate of the nets they change, the extracted\
 wires of every other net"
}

# Worst setup and hold slack (ps) of each corner and the number of hold misses,
# as one line.
proc msm::eco::slack_line { label } {
  set parts {}
  foreach scene [sta::scenes] {
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    lappend parts [format "%s setup %.1f hold %.1f" $scene $setup $hold]
  }
  set misses [sta::endpoint_violation_count min]
  # Slew and capacitance against the Liberty and SDC limits, every corner
  # (on the wires that the session holds: extracted where the round read
  # them).
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  return "$label: [join $parts {, }] ps; hold misses $misses; slew misses $slews, capacitance\
 misses $caps"
}

# Instance name -> master name, placement, for every standard cell.
proc msm::eco::snapshot { } {
  set snap [dict create]
  foreach inst [[msm::block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    dict set snap [$inst getName] [list [$master getName] [$inst getLocation]]
  }
  return $snap
}

# Clock leaf drivers: a buffer or inverter that drives register clock pins
# directly, whose worst sink slew at any corner's late analysis exceeds
# limit_ps, gets the next drive of its family (BUFx4 -> BUFx6f and so on, as
# the library has them); one that has no larger drive is copied and the copy
# takes half the sinks (split_clock_leaf). Returns the number of leaves
# mended.
proc msm::eco::size_clock_leaves { limit_ps { far_um 30.0 } } {
  set resized 0
  foreach clock_port [msm::eco::clock_ports] {
    set net [[msm::block] findNet $clock_port]
    if { $net == "NULL" } {
      continue
    }
    foreach root [msm::eco::clock_roots $net] {
      incr resized [msm::eco::size_tree_leaves $root $limit_ps $far_um]
    }
  }
  return $resized
}

# The roots of a clock's trees: the clock port's net and the output net of
# every clock gate below it (through repeaters and further gates). A gated
# tree is mended on its own: a far sink moves only to another leaf of the
# same gate. Until the build of commit 7904a6c the leaves were found through
# repeaters only, from the port's net, so no leaf behind a clock gate was
# mended: one of the gated tree (a BUFx24 driving two registers of u_bank5
# 80 um from it) read 116 ps of clock slew at the typical corner at sign-off.
proc msm::eco::clock_roots { net } {
  set roots [list $net]
  set todo [list $net]
  while { [llength $todo] > 0 } {
    set root [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach n [msm::clock::tree_nets $root] {
      foreach it [msm::clock::sink_iterms $n] {
        set inst [$it getInst]
        if { ![msm::clock::is_gate $inst] } {
          continue
        }
        set out [msm::clock::output_net $inst]
        if { $out != "NULL" && [lsearch -exact $roots $out] < 0 } {
          lappend roots $out
          lappend todo $out
        }
      }
    }
  }
  return $roots
}

# The leaves of one tree (below a root net, through repeaters): see
# size_clock_leaves. Returns the number of leaves mended.
proc msm::eco::size_tree_leaves { root limit_ps far_um } {
  set resized 0
  set leaves [msm::clock::leaf_nets $root]
  foreach leaf $leaves {
    set n [lindex $leaf 0]
    set worst 0.0
    set worst_pin ""
    foreach it [msm::clock::sink_iterms $n] {
      if { ![msm::clock::is_register [$it getInst]] } {
        continue
      }
      set pin [sta::find_pin "[[$it getInst] getName]/[[$it getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if { $slew > $worst } {
        set worst $slew
        set worst_pin [[$it getInst] getName]
        set worst_it $it
      }
    }
    if { $worst <= $limit_ps } {
      continue
    }
    set driver ""
    foreach it [$n getITerms] {
      if { [$it getIoType] == "OUTPUT" } {
        set driver [$it getInst]
      }
    }
    if { $driver != "" && [msm::clock::is_repeater $driver] } {
      set far [msm::eco::far_sink $driver $worst_it $far_um]
      if { $far != "" } {
        # The far sink goes onto the nearest other leaf of the same tree
        # whose driver stands within far_um of it; only where there is
        # none does a copy of its driver stand beside it (a copy hangs on
        # the parent net with the far sink's long wire: on the top's first
        # ECO it took 268 ps of input slew at the typical corner and
        # clocked its register 16 ps after the latest leaf).
        set other [msm::eco::nearest_leaf $leaves $n $worst_it $far_um]
        if { $other != "" } {
          lassign $other to_net dist
          $worst_it disconnect
          $worst_it connect $to_net
          msm::eco::mark_changed $n
          msm::eco::mark_changed $to_net
          incr resized
          msm::eco::note [format "clock leaf %s: slew %.1f ps at %s, %.1f um from its driver %s;\
 the sink moved to leaf %s, whose driver stands %.1f um from it" [$n getName] $worst \
            $worst_pin $far [$driver getName] [$to_net getName] $dist]
          continue
        }
        set moved [msm::eco::isolate_clock_sinks $n $driver $worst_it]
        incr resized
        msm::eco::note [format "clock leaf %s: slew %.1f ps at %s, %.1f um from its driver %s;\
 no other leaf near; a copy of the driver beside it drives %d sink(s)" [$n getName] $worst \
          $worst_pin $far [$driver getName] $moved]
        continue
      }
    }
    if { $driver == "" || ![msm::clock::is_repeater $driver] } {
      msm::eco::note [format "clock leaf %s: slew %.1f ps at %s, driver is no repeater;\
 left as is" [$n getName] $worst $worst_pin]
      continue
    }
    set old [[$driver getMaster] getName]
    set new [msm::eco::next_drive $old]
    if { $new == "" } {
      set moved [msm::eco::split_clock_leaf $n $driver]
      incr resized
      msm::eco::note [format "clock leaf %s: slew %.1f ps at %s, %s has no larger drive;\
 a copy of it beside them drives %d of its sinks" [$n getName] $worst $worst_pin $old $moved]
      continue
    }
    $driver swapMaster [[ord::get_db] findMaster $new]
    msm::eco::mark_changed $n
    incr resized
    msm::eco::note [format "clock leaf %s: slew %.1f ps at %s; driver %s %s -> %s" \
      [$n getName] $worst $worst_pin [$driver getName] $old $new]
  }
  return $resized
}

# Long clock wires: a clock net (any tree, gated ones too) whose worst sink
# slew at the slow corner exceeds limit_ps gets a repeater (master) halfway
# between its driver and the centroid of its sinks farther than far_um from
# the driver, and those sinks move to the repeater's output. repair_design
# leaves clock nets alone; the clock plan's feed of a register file's clock
# group hangs on the tree level that reaches the group's target, which may be
# far away: in the build of commit 9c1084e the write clock group of u_bank7 was
# fed from a net whose driver stood 237.8 um away, and the first buffer of
# its delay chain read 354 ps of input slew at SS at sign-off (limit 320 ps).
# Run among the level's edits before the repairs, on extracted wires and
# before the placement's estimate is made, so that the estimator knows the
# new net (a net made by odb after it stops its update, EST-0104). Returns
# the number of repeaters.
proc msm::eco::repeat_long_clock_wires { limit_ps far_um master_name } {
  variable repeat_count
  if { ![info exists repeat_count] } {
    set repeat_count 0
  }
  set block [msm::block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    msm::error "eco: no master $master_name for clock repeaters"
  }
  set in_mterm ""
  set out_mterm ""
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] != "SIGNAL" } {
      continue
    }
    if { [$mterm getIoType] == "INPUT" } {
      set in_mterm [$mterm getName]
    } elseif { [$mterm getIoType] == "OUTPUT" } {
      set out_mterm [$mterm getName]
    }
  }
  set count 0
  set seen [dict create]
  foreach clock_port [msm::eco::clock_ports] {
    set port_net [$block findNet $clock_port]
    if { $port_net == "NULL" } {
      continue
    }
    foreach root [msm::eco::clock_roots $port_net] {
      foreach net [msm::clock::tree_nets $root] {
        set name [$net getName]
        if { [dict exists $seen $name] } {
          continue
        }
        dict set seen $name 1
        set driver ""
        foreach it [$net getITerms] {
          if { [$it getIoType] == "OUTPUT" } {
            set driver [$it getInst]
          }
        }
        if { $driver == "" } {
          continue
        }
        set worst 0.0
        set worst_pin ""
        set sinks [msm::clock::sink_iterms $net]
        foreach it $sinks {
          set pin [sta::find_pin "[[$it getInst] getName]/[[$it getMTerm] getName]"]
          if { $pin == "NULL" || $pin == "" } {
            continue
          }
          set slew [get_property $pin slew_max]
          if { $slew > $worst } {
            set worst $slew
            set worst_pin [[$it getInst] getName]/[[$it getMTerm] getName]
          }
        }
        if { $worst <= $limit_ps } {
          continue
        }
        lassign [$driver getLocation] dx dy
        set far {}
        set sx 0
        set sy 0
        foreach it $sinks {
          lassign [msm::clock::iterm_xy $it] x y
          if { [msm::um [expr { abs($x - $dx) + abs($y - $dy) }]] > $far_um } {
            lappend far $it
            set sx [expr { $sx + $x }]
            set sy [expr { $sy + $y }]
          }
        }
        if { [llength $far] == 0 } {
          msm::eco::note [format "clock net %s: slew %.1f ps at %s, no sink farther than %.0f um\
 from its driver; left as is" $name $worst $worst_pin $far_um]
          continue
        }
        set cx [expr { round(($dx + $sx / [llength $far]) / 2.0) }]
        set cy [expr { round(($dy + $sy / [llength $far]) / 2.0) }]
        incr repeat_count
        set rep [odb::dbInst_create $block $master "eco_clock_repeater_$repeat_count"]
        if { $rep == "NULL" } {
          msm::error "eco: an instance eco_clock_repeater_$repeat_count exists"
        }
        set rep_net [odb::dbNet_create $block "eco_clock_repeater_net_$repeat_count"]
        $rep_net setSigType CLOCK
        if { [$net getNonDefaultRule] != "NULL" } {
          $rep_net setNonDefaultRule [$net getNonDefaultRule]
        }
        [$rep findITerm $in_mterm] connect $net
        [$rep findITerm $out_mterm] connect $rep_net
        foreach it $far {
          $it disconnect
          $it connect $rep_net
        }
        $rep setLocation $cx $cy
        $rep setPlacementStatus PLACED
        msm::eco::mark_changed $net
        msm::eco::mark_changed $rep_net
        incr count
        msm::eco::note [format "clock net %s: slew %.1f ps at %s; repeater %s (%s) halfway to\
 its %d sink(s) farther than %.0f um from the driver %s" $name $worst $worst_pin \
          [$rep getName] $master_name [llength $far] $far_um [$driver getName]]
      }
    }
  }
  return $count
}

# The nearest leaf net of the list ({net x y} each, x y its driver's
# location), other than the given one, whose driver stands within far_um of
# the sink terminal: {net distance-um}, or "" if none.
proc msm::eco::nearest_leaf { leaves net it far_um } {
  lassign [msm::clock::iterm_xy $it] sx sy
  set best ""
  set best_d $far_um
  foreach leaf $leaves {
    lassign $leaf n x y
    if { $n == $net } {
      continue
    }
    set d [msm::um [expr { abs($sx - $x) + abs($sy - $y) }]]
    if { $d <= $best_d } {
      set best [list $n $d]
      set best_d $d
    }
  }
  return $best
}

proc msm::eco::mark_changed { net } {
  variable changed_nets
  dict set changed_nets [$net getName] $net
}

# The distance (um) from a leaf driver to a sink terminal, if more than
# far_um; else "".
proc msm::eco::far_sink { driver it far_um } {
  lassign [$driver getLocation] dx dy
  lassign [msm::clock::iterm_xy $it] sx sy
  set d [msm::um [expr { abs($sx - $dx) + abs($sy - $dy) }]]
  return [expr { $d > $far_um ? $d : "" }]
}

# A sink far from its leaf driver (the tree builder's clustering left one
# register 100 um from its leaf buffer on the top's first ECO, 78 ps of clock
# slew at the typical corner there): a copy of the driver, on the same input
# net, stands beside that sink and drives it and the leaf's other sinks
# within 10 um of it. Returns the number of sinks moved.
proc msm::eco::isolate_clock_sinks { net driver far_it } {
  lassign [msm::clock::iterm_xy $far_it] fx fy
  set group {}
  foreach it [msm::clock::sink_iterms $net] {
    lassign [msm::clock::iterm_xy $it] x y
    if { [msm::um [expr { abs($x - $fx) + abs($y - $fy) }]] <= 10.0 } {
      lappend group [list $it $x $y]
    }
  }
  return [msm::eco::copy_driver_for $net $driver $group]
}

# Split a clock leaf net whose driver has no larger drive: a copy of the
# driver, on the same input net, takes the half of the sinks on one side of
# the median along the sinks' longer spread, and stands at their centre (the
# legaliser then finds it a free site). Both halves keep the same number of
# buffer levels from the root. Returns the number of sinks moved.
proc msm::eco::split_clock_leaf { net driver } {
  set sinks {}
  foreach it [msm::clock::sink_iterms $net] {
    lassign [msm::clock::iterm_xy $it] x y
    lappend sinks [list $it $x $y]
  }
  set xs [lmap s $sinks { lindex $s 1 }]
  set ys [lmap s $sinks { lindex $s 2 }]
  set dx [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set dy [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $dx >= $dy ? 1 : 2 }]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr { [llength $sinks] / 2 }]
  set moved [lrange $sinks $half end]
  return [msm::eco::copy_driver_for $net $driver $moved]
}

# A copy of a clock leaf driver on the same input net, at the centre of the
# given sinks ({iterm x y} each), which move to the copy's output net.
# Returns the number of sinks moved.
proc msm::eco::copy_driver_for { net driver moved } {
  variable split_count
  if { ![info exists split_count] } {
    set split_count 0
  }
  incr split_count
  set block [msm::block]
  set in_net ""
  set out_mterm ""
  set in_mterm ""
  foreach it [$driver getITerms] {
    if { [$it getIoType] == "OUTPUT" } {
      set out_mterm [[$it getMTerm] getName]
    } elseif { [$it getIoType] == "INPUT" && [$it getNet] != "NULL" && ![[$it getNet] isSpecial] } {
      set in_mterm [[$it getMTerm] getName]
      set in_net [$it getNet]
    }
  }
  set copy [odb::dbInst_create $block [$driver getMaster] "eco_clock_split_$split_count"]
  set copy_net [odb::dbNet_create $block "eco_clock_split_net_$split_count"]
  $copy_net setSigType CLOCK
  if { [$net getNonDefaultRule] != "NULL" } {
    $copy_net setNonDefaultRule [$net getNonDefaultRule]
  }
  [$copy findITerm $in_mterm] connect $in_net
  [$copy findITerm $out_mterm] connect $copy_net
  set sx 0
  set sy 0
  foreach s $moved {
    set it [lindex $s 0]
    $it disconnect
    $it connect $copy_net
    set sx [expr { $sx + [lindex $s 1] }]
    set sy [expr { $sy + [lindex $s 2] }]
  }
  set cx [expr { round($sx / [llength $moved]) }]
  set cy [expr { round($sy / [llength $moved]) }]
  $copy setLocation $cx $cy
  $copy setPlacementStatus PLACED
  msm::eco::mark_changed $net
  msm::eco::mark_changed $in_net
  msm::eco::mark_changed $copy_net
  return [llength $moved]
}

# The clock ports of the level: the ports that define a clock in the SDC.
proc msm::eco::clock_ports { } {
  set ports {}
  foreach clk [sta::all_clocks] {
    foreach pin [$clk sources] {
      lappend ports [get_full_name $pin]
    }
  }
  return [lsort -unique $ports]
}

# The next larger drive of a buffer or inverter master that the library has and
# the flow may use: the cells of the same function and threshold, ordered by
# their drive number.
proc msm::eco::next_drive { master_name } {
  if { ![regexp {^(BUF|INV|CLKBUF)x([0-9]+)[a-z]*(_ASAP7_.*)$} $master_name -> kind drive suffix] } {
    return ""
  }
  set best ""
  set best_drive 1000
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if { ![regexp "^${kind}x(\[0-9\]+)\[a-z\]*[string map {. \\.} $suffix]\$" $name -> d] } {
        continue
      }
      if { $d > $drive && $d < $best_drive && ![msm::eco::dont_use $name] } {
        set best $name
        set best_drive $d
      }
    }
  }
  return $best
}

proc msm::eco::dont_use { name } {
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# Legalise the new and resized cells only, and count the cells and nets that
# changed. Returns the number of nets with a new, resized or moved cell.
proc msm::eco::legalise_and_release { before } {
  set block [msm::block]
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [[$inst getMaster] isBlock] || ![dict exists $before $name] } {
      continue
    }
    lassign [dict get $before $name] master location
    if { $master == [[$inst getMaster] getName] && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set nets [dict create]
  set new_cells 0
  set changed_cells 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set name [$inst getName]
    if { [dict exists $before $name] } {
      lassign [dict get $before $name] master location
      if { $master == [[$inst getMaster] getName] && $location == [$inst getLocation] } {
        continue
      }
      incr changed_cells
    } else {
      incr new_cells
    }
    foreach it [$inst getITerms] {
      set net [$it getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set nets [$net getName] $net
        msm::eco::mark_changed $net
      }
    }
  }
  set removed 0
  dict for {name value} $before {
    if { [$block findInst $name] == "NULL" } {
      incr removed
    }
  }
  msm::eco::note "cells new $new_cells, resized or moved $changed_cells, removed $removed;\
 nets with a new, resized or moved cell [dict size $nets]"
  return [dict size $nets]
}

# Destroy the detailed wires of the nets whose terminals the round changed
# (new, resized or moved cells, and the level's own edits), keeping every
# other net's wires. The detailed router, given wires on most nets, runs its
# first three passes in its incremental mode (drt::FlexDR::main: a net that
# has wires is left out of those passes' initial routing) and routes only
# the released nets; its later passes rip up and reroute wherever a
# violation stands, kept nets included.
#
# Before, the round destroyed the wires of every signal net and routed them
# all again (22,455 nets on the top; 73 minutes for the stage on a slower
# machine),
# since a test round on the tile that kept the unchanged nets' wires had
# 440,000 violations at 60% of the router's first pass (record 010, whose
# cause was not recorded), and one that kept only the clock nets' wires
# stopped with DRT-0206 on 15 of them (build of commit d20a579, record 018).
proc msm::eco::release_changed_wires { } {
  variable changed_nets
  set count 0
  set clock_count 0
  set unrouted 0
  set gone 0
  # By name: a net marked early in the round may have been removed since
  # (a tile pin's delay buffer taken out joins its two nets).
  foreach name [dict keys $changed_nets] {
    set net [[msm::block] findNet $name]
    if { $net == "NULL" } {
      incr gone
      continue
    }
    if { [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire == "NULL" } {
      incr unrouted
      continue
    }
    odb::dbWire_destroy $wire
    incr count
    if { [$net getSigType] == "CLOCK" } {
      incr clock_count
    }
  }
  set kept 0
  set total 0
  foreach net [[msm::block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    incr total
    if { [$net getWire] != "NULL" } {
      incr kept
    }
  }
  msm::eco::note "nets routed again: $count with their wires destroyed (of them $clock_count clock\
 nets) and $unrouted new or unrouted; $kept of $total signal nets keep their wires; $gone marked\
 nets no longer exist"
}

# The nets of the input ports that are no clock: the SDC's driving cell drives
# each of them.
proc msm::eco::port_nets { } {
  set clocks [msm::eco::clock_ports]
  set nets {}
  foreach bterm [[msm::block] getBTerms] {
    if { [$bterm getIoType] != "INPUT" || [lsearch -exact $clocks [$bterm getName]] >= 0 } {
      continue
    }
    set net [$bterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      lappend nets $net
    }
  }
  return $nets
}

# Hold repair on the repair's view. With keep_port_nets, the input ports'
# nets are dont_touch during the repair, so that a hold buffer goes behind the
# port's first cell and the port's net keeps its extracted wires: the repair
# inserts its buffer at the first driver of the path whose net it may change,
# which on an input-port path is the port, and the port's net then takes the
# placement's estimate. That estimate put 22.26 fF on the SDC's driving cell
# (BUFx2) where the routed net has 16.25 fF, 19 ps of delay that the routed
# top did not have (build of commit 7904a6c, grid_ld_data[20] to
# u_gridport.gl_wdata[20] at the fast corner; run record 031), and the two
# input-port paths whose nets the repair had split lost 28 and 35 ps of hold
# against the extraction, where every other endpoint kept at least 12.3 ps of
# its 20 ps margin. If hold stays under the margin with the ports' nets kept
# (a port that drives its register with no cell between), the repair runs
# once more on those ports' own nets alone, every other net dont_touch, with
# the margin raised by port_extra_margin_ps for the estimate's error there
# (in the build of commit 9c1084e, such a pass at the plain margin left
# scan_in[16] to u_ingress.in_data[41] at +2.9 ps at FF at sign-off against
# 20 ps on the repair's view); the excerpt gives the worst hold after each.
proc msm::eco::repair_hold { hold_margin_ps } {
  variable keep_port_nets
  set args [list -hold -hold_margin $hold_margin_ps -setup_margin 0 -skip_buffer_removal \
    -skip_gate_cloning -skip_pin_swap -verbose]
  if { !$keep_port_nets } {
    repair_timing {*}$args
    return
  }
  set nets [msm::eco::port_nets]
  foreach net $nets {
    $net setDoNotTouch 1
  }
  repair_timing {*}$args
  foreach net $nets {
    $net setDoNotTouch 0
  }
  set worst [msm::eco::worst_hold_ps]
  msm::eco::note [format "hold repair with the %d input ports' nets kept as routed: worst hold\
 %.1f ps on the repair's view, %d misses" [llength $nets] $worst [sta::endpoint_violation_count min]]
  if { $worst >= $hold_margin_ps - 0.5 } {
    return
  }
  # The ports whose own net reaches a register under the margin (nothing
  # between them to take a buffer): only their nets may change, with the
  # port margin, every other net being dont_touch.
  variable port_extra_margin_ps
  set bare {}
  foreach net $nets {
    foreach it [$net getITerms] {
      if { ![$it isInputSignal] } {
        continue
      }
      set pin [sta::find_pin "[[$it getInst] getName]/[[$it getMTerm] getName]"]
      if { $pin == "NULL" || $pin == "" } {
        continue
      }
      if { [get_property $pin slack_min] < $hold_margin_ps - 0.5 } {
        lappend bare $net
        break
      }
    }
  }
  set held {}
  foreach net [[msm::block] getNets] {
    if { [$net isSpecial] || [lsearch -exact $bare $net] >= 0 || [$net isDoNotTouch] } {
      continue
    }
    $net setDoNotTouch 1
    lappend held $net
  }
  set port_margin [expr { $hold_margin_ps + $port_extra_margin_ps }]
  set port_args [list -hold -hold_margin $port_margin -setup_margin 0 -skip_buffer_removal \
    -skip_gate_cloning -skip_pin_swap -verbose]
  set failed [catch { repair_timing {*}$port_args } message]
  foreach net $held {
    $net setDoNotTouch 0
  }
  if { $failed } {
    msm::error "eco: hold repair on the ports' own nets: $message"
  }
  msm::eco::note [format "hold repaired on the nets of %d ports that reach a register under the\
 margin (%s), with a margin of %.0f ps, every other net kept: worst hold %.1f ps, %d misses" \
    [llength $bare] [join [lmap n $bare { $n getName }] " "] $port_margin \
    [msm::eco::worst_hold_ps] [sta::endpoint_violation_count min]]
}

# Lower the minimum input delays of the ports timed against
# port_hold_allowance_clock by port_hold_allowance_ps, for every repair and
# figure of the session: each such line of the stage's SDC (5_route.sdc, the
# port budgets with their reference pin) is given again with the lower value,
# which replaces the minimum delay of that port, clock and reference pin.
proc msm::eco::apply_port_allowance { } {
  variable port_hold_allowance_ps
  variable port_hold_allowance_clock
  if { $port_hold_allowance_ps <= 0 } {
    return
  }
  set sdc [file join $::env(RESULTS_DIR) 5_route.sdc]
  set f [open $sdc]
  set text [read $f]
  close $f
  set count 0
  set pattern "^set_input_delay (\\S+) -clock \\\[get_clocks \\{$port_hold_allowance_clock\\}\\\] -min .*-reference_pin "
  foreach line [split $text "\n"] {
    if { ![regexp $pattern $line -> value] } {
      continue
    }
    set lower [format "%.4f" [expr { $value - $port_hold_allowance_ps }]]
    set command "set_input_delay $lower [string range $line [expr { [string length "set_input_delay $value"] + 1 }] end]"
    uplevel #0 $command
    incr count
  }
  if { $count == 0 } {
    msm::error "eco: no minimum input delay against clock $port_hold_allowance_clock with a reference\
 pin in $sdc"
  }
  msm::eco::note [format "ports' minimum input delays against %s lowered by %.1f ps (%d ports) in\
 every figure and repair of this session" $port_hold_allowance_clock $port_hold_allowance_ps $count]
}

# The touch-up pass of the eco stage (flow/lib/eco_stage.tcl, second pass),
# on the round's routed result, extracted in a session of its own. The round
# repairs on the placement's estimate of the nets that it changes, and its
# detailed router also reroutes stretches of nets that it kept where it mends
# violations near the new cells. In the build of commit 1f23f8c a kept 100 um
# net of a port path (grid_ld_data[34] to u_gridport.gl_wdata[34]) came out
# at 13.3 fF in place of 18.7 fF, 17 ps faster at the slow corner; in the
# build of commit ab580d5 a 110 um net that repair_design had made on the
# port path grid_dr_ready to u_gridport.gd_sel[2] came out with 54 ps of wire
# delay (24.9 fF) where build C's had 30 ps (27.3 fF), and setup at the slow
# corner fell from +35.9 ps on the repair's view to -13.5 ps.
#   1. setup at setup_scene under setup_margin_ps: cells of the worst path
#      move to a faster threshold voltage of the same layout
#      (speed_up_setup); their nets keep their wires and extraction, so the
#      figures after it are those of the extracted wires;
#   2. hold under hold_margin_ps: the round's hold repair (repair_hold) once
#      more; the few cells that it adds are legalised and their nets routed
#      as in the round.
# Returns 1 if the database changed, 0 if every endpoint was at its margins.
proc msm::eco::touch_up { hold_margin_ps setup_scene setup_margin_ps } {
  msm::eco::read_extracted
  msm::eco::note [msm::eco::slack_line "touch-up, before (extracted)"]
  set changed 0
  set setup [sta::time_sta_ui [sta::worst_slack_scene $setup_scene max]]
  if { $setup < $setup_margin_ps - 0.05 } {
    set swaps [msm::eco::speed_up_setup $setup_scene $setup_margin_ps 200]
    msm::eco::note [format "touch-up: setup %.1f ps at %s under the margin of %.0f ps: %d cells\
 to a faster threshold voltage; %s" $setup $setup_scene $setup_margin_ps $swaps \
      [msm::eco::slack_line "now (extracted)"]]
    if { $swaps > 0 } {
      set changed 1
    }
  }
  set worst [msm::eco::worst_hold_ps]
  if { $worst >= $hold_margin_ps - 0.5 } {
    msm::eco::note [format "touch-up: worst hold %.1f ps, at or above the margin of %.0f ps; no\
 cell added" $worst $hold_margin_ps]
    if { $changed } {
      # The repair's view is the extraction: the threshold swaps keep every
      # net's wires.
      msm::eco::note_repair_view
    }
    return $changed
  }
  msm::eco::note [format "touch-up: hold margin %.0f ps" $hold_margin_ps]
  remove_fillers
  set before [msm::eco::snapshot]
  global_route -start_incremental
  msm::eco::use_placement_estimate
  msm::eco::repair_hold $hold_margin_ps
  msm::eco::note_repair_view
  msm::eco::legalise_and_release $before
  msm::eco::use_placement_estimate
  msm::eco::note [msm::eco::slack_line "touch-up, after the legaliser (repair's view)"]
  msm::eco::repair_hold $hold_margin_ps
  msm::eco::note_repair_view
  msm::eco::legalise_and_release $before
  global_route -end_incremental -congestion_report_file \
    [file join $::env(REPORTS_DIR) congestion_eco_touch.rpt]
  msm::eco::release_changed_wires
  msm::eco::route_detail touch
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  return 1
}

# Setup by threshold voltage alone, on the wires that the session holds (the
# extraction): while the worst setup slack at the scene is under margin_ps,
# the cell of the worst path with the largest delay that has a faster
# threshold voltage twin of the same layout (faster_vt) takes it, one cell at
# a time, up to max_swaps cells. The twin has the same outline and pin shapes,
# so the cell stays where it is and its nets keep their wires; no estimate
# enters the figures. Returns the number of cells swapped.
proc msm::eco::speed_up_setup { scene margin_ps max_swaps } {
  set swapped [dict create]
  while { [dict size $swapped] < $max_swaps } {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    if { $worst >= $margin_ps } {
      break
    }
    set ends [find_timing_paths -path_delay max -corner $scene -group_path_count 1 \
      -endpoint_path_count 1 -sort_by_slack]
    if { [llength $ends] == 0 } {
      msm::error "eco: no setup path at $scene with a slack of $worst ps"
    }
    set best ""
    set best_delay -1.0
    set prev ""
    foreach point [get_property [lindex $ends 0] points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if { $prev != "" && [get_property $pin direction] == "output" \
        && ![catch { get_cells -of_objects $pin } cell] && [llength $cell] == 1 } {
        set inst [sta::sta_to_db_inst $cell]
        set name [$inst getName]
        set delay [expr { $arrival - $prev }]
        if { ![dict exists $swapped $name] && $delay > $best_delay } {
          set twin [msm::eco::faster_vt [$inst getMaster]]
          if { $twin != "" } {
            set best $inst
            set best_twin $twin
            set best_delay $delay
          }
        }
      }
      set prev $arrival
    }
    if { $best == "" } {
      msm::eco::note [format "setup %.1f ps at %s: no cell of the worst path has a faster\
 threshold voltage left" $worst $scene]
      break
    }
    set from [[$best getMaster] getName]
    $best swapMaster $best_twin
    dict set swapped [$best getName] 1
    msm::eco::note [format "setup %.1f ps at %s: %s %s -> %s (%.1f ps on the worst path)" \
      $worst $scene [$best getName] $from [$best_twin getName] $best_delay]
  }
  return [dict size $swapped]
}

# The faster threshold voltage twin of a master (ASAP7: R to L, L to SL) that
# the flow may use and whose outline and pin shapes equal the master's, or "".
proc msm::eco::faster_vt { master } {
  set name [$master getName]
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if { ![string match "*$from" $name] } {
      continue
    }
    set twin_name "[string range $name 0 end-[string length $from]]$to"
    set twin [[ord::get_db] findMaster $twin_name]
    if { $twin == "NULL" || [msm::eco::dont_use $twin_name] \
      || [msm::eco::pin_shapes $master] != [msm::eco::pin_shapes $twin] } {
      return ""
    }
    return $twin
  }
  return ""
}

# A master's outline and the shapes of its terminals, as one list.
proc msm::eco::pin_shapes { master } {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [$master getMTerms]] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set layer_name [expr { $layer == "NULL" ? "via" : [$layer getName] }]
        lappend boxes [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [$mterm getName] [lsort $boxes]
  }
  return $shapes
}

# The worst hold slack (ps) over the session's corners.
proc msm::eco::worst_hold_ps { } {
  set worst 1e9
  foreach scene [sta::scenes] {
    set worst [expr { min($worst, [sta::time_sta_ui [sta::worst_slack_scene $scene min]]) }]
  }
  return $worst
}

# One ECO round with the given margins (ps and per cent); clock_slew_ps is the
# late sink slew above which a clock leaf driver is resized (0: none).
proc msm::eco::round { index hold_margin_ps slew_margin_pct cap_margin_pct clock_slew_ps } {
  msm::eco::read_extracted
  msm::eco::note [msm::eco::slack_line "round $index, before (extracted)"]

  remove_fillers
  set before [msm::eco::snapshot]
  global_route -start_incremental
  variable pre_repair_edits
  if { $pre_repair_edits != "" } {
    $pre_repair_edits
  }
  msm::eco::use_placement_estimate
  repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct -verbose
  # Setup first, with a small margin (the top's round of commit d20a579 read
  # -1.6 ps at the slow corner on extracted wires before the ECO); hold then
  # keeps setup.
  variable setup_margin_ps
  repair_timing -setup -setup_margin $setup_margin_ps -skip_gate_cloning -skip_buffer_removal -verbose
  msm::eco::repair_hold $hold_margin_ps
  msm::eco::note_repair_view
  # The clock leaves last: a leaf split by odb (a net that the parasitics
  # estimator did not make) stops the estimator's next update (EST-0104), and
  # the repairs above touch no clock net.
  if { $clock_slew_ps > 0 } {
    msm::eco::note "clock leaves mended: [msm::eco::size_clock_leaves $clock_slew_ps]"
  }
  msm::eco::legalise_and_release $before
  # Hold once more on the legalised placement: the legaliser moves the new
  # cells to free sites, and in the build of commit 21bc834 two input-port
  # paths of the top read 32.7 ps less hold on extracted wires than on the
  # repair's view (-12.7 ps at FF against a 20 ps margin). The cells that this
  # adds are legalised the same way.
  msm::eco::use_placement_estimate
  msm::eco::note [msm::eco::slack_line "after the legaliser (repair's view)"]
  msm::eco::repair_hold $hold_margin_ps
  msm::eco::note_repair_view
  msm::eco::legalise_and_release $before
  global_route -end_incremental -congestion_report_file \
    [file join $::env(REPORTS_DIR) congestion_eco_$index.rpt]
  msm::eco::release_changed_wires
  msm::eco::route_detail $index
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# The slacks after the last round, on extracted wires. Run after the database
# is written, since extract_parasitics drops the router's patches from the
# session's database (sign-off's notes on routing); the top's first ECO
# database, written after it, had five M2 shapes that its GDS did not get.
proc msm::eco::report_after { } {
  variable repair_view_hold
  msm::eco::read_extracted
  msm::eco::note [msm::eco::slack_line "after the ECO (extracted)"]
  set parts {}
  foreach scene [sta::scenes] {
    set name $scene
    if { ![dict exists $repair_view_hold $name] } {
      msm::error "eco: no hold slack of corner $name on the repair's view"
    }
    set extracted [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    lappend parts [format "%s %.1f" $name [expr { [dict get $repair_view_hold $name] - $extracted }]]
  }
  msm::eco::note "hold lost between the repair's view and the extracted result: [join $parts {, }] ps"
}

# The slacks on the repair's own view (extracted wires, the global router's
# estimate on the nets that the repairs changed), after the repairs; the
# worst hold of each corner is kept for the report after the ECO.
proc msm::eco::note_repair_view { } {
  variable repair_view_hold
  msm::eco::note [msm::eco::slack_line "after the repairs (repair's view)"]
  foreach scene [sta::scenes] {
    dict set repair_view_hold $scene [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  }
}

# Detailed routing of the released nets, with the flow's settings.
proc msm::eco::route_detail { index } {
  set args [list -output_drc [file join $::env(REPORTS_DIR) 5_4_eco_${index}_drc.rpt] \
    -droute_end_iter 64 -verbose 1]
  if { [env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER] } {
    lappend args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
  }
  if { [env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER] } {
    lappend args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
  }
  detailed_route {*}$args
  if { ![design_is_routed] } {
    msm::error "eco round $index: nets left unrouted"
  }
}
