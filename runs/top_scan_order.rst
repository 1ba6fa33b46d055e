Top scan chains linked by placement
===================================

Run top-r6 routed nets of several millimetres between registers that belong side by
side. The longest routed nets of its database, read with odb::

    7312 um  fb_out[138]            pass-through second stage to its pin
    6669 um  pair_live_data[21]     slice register of pair 0 into u_pair0
    5847 um  pair_live_data[7]
    5184 um  stale_drop

Sign-off read up to 13.9 ns of slew and 1,595 fF on such nets, and setup -12.43 ns.
The cause is the scan chain order. ``execute_dft_plan`` links the flops of each clock
domain in the order of their names, before anything is placed (``2_scan_chains.txt``:
``pair_live_data[1]``, ``[10]``, ``[100]`` and so on, so that neighbours in a chain
belong to different partitions' slices). The placer then pulls every pair of linked
flops together, across the strip.

Fix
---

``flow/common/scan.tcl`` writes each chain down after stitching and takes its links
off, where SCAN_ORDER_BY_PLACEMENT is set (the top only). The first global placement
(3_1) runs without them, and ``flow/common/scan_order.tcl`` then links every chain again
in nearest-neighbour order from its westmost flop. The chains keep their members,
heads, tails and lengths, so the scan shift simulation reads the same chain report.
The new order is written to ``3_scan_order.txt`` among the reports.

Global routing was judged in four runs to global route, each on the partition views of
run lane_pair-r10 and 4 threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Chains
     - Layer adjustments
     - Global route
   * - top-r6
     - by name
     - platform's (0.05)
     - no overflow after 31 rounds, 2,397,816 um
   * - top-e2
     - by placement
     - 0.65 Metal2, 0.5 Metal3, 0.15 above
     - overflow after 50 rounds, stopped
   * - top-e3
     - by placement
     - 0.3 Metal2 and Metal3, 0.15 above
     - overflow after 48 rounds, stopped
   * - top-e4
     - by placement
     - platform's (0.05)
     - no overflow after 16 rounds, 2,288,448 um

The scan links themselves fell from 637 mm to 48 mm (top-e4, FLW-0963). The layer
adjustments that shorten detailed routing on flat blocks leave too few tracks in the
strip, whose cells have 240 um of height for every wire that runs along it, so the top
keeps the platform's. Global routing no longer gets -allow_congestion, and an overflow
stops the flow.

What top-e4 still showed after global-route repair, with both corners in one session:
setup -0.62 ns into ``u_regs.s_axil_bresp[1]`` and the AXI read data, and -0.75 ns
into the slice registers ``pair_live_data``. Both are left to the ECO stage on the
routed database, and neither was judged with extracted parasitics in these runs.
