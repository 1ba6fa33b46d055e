Top setup from the divided AXI clock
====================================

Run top-r28 failed sign-off setup at the slow corner on one path, in func and mbist::

    fail setup/func/slow_1p08V_125C: -0.11916 ns (at least 0), u_regs.replay_timeout[0]$_DFFE_PN0P_/Q
      to u_tracker.count_timer$_DFF_PN0_/D; 2 of 5154 endpoints miss, by 0.1305 ns in all

The path starts on ``axil_clk``. Its worst stage is a NOR4 on a long net::

    1  148.9942    1.9707    1.5960    8.7417 ^ _8251_/Y (sg13g2_nor4_2)
    2  156.0195    0.2068    0.6388    9.3805 ^ wire2581/X (sg13g2_buf_8)

The NOR4 has no larger size, so the ECO's sizing could not speed it. The ECO buffers
such drivers (ECO_SLOW_DRIVER_NS, 0.6 ns) only on paths within ``lane_clk``, since its
three-corner session mixes the corners in the divided clocks' latency (runs/eco.rst).
Its own report read the same path at -0.12 ns after round 2, but the path was left out
because it starts on ``axil_clk``.

Fix
---

Each ECO round now opens a session with the slow corner alone
(``flow/common/eco_slow_drivers.tcl``) after extraction. It takes every setup path inside
the 0.15 ns margin that starts or ends on a clock other than ``lane_clk``, lists the
drivers slower than 0.6 ns, and the ECO session buffers them with an sg13g2_buf_8 at the
output pin. A first trial that listed drivers on every path, ``lane_clk`` included,
before the sizing gave 42 drivers, delay cells among them, and was stopped. With one
endpoint path a query the list first missed the NOR4, because the worst path to
``u_tracker.count_timer`` starts on ``lane_clk``. The query now names its start and end
clocks, and round 1 listed four drivers::

    ECO: _5414_/X takes 0.894 ns at the slow corner on the path to u_tracker.timer[7]$_DFF_PN0_/D
    ECO: _6347_/Y takes 1.262 ns at the slow corner on the path to u_tracker.timer[7]$_DFF_PN0_/D
    ECO: _6350_/X takes 1.175 ns at the slow corner on the path to u_tracker.timer[7]$_DFF_PN0_/D
    ECO: _8251_/Y takes 1.584 ns at the slow corner on the path to u_regs.timer_taken$_DFF_PN0_/D

Round 2 listed none. Run top-r29 is the ECO, fill and sign-off rebuilt from top-r28's
routed database (``make top-eco`` with the route and earlier stages kept, then ``make
top-fill``) on the views of lane_pair-r24. The ECO took 16 minutes.

Result
------

Sign-off with --record gave SIGNOFF OPEN: 29 checks pass, DRC and LVS among them, and
goals stays open on its pending row (video acceptance on 1-beat lines). Slack passes::

    SIGNOFF OPEN hstx_top (not signed off): 29 passed; open: goals

The project's own checks passed on the same build: reset reach, the four-state
simulation, scan shift through all chains, MBIST with SDF delays, flat timing, the
physical checks of both levels, the kit's decks on the 24 block edge bands (0 markers)
and the strict antenna reading of the top's filled GDS (0 markers, 1,186 s on four
threads).

==============================  ===================  ===================
Figure (sign-off)               top-r28              top-r29
==============================  ===================  ===================
setup, slow corner              -0.119 ns            +0.147 ns
hold, fast / typical / slow     +0.083 / +0.121 /    +0.086 / +0.121 /
                                +0.128 ns            +0.125 ns
port skew lane_clk, slow        0.359 ns             0.351 ns
clock pin slew, typical         112 ps               114 ps
power, workload peak            170.1 mW             170.1 mW
static IR drop                  0.44 %               0.44 %
cell area                       327,116 um2          327,231 um2
flat setup, slow corner         -0.112 ns            +0.147 ns
flat hold, slow / fast          +0.132 / +0.044 ns   +0.130 / +0.044 ns
strict antenna, top GDS         not run              0 markers
==============================  ===================  ===================

On the same build, ``make release`` gave SIGNOFF PASS at the partition (lane_pair-r24,
29 checks) and SIGNOFF FAIL at the top on goals alone, which the release bars do not
leave open::

    SIGNOFF FAIL hstx_top (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS hstx_lane_pair: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

``make handoff`` wrote and read back both levels' views, ``make manifest`` wrote 46
digests, and ``make gatesim-seeds`` passed 240 of 240 runs at each level (seeds 4 to
23). No second build was made to compare the manifest with, and no whole ``make
signoff`` from an empty build folder has run at these sources.
