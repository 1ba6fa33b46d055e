Top hold, clock tree and slice select
=====================================

Runs top-r8 to top-r13 took the top to global route on the views of the final partition
(lane_pair-r13), to find why top-r7 missed setup by 2.15 ns on the slice registers with
2,905 hold cells in the netlist. Each run took about 12 minutes to global route on 8
threads, so every change was judged there.

Phantom hold on the AXI clocks
------------------------------

In top-r7 the worst setup path into ``pair_live_data[52]`` carried six hold cells, about
5 ns at the slow corner. We read the hold slack of every hold cell's path at sign-off,
one corner loaded:

.. list-table::
   :header-rows: 1

   * - Hold cells of top-r7 (2,905)
     - Setup met
     - Setup missed
   * - hold slack at most 0.5 ns (fast corner)
     - 1,299
     - 6
   * - hold slack over 0.5 ns (fast corner)
     - 1,485
     - 115

The flow loads the slow and fast corners together, and then the divided AXI clock and
its forwarded copy take the slow corner's latency up to the divider at the fast corner
too. In top-r8, with only ``axil_clk`` left out of the flow's hold repair, the AXI read
data outputs still read -1.72 ns at the tree::

    both corners loaded   s_axil_rdata[23] (output)   1.62 required  3.33 actual  -0.30
    fast corner alone     s_axil_rdata[23] (output)   3.63 required  3.33 actual   1.71

(after repair had added delay cells for the first figure). The flow's constraints now
leave hold towards ``axil_clk`` and ``s_axil_aclk`` to a session of its own with the
fast corner alone (``hold_fast.tcl``), which repairs every path that starts or ends on
those clocks. That session found real misses: -0.98 ns in top-r9 and -0.69 ns in
top-r13, repaired to +0.15 ns.

Clock tree clean-up
-------------------

Sign-off's clocks and electrical checks of top-r7 failed on three things in the tree,
and each now has a step after the tree (``post_cts.tcl``):

* The AXI divider gate (sg13g2_slgcp_1, the only size the kit has) drove its branch
  directly, 190 ps on the clock pins at the typical corner. A buf_16 beside it now drives the net.
* The balancing chain of the AXI branch ended on one buffer with 20 loads. Clock nets
  over 8 loads are split by position.
* A gated branch of the framer ended on a buffer 1.2 mm from some of its registers
  (312 ps at the typical corner). Register pins more than 250 um from their driver get a
  buffer among them.

The first version of the last step also acted on trunk nets. In top-r8 it put 118
buffers in the tree, some over partitions, and legalization moved them far away. The
global-route estimate then read 0.93 ns and 3.60 ns through two of them at the fast
corner, and hold repair saw -3.69 ns. It now acts only on nets that drive registers and
clock gates alone (12 to 15 buffers). After the tree of top-r13 the worst clock pin
slew is 33 ps at the typical corner (placement estimate).

Port registers whose clock arrives more than 0.3 ns ahead of their clock's mean get one
more buffer stage a round, for up to four rounds, since top-r7 had the host message
registers 0.52 ns early. In top-r13 that took 22 buffers, and the earliest of the 577
lane port registers arrives 0.37 ns before the mean (placement estimate, slow corner).

Slice select
------------

With the phantom hold cells gone, the slot fan-out was still the worst path (top-r9,
placement estimate at the slow corner)::

    u_sched.slot_payload$_DFF_PN0_/Q   3.25
    fanout2945/X (sg13g2_buf_1)        5.66
    fanout2824/X (sg13g2_buf_2)        7.08
    _7944_/X (sg13g2_buf_2)            8.50
    pair_live_data[44]$_SDFF_PN0_/D   11.24   slack -1.55

One register in the centre selected all 256 slice bits, and the skid buffer's single
read pointer did the same. Each slice now has its own copy of both, kept apart in
synthesis. The first version reset the slice's take flag from the slice's own reset
register, whose net then ran from the slice to the centre. Its hold repair chained 12
delay cells, one driving 0.87 pF, and global route read -3.3 ns setup and -3.5 ns hold
(top-r10 and top-r11, with and without the port register step). Reset from the
functional reset, as the skid buffer is, the copies gave top-r13.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup at global route (ns)
     - Hold at global route (ns)
   * - top-r7
     - views of lane_pair-r10, two-corner hold repair
     - -0.18
     - -1.69
   * - top-r8
     - AXI clock out of the flow's hold repair, relays on every clock net
     - -2.83
     - -3.51
   * - top-r9
     - forwarded clock out too, one-corner hold session, relays on leaves only
     - -0.49
     - -0.23
   * - top-r10
     - per-slice take flag on the slice reset, port step at 0.25 ns for six rounds
     - -3.43
     - -3.52 (stopped during repair)
   * - top-r11
     - per-slice take flag on the slice reset, port step as in top-r9
     - -3.27
     - -2.99
   * - top-r12
     - top-r9 again
     - -0.68
     - +0.09
   * - top-r13
     - per-slice take flag on the functional reset
     - +0.06
     - +0.14

The figures are the flow's own, after its repair at global route with both corners
loaded, with the setup margin of 0.3 ns set since top-r9. top-r12 differs from top-r9
although its inputs were the same, so a difference of a few tenths at global route is
within the flow's run-to-run spread here. top-r13 went on to detailed routing.

Shift constraints
-----------------

Sign-off's shift mode held every port to the lane registers' mean clock arrival, about
2.2 ns after the pass-through registers', and the pass-through chain's end failed output
hold by 1.51 ns in top-r7. The shift constraints now give the pass-through ports,
scan_en and the chain ends a budget from the pass-through registers as well, with the
two clock families apart as in operation. On the top-r7 database with sign-off's
extraction at the slow corner, ``scan_out_1`` then reads +0.65 ns of hold.

TopVia2
-------

The TopVia2 arrays of the floorplan database were written out and read with the kit's
layer map. In top-r7 3,628 cut pairs stood closer than 1.06 um and 970 cuts had merged
with a neighbour, the same counts as sign-off's TV2.b and TV2.a. The floorplan of top-r9
(rails merged per net and column) has 429,496 cuts, each 0.9 um square, and none closer
than 1.06 um. The kit's deck judges the final GDS in sign-off.

Run top-r13 to GDS
------------------

top-r13 routed in 83 minutes on 8 threads: the first detailed route ended without
violations after 17 iterations, and two rounds of antenna repair (185 and 2 diodes) were
routed again. The flow's final report read -0.65 ns (top-r7: -1.76 ns). Sign-off on the
database before the ECO (``-D variant=base``):

.. list-table::
   :header-rows: 1

   * - Check
     - top-r7, base
     - top-r13, base
     - top-r13, after the ECO
   * - setup, slow corner (ns)
     - -2.147, 145 endpoints
     - -1.063, 22 endpoints (MBIST compare to u_mbist.table_fail)
     - -0.544, 1 endpoint (u_regs.video_en to u_tracker.space_ok)
   * - hold (ns)
     - -0.056 fast, -0.040 slow
     - -0.107 slow (descriptor A_DIN), -0.020 fast
     - -0.509 fast, 12 scan inputs of slice 3
   * - slew, capacitance
     - 41 and 7 pins
     - 18 and 6 pins
     - 5 and 0 pins
   * - clock pin slew, typical corner
     - 312 ps, 8 pins
     - 273 ps, 5 pins
     - pass
   * - port skew
     - 0.520 ns
     - pass
     - pass
   * - macros, lvs, drc
     - fail (views of lane_pair-r10, TopVia2)
     - pass
     - macros and drc pass, lvs finds one open net
   * - routing, parasitics
     - pass
     - pass
     - one open net

The five clock pins over 150 ps at the typical corner were registers that the tree had
left on trunk nets up to 1 mm from their buf_16 drivers, which the post-tree step did not
touch because it acts on leaf nets alone. The gatesim failure of the base run (seed 3 of
the random power-up states) was the partition's lockstep check reading its reset
register before the first reset edge. The bench now drops its resets at 1 ns, and gatesim
passed 24 of 24 on the same database.

ECO on top-r13
--------------

The first ECO, with repair_design and two rounds, made the top worse: its first round
read -3.62 ns after rerouting, on a new fanout buffer (a buf_1) driving 1.28 pF::

    max_cap3284/X (sg13g2_buf_8)      5.13
    fanout6538/X (sg13g2_buf_1)       9.59   cap 1.28 pF, slew 8.04 ns
    pair_bist[10]$_DFF_PN0_/D        11.78   slack -3.46

It was stopped in its second round. The top's ECO now sizes cells instead of buffering
and runs once (``ECO_SIZING_ONLY``). That run relayed the five clock pins, sized 87
cells for setup, inserted 20 hold cells and routed 259 nets again. Sign-off then found
three faults of the ECO itself:

* The relay nets were made before the global router's incremental mode began, so one
  got no guide and stayed open (net6530, u_tracker.mem_desc[4]/CLK).
* A relay's input joins a clock trunk net, whose wires are destroyed and routed again.
  The trunk wire3812 came back at 597 fF and clocked slice 3's registers 0.5 ns later,
  the hold misses in the table.
* The electrical step chose the last output of a multi-output driver (a partition)
  rather than the violating one, and repeated passes read the same stale parasitics and
  stacked buffers. The scan_mode net, routed again after its new diodes, reached 6.7 ns
  of slew behind its buf_4.

The first and third are fixed in ``eco.tcl`` since (the incremental mode starts before
any change, the violating net is kept, one pass). That version was started once on the
same base database and stopped in detailed routing, at 17 violations after 35 minutes,
so it has not been judged. The second needs the tree itself to leave no register on a
trunk net.
