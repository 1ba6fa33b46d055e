Top AXI clock balance, MBIST compare stage and channel keep-outs
================================================================

Run top-r14 starts from the setup misses that sign-off read on the base database of
top-r13 (-1.063 ns, 22 endpoints). They fell into three groups:

* the MBIST compare of the descriptor tables, ``u_mbist.expect_q2`` to
  ``u_mbist.table_fail[0]`` at -1.063 ns, one expect register driving 96 compare bits on
  a buf_4 with 509 fF and a nand3_1 with 135 fF (1.85 ns) in one cycle;
* paths from ``axil_clk`` registers into the lane logic, ``u_regs.video_en`` to
  ``u_tracker.space_ok`` at -0.984 ns and ``u_regs.replay_timeout[11]`` to the replay
  queue at -0.477 ns and less;
* lane paths that the flow read as met at global route and lost in detailed routing
  (``u_sched.replay_left`` to ``replay_active`` at -0.770 ns, ``credits`` at -0.436 ns).

The first group is now cut in the RTL. Each table has its own read and expect registers
and a mismatch register ahead of its sticky flag. The third group is left to the ECO.

AXI registers late on the lane registers
----------------------------------------

The second group came from the tree. The AXI registers were clocked 1.5 ns after the lane
registers at the slow corner::

    u_regs.video_en$_DFFE_PN1P_/CLK   4.263   (launch, axil_clk)
    u_tracker.space_ok$_DFF_PN1_/CLK  2.580   (capture, lane_clk, one period later)

The tree builder had put nine delay buffers inside the AXI branch (``delaybuf_1_axil_clk``
to ``delaybuf_9_axil_clk``, 1.0 ns) and a chain ahead of the divider gate that
``post_cts.tcl`` removed only up to its first shared net. ``post_cts.tcl`` now removes the
delay buffers inside the branch too, and feeds the gate from the ungated lane tree at the
point that puts the mean AXI register arrival on the lane registers' mean, through buffers
300 um apart. The estimate is corrected by measurement::

    [INFO FLW-0965] lane registers at 2.993 ns, AXI registers at 3.236 ns, gate clock at 2.315 ns
    [INFO FLW-0966] AXI clock gate fed from delaybuf_72_lane_clk through 2 buffers, AXI registers at 2.958 ns
    [INFO FLW-0968] lane registers at 3.001 ns, AXI registers at 3.211 ns after the tree steps

Two faults were met on the way. The first version picked the tap with the best arrival
anywhere on the die, a gated lane net (``clknet_leaf_1__4398_``), which would have gated the
AXI clock with an unrelated enable. The tap is now traced back to the ``lane_clk`` port
through buffers only. The second picked an ungated tap 2 mm away and drove it without
buffers, hence the chain of feed buffers.

Far clock pins on trunks and the channels under the macros
----------------------------------------------------------

Sign-off of top-r13 read 273 ps of clock pin slew at the typical corner on registers hung
on trunk nets 1 mm from their buf_16 driver. The relay step of ``post_cts.tcl`` now also
acts on register and clock gate pins of trunk nets. Its first version put relays in the
channel between pairs 0 and 1, and global routing then read absurd clock delays there::

    clock_relay_253820/X (sg13g2_buf_16)   0.006 pF   4.023 ns
    _8868_/GCLK (sg13g2_slgcp_1)           0.936 pF   0.468 ns
    clkbuf_0__4391_/X (sg13g2_buf_16)      0.049 pF   5.614 ns

with -12.8 ns of setup (``u_regs.s_axil_rdata``) and -10 ns of hold at the start of repair.
The descriptor macro over that channel covers its top, so a net from a cell in the channel
to the strip can only leave through the channel's south end or on TopMetal2. The MBIST
change had moved eight tracker registers into that channel (none in top-r13). Keeping trunk
relays out of the channels was not enough (-5.8 ns at the start of repair), since the tree's
own nets to those registers took the same detours. ``keepouts.tcl`` now blocks the two
channels whose tops the descriptor macros cover. The middle channel, which carries the host
message path, stays open.

.. list-table::
   :header-rows: 1

   * - Global route of the top
     - Setup at the start of repair (with 0.3 ns margin)
     - Setup after repair
     - Hold after repair
   * - top-r13
     - -0.958 ns
     - +0.04 ns
     - met
   * - top-r14, AXI tap 2 mm away, trunk relays in channels
     - -12.77 ns
     - -11.46 ns (margin included)
     - -6.33 ns
   * - top-r14, feed buffers, trunk relays kept out of channels
     - -5.77 ns
     - not finished
     - not finished
   * - top-r14, channels under the macros blocked
     - -0.614 ns
     - -0.27 ns (6 endpoints)
     - met

Each try was judged at global route, about 12 minutes from placement on 8 threads.

Sign-off of the base database
-----------------------------

The flow of top-r14 reached GDS with setup -0.55 ns in its final report (top-r13: -0.65 ns).
Sign-off of the database before the ECO (``-D variant=base``):

.. list-table::
   :header-rows: 1

   * - Check
     - top-r13, before its ECO
     - top-r14, before its ECO
   * - setup, slow corner
     - -1.063 ns, 22 endpoints
     - -0.502 ns, 39 endpoints (``u_tracker.oldest_seq`` to the window compare and the
       replay timer, ``u_mbist.table_miss[1]`` at -0.23 ns)
   * - hold
     - -0.107 ns at the slow corner (descriptor A_DIN)
     - -0.105 ns at the slow corner on 24 descriptor A_DIN pins, -0.017 ns (typical) and
       -0.011 ns (fast) on 3 endpoints each
   * - slew and capacitance
     - 18 and 6 pins
     - 4 and 2 pins (worst 2.547 ns against 2.507 ns, 672 fF against 600 fF)
   * - clocks (typical-corner clock pin slew, port skew)
     - 5 pins at up to 273 ps
     - pass, 33 of 33
   * - routing, LVS, DRC, IR, power, gatesim
     - pass
     - pass

No axil_clk to lane_clk path is among the misses any more. The remaining setup misses sit
inside the tracker and are left to the ECO, as are hold and the electrical pins.

ECO
---

The first ECO round sized 76 cells, inserted 33 hold cells and a relay for one register
pin at 158 ps at the typical corner, and routed 239 nets again. Its detailed routing took
three passes (two antenna repairs). Sign-off of the result passed every check but setup::

    setup/func/slow_1p08V_125C: -0.381 ns, u_tracker.oldest_seq[2]$_DFFE_PN0P_/Q to
    u_tracker.msg_in_window$_DFFE_PN0P_/D; 3 of 5115 endpoints miss

The worst path carried ten rebuffer buf_1 cells in series (``rebuffer3814`` to
``rebuffer3823``, 1.1 ns), and a chain of nine more sat beside it. Both were made by the
setup repair after the tree (they first appear in the tree's database), and the ECO's
sizing cannot remove a buffer. A second ECO round now takes out chains of three or more
rebuffer cells before the global router's incremental mode begins, since the router stops
on a removed buffer in that mode (GRT-0703 in the first try), and marks the nets that
drove them for routing. It then sizes and repairs hold as the first round does. The second
round routed 53 nets again.

Sign-off of the second round:

.. list-table::
   :header-rows: 1

   * - Check
     - before the ECO
     - after round 1
     - after round 2
   * - setup, slow corner
     - -0.502 ns, 39 endpoints
     - -0.381 ns, 3 endpoints
     - +0.035 ns
   * - hold, every corner
     - -0.105 ns (slow corner, A_DIN)
     - +0.047 ns
     - +0.051 ns (fast corner)
   * - slew and capacitance
     - 6 pins
     - met
     - met
   * - verdict
     - FAIL
     - FAIL (setup, and pending rows that no longer fail)
     - SIGNOFF PASS, 30 checks

Flat timing (``make flat-timing``) with the four partitions as netlists reads more than
the top's sign-off on paths inside the top: -0.576 ns after round 1 and -0.097 ns after
round 2 at the slow corner, on u_regs.replay_timeout[0] to u_tracker.timer[7], against
+0.03 ns in sign-off. Input hold of the io_msg_data ports reads -0.0001 ns at the fast
corner there. Neither difference has been traced. The scan shift through all 25 chains,
the MBIST simulation with its three stuck-bit cases, the four-state simulation and the
physical checks pass on the final netlists.
