# surat_msm clock tree (architecture plan, section 5).
#
#   - clk enters at the south edge in the middle channel; the top's stall
#     gate stands at the spine centre (floorplan.tcl), so that the gated tree
#     of the top's pipeline starts there.
#   - The tiles' clock pins stay on clk: the tree builder puts them on its
#     macro tree and balances them with the insertion delay that the tile's
#     Liberty view gives (its clock tree path, from the tile's database after
#     its own tree), so that the tiles' registers are clocked with the top's.
#   - The register files' and the queue RAM's clock pins are taken off clk
#     before the tree and hung on the nearest leaf of the register tree of
#     clk after it: on the macro tree they would be balanced with the tiles'
#     internal latency and clocked far from the registers that drive and take
#     their pins (the hold misses at their inputs).
#   - Clock wires are estimated on M5 (the platform's default resistance is
#     that of the thinner layers).
#   - Once the tree exists, the SDC is read again so that the port budgets
#     count from the mean arrival at the registers ('signoff help timing'),
#     and setup and hold are repaired at the slow and fast corners (CORNERS
#     from the Makefile).

namespace eval surat_msm::clock {
  # {instance pin net} of each SRAM clock pin taken off its net before the tree.
  variable sram_pins {}
  # Clock pins of the SRAM macros.
  variable sram_masters {fakeregfile_64x64 fakeram_256x128}
  variable sram_clock_pins {clk rclk wclk}
  # The register files' write and read ports have clock pins of their own
  # (wclk, rclk), the queue RAM one (clk). Each bank's pair of register files
  # gets two groups, its write clock pins and its read clock pins, the queue
  # RAM one; each group is clocked earlier than the mean arrival at the
  # registers that launch into its port's inputs (the pins below) by its
  # port's lead (ps, slow corner). The register files' view asks for 50 ps
  # of hold at every input and every corner (a typical view, 10% derate),
  # against a clock-to-output of the launching registers of about 30 ps at
  # the fast corner, where the clock tree's delays are about 0.6 of the slow
  # corner's: a lead set at the slow corner shrinks there.
  variable sram_port_inputs {
    wclk {wen_in waddr_in* wdata_in* wmask_in*}
    rclk {ren_in raddr_in*}
    clk {*}
  }
  variable sram_lead_ps {wclk 70 rclk 30 clk 30}
  # A group is driven from the lowest net of the register tree above its
  # nearest leaf whose arrival lets it reach its target: through a buffer of
  # its own beside that net's driver (sram_feed_buffer), whose wire runs to
  # the group, then a delay chain beside the group up to the target
  # (msm::clock::delay_chain). Until commit a3fd6be a group's buffer hung on
  # a net one level above its nearest leaf and moved up only to nets whose
  # driver stood within 30 um of the group: in that build five of the nine
  # groups came out 8 to 63 ps after their target at the slow corner, and
  # their banks had the most hold misses before the repair (u_bank3: 104
  # endpoints, worst -59.8 ps at the fast corner; u_bank7: 85, -52.1 ps).
  variable sram_feed_buffer BUFx12f_ASAP7_75t_L
  # The buffer beside each group, which drives its clock pins (25 fF each).
  variable sram_buffer BUFx12_ASAP7_75t_L
}

# Far branches of the tree builder's tree. A tree net whose driver stands far
# from a sink that is itself a clock buffer drives that sink through a buffer
# of its own at the midpoint of the two. In the build of commit a3fd6be one
# net of the free tree (clknet_2_0_0_clk_regs) drove 19 buffers spread over
# 174 x 78 um; the leaf of the ingress registers, 127 um from the driver,
# came 118 ps after it at the fast corner, a wire-dominated delay that does
# not scale with the corner as the cell-dominated branches do: balanced at
# the slow corner, that leaf came out 35 ps after the registers' mean at the
# fast corner and the ingress had 133 hold misses before the repair (worst
# -79.4 ps). With a buffer at the midpoint of each branch longer than 50 um
# (62 branches), hold there rose by 26 ps at the slow corner and 33 ps at the
# fast one (a session on that build's tree).
# The free tree's root delay chain. The tree builder balances the free tree
# (clk_regs) against the macro tree with a chain of delay buffers at its root
# (delaybuf_*); after the leaves' raise the free tree's registers came out
# 14.5 ps later on average than the gated tree's at both corners (524.4
# against 509.9 ps at SS, build of the commit after a3fd6be), since its late
# leaves stood above the common target, and the hold checks from gated
# registers into free ones (scan inputs of the egress and the register
# block, the ingress's port inputs) took that difference. The chain loses its
# buffers nearest the tree while the free registers' 90th percentile stands
# more than half a buffer's delay above the gated registers' (before the
# leaves' raise): the common target follows the late end of the registers
# (target_percentile), so the two trees' late ends are brought together.
namespace eval surat_msm::clock {
  variable free_chain_percentile 90
}

# Registers that take input ports of clk (port_capture_inputs) are clocked
# port_capture_lead_ps before the common target. Their hold checks count from
# the port budget's reference (the registers' mean arrival, early at the fast
# corner) to their own clock (late): the 5% derates on about 330 ps of
# insertion alone put 33 ps between the two at the fast corner, and the ports'
# minimum delay is 0, so the ingress's capture registers, with 20 ps of input
# path, missed hold by up to 63.8 ps before the repair (build of the commit
# after a3fd6be). Sign-off holds the registers at ports within 5% of the
# period (47.15 ps) of the mean arrival at the slow corner. Each leaf's
# capture registers become a group of their own, below the same clock gate or
# free tree as before, clocked as the SRAM groups are (hang_at_target).
namespace eval surat_msm::clock {
  variable port_capture_inputs {part_* grid_* res_*}
  variable port_capture_lead_ps 30
  variable port_group_count 0
}

namespace eval surat_msm::clock {
  variable far_branch_um 50
  variable far_branch_buffer BUFx12f_ASAP7_75t_L
  # Far branch buffers made so far (their names' numbers).
  variable far_count 0
}

# Leaf balancing after the tree. The tree builder's free tree (701 registers
# spread over the whole die: ports, broadcast, counters, register block)
# came out with its leaves 425 to 528 ps, against 475 to 517 ps for the
# gated tree and 456 to 514 ps for the tiles' registers (their clock pin
# plus the view's latency): the skew across the levels was 103 ps (limit
# 100). Early leaves are raised by a chain of small buffers ahead of the
# leaf's buffer; late ones are left.
namespace eval surat_msm::clock {
  variable own_count 0
  # A leaf more than this below the target is raised to the target (20 ps
  # left the top's own spread at 68 ps after the tree, build of commit
  # 64785c7).
  variable leaf_tolerance_ps 10
  # The common target of the leaves: this percentile of the arrivals at the
  # top's registers on clk as the tree builder leaves them. Raised to the
  # gated registers' mean, the leaves kept the free tree's late leaves (the
  # register block and counters at the die's west edge, 140 um of leaf wire
  # from their branch) 64 ps above the target (build of commit 8223295: 472
  # ps target, 536 ps latest); only raising the rest towards the late end
  # narrows the spread, since nothing here makes a late leaf earlier.
  variable target_percentile 95
  # The delay buffer and the delay it adds in a chain (SS, measured on the
  # tile's free-register chain: 13 buffers, 239 ps).
  variable delay_cell BUFx2_ASAP7_75t_L
  variable delay_step_ps 18.0
  # Tile clock pins more than this before their target are raised to it.
  variable tile_pin_tolerance_ps 8
  # Each tile's clock pin is driven by a buffer of its own beside the pin.
  # Without it the tree builder's trunk buffers drove two tiles' pins over
  # about 150 um of wire: 104 and 198 ps of slew at the pins at the slow
  # corner, which slowed the tile's first clock stages unequally (the stall
  # gate against the free registers' chain) and, in flat timing across both
  # levels, broke hold inside a tile by 8.8 ps (build of commit 64785c7).
  variable tile_pin_buffer BUFx6f_ASAP7_75t_L
  # How far (um) outside the tile's edge the pin buffer is put; the
  # legaliser then gives it a row.
  variable tile_pin_buffer_offset_um 1.0
  # The clock nets' routing layers. The tree is built and balanced on M5's
  # resistance (set_wire_rc -clock -layer M5); routed on M6 and M7 as well
  # (60% of M5's resistance), the routed trunk came out 23 ps earlier at the
  # slow corner than the balance assumed, and the tiles' clock pins 3 to
  # 31 ps earlier, each by its own amount (build of commit 64785c7). M4 has
  # M5's resistance within 5%.
  variable clock_layers M4-M5
  # Registers clocked at a target of their own (ps from the common target),
  # through a delay chain of their own from the level above their leaf. The stall register sits between two paths: raised with its
  # leaf to the common target (+83 ps), the stall's path into the stall
  # counter missed setup by 10.6 ps; left where the tree builder put it,
  # the path from res_ready (330 ps outside) into the stall register missed
  # by 14.0 ps. 40 ps before the common target leaves both about 30 ps.
  variable register_offsets {u_passctl.stall$_SDFF_PN0_ -40}
}

# The leaves' common target (ps): the given percentile of the arrivals at
# the top's registers on clk, and at least the gated registers' mean.
proc surat_msm::register_target { gated_pins } {
  variable ::surat_msm::clock::target_percentile
  set arrivals [lsort -real [surat_msm::clk_register_arrivals]]
  set index [expr { int(floor(($target_percentile / 100.0) * ([llength $arrivals] - 1))) }]
  set high [lindex $arrivals $index]
  set mean [surat_msm::mean_arrival $gated_pins]
  msm::log [format "leaf target: %dth percentile of the top's registers %.1f ps, gated\
 registers' mean %.1f ps, latest %.1f ps" $target_percentile $high $mean [lindex $arrivals end]]
  return [expr { max($high, $mean) }]
}

# The registers' clock pins on a leaf net (timer names).
proc surat_msm::leaf_register_pins { net } {
  set pins {}
  foreach it [msm::clock::sink_iterms $net] {
    if { [msm::clock::is_register [$it getInst]] } {
      lappend pins [msm::clock::iterm_name $it]
    }
  }
  return $pins
}

proc surat_msm::mean_arrival { pin_names } {
  set arrivals {}
  foreach name $pin_names {
    set a [msm::clock::arrival_ps [get_pins $name]]
    if { $a != "" } {
      lappend arrivals $a
    }
  }
  return [lindex [msm::clock::spread $arrivals] 1]
}

# Put count buffers in series ahead of an instance terminal (taken off its
# net), placed beside it; the legaliser gives them rows.
proc surat_msm::insert_delay { it count cell prefix } {
  set block [msm::block]
  set master [[ord::get_db] findMaster $cell]
  set net [$it getNet]
  lassign [msm::clock::iterm_xy $it] x y
  for { set i 0 } { $i < $count } { incr i } {
    set buf [odb::dbInst_create $block $master ${prefix}_$i]
    $buf setLocation [expr { $x - [$master getWidth] / 2 }] $y
    $buf setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${prefix}_${i}_y]
    $out setSigType CLOCK
    [$buf findITerm A] connect $net
    [$buf findITerm Y] connect $out
    set net $out
  }
  $it disconnect
  $it connect $net
}

# Raise the early leaves of the tree below a net to the target (ps): a leaf
# whose registers' mean arrival is more than the tolerance below it gets as
# many delay buffers ahead of its driver as make up the difference. Returns
# the number of leaves raised and of buffers added.
proc surat_msm::raise_early_leaves { root_net target_ps } {
  variable ::surat_msm::clock::leaf_tolerance_ps
  variable ::surat_msm::clock::delay_cell
  variable ::surat_msm::clock::delay_step_ps
  set raised 0
  set added 0
  set edits {}
  foreach leaf [msm::clock::leaf_nets $root_net] {
    set net [lindex $leaf 0]
    set pins [surat_msm::leaf_register_pins $net]
    set mean [surat_msm::mean_arrival $pins]
    set gap [expr { $target_ps - $mean }]
    if { $gap <= $leaf_tolerance_ps } {
      continue
    }
    set count [expr { int(round($gap / $delay_step_ps)) }]
    foreach it [$net getITerms] {
      if { [$it getIoType] == "OUTPUT" } {
        set driver [$it getInst]
      }
    }
    lappend edits [list [$driver findITerm A] $count "msm_clk_leaf_[$net getId]" [$net getName] $mean]
  }
  # The edits after the survey, so that one leaf's buffers do not move
  # another's figures.
  foreach edit $edits {
    lassign $edit it count prefix name mean
    surat_msm::insert_delay $it $count $delay_cell $prefix
    msm::log [format "leaf %s: mean %.1f ps, %d delay buffers" $name $mean $count]
    incr raised
    incr added $count
  }
  return [list $raised $added]
}

# The tiles (instances of msm_tile).
proc surat_msm::tiles { } {
  set found {}
  foreach inst [msm::macros] {
    if { [[$inst getMaster] getName] == "msm_tile" } {
      lappend found $inst
    }
  }
  return $found
}

# A buffer beside each tile's clock pin, just outside the tile's edge on the
# pin's side, driven from the pin's net; the pin moves to its output.
proc surat_msm::buffer_tile_pins { } {
  variable ::surat_msm::clock::tile_pin_buffer
  variable ::surat_msm::clock::tile_pin_buffer_offset_um
  set block [msm::block]
  set master [[ord::get_db] findMaster $tile_pin_buffer]
  set offset [expr { round($tile_pin_buffer_offset_um * [$block getDbUnitsPerMicron]) }]
  foreach tile [surat_msm::tiles] {
    set it [$tile findITerm clk]
    set net [$it getNet]
    lassign [msm::clock::iterm_xy $it] px py
    set box [$tile getBBox]
    # The pin lies on the tile's upper or lower edge: the buffer goes on the
    # far side of that edge.
    if { $py > ([$box yMin] + [$box yMax]) / 2 } {
      set y [expr { [$box yMax] + $offset }]
    } else {
      set y [expr { [$box yMin] - $offset - [$master getHeight] }]
    }
    set name msm_clk_pin_[$tile getName]
    set buf [odb::dbInst_create $block $master $name]
    $buf setLocation [expr { $px - [$master getWidth] / 2 }] $y
    $buf setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_y]
    $out setSigType CLOCK
    [$buf findITerm A] connect $net
    $it disconnect
    [$buf findITerm Y] connect $out
    $it connect $out
  }
}

# The tile's insertion delay (ps) at the slow corner: its registers' mean
# clock arrival from its clock pin, which the tile's abstract writes beside
# its slow view (msm_tile_slow.clock, with the SDC's derates). The midpoint
# of the view's earliest and latest clock tree path lay 17 ps below the mean
# in flat timing (build of commit b383095), so that tiles centred with it on
# the top's registers came out late.
proc surat_msm::tile_view_insertion { } {
  set lib ""
  foreach f $::env(SLOW_LIB_FILES) {
    if { [file tail $f] in {msm_tile_slow.lib msm_tile_slow_late.lib} } {
      set lib $f
    }
  }
  if { $lib == "" } {
    msm::error "no msm_tile_slow.lib or msm_tile_slow_late.lib in SLOW_LIB_FILES"
  }
  set file [file join [file dirname $lib] msm_tile_slow.clock]
  if { ![file exists $file] } {
    msm::error "no $file beside the tile's slow view (flow/lib/abstract.tcl writes it)"
  }
  set fh [open $file r]
  set text [read $fh]
  close $fh
  set figures [dict create]
  foreach line [split $text "\n"] {
    if { [regexp {^(earliest|mean|latest) ([0-9.]+)$} $line -> key value] } {
      dict set figures $key $value
    }
  }
  foreach key {earliest mean latest} {
    if { ![dict exists $figures $key] } {
      msm::error "$file: no $key figure"
    }
  }
  msm::log [format "tile registers: clock %.1f to %.1f ps from the pin, mean %.1f ps, at the slow\
 corner (%s)" [dict get $figures earliest] [dict get $figures latest] [dict get $figures mean] \
    [file tail $file]]
  return [dict get $figures mean]
}

# Raise the tile clock pins to a common target: the tile's registers (pin
# arrival plus their mean arrival from the pin) centred on the top's register
# target, or the latest pin if that is later.
# The delay chain goes between the pin buffer and the pin, where its buffers
# see the pin buffer's sharp edge: ahead of the pin buffer, at the end of the
# trunk's long wire, one BUFx2 added 35 ps and overshot the target by 18 ps
# (build of commit 8223295), against about 20 ps a buffer here.
proc surat_msm::balance_tile_pins { register_target_ps } {
  variable ::surat_msm::clock::tile_pin_tolerance_ps
  variable ::surat_msm::clock::delay_cell
  set arrivals [dict create]
  foreach tile [surat_msm::tiles] {
    dict set arrivals [$tile getName] [msm::clock::arrival_ps [get_pins [$tile getName]/clk]]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set centred [expr { $register_target_ps - [surat_msm::tile_view_insertion] }]
  set target [expr { max($latest, $centred) }]
  msm::log [format "tile clock pins: %.1f to %.1f ps; target %.1f ps (registers centred on\
 %.1f ps: %.1f)" [tcl::mathfunc::min {*}[dict values $arrivals]] $latest $target \
    $register_target_ps $centred]
  dict for {name a} $arrivals {
    if { $target - $a <= $tile_pin_tolerance_ps } {
      continue
    }
    set it [[[msm::block] findInst $name] findITerm clk]
    set net [$it getNet]
    $it disconnect
    lassign [msm::clock::delay_chain [list $it] $net $target $delay_cell \
      msm_clk_${name}] count arrival
    msm::log [format "tile %s clock pin: %.1f ps, %d delay buffers, now %.1f ps" \
      $name $a $count $arrival]
  }
}

# Mean clock arrival (ps) at the registers that launch into the data inputs
# of the given macro instances (names), those inputs whose terminal names
# match one of the patterns.
proc surat_msm::launch_arrival { inst_names { patterns {*} } } {
  set pins {}
  foreach name $inst_names {
    set inst [[msm::block] findInst $name]
    foreach it [$inst getITerms] {
      if { [$it getNet] == "NULL" || [[$it getNet] isSpecial] || ![$it isInputSignal] } {
        continue
      }
      set term [[$it getMTerm] getName]
      set match 0
      foreach pattern $patterns {
        if { [string match $pattern $term] } {
          set match 1
        }
      }
      # (The clock pins are off their net here: taken off before the tree.)
      if { $match } {
        lappend pins [msm::clock::iterm_name $it]
      }
    }
  }
  set arrivals {}
  foreach start [get_fanin -to [get_pins $pins] -startpoints_only -flat] {
    # Ports have no instance part in their names.
    if { [string first "/" [get_full_name $start]] < 0 } {
      continue
    }
    set cell [get_cells -of_objects $start]
    set ref [get_property $cell ref_name]
    if { ![string match DFF* $ref] && ![string match SDF* $ref] } {
      continue
    }
    set clk_pin [get_pins -quiet "[get_full_name $cell]/CLK"]
    if { $clk_pin == "" } {
      continue
    }
    set a [msm::clock::arrival_ps $clk_pin]
    if { $a != "" } {
      lappend arrivals $a
    }
  }
  if { [llength $arrivals] == 0 } {
    msm::error "no register launches into [lindex $inst_names 0]"
  }
  lassign [msm::clock::spread $arrivals] lo mean hi
  msm::log [format "registers launching into %s (%s): %d, clocked %.1f to %.1f ps, mean %.1f ps" \
    [join $inst_names ", "] [join $patterns " "] [llength $arrivals] $lo $hi $mean]
  return $mean
}

# Arrivals (ps) at the clock pins of the registers on clk (those on
# apb_pclk are left out).
proc surat_msm::clk_register_arrivals { } {
  set found {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if { ![string match DFF* $cell] && ![string match SDF* $cell] } {
      continue
    }
    set clocks [get_property $pin clocks]
    if { [llength $clocks] != 1 || [get_property [lindex $clocks 0] name] != "clk" } {
      continue
    }
    set a [msm::clock::arrival_ps $pin]
    if { $a != "" } {
      lappend found $a
    }
  }
  return $found
}

proc surat_msm::clock::srams { } {
  variable sram_masters
  set found {}
  foreach inst [msm::macros] {
    if { [[$inst getMaster] getName] in $sram_masters } {
      lappend found $inst
    }
  }
  return $found
}

proc surat_msm::pre_cts { } {
  set_wire_rc -clock -layer M5
  set_routing_layers -clock $::surat_msm::clock::clock_layers
  set srams [surat_msm::clock::srams]
  set ::surat_msm::clock::sram_pins \
    [msm::clock::disconnect_pins $srams [set ::surat_msm::clock::sram_clock_pins]]
  msm::log [format "%d clock pins of %d SRAM macros taken off their net for the tree" \
    [llength $::surat_msm::clock::sram_pins] [llength $srams]]
  # Keep them for a later session too (the tree and the repair run in one).
  set f [open [file join $::env(RESULTS_DIR) sram_clock_pins.txt] w]
  foreach entry $::surat_msm::clock::sram_pins {
    puts $f $entry
  }
  close $f
  set clk_net [[[msm::block] findBTerm clk] getNet]
  set c [msm::clock::census $clk_net]
  msm::log [format "clk before the tree: %d registers, %d clock gates, %d macro clock pins" \
    [dict get $c registers] [dict get $c gates] [dict get $c macro_pins]]
}

proc surat_msm::post_cts { } {
  # The SRAM clock pins back onto the register tree of clk: each bank's two
  # register files, and the queue RAM, get a clock buffer of their own beside
  # them, driven from the level above the nearest leaf (hung straight on the
  # nearest leaf, a bank far from the free-running registers took up to 78 um
  # of leaf wire and was clocked 200 ps after the registers that drive it).
  # A bank's pair of register files is one group of each port (its write and
  # its read clock pins), the queue RAM a group of its own.
  set members [dict create]
  foreach sram [surat_msm::clock::srams] {
    set name [$sram getName]
    if { [regexp {^(u_bank[0-9]+)\.} $name -> bank] } {
      dict lappend members $bank $name
    } else {
      dict lappend members [string map {. _} $name] $name
    }
  }
  set ::clock_tree_built 1
  read_sdc $::env(MSM_SDC_FILE)
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  surat_msm::report_clock "from the tree builder"
  set clk_net [[[msm::block] findBTerm clk] getNet]
  set gclk_net [msm::clock::output_net [[msm::block] findInst $::surat_msm::stall_gate]]
  set far [expr { [surat_msm::buffer_far_branches $clk_net] + \
    [surat_msm::buffer_far_branches $gclk_net] }]
  msm::log [format "far branches (over %.0f um): %d buffered" \
    $::surat_msm::clock::far_branch_um $far]
  estimate_parasitics -placement
  # Leaf balancing: a buffer at each tile pin; the early leaves of the free
  # and the gated tree to the gated registers' mean; the SRAM groups; the
  # tile pins last, to the same target, once every load of the trunk is on it.
  surat_msm::buffer_tile_pins
  estimate_parasitics -placement
  set gate [[msm::block] findInst $::surat_msm::stall_gate]
  set gclk [msm::clock::output_net $gate]
  set clk_net [[[msm::block] findBTerm clk] getNet]
  set gated_pins {}
  foreach leaf [msm::clock::leaf_nets $gclk] {
    lappend gated_pins {*}[surat_msm::leaf_register_pins [lindex $leaf 0]]
  }
  lassign [surat_msm::trim_free_root_chain $clk_net $gclk] removed p90 gated_p90
  msm::log [format "free tree root chain: %d delay buffers removed; the %dth percentile of the\
 free registers %.1f ps, of the gated registers %.1f ps" $removed \
    $::surat_msm::clock::free_chain_percentile $p90 $gated_p90]
  estimate_parasitics -placement
  set target [surat_msm::register_target $gated_pins]
  # Registers with a target of their own first: each is taken off its leaf
  # and clocked through a chain from the level above the leaf, so that the
  # leaf's raise below does not move it.
  foreach {name offset} $::surat_msm::clock::register_offsets {
    set it [[[msm::block] findInst $name] findITerm CLK]
    set before [msm::clock::arrival_ps [get_pins $name/CLK]]
    set net [msm::clock::parent_net [$it getNet]]
    $it disconnect
    lassign [msm::clock::delay_chain [list $it] $net [expr { $target + $offset }] \
      $::surat_msm::clock::delay_cell msm_clk_own_[incr ::surat_msm::clock::own_count]] count arrival
    msm::log [format "register %s: clock %.1f ps, %d delay buffers from %s, now %.1f ps (target %.1f)" \
      $name $before $count [$net getName] $arrival [expr { $target + $offset }]]
  }
  lassign [surat_msm::raise_early_leaves $clk_net $target] n_free b_free
  lassign [surat_msm::raise_early_leaves $gclk $target] n_gated b_gated
  msm::log [format "leaves raised to %.1f ps: %d of the free tree (%d buffers), %d of the gated\
 tree (%d buffers)" $target $n_free $b_free $n_gated $b_gated]
  estimate_parasitics -placement
  surat_msm::log_tree_means "after the leaves' raise" $clk_net $gclk
  surat_msm::port_capture_groups $clk_net $gclk $target
  estimate_parasitics -placement
  surat_msm::log_tree_means "after the port capture groups" $clk_net $gclk
  # Each group's target: the mean clock arrival at the registers that launch
  # into its port's inputs, less the port's lead. The groups of one port
  # are hung together, from the clock pins of that port alone.
  foreach {port inputs} $::surat_msm::clock::sram_port_inputs {
    set lead [dict get $::surat_msm::clock::sram_lead_ps $port]
    set saved {}
    foreach entry $::surat_msm::clock::sram_pins {
      if { [lindex $entry 1] == $port } {
        lappend saved $entry
      }
    }
    set groups {}
    set targets [dict create]
    dict for {group insts} $members {
      set with_port {}
      foreach entry $saved {
        if { [lindex $entry 0] in $insts } {
          lappend with_port [lindex $entry 0]
        }
      }
      if { [llength $with_port] == 0 } {
        continue
      }
      set gname ${group}_$port
      lappend groups [list $gname $insts]
      set launch [surat_msm::launch_arrival $insts $inputs]
      dict set targets $gname [expr { $launch - $lead }]
    }
    foreach group $groups {
      lassign $group gname insts
      set pins {}
      foreach entry $saved {
        lassign $entry inst_name pin from
        if { $inst_name in $insts } {
          lappend pins [[[msm::block] findInst $inst_name] findITerm $pin]
          set from_net $from
        }
      }
      lassign [surat_msm::hang_at_target $pins [[msm::block] findNet $from_net] \
        [dict get $targets $gname] msm_clk_$gname] source dist count arrival
      msm::log [format "SRAM clock group %s: fed from %s (driver %.1f um away), %d delay buffers,\
 arrival %.1f ps (target %.1f, lead %.1f ps)" $gname $source $dist $count $arrival \
        [dict get $targets $gname] $lead]
    }
  }
  estimate_parasitics -placement
  surat_msm::log_tree_means "after the SRAM groups" $clk_net $gclk
  surat_msm::balance_tile_pins $target
  global_connect
  estimate_parasitics -placement
  surat_msm::report_clock "after the tree"
  msm::clock::hold_census [file join $::env(REPORTS_DIR) cts_hold_before_repair.txt]
  surat_msm::sram_hold_census [file join $::env(REPORTS_DIR) cts_hold_before_repair.txt]
  # The tree before repair, for the study of its structure.
  write_db [file join $::env(RESULTS_DIR) 4_0_tree.odb]
  repair_timing_helper
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  surat_msm::report_clock "after repair"
  report_worst_slack -max
  report_worst_slack -min
}

# Buffer the far branches of the tree below a clock net (see far_branch_um):
# each sink of a tree net that is a clock buffer standing farther than
# far_branch_um from the net's driver gets a buffer at the midpoint of the
# two, on the driver's net, which then drives that sink alone. Returns the
# number of branches buffered.
proc surat_msm::buffer_far_branches { root_net } {
  variable ::surat_msm::clock::far_branch_um
  variable ::surat_msm::clock::far_branch_buffer
  set block [msm::block]
  set master [[ord::get_db] findMaster $far_branch_buffer]
  set edits {}
  foreach net [msm::clock::tree_nets $root_net] {
    set driver ""
    foreach it [$net getITerms] {
      if { [$it getIoType] == "OUTPUT" } {
        set driver [$it getInst]
      }
    }
    if { $driver == "" || ![msm::clock::is_repeater $driver] } {
      continue
    }
    lassign [$driver getLocation] dx dy
    foreach it [msm::clock::sink_iterms $net] {
      set sink [$it getInst]
      if { ![msm::clock::is_repeater $sink] } {
        continue
      }
      lassign [$sink getLocation] sx sy
      if { [msm::um [expr { abs($sx - $dx) + abs($sy - $dy) }]] > $far_branch_um } {
        lappend edits [list $net $it [expr { ($dx + $sx) / 2 }] [expr { ($dy + $sy) / 2 }]]
      }
    }
  }
  variable ::surat_msm::clock::far_count
  set count 0
  foreach edit $edits {
    lassign $edit net it x y
    set name msm_clk_far_[incr far_count]
    set buf [odb::dbInst_create $block $master $name]
    if { $buf == "NULL" } {
      msm::error "far branch buffer $name: an instance of that name exists"
    }
    $buf setLocation [expr { $x - [$master getWidth] / 2 }] $y
    $buf setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_y]
    $out setSigType CLOCK
    [$buf findITerm A] connect $net
    [$buf findITerm Y] connect $out
    $it disconnect
    $it connect $out
    incr count
  }
  return $count
}

# Clock a group of clock pins (dbITerms, off any net) at a target (ps, slow
# corner). A buffer of the group's own (sram_buffer, sized for the macros'
# 25 fF clock pins) stands at the group's centre and drives the pins; its
# input is fed from the lowest net of the tree above the group's nearest
# leaf (leaves of the register tree of source_net) whose arrival, through a
# feed buffer beside that net's driver (sram_feed_buffer) and its wire to
# the group, is at or before the target; then a delay chain ahead of the
# group's buffer brings it up to the target. Where no net is early enough,
# the highest is taken (top_net, if given, is the highest: a clock gate's
# output net, so that a gated group stays below its gate). Returns {net
# distance-um delay-buffers arrival-ps}.
proc surat_msm::hang_at_target { pins source_net target_ps prefix { top_net "" } } {
  variable ::surat_msm::clock::sram_feed_buffer
  variable ::surat_msm::clock::sram_buffer
  variable ::surat_msm::clock::delay_cell
  set block [msm::block]
  set sx 0
  set sy 0
  foreach it $pins {
    lassign [msm::clock::iterm_xy $it] px py
    set sx [expr { $sx + $px }]
    set sy [expr { $sy + $py }]
  }
  set cx [expr { $sx / [llength $pins] }]
  set cy [expr { $sy / [llength $pins] }]
  set best ""
  set best_d 0
  foreach leaf [msm::clock::leaf_nets $source_net] {
    lassign $leaf n x y
    set d [expr { abs($x - $cx) + abs($y - $cy) }]
    if { $best == "" || $d < $best_d } {
      set best $n
      set best_d $d
    }
  }
  if { $best == "" } {
    msm::error "no leaf below [$source_net getName] for $prefix"
  }
  # The nets above the leaf, lowest first, past any delay chain of a leaf,
  # up to top_net (a clock gate's output: not above the gate) or the root.
  set candidates {}
  set net [msm::clock::parent_net $best]
  while { 1 } {
    if { ![string match msm_clk_leaf_* [msm::clock::driver_name $net]] } {
      lappend candidates $net
    }
    if { $top_net != "" && $net == $top_net } {
      break
    }
    set up [msm::clock::parent_net $net]
    if { $up == $net } {
      break
    }
    set net $up
  }
  # The group's buffer and its net to the pins.
  set group_master [[ord::get_db] findMaster $sram_buffer]
  set group_buf [odb::dbInst_create $block $group_master $prefix]
  if { $group_buf == "NULL" } {
    msm::error "$prefix: an instance of that name exists"
  }
  $group_buf setLocation [expr { $cx - [$group_master getWidth] / 2 }] $cy
  $group_buf setPlacementStatus PLACED
  set group_net [odb::dbNet_create $block ${prefix}_y]
  $group_net setSigType CLOCK
  [$group_buf findITerm Y] connect $group_net
  foreach it $pins {
    $it connect $group_net
  }
  set group_in [$group_buf findITerm A]
  # The feed buffer and its wire to the group's buffer.
  set master [[ord::get_db] findMaster $sram_feed_buffer]
  set feed [odb::dbInst_create $block $master ${prefix}_feed]
  if { $feed == "NULL" } {
    msm::error "${prefix}_feed: an instance of that name exists"
  }
  set feed_net [odb::dbNet_create $block ${prefix}_feed_y]
  $feed_net setSigType CLOCK
  [$feed findITerm Y] connect $feed_net
  $group_in connect $feed_net
  $feed setPlacementStatus PLACED
  set chosen ""
  foreach net $candidates {
    set driver ""
    foreach it [$net getITerms] {
      if { [$it getIoType] == "OUTPUT" } {
        set driver [$it getInst]
      }
    }
    if { $driver == "" } {
      continue
    }
    lassign [$driver getLocation] dx dy
    $feed setLocation $dx $dy
    set a_pin [$feed findITerm A]
    if { [$a_pin getNet] != "NULL" } {
      $a_pin disconnect
    }
    $a_pin connect $net
    set chosen $net
    set dist [msm::um [expr { abs($dx - $cx) + abs($dy - $cy) }]]
    if { [msm::clock::group_arrival $pins] <= $target_ps } {
      break
    }
  }
  if { $chosen == "" } {
    msm::error "no net above [$best getName] to feed $prefix"
  }
  # The group's buffer's own delay, then the chain ahead of it.
  set at_pins [msm::clock::group_arrival $pins]
  set at_input [msm::clock::group_arrival [list $group_in]]
  $group_in disconnect
  lassign [msm::clock::delay_chain [list $group_in] $feed_net \
    [expr { $target_ps - ($at_pins - $at_input) }] $delay_cell ${prefix}_delay] count arrival
  return [list [$chosen getName] $dist $count [msm::clock::group_arrival $pins]]
}

proc surat_msm::log_tree_means { when clk_net gclk_net } {
  set free [surat_msm::tree_register_arrivals $clk_net]
  set gated [surat_msm::tree_register_arrivals $gclk_net]
  lassign [msm::clock::spread $free] flo fmean fhi
  lassign [msm::clock::spread $gated] glo gmean ghi
  msm::log [format "clock %s: free registers %.1f to %.1f ps, mean %.1f; gated %.1f to %.1f ps,\
 mean %.1f" $when $flo $fhi $fmean $glo $ghi $gmean]
}

# Arrivals (ps) at the registers on the leaves of the tree below a net
# (through repeaters).
proc surat_msm::tree_register_arrivals { net } {
  set found {}
  foreach leaf [msm::clock::leaf_nets $net] {
    foreach name [surat_msm::leaf_register_pins [lindex $leaf 0]] {
      set a [msm::clock::arrival_ps [get_pins $name]]
      if { $a != "" } {
        lappend found $a
      }
    }
  }
  return $found
}

proc surat_msm::percentile { values pct } {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr { int(floor(($pct / 100.0) * ([llength $sorted] - 1))) }]]
}

# Trim the free tree's root delay chain (see free_chain_percentile): the
# tree builder's delay buffers (delaybuf_*) on the path from the clock port
# to the free tree, each driving the next alone, go one at a time, nearest
# the tree first. Returns {removed percentile-ps gated-mean-ps}.
proc surat_msm::trim_free_root_chain { clk_net gclk_net } {
  variable ::surat_msm::clock::free_chain_percentile
  set block [msm::block]
  set removed 0
  set gated [surat_msm::percentile [surat_msm::tree_register_arrivals $gclk_net] \
    $free_chain_percentile]
  while { 1 } {
    set free [surat_msm::tree_register_arrivals $clk_net]
    set p90 [surat_msm::percentile $free $free_chain_percentile]
    # The chain, nearest the tree first: from a free leaf up to the port.
    set chain {}
    set net [lindex [lindex [msm::clock::leaf_nets $clk_net] 0] 0]
    while { 1 } {
      set up [msm::clock::parent_net $net]
      if { $up == $net } {
        break
      }
      set driver [msm::clock::driver_name $net]
      if { [string match delaybuf_* $driver] && [llength [msm::clock::sink_iterms $net]] == 1 } {
        lappend chain $driver
      }
      set net $up
    }
    if { [llength $chain] == 0 } {
      break
    }
    # One buffer's delay: from the arrival at its input to that at the next
    # stage's input.
    set buf [$block findInst [lindex $chain 0]]
    set in_pin [get_pins [lindex $chain 0]/A]
    set out_net [msm::clock::output_net $buf]
    set next [lindex [msm::clock::sink_iterms $out_net] 0]
    set step [expr { [msm::clock::arrival_ps [get_pins [msm::clock::iterm_name $next]]] - \
      [msm::clock::arrival_ps $in_pin] }]
    if { $p90 - $gated <= $step / 2.0 } {
      break
    }
    remove_buffers [list [lindex $chain 0]]
    if { [$block findInst [lindex $chain 0]] != "NULL" } {
      msm::error "remove_buffers left [lindex $chain 0] in place"
    }
    incr removed
    estimate_parasitics -placement
  }
  return [list $removed $p90 $gated]
}

# The registers that take the input ports of port_capture_inputs, by leaf,
# each leaf's as a group clocked port_capture_lead_ps before the target,
# below the free tree or the clock gate as before (see port_capture_lead_ps).
proc surat_msm::port_capture_groups { clk_net gclk_net target_ps } {
  variable ::surat_msm::clock::port_capture_inputs
  variable ::surat_msm::clock::port_capture_lead_ps
  set block [msm::block]
  # Port by port: get_fanout from a list of ports gave fewer endpoints than
  # the ports one by one (97 against 129 for part_data*).
  set ends {}
  foreach port [get_ports $port_capture_inputs] {
    if { [get_property $port direction] == "input" } {
      lappend ends {*}[get_fanout -from $port -endpoints_only -flat]
    }
  }
  set gated_leaves {}
  foreach leaf [msm::clock::leaf_nets $gclk_net] {
    lappend gated_leaves [[lindex $leaf 0] getName]
  }
  set by_leaf [dict create]
  foreach end $ends {
    # (The timer's names escape brackets; the database's do not.)
    set inst [sta::sta_to_db_inst [get_cells -of_objects $end]]
    if { $inst == "NULL" || ![msm::clock::is_register $inst] } {
      continue
    }
    set it [$inst findITerm CLK]
    if { $it == "NULL" || [$it getNet] == "NULL" } {
      continue
    }
    dict set by_leaf [[$it getNet] getName] [$inst getName] $it
  }
  set total 0
  dict for {leaf regs} $by_leaf {
    set pins [dict values $regs]
    foreach it $pins {
      $it disconnect
    }
    set gated [expr { $leaf in $gated_leaves }]
    set name msm_clk_port_[incr ::surat_msm::clock::port_group_count]
    lassign [surat_msm::hang_at_target $pins [expr { $gated ? $gclk_net : $clk_net }] \
      [expr { $target_ps - $port_capture_lead_ps }] $name [expr { $gated ? $gclk_net : "" }]] \
      source dist count arrival
    msm::log [format "port capture group %s: %d registers of leaf %s (%s tree), fed from %s\
 (driver %.1f um away), %d delay buffers, arrival %.1f ps (target %.1f)" $name [llength $pins] \
      $leaf [expr { $gated ? "gated" : "free" }] $source $dist $count $arrival \
      [expr { $target_ps - $port_capture_lead_ps }]]
    incr total [llength $pins]
  }
  msm::log "port capture registers: $total in [dict size $by_leaf] groups"
}

# The hold misses before the repair at the SRAM macros' inputs, by port
# (the lines of the census file that report_checks wrote): how many
# endpoints of each port's inputs miss, and the worst.
proc surat_msm::sram_hold_census { file } {
  set counts [dict create]
  set f [open $file]
  while { [gets $f line] >= 0 } {
    if { ![regexp {^(\S+)/(\S+)\s+\((fake\S+)\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> inst pin master slack] } {
      continue
    }
    set port other
    foreach {name inputs} $::surat_msm::clock::sram_port_inputs {
      foreach pattern $inputs {
        if { [string match $pattern $pin] } {
          set port $name
          break
        }
      }
      if { $port != "other" } {
        break
      }
    }
    set key "$master $port"
    if { ![dict exists $counts $key] } {
      dict set counts $key [list 0 0.0]
    }
    lassign [dict get $counts $key] n worst
    dict set counts $key [list [expr { $n + 1 }] [expr { min($worst, $slack) }]]
  }
  close $f
  dict for {key v} $counts {
    lassign $v n worst
    msm::log [format "hold before repair at the SRAM inputs: %-28s %5d endpoints, worst %7.1f ps" \
      $key $n $worst]
  }
}

# Clock figures: the top's registers, each tile's clock pin and its
# registers (pin arrival plus the tile's insertion delay from its Liberty
# view, which the timer adds), and the SRAM clock pins.
proc surat_msm::report_clock { when } {
  lassign [msm::clock::spread [surat_msm::clk_register_arrivals]] lo mean hi
  msm::log [format "clock %s: the top's registers on clk %.1f to %.1f ps, mean %.1f ps" \
    $when $lo $hi $mean]
  set tiles {}
  foreach pin [get_pins -quiet u_tile*/clk] {
    set a [msm::clock::arrival_ps $pin]
    if { $a != "" } {
      lappend tiles $a
    }
  }
  lassign [msm::clock::spread $tiles] lo mean hi
  msm::log [format "clock %s: tile clock pins %.1f to %.1f ps, mean %.1f ps" $when $lo $hi $mean]
  set srams {}
  foreach entry $::surat_msm::clock::sram_pins {
    lassign $entry inst pin
    set a [msm::clock::arrival_ps [get_pins "$inst/$pin"]]
    if { $a != "" } {
      lappend srams $a
    }
  }
  lassign [msm::clock::spread $srams] lo mean hi
  msm::log [format "clock %s: SRAM clock pins %.1f to %.1f ps, mean %.1f ps" $when $lo $hi $mean]
}
