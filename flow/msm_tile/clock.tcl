# msm_tile clock tree. The structure is the RTL's: the clk pin on the north
# edge drives the stall gate (an ICGx4, fixed beside the pin by
# floorplan.tcl) and the few free-running registers (the reset input
# register); the stall gate's gclk drives the pipeline's registers and the
# lane gates; each lane gate's lclk drives its lane. The tree builder makes a
# tree for each gated net and balances them. Clock wires are estimated on M5
# (the platform's default resistance is that of the thinner layers).
#
# The free registers are taken off clk before the tree and clocked after it
# through a chain of small buffers beside them, as long as brings them to the
# gated registers' mean arrival: the tree builder's own balancing put a chain
# of BUFx24 delay buffers at the clock entry, which clocked the reset
# register 60 ps after the port registers' mean (sign-off's port skew limit
# is 47 ps) and drew the tile's largest supply drop (0.62%) in the top row.
# The root buffers that the tree builder puts between the clk pin and the
# stall gate beside it are removed (about 50 ps of insertion delay).
#
# Once the tree exists, the SDC is read again so that the port budgets count
# from the mean arrival at the registers ('signoff help timing'), and setup
# and hold are repaired at the slow and fast corners (CORNERS from the
# Makefile).

namespace eval msm_tile::clock {
  # {instance pin net} of each free register's clock pin, off its net
  # during the tree.
  variable free_pins {}
  # The buffer of the free registers' delay chain.
  variable delay_cell BUFx2_ASAP7_75t_L
  # Hold margin of the repair after the tree (ps). The routed tile's hold on
  # extracted wires came out 9.7 ps below the margin that the repair had
  # met on the placement estimate (10 ps margin, +0.3 ps at sign-off, build
  # of commit 64785c7), and flat timing across both levels read hold inside
  # the tile 9.1 ps worse again (-8.8 ps at rst_n's scan input, where the
  # top drove the tile's clock pin with a 188 ps slew). 16 ps covers the
  # first and the part of the second that the top's pin buffers (sharp slew
  # at the clock pin) leave.
  variable hold_margin_ps 16
  # The clock nets' routing layers: the tree is built and balanced on M5's
  # resistance (set_wire_rc -clock -layer M5); on M6, with 60% of M5's
  # resistance, the routed tree came out 20 ps earlier at the slow corner than
  # the balance assumed while the free registers' chain, of short nets, did
  # not, and the reset register ended 35 ps after the gated registers (build
  # of commit 64785c7). M4 has M5's resistance within 5%.
  variable clock_layers M4-M5
  # How much earlier the gated tree's registers come out on extracted wires
  # than on the placement estimate the chain is measured on, at the slow
  # corner: 19.1 ps for the registers' mean (250.2 to 231.1 ps), against
  # 1.1 ps for the chain's register (256.1 to 255.0 ps), which has short
  # nets (build of commit 8223295 with the clock on M4 and M5). The chain is
  # aimed this much below the gated registers' estimated mean.
  variable tree_extraction_offset_ps 18
}

# Before the tree: the wire setting, and a check that the netlist has the
# structure above (the stall gate at the root, the lane gates below it).
proc msm_tile::pre_cts { } {
  set_wire_rc -clock -layer M5
  set_routing_layers -clock $::msm_tile::clock::clock_layers
  msm_tile::check_clock_structure
  set clk_net [[[msm::block] findBTerm clk] getNet]
  set insts {}
  foreach it [msm::clock::direct_register_pins $clk_net] {
    lappend insts [$it getInst]
  }
  set ::msm_tile::clock::free_pins [msm::clock::disconnect_pins $insts {CLK}]
  msm::log [format "%d free registers taken off clk for the tree: %s" \
    [llength $insts] [lmap i $insts { $i getName }]]
}

proc msm_tile::check_clock_structure { } {
  set gate [msm_tile::stall_gate]
  set clk_net [[[msm::block] findBTerm clk] getNet]
  set root [msm::clock::census $clk_net]
  if { [lsearch -exact [dict get $root gate_names] [$gate getName]] < 0 } {
    msm::error "the stall gate [$gate getName] is not on the clk net"
  }
  if { [dict get $root gates] != 1 } {
    msm::error "clk drives [dict get $root gates] clock gates; only the stall gate belongs there"
  }
  set gclk [msm::clock::output_net $gate]
  set below [msm::clock::census $gclk]
  msm::log [format "clock structure: clk drives the stall gate and %d free registers;\
 the stall gate's net %s drives %d registers and %d lane gates" \
    [dict get $root registers] [$gclk getName] [dict get $below registers] [dict get $below gates]]
  foreach name [dict get $below gate_names] {
    set lane_gate [[msm::block] findInst $name]
    set lane [msm::clock::census [msm::clock::output_net $lane_gate]]
    msm::log [format "  lane gate %s: %d registers" $name [dict get $lane registers]]
  }
}

# After the tree: the SDC again with the tree built, then setup and hold
# repair, legalisation, and the clock figures.
proc msm_tile::post_cts { } {
  set ::clock_tree_built 1
  set removed [msm::clock::bypass_root_buffers clk]
  msm::log "root buffers between the clk pin and the stall gate removed: $removed"
  read_sdc $::env(MSM_SDC_FILE)
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  lassign [msm::clock::spread [msm::clock::register_arrivals]] lo target hi
  set pins {}
  foreach entry $::msm_tile::clock::free_pins {
    lassign $entry inst pin
    lappend pins [[[msm::block] findInst $inst] findITerm $pin]
  }
  set clk_net [[[msm::block] findBTerm clk] getNet]
  lassign [msm::clock::delay_chain $pins $clk_net $target $::msm_tile::clock::delay_cell \
    msm_clk_free] count arrival
  msm::log [format "free registers: %d buffers, arrival %.1f ps against the gated mean %.1f ps" \
    $count $arrival $target]
  global_connect
  # The chain's buffers stand on one spot until they are legalised; on their
  # rows the chain is slower (the reset register moved from 254.2 to 270.4 ps
  # in the build of commit 64785c7), so it is measured again once legal,
  # fixed in place so that the repair's legalisation does not move it again,
  # and shortened to the gated registers' mean less the tree's drift on
  # extracted wires.
  detailed_placement
  for { set i 0 } { $i < $count } { incr i } {
    [[msm::block] findInst msm_clk_free_$i] setPlacementStatus FIRM
  }
  estimate_parasitics -placement
  lassign [msm::clock::spread [msm::clock::register_arrivals]] lo mean hi
  set target [expr { $mean - $::msm_tile::clock::tree_extraction_offset_ps }]
  lassign [msm_tile::trim_chain $pins msm_clk_free $count $target] count arrival
  msm::log [format "free registers after legalisation: %d buffers, arrival %.1f ps against\
 %.1f ps (the gated registers' mean %.1f ps less %.1f ps)" $count $arrival $target $mean \
    $::msm_tile::clock::tree_extraction_offset_ps]
  estimate_parasitics -placement
  msm_tile::report_clock "after the tree"
  repair_timing_helper -hold_margin $::msm_tile::clock::hold_margin_ps
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  msm_tile::report_clock "after repair"
  report_worst_slack -max
  report_worst_slack -min
}

proc msm_tile::report_clock { when } {
  lassign [msm::clock::spread [msm::clock::register_arrivals]] lo mean hi
  msm::log [format "clock arrival at the registers %s: %.1f to %.1f ps, mean %.1f ps" \
    $when $lo $hi $mean]
}

# Shorten a delay chain made by msm::clock::delay_chain (buffers PREFIX_0 to
# PREFIX_{count-1}, the pins on the last one's output net) while the pins'
# mean arrival lies more than half a buffer's delay after the target: the
# last buffer is taken out and the pins go onto its input net. Returns the
# buffers left and the pins' mean arrival (ps).
proc msm_tile::trim_chain { pins prefix count target_ps } {
  set block [msm::block]
  while { 1 } {
    set arrivals {}
    foreach it $pins {
      lappend arrivals [msm::clock::arrival_ps [get_pins [msm::clock::iterm_name $it]]]
    }
    lassign [msm::clock::spread $arrivals] lo mean hi
    if { $count == 0 } {
      return [list $count $mean]
    }
    set last [$block findInst ${prefix}_[expr { $count - 1 }]]
    set in_net [[$last findITerm A] getNet]
    set out_net [[$last findITerm Y] getNet]
    # One buffer's delay: the arrival at its output less that at its input.
    set step [expr { [msm::clock::arrival_ps [get_pins [$last getName]/Y]] -
      [msm::clock::arrival_ps [get_pins [$last getName]/A]] }]
    if { $mean - $target_ps <= $step / 2.0 } {
      return [list $count $mean]
    }
    foreach it $pins {
      $it disconnect
      $it connect $in_net
    }
    odb::dbInst_destroy $last
    odb::dbNet_destroy $out_net
    incr count -1
    estimate_parasitics -placement
  }
}
