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
