Top clock tree
==============

The tree builder splits the lane clock at its port. One tree carries the registers
(lane_clk_regs). The other carries everything it treats as a macro: the four partition
clock pins, the 30 clock gates and the two descriptor macros. It balances that second
tree against the registers with chains of delay buffers, one chain for each gate or
macro, because the partitions' pins must arrive early by the partition's own insertion
delay (1.22 to 1.57 ns at the slow corner). In top-r21 the low descriptor macro sat
behind 22 delay stages on a branch that left the registers' tree at the port, so a path
from the tracker's address registers into the macro had no common clock path. A rebuild
of the same sources failed hold on exactly such a path (-0.024 ns at the slow corner,
u_tracker.mem_addr[5] to u_table_low A_ADDR[5]).

Change
------

post_cts.tcl now finds the register tree, every buffered lane clock net with registers
and no partition pin below it. For each descriptor macro it traces the address pins back
to their launch registers, takes the leaf net that clocks most of them, and drives the
macro's A_CLK and A_BIST_CLK from a new buffer beside the macro, hung one level above
that leaf. The macro's old chain and the builder's dummy loads on it are taken out. In
this design both macros take their address from one register bank in the tracker, so
both hang beside the same leaf (clknet_leaf_67_lane_clk_regs).

We also tried feeding every clock gate from the register tree at the point that puts its
registers on the lane registers' mean arrival (trial top-e10). Each gate then needed up
to four feed buffers, which is the same kind of chain, and the figures below got worse,
so the gates keep the builder's chains. They remain the only delay chains on the lane
tree apart from the four shared stages at the register tree's root (delaybuf_88 to 91),
which are common to every top register.

Figures
-------

All read by scripts/tree_report.tcl on the same placement (top-r21's 3_place.odb) after
the tree stage and its repair, with placement parasitics, one corner at a time and 5%
derates. top-e11 is the committed change.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r21's tree
     - top-e10 (gates and macros moved)
     - top-e11 (macros moved)
   * - worst setup, slow (ns)
     - -0.054
     - -0.121
     - -0.054
   * - ten worst setup paths, slow
     - tracker space checks, vid_tvalid, window
     - same, 0.07 ns worse
     - unchanged
   * - read path out of the low / high macro, slow (ns)
     - +0.537 / +1.200
     - not read
     - +1.043 / +1.568
   * - hold into the low / high macro, slow (ns)
     - +0.205 / +0.170
     - +0.151 (high)
     - +0.156 / +0.181
   * - reconvergence credit on those hold paths, slow (ns)
     - 0 / 0
     - not read
     - 0.140 / 0.080
   * - hold into the low / high macro, fast (ns)
     - +0.196 / +0.370
     - not read
     - +0.151 / +0.225
   * - hold buffers added at the tree stage
     - 178
     - 791
     - 194
   * - clock power, slow / fast (mW)
     - 11.7 / 20.3
     - 12.4 / 21.5
     - 11.4 / 19.9
   * - lane register mean arrival, slow (ns)
     - 3.055
     - 3.174
     - 3.068

The hold figures into the macros are after the tree stage's repair to 0.15 ns, so they
show where the repair stopped rather than the margin of the tree itself. The credit is
what matters: with it, the 5% derate no longer applies to the shared latency.

Paths between a gated branch and the register tree still get no credit, since each gate
keeps its own chain from the port. The two worst setup paths (u_tracker.write_ptr to
space_ok and beat_space_ok, -0.054 and -0.019 ns before the later repair) are of that
kind, and so was the -0.121 ns of top-e10, where the feed buffers added latency on the
launch side.

At global route
---------------

Trial top-e12 ran the top's flow at commit 8421ca5 from synthesis, on lane_pair-r19's
views, and reached the same 3_place.odb and 4_1_cts.odb as top-e11. Its global route
ended without overflow. Against top-r21's global route, with global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r21
     - top-e12
   * - worst setup, slow (ns)
     - +0.270
     - +0.260
   * - worst hold, slow / typical / fast (ns)
     - +0.188 / +0.211 / +0.095
     - +0.195 / +0.129 / +0.092
   * - read path out of the low / high macro, slow (ns)
     - +0.436 / +1.229
     - +1.042 / +1.208
   * - hold into the low / high macro, slow (ns)
     - +0.247 / +0.188
     - +0.250 / +0.309
   * - reconvergence credit on the worst hold path into the low macro, slow (ns)
     - 0
     - 0.160
   * - clock power, slow / typical / fast (mW)
     - 12.2 / 15.7 / 20.7
     - 11.9 / 15.3 / 20.3

The worst setup paths are the tracker's window and space checks in both, and the worst
hold at the typical and fast corners is on the tracker's and host queue's own paths,
which the later hold repair covers.

What was not judged here
------------------------

Port skew, clock pin slew and flat timing of the new tree are read only at sign-off,
which top-e12 has not reached. The register tree itself is deep
(12 buffer levels to the leaves, and long leaf nets behind the builder's wire buffers,
up to 0.95 ns on one net), which this change leaves as it is.
