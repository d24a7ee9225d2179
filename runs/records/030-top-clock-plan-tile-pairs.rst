=====================================================================================
030: The top built with the tile's early and late views and a clock plan for its hold
=====================================================================================

:Runs: three builds of the top from the tile of a3fd6be (built in this session, the same figures
       as record 025's): the baseline (a clean clone of a3fd6be, ``make final FLOW_CPUS=0-7``, 8
       threads), build A (the views of commit 865d585 and the clock plan of 34737c7 before its
       port groups, 7 threads on processors 8 to 14, from the floorplan) and build B (a clone at
       the flow of commit 21bc834, from the clock tree, the tree stage at 4 threads on processors
       11 to 14, then 8 threads on 0 to 7). Logs under ``/var/cache/surat-msm`` (``final.log``,
       ``exp.log``, ``runB.log``; not committed); the tree stage's census lines are from
       ``4_1_cts.log`` of each build. Ports of the register files before and after the tree:
       ``make surat_msm-sram-ports`` (``flow/surat_msm/sram_ports.tcl``) on the baseline's
       ``4_0_tree.odb``
:Commit: 4c0a87b (the excerpts of build B, ``runs/build-b/``)
:Flow: 865d585 (views), 34737c7 (clock plan), ca6f4f8 to 21bc834 (ECO, record 029)
:Date: 2026-12-24, 02:03 to 05:40 UTC

What was run
============

The top built and repaired with the tile's early and late views (read with ``read_liberty -min``
and ``-max`` from the clock tree on, the late slow view at placement) in place of
``write_timing_model``'s single views, without the ECO's 0.88 tile derate, with 25 ps of setup
margin in the tree stage's repair and the ECO, and a clock plan made from the hold misses before
the repair: the register files' write and read clock pins as separate groups with their own
leads, clocked at their target from the tree (until now five of nine groups came 8 to 63 ps
late), far branches of the tree builder's tree buffered, and the registers that take input ports
clocked 30 ps before the common target.

Tool lines
==========

The baseline (a3fd6be), tree stage::

   MSM: SRAM clock group u_bank3: buffer msm_clk_u_bank3 on clknet_2_2_0_clk_regs, 29.6 um from the nearest leaf, arrival 527.3 ps (target 480.8)
   MSM: SRAM clock group u_bank7: buffer msm_clk_u_bank7 on clknet_2_2_0_clk_regs, 45.6 um from the nearest leaf, arrival 544.0 ps (target 480.8)
   MSM: hold before repair: u_ingress                                  133 endpoints, worst   -79.4 ps, sum   -7131.6 ps
   MSM: hold before repair: u_bank3 (fakeregfile_64x64)                104 endpoints, worst   -59.8 ps, sum   -3070.1 ps
   MSM: hold before repair: u_bank7 (fakeregfile_64x64)                 85 endpoints, worst   -52.1 ps, sum   -2802.1 ps
   [INFO RSZ-0032] Inserted 3420 hold buffers.

Build A (register-file groups, far branches), tree stage::

   MSM: far branches (over 50 um): 56 buffered
   MSM: hold before repair: u_ingress                                  107 endpoints, worst   -63.8 ps, sum   -5116.1 ps
   MSM: hold before repair at the SRAM inputs: fakeregfile_64x64 wclk           4 endpoints, worst    -1.4 ps

Build B (and the port capture groups), tree stage::

   MSM: port capture registers: 265 in 27 groups
   MSM: SRAM clock group u_bank3_wclk: fed from clk_regs (driver 212.3 um away), 1 delay buffers, arrival 425.2 ps (target 429.0, lead 70.0 ps)
   MSM: hold before repair: u_ingress                                   97 endpoints, worst   -29.6 ps, sum   -2039.2 ps
   MSM: hold before repair at the SRAM inputs: fakeregfile_64x64 rclk           1 endpoints, worst    -2.6 ps
   [INFO RSZ-0032] Inserted 1579 hold buffers.
   worst slack max 25.46
   worst slack min 9.26

Build B, ECO (``runs/surat_msm/eco.txt`` of that build, first run; record 029)::

   round 1, before (extracted): slow setup 18.4 hold -31.2, fast setup 209.4 hold -25.9 ps; hold misses 134; slew misses 29, capacitance misses 0
   cells new 2637, resized or moved 86, removed 1; nets with a new, resized or moved cell 5189
   after the ECO (extracted): slow setup 25.4 hold -1.7, fast setup 211.5 hold -12.7 ps; hold misses 2; slew misses 0, capacitance misses 0
   hold lost between the repair's view and the extracted result: slow 32.5, fast 32.7 ps

Build B, final stage (``runs/surat_msm/final.txt`` of that build)::

   cells 24007 (flops 2973), cell area 3172.7 um2; LVT 22992, RVT 0, SLVT 1015 (4.2%); taps 13585; macros 25 (66750.3 um2)
   setup: worst slack 25.4 ps, total negative slack 0.0 ps; hold: worst slack -12.4 ps (flow SDC: scan_en free, its own paths over one shift period)
   clock arrival at flip-flop clock pins of clk (slow corner, late): 451.7 to 529.6 ps (spread 78.0 ps), 2840 flip-flops

The two hold misses after B's ECO, at FF (a session on its ``6_final.odb`` and ``6_final.spef``)::

   u_ingress.in_data[38]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  322.50  309.82  -12.68 (VIOLATED)
   u_gridport.gl_wdata[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  328.93  323.29   -5.64 (VIOLATED)

The first from ``scan_in[16]`` through the ECO's ``hold9672``.

Diagnosis
=========

Before the repair the baseline's hold misses came first from the register files (453 endpoints,
sum -9,115 ps) and the ingress (133, -7,132 ps). Five of the nine SRAM groups had been hung where
the 30 um rule let them, 8 to 63 ps after their target; the banks with the latest groups had the
most misses. The write port's inputs come from the bank's own registers with 160 to 330 ps of
setup slack at the tree (``sram_ports`` on the baseline's tree), so the write clock can lead by
70 ps; the read port's setup comes down to 8.6 ps at ``u_bank6`` (the reset synchronizer's
fanout), so it keeps 30 ps. With the groups at their targets the register files' misses fell to
one endpoint.

The ingress's capture registers sat on a leaf that the tree builder hung 127 um from its driver;
at the fast corner the leaf came 118 ps after it, a wire-dominated delay. The far branches'
buffers took 26 ps (SS) and 33 ps (FF) off the ingress's worst miss. What remains at an input
port is the port budget's frame: the reference is the registers' mean arrival, early at FF, the
capture clock late, and the 5% derates on about 330 ps of insertion put 33 ps between them; the
port's minimum delay is 0. 30 ps of lead for the port capture registers took the ingress from
-63.8 to -29.6 ps.

The tree stage's repair inserted 1,579 hold buffers against 3,420 in the baseline (4,455 in the
build of b383095). The ECO added 2,637 cells, about as many as before (2,671): before it, hold
read -25.9 ps at FF and -31.2 ps at SS on extracted wires with 134 misses, and its 20 ps margin
applies to every endpoint. B's top has 4,621 hold buffers (6,518 in the baseline) and 24,007 cells
of its own (25,858); setup +25.4 ps at SS (12.9). The ECO's repairs on the placement's estimate of
the nets they change lost 32.7 ps of hold at two input-port paths between their view and the
extracted result, which the ECO of record 025, on the global router's estimate, lost 10 to 13 ps
of.

Fix
===

Commits 865d585, 34737c7 (Surat-MSM implementation notes, sections Flow and Top, clock). For the
ECO's loss: a second hold repair on the legalised placement before the route (commit after
21bc834), run as build B's ECO again (below).

Figures
=======

==========================================  =============  ==========  ==========
figure                                      baseline       build A     build B
==========================================  =============  ==========  ==========
register-file hold misses before repair     453            4           1
ingress hold misses before repair (worst)   133 (-79.4)    107 (-63.8) 97 (-29.6)
hold buffers of the tree stage's repair     3,420          (lost)      1,579
ECO new cells                               2,671          2,474       2,637
hold buffers, final                         6,518          -           4,621 (4,683)
top cells, final                            25,858         -           24,007 (24,069)
setup, final report (SS)                    +12.9 ps       -           +25.4 ps
hold after the ECO (extracted, FF)          +8.1 ps        -           -12.7 ps
top flip-flop spread (SS)                   66.1 ps        -           78.0 ps
==========================================  =============  ==========  ==========

Build A's ECO did not finish (record 029); its tree stage's repair log was overwritten by a
stopped rerun. In brackets: build B after the ECO's second hold repair (record 031).
