# surat_msm: the ECO on the routed database (the eco stage; flow/lib/eco.tcl).
#
# What it mends, from the top's first full sign-off on the routed database
# without an ECO (Surat-MSM implementation notes, section Results and open
# items):
#   - hold at the fast corner, -8.9 ps at 31 endpoints, on paths from the
#     tiles' read addresses into the register files: the flow repaired hold
#     on the global router's wire estimate (+7.6 ps there), and the extracted
#     wires are slower to model; here hold is repaired on extracted wires,
#     with a margin that also covers the flat timing across the levels,
#     which reads hold inside the top up to 8 ps worse than the top alone;
#   - signal slew at the slow corner, 15 pins above the 320 ps limit, worst
#     361 ps: repair_design with a slew margin. repair_design times the nets
#     on the global router's estimate, not on the extracted wires read
#     before it, and the round then routes every signal net again: in the
#     clean-checkout build of commit 6941935 the broadcast net op_off[158]
#     (INVx1, 21.0 fF on the estimate, 21.9 fF extracted before the ECO,
#     26.1 fF after its reroute) read 269 ps on the estimate, under the 15%
#     margin's 272 ps, and 339 ps at sign-off. The margin of 25% (240 ps)
#     covers that ratio of 1.26 (339/269);
#   - clock slew at the typical corner at one register, 62.4 ps against
#     60 ps: the leaf drivers whose sinks see more than clock_slew_ps at the
#     slow corner get the next drive up. On the routed tile, with the flow's
#     extraction, the worst clock pin's slew is 24.1 ps at the slow corner and
#     20.8 ps at the typical one (1.16 times); 55 ps at the slow corner keeps
#     the typical corner near 47 ps, which leaves room for sign-off's own
#     extraction reading higher than the flow's;
#   - the tiles' clock pins against the top's registers, on extracted wires:
#     the tree balances the tile pins so that the tiles' registers (pin
#     arrival plus their mean arrival from the pin, which the tile's abstract
#     writes beside its slow view) are clocked at the top's register target,
#     on estimated wires. Extracted, the top's registers came
#     out 30 ps earlier and the tile pins 10 ps earlier (build of commit
#     b383095: the top's registers 518.8 ps at the tree, 488.8 ps in flat
#     timing; the tiles' registers 517 and 507.1 ps), so that in flat timing
#     the port reference (the mean over every register, 20,696 of 23,536 in
#     the tiles) moved 16 ps late and six grid_dr_ready paths missed setup by
#     15.9 ps. A tile whose registers are late by more than half a buffer's
#     delay against the top's mean on extracted wires loses as many of the
#     delay buffers between its pin buffer and its clock pin as make up the
#     difference.

# The tile instances are timed with the tile's early and late views of each
# corner (flow/surat_msm/platform.tcl), whose earliest clock-to-output, with
# the SDC's 5% derate on the tile's cell, is flat timing's (Surat-MSM flat
# timing across the hierarchy, section Views against flat timing). Until the
# build of commit 96aaff8 the top read write_timing_model's single view, whose
# one clock-to-output, the latest, also stood for the earliest, 6.4% above
# flat timing's earliest; this session then gave the tile instances an early
# cell delay derate of 0.88 in place of the SDC's 0.95, which the pair makes
# needless.

namespace eval surat_msm::eco {
  variable hold_margin_ps 20
  # The touch-up pass's hold margin on the round's extracted result
  # (msm::eco::touch_up, whose setup margin is the round's), with the ports'
  # allowance in force: room for the
  # touch-up's own loss on the nets that it changes (the round lost up to
  # 18.6 ps between its repair's view and the extraction in the build of
  # commit 1f23f8c, over 2,766 new cells) and for the flow's extraction
  # against sign-off's.
  variable touch_margin_ps 15
  # Signal slew margin of repair_design, per cent of the limit (see above).
  variable slew_margin_pct 25
  variable cap_margin_pct 10
  variable clock_slew_ps 55
  # Delay of one BUFx2 in a tile pin's chain at the slow corner (the tree's
  # chains of commit b383095: 20.3 and 21.2 ps a buffer).
  variable tile_step_ps 20.0
}

# The tree's procedures (the tiles, their registers' mean arrival from the
# pin, the arrivals at the top's registers).
source [file join $::msm::root flow surat_msm clock.tcl]

# The driver instance of a net, or "".
proc surat_msm::eco::driver { net } {
  foreach it [$net getITerms] {
    if { [$it isOutputSignal] } {
      return [$it getInst]
    }
  }
  return ""
}

# Re-balance each tile's clock pin on extracted wires (see above).
proc surat_msm::eco::balance_tiles { } {
  variable tile_step_ps
  set block [msm::block]
  set top_mean [lindex [msm::clock::spread [surat_msm::clk_register_arrivals]] 1]
  set insertion [surat_msm::tile_view_insertion]
  set tolerance [expr { $tile_step_ps / 2.0 }]
  foreach tile [surat_msm::tiles] {
    set name [$tile getName]
    set pin [get_pins $name/clk]
    set before [msm::clock::arrival_ps $pin]
    set gap [expr { $top_mean - ($before + $insertion) }]
    set count [expr { int(round(abs($gap) / $tile_step_ps)) }]
    set done 0
    if { $gap < -$tolerance } {
      # Late: the chain's last buffers come out.
      for { set i 0 } { $i < $count } { incr i } {
        set it [$tile findITerm clk]
        set net [$it getNet]
        set buf [surat_msm::eco::driver $net]
        if { $buf == "" || ![string match "msm_clk_${name}_*" [$buf getName]] \
          || [llength [$net getITerms]] != 2 } {
          msm::eco::note "tile $name: no delay buffer left ahead of its clock pin"
          break
        }
        set buf_name [$buf getName]
        remove_buffers [list $buf_name]
        if { [$block findInst $buf_name] != "NULL" } {
          msm::error "eco: remove_buffers left $buf_name in place"
        }
        msm::eco::mark_changed [[$tile findITerm clk] getNet]
        incr done -1
      }
    } elseif { $gap > $tolerance } {
      # Early: left as it is. insert_buffer on this database stopped in the
      # legaliser (signal 8 in dpl::Opendp::pointOffMacro, called from
      # rsz::Resizer::insertBufferPostProcess), and a buffer made by odb
      # stops the estimator's next update (EST-0104). On extracted wires the
      # tile pins came out late against the top's registers, not early
      # (build of commit b383095, see above).
      msm::eco::note [format "tile %s: registers %.1f ps early; no buffer added" $name $gap]
    }
    set after [msm::clock::arrival_ps $pin]
    msm::eco::note [format "tile %s: clock pin %.1f ps, registers %.1f ps against the top's mean\
 %.1f ps; %+d delay buffers; pin now %.1f ps (changed nets on the global route's estimate)" \
      $name $before [expr { $before + $insertion }] $top_mean $done $after]
  }
}

# The input ports' nets keep their extracted wires during the hold repairs
# (msm::eco::repair_hold): their driving cell, a BUFx2, turns the placement
# estimate's excess on a long port net into delay that the routed top lacks.
set ::msm::eco::keep_port_nets 1

# The ports' allowance for the reference register of the port budgets
# (msm::eco::apply_port_allowance). In the build of commit 1f23f8c, before
# its ECO, the flow's SDC named u_bank4.a1_addr[2] (early arrival 428.6 ps at
# the slow corner, 277.1 ps at the fast one); sign-off chose
# u_passctl.st_busy at the slow corner (423.4 ps) and the flat timing across
# the levels u_bank1.a2_data[8] there (418.3 ps) and a register of u_tile3 at
# the fast corner (271.3 ps): up to 10.3 ps earlier, so that the flat timing
# read the hold of port paths up to 10.3 ps below the top's ECO (-0.16 ps at
# grid_ld_data[34] to u_gridport.gl_wdata[34], -2.11 ps at scan_in[16] to
# u_ingress.in_data[41]). 12 ps covers that.
set ::msm::eco::port_hold_allowance_ps 12
set ::msm::eco::port_hold_allowance_clock clk

# The level's edits ahead of the repairs: the tiles' clock pins, then long
# clock wires (msm::eco::repeat_long_clock_wires) at repair_design's slew
# target, 75% of the 320 ps limit, with a BUFx12f (the clock plan's feed
# buffer) halfway to the sinks farther than 50 um (the clock plan's far
# branch distance).
proc surat_msm::eco::pre_repair_edits { } {
  surat_msm::eco::balance_tiles
  msm::eco::note "long clock wires given a repeater:\
 [msm::eco::repeat_long_clock_wires 240.0 50.0 BUFx12f_ASAP7_75t_L]"
}

# Setup margin of the round's setup repair (ps): the requirement's margin at
# the slow corner is 20 ps at sign-off and in flat timing, which read the
# top 1.9 and 1.2 ps below the ECO's own extracted figure in the build of
# commit c49160a (12.9 against 11.0 and 11.68 ps).
set ::msm::eco::setup_margin_ps 25

proc surat_msm::eco { } {
  variable eco::hold_margin_ps
  variable eco::slew_margin_pct
  variable eco::cap_margin_pct
  variable eco::clock_slew_ps
  msm::eco::note "settings: hold margin $hold_margin_ps ps, slew margin $slew_margin_pct%,\
 cap margin $cap_margin_pct%, clock leaf slew $clock_slew_ps ps at the slow corner"
  # The tile's views as pairs: an early and a late Liberty cell msm_tile for
  # each corner of the session.
  set pairs [llength [get_lib_cells -quiet */msm_tile]]
  if { $pairs < 2 * [llength [sta::scenes]] } {
    msm::error "eco: $pairs Liberty cells msm_tile for [llength [sta::scenes]] corners; the\
 tile's early and late views are not read as pairs"
  }
  msm::eco::note "tile instances: $pairs Liberty cells msm_tile (an early and a late view a corner)"
  set ::msm::eco::pre_repair_edits surat_msm::eco::pre_repair_edits
  msm::eco::round 1 $hold_margin_ps $slew_margin_pct $cap_margin_pct $clock_slew_ps
}

# The touch-up pass (flow/lib/eco_stage.tcl, second pass) on the round's
# extracted result: setup at the slow corner to the round's setup margin by
# threshold voltage, then hold.
proc surat_msm::eco_touch_up { } {
  variable eco::touch_margin_ps
  return [msm::eco::touch_up $touch_margin_ps slow $::msm::eco::setup_margin_ps]
}
