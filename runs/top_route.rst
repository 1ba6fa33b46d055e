Top to GDS
==========

These runs took ``hstx_top`` through the clock tree, routing, fill and the merged GDS
for the first time (``make top-final``), on the views of the routed partition. The top
runs on 4 threads beside the partition's runs.

Run top-r4 (views of the placed partition, failed)
--------------------------------------------------

The first clock tree was built on partition views written from the placed database,
whose clock net had no tree yet. Their clock-tree paths were several ns long, and the
tree builder balanced the top's registers against them::

    0.01    6.52 ^ u_regs.drop_count[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   ...
    0.04   10.27 ^ u_regs.drop_seen[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)

Hold repair then ran out of buffers (RSZ-0060). The top's tree is now built only on the
views of the routed partition (max_clock_tree_path 1.58 ns at the slow corner). The same
run's global route, on a partition LEF written from the placed database, overflowed
around the west descriptor macro.

Run top-r5 (placement density)
------------------------------

With a placement density of 0.60, the placer packed the middle of the strip and the
band above the west descriptor macro, through which the pass-through bus and the nets to
pair 0 pass. Global routing overflowed there (1,064 edges at its tenth round). The strip
holds about 210,000 um2 of cells on 666,000 um2 beside the macros, so the density was
set to 0.42. Global routing then came down to 4 overflowing edges in 30 rounds.

The tree builder put 32 delay buffers ahead of the AXI divider gate. Read with one
corner loaded, as sign-off does, the AXI registers were clocked 1.45 ns after the lane
registers at the fast corner::

    Startpoint: u_tracker.stale_drops[7]$_DFFE_PN0P_ (lane_clk)
    Endpoint: u_regs.s_axil_rdata[7]$_DFFE_PN0P_ (axil_clk)
       1.29    1.29   clock network delay (propagated)
       2.74    2.74   clock network delay (propagated)
                     -0.74   slack (VIOLATED)

With both corners loaded the flow read the same path at -3.45 ns and could not repair
it. ``flow/hstx_top/post_cts.tcl`` now removes the chain before the budgets are read
again. With the chain out the worst AXI hold path read +0.02 ns at the fast corner
before repair.

Run top-r6 (to GDS)
-------------------

Placement density 0.42, the delay chain removed, 50 rounds of global routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r6
   * - Spare groups, edge diodes, decap
     - 127 groups, 1,434 diodes, 1,564 decap cells (6.0% of 311,157 um2)
   * - Setup / hold after the tree and repair, both corners in one session (ns)
     - -1.845 / +0.050 (1,424 hold buffers)
   * - Global route overflow
     - 0 (50 rounds)
   * - Setup / hold after global route repair, both corners (ns)
     - -1.733 (s_axil_rdata[30]) / -0.840 (u_tracker.timer[1] scan input)
   * - Detailed route violations by iteration
     - 21,392, 7,513, 7,594, 1,651, 816, 588, 317, 268, 254, 49, 29, 11, 5, 3, 2,
       then 2 to the 20th iteration, where the run was stopped
   * - Final report, flow (ns)
     - WNS -10.89, TNS -302.41

Most of the detailed router's early violations lay in the band above the west
descriptor macro and at the west edge, where the pass-through bus, the AXI and test
pins and the nets to pair 0 meet.

The first attempt of this route reached no violation after about 17 iterations, found
93 antenna violations, and its antenna repair started the router's passes again (7,463
violations, then 1,291, 1,084, 213, 102, 86), after which the router spent over 40 minutes
on one iteration. That attempt was stopped, and the route was run again from the same
global route with DETAILED_ROUTE_END_ITERATION 20 and SKIP_ANTENNA_REPAIR_POST_DRT 1, on
8 threads, so that the top could reach GDS and sign-off in this pass. It ended with two
shorts, and its 93 antenna nets are left as they were.

The final report of the flow (WNS -10.89 ns) and sign-off (-12.43 ns) agree that the
nets from the strip into the partitions and the reset fan-out from u_mbist.func_hold are
far longer than their estimates at global route, where repair read -1.73 ns. Detailed
routing in the band above the west descriptor macro detours them, and nothing repairs
them after routing.

Run top-r7 (new RTL, chains linked by placement)
------------------------------------------------

The top's RTL with the host message pipeline, the functional reset registers and the
per-beat room rule, with its scan chains linked by placement (``top_scan_order.rst``),
global routing without -allow_congestion, and 6 threads. Its flow ran on the views of
the placed partition of lane_pair-r10 (a copy in ``build/pair_views_r10``), because the
partition's ECO was still running, and its GDS merge took the partition of
lane_pair-r13.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r6
     - top-r7
   * - Global route
     - no overflow after 31 rounds, -allow_congestion
     - no overflow after 14 rounds
   * - Setup after global-route repair, both corners (ns)
     - -1.733
     - -0.182 (u_tracker.timer[9])
   * - Detailed route
     - stopped at the 20th iteration
     - no violation after 13 iterations, then two rounds of antenna repair (215 and
       21 diodes), each routed again to no violation, 123 minutes in all
   * - Final report, flow (ns)
     - WNS -10.89, TNS -302.41
     - WNS -1.76, TNS -52.11
   * - Longest routed nets
     - 7.3 mm (fb_out, pair_live_data)
     - 3.9 mm (scan_in_4), the longest functional net 3.4 mm

Hold repair after the tree read -1.59 ns into ``u_regs.s_axil_rdata[1]`` with both
corners loaded, and +0.25 ns with the fast corner alone: the divided AXI clock takes the
slow corner's latency up to its divider at the fast corner too. The flow inserted 2,905
hold buffers in all, part of them on such paths.

The ECO stage was started on this database and stopped. Its extraction read setup
-2.15 ns (``pair_live_data[52]``, ``u_tracker.timer[16]``) and the AXI read data at
-1.89 ns; repair reached -1.72 ns with 349 cells sized, 721 nets were routed again,
and the detailed router stood at 57 violations at its 9th iteration after 20 minutes,
with each iteration taking over 6 minutes. So that the top could be judged in this
pass, sign-off ran on the base database (``signoff run signoff/hstx_top.toml -D
variant=base``), and the committed flow's ECO result for the top is not yet known.
