RTL mend build
==============

The RTL changes of commits 5fc5aa5, 0377187 and 3dbf8bc (every REPLAY_OLDEST write acts
once, the replay timer holds while REPLAY_TIMEOUT is 0, and registers that the other clock
reads take lane_rst_n and s_axil_aresetn at a clock edge) touch only the top's own units,
so the partition's inputs are those of release 1.0.1. We ran ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` at commit 3dbf8bc in the working build folder,
with an empty HOME. The partition's flow had already run there to its views at the same
inputs, and make signoff ran its ECO, views and fill again. It made lane_pair-r22 and
top-r26.

=============================================  =====  =====
Step                                           Start  End
=============================================  =====  =====
partition ECO, views at three corners, fill    05:42  05:59
partition sign-off with --record, 6 threads    05:59  06:18
top, synthesis to global route                 05:59  06:05
top, route stage with its antenna loop         06:05  09:24
top final report, ECO rounds, fill            09:24  09:46
top sign-off with --record, 8 threads          09:46  10:20
own checks                                     10:20  10:27
=============================================  =====  =====

The top's route stage took 3 h 19 min. Its antenna loop ran detailed routing five times
(103, 31, 8, 2 and 0 antenna violations after each), and most of the time went to the
single-worker iterations at the descriptor macros' pin edges.

Results
-------

- Partition lane_pair-r22: SIGNOFF PASS with 28 checks and the figures of lane_pair-r21
  (setup +0.167 ns, hold +0.049 ns).
- Top top-r26: SIGNOFF FAIL. 28 checks pass, goals is open on its pending row (video
  acceptance on lines under 60 beats) and clocks fails on port skew, which now also
  stands in signoff/pending::

    FAIL  clocks       31 of 33 items passed, 285 s
      fail port_skew/func/slow_1p08V_125C/lane_clk: 0.53696 ns (at most 0.5),
        u_framer.state[1]$_DFF_PN0_/CLK at 2.297, mean 2.834; 1 of 578 port registers over
    FAIL  clocks ... port_skew/mbist/slow_1p08V_125C/lane_clk: the same register

- Own checks on the same build, all passed: reset reach with its bad case, the
  four-state simulation, scan shift through all 25 chains and MBIST with slow-corner SDF
  and its three stuck cases, flat timing in every mode, and the physical checks of both
  levels.

=====================================  ==================  ==================
Figure (sign-off unless named)         top-r25 (1.0.1)     top-r26
=====================================  ==================  ==================
setup, slow corner                     +0.064 ns           +0.051 ns
hold, fast / typical / slow            +0.090 / +0.104 /   +0.086 / +0.140 /
                                       +0.159 ns           +0.230 ns
port skew lane_clk, slow               0.439 ns            0.537 ns (fails)
clock pin slew, typical                98 ps               107 ps
power, workload peak                   162.5 mW            170.3 mW
clock power                            11.4 mW             14.3 mW
static IR drop VDD / VSS               0.33 / 0.30 %       0.47 / 0.45 %
cell area                              315,495 um2         327,557 um2
flat setup / slow hold / fast hold     +0.0639 / +0.1592   +0.0506 / +0.0889
                                       / +0.0428 ns        / +0.0420 ns
=====================================  ==================  ==================

The worst setup path of top-r26 runs from u_regs.replay_timeout[0] to
u_regs.timer_taken, the timer's compare against REPLAY_TIMEOUT. The power window of the
workload run moved, since the run now measures the short lines before its peak phase.

Not done
--------

- The port skew miss was not repaired. u_framer.state[1] is clocked 0.54 ns before the
  mean of the lane_clk port registers at the slow corner, and why the tree stage left it
  early in this layout was not traced.
- make release, make handoff, make manifest and make gatesim-seeds were not run on this
  build, nor a second clean build. The stricter antenna reading was not run.

Port skew ECO (top-r27)
-----------------------

Sign-off counts the last register of each scan chain as a port register, since its Q
drives scan_out in the functional mode. The tree stage's balancing (post_cts.tcl) traces
four cells from each port and leaves the scan ports out, so it never saw
u_framer.state[1], the last register of chain 4, which sits on an early leaf of the
register tree. Commit 225a0d3 gives the top's ECO a step of its own: every register
reached from a port through logic alone is counted, with the scan inputs, scan enable,
test mode and resets left out, and a register more than 0.4 ns (ECO_PORT_EARLY_NS)
ahead of its clock's mean slow-corner arrival gets a buffer stage on its clock pin, for
up to three stages. The ECO session's arrivals read about 5% above sign-off's
(u_framer.state[1] at 2.412 ns against 2.297 ns in top-r26).

``make signoff SIGNOFF_FLAGS=--record`` at 225a0d3 ran the partition's ECO, views and
fill again and signed it off (lane_pair-r23, SIGNOFF PASS, 28 checks, the figures of
lane_pair-r22). Because it rewrites the partition's views, which the top's Liberty list
names, the top's flow then started again from synthesis. We stopped it in the route
stage and ran the top's ECO, fill, sign-off and own checks by hand
(``make -o top-final -o top-route -o top-cts top-eco``, ``make top-fill``, then the
sign-off command and the own checks of make signoff) on the routed database of top-r26.
The inputs of that route stage are unchanged since 3dbf8bc: the later commits change the
ECO's script and variables, records and documents. The result is top-r27.

=============================================  =====  =====
Step                                           Start  End
=============================================  =====  =====
top ECO, two rounds, final report, fill        14:33  14:51
top sign-off with --record, 8 threads          14:51  15:13
own checks                                     15:13  15:27
=============================================  =====  =====

The ECO found 577 lane_clk port registers (sign-off counts 578). In its first round 16
of them lay more than 0.4 ns ahead of the mean, u_framer.state[1] by 0.624 ns and the
video input, message input and MBIST pin registers by 0.40 to 0.49 ns; they got 10
buffers, three in a row for u_framer.state[1]. The flat hold reading then gave 43 delay
cells in the first round and none in the second, and no third round was needed (flat
fast-corner hold +0.0501 ns against the floor of 0.05).

Sign-off of top-r27 passed every check except clocks, whose only failing item was the
pending row itself ("nothing fails under the pending row"), and goals, open on the
video row. Port skew on lane_clk at the slow corner is now 0.404 ns, set by a late
register (u_tracker.write_ptr[9] at 3.238 ns against the mean of 2.834 ns). The row was
taken out of signoff/pending (commit 964fd4f) and the top's sign-off run again with
--record on the same database (15:33 to 15:55)::

    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF OPEN hstx_top (not signed off): 29 passed; open: goals; not applicable:
      frozen, rebuilt, faults, record

Its figures are those of the first run on top-r27. The worst setup path now runs from
u_tracker.oldest_seq[5] to u_regs.timer_taken (+0.049 ns). Clock pin slew is 107 ps at
the typical corner, port skew on axil_clk and fb_clk 0.233 and 0.018 ns, static IR drop
0.47% (VDD) and 0.45% (VSS), and the top's clock 14.5 mW of the 170.5 mW.

=====================================  ==================  ==================
Figure (sign-off unless named)         top-r26             top-r27
=====================================  ==================  ==================
setup, slow corner                     +0.051 ns           +0.049 ns
hold, fast / typical / slow            +0.086 / +0.140 /   +0.087 / +0.142 /
                                       +0.230 ns           +0.227 ns
port skew lane_clk, slow               0.537 ns (fails)    0.404 ns
power, workload peak                   170.3 mW            170.5 mW
cell area                              327,557 um2         328,045 um2
flat setup / slow hold / fast hold     +0.0506 / +0.0889   +0.0486 / +0.0905
                                       / +0.0420 ns        / +0.0419 ns
=====================================  ==================  ==================

Own checks on top-r27 and lane_pair-r23, all passed: reset reach with its bad case, the
four-state simulation, scan shift through all 25 chains and MBIST with slow-corner SDF
and its stuck cases, flat timing in every mode at both corners, and the physical checks
of both levels (top decap 6.00%, spare distance 127.2 um, channels 39.84 um).

Not done on top-r27: a whole clean ``make signoff`` at 964fd4f, which would route the
top again from synthesis, make release, make handoff, make manifest, make
gatesim-seeds and the stricter antenna reading.
