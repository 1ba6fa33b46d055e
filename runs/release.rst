Release runs
============

A release run is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone, with
``build/`` a link to an empty folder, followed by the release bars (``signoff run ...
--release``) on each level in the same build. The first attempt, at commit ca7553d, made
the partition lane_pair-r14 and the top top-r15, and was stopped in the top's detailed
route. The second, at commits fb6cfff and 86e1b91, made lane_pair-r15 and top-r16. The
third, at commit e1278bc, made lane_pair-r16 and top-r18, the fourth, at 438f275,
lane_pair-r17 and top-r19, the fifth, at de7296e, lane_pair-r18 and top-r20, and the
sixth, at 5152a22, lane_pair-r19 and top-r21, which is release 1.0. The seventh, for
release 1.0.1, built 28653d5 twice side by side (lane_pair-r20 with top-r22, and
lane_pair-r20b with top-r22b) and then ran the top's ECO of d9473c0 again in both build
folders (top-r23 and top-r23b). The partition's flow ran at
8 threads, the top's at 12, and the partition's sign-off at 6 threads beside the top's
flow.

First attempt
-------------

Timeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - End (UTC)
   * - partition, synthesis to routed database
     - 10:40
     - 11:11
   * - partition, ECO (two rounds), views at three corners, fill
     - 11:11
     - 11:45
   * - partition, sign-off with --record (28 checks)
     - 11:45
     - 12:29
   * - partition, sign-off with --release (29 checks, 4 threads)
     - 12:41
     - 13:07
   * - top, synthesis to global route
     - 11:45
     - 12:01
   * - top, detailed route (12 threads)
     - 12:01
     - 15:24
   * - top, antenna repair and second detailed route
     - 15:24
     - about 16:20, 0 violations, 27 antenna nets left
   * - top, antenna repair and third detailed route
     - about 16:20
     - still running at 16:35

The partition's detailed route took 23 minutes. The top's global route ended with no
overflow and -0.17 ns of setup (TNS -0.37 ns) after its repair. Its detailed route took
12,179 s (3 h 23 min) on 12 threads::

    [INFO DRT-0199]   Number of violations = 5233.      (iteration 1)
    [INFO DRT-0199]   Number of violations = 87.        (iteration 4, 12:40)
    [INFO DRT-0199]   Number of violations = 64.        (iteration 5, 14:50)
    [INFO DRT-0195] Start 9th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    Took 12179 seconds: detailed_route ...

The fifth iteration held one worker for 2 h 10 min with the other threads idle. A stack
read with gdb during that time showed the worker in the maze search of one net
(FlexGridGraph::search under FlexDRWorker::route_queue). The route after the antenna
repair then started again from 6,116 violations and held one worker again in its seventh
iteration, at 28 violations, and ended at 0 violations with 27 nets still over the
antenna rules, so a third repair and route followed. An earlier clean run of the same flow, cut off by a machine
restart, held a worker in the same fifth iteration for 72 minutes, and top-r14 one for
30 minutes in its eleventh.

The violations left after the fifth iteration of the second route lie in two bands: 23
shorts on Metal5 and Metal4 at y 1,722 to 1,735 um, between x 600 and 1,260 um, and 5
at x 2,500 to 2,650 um. These are the north edges of the two descriptor macros
(u_tracker.u_table_high from x 627 to 1,224 um and u_table_low from x 2,450 to 3,047 um,
both up to y 1,725 um, pins facing north), where every macro pin escapes into the 60 um
between the macro and the north supply rings, beside the pass-through bus and the
strip's own nets (bist_en, slot_addr and repair buffers among the shorted nets). The run
record of the top's route time (top_route_time.rst) follows this band to its fix.

Partition
~~~~~~~~~

The partition's base database came out of the flow as in lane_pair-r13. Its ECO ended
the first round at -0.88 ns on the kit's extraction and the second at +0.17 ns, with hold
at +0.05 ns. Sign-off then passed every check, with and without the release bars::

    SIGNOFF PASS hstx_lane_pair: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS hstx_lane_pair: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - lane_pair-r13
     - lane_pair-r14 (release)
   * - setup, slow corner, every mode (ns)
     - +0.161
     - +0.167 (u_lane_a.u_fifo.read_pointer[1] to head_data[30])
   * - hold, fast corner (ns)
     - +0.056
     - +0.049 (live_data_q[2] to lane A bank 0 A_DIN[2])
   * - clock pin slew, typical (ps)
     - 57
     - 57
   * - port skew, func, slow (ns)
     - 0.114
     - 0.115
   * - static IR drop, VDD and VSS (%)
     - 0.025, 0.050
     - 0.025, 0.050
   * - power, workload window (mW)
     - 32.49
     - 32.49
   * - cell area (um2)
     - 378,669
     - 378,642
   * - antenna, DRC, LVS
     - clean
     - clean

With --record, sign-off ran the kit's main deck with density and its extra rules, all
clean. With --release it leaves the extra rules out for a block of over 10,000 cells and
says so in a note.

Top
~~~

The attempt was stopped at 16:35 in the top's third route, when the working session
ended. The top's ECO, fill, sign-off and the project's own checks on the final netlists
never ran, so top-r15 has no figure beyond global route.


Not run or not judged
~~~~~~~~~~~~~~~~~~~~~

* The partition's filled GDS was also read with a stricter copy of the kit's antenna
  deck, in which each metal level counts only the diodes that it already reaches (15
  minutes). It marks 14 gates inside the SRAM macros on 7 input nets, with cumulative
  ratios from 203 to 236 against the deck's 200: two nets of lane A bank 0 near
  (92, 1185) and (130, 1169), and five of lane B bank 1 near (760 to 784, 330 to 381).
  The kit's deck as issued and sign-off's antenna check pass them. No diode was added.
* The project's own checks (four-state simulation, scan shift and MBIST on the final
  netlists, flat timing, physical checks) run after the top's sign-off in this target,
  so they never ran on lane_pair-r14.

Second attempt
--------------

The second attempt ran in a fresh clone and an empty build folder. It started at 17:13
at commit fb6cfff, which carries the pin channel of trial top-e6. At 18:31, with the
partition finished and its sign-off under way, the run was stopped, and ``make signoff
SIGNOFF_FLAGS=--record`` was started again in the same clone at commit 86e1b91, with the
top's folder and the sign-off folder removed. No partition input differs between the two
commits. The second invocation found the partition's flow current up to its routed
database, made its GDS again, and from there ran its ECO, views and fill, its sign-off,
and the whole top.

Partition
~~~~~~~~~

The partition is lane_pair-r15. Its views are byte-identical to those of lane_pair-r14,
and sign-off wrote the same 16 figures to runs/signoff.csv::

    SIGNOFF PASS hstx_lane_pair: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS hstx_lane_pair: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The second line is ``signoff run signoff/hstx_lane_pair.toml -j 4 --release`` on the
same build, the command that ``make release`` gives, run by hand beside the top's route.
``make handoff-pair`` then wrote the partition's hand-off views and read each back
(Yosys links the netlist with 15,887 cells, and with 149,544 with physical cells).

Top
~~~

The top of this attempt, top-r16, carried two changes of commit 86e1b91 that made its
detailed route far worse (top_route_time.rst). It was stopped at 20:14 in the route's
sixth iteration, and commit 6e6b8ff took both changes out, which makes the flow that of
fb6cfff again.

The top was then taken from the routed database of trial top-e6, which ran that flow on
partition views byte-identical to lane_pair-r15's. In the run table this is top-r17. Its
ECO, fill, sign-off with --record, the project's own checks and the release bars ran
step by step in that trial's build, beside lane_pair-r15's build, with the same make
targets and sign-off commands as ``make signoff`` and ``make release``.

The ECO read setup at -0.99 ns on 55 endpoints before its first round, -0.78 ns after
it and -0.84 ns on 3 endpoints after the second, all on the AXI read data paths from the
tracker's status into ``u_regs.s_axil_rdata``. Hold ended at +0.056 ns. Sign-off reads
the worst of these paths, into ``s_axil_rdata[18]``, at +0.457 ns, so the ECO's view is
about 1.3 ns pessimistic there. The ECO session loads all three corners, and a later
trace on this database (eco.rst, AXI read data at the top) showed the capture clock
taking the fast corner's delays up to the AXI divider gate. Sign-off of the
result passed every check::

    PASS  lvs          11 of 11 items passed, 1388 s
    PASS  drc          3 of 3 items passed, 2464 s
    SIGNOFF PASS hstx_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r14
     - top-r17
   * - setup, slow corner, func and mbist (ns)
     - +0.035
     - +0.128 (``oldest_seq[0]`` to ``replay_state[1]``)
   * - hold, fast corner (ns)
     - +0.051
     - +0.020 (``vid_tdata[117]`` to ``u_video.entry_data[1][117]``)
   * - port skew, lane_clk, axil_clk, fb_clk (ns)
     - within 0.5
     - 0.445, 0.432, 0.014
   * - clock pin slew, typical (ps)
     - under 150
     - 106
   * - static IR drop, VDD and VSS (%)
     - 0.34, 0.25
     - 0.33, 0.30
   * - power with the four partitions (mW)
     - 163.4
     - 162.6
   * - cell area (um2)
     - 313,394
     - 315,143
   * - placed cells without fillers
     - 17,659
     - 17,839

``make handoff-top`` in the same build then wrote the top's views and read each back:
the LEF with 1,113 signal pins, Liberty at three corners with 1,115 pins matching the
abstract, SPEF at three corners, SDC for every mode, and the netlists (14,599 cells, and
194,463 with physical cells). ``make layout-image`` drew runs/hstx_top_merged.png from
the merged GDS.

The release bars on the same build, ``signoff run signoff/hstx_top.toml -j 12
--release``, passed as well::

    SIGNOFF PASS hstx_top: 31 passed; not applicable: frozen, rebuilt, faults

The stricter antenna deck on the merged GDS (31 minutes on 3 threads) marks 108 items:
14 gates of the partition, at the same places as in the partition's own GDS and all in
u_pair0, so the deck appears to report the partition cell once, and 8 gates on 3 of the
top's own nets in the strip, near (1,541, 1,808 to 1,820),
(1,188, 1,774) and (472, 1,638) um, each on the levels from Metal3 or Metal4 up.

Not run or not judged
~~~~~~~~~~~~~~~~~~~~~

* top-r17 is not a clean run: its route comes from a trial's build, and its ECO, fill,
  sign-off and checks were started by hand with the targets and commands that
  ``make signoff`` uses, not by that target.
* The kit's antenna deck as issued was not run on the merged top GDS, only the stricter
  copy above and sign-off's own antenna check.
* The netlist simulations ran with slow-corner SDF only.
* The top's route time was read on top-e6 alone. How long the antenna loop takes is set
  by how many nets the first route leaves over the rule, which was not studied.

Third attempt
-------------

The third attempt is the release run. ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=12`` ran once, uninterrupted, in a fresh clone at commit e1278bc, with
``build/`` a link to an empty folder. Its flow is that of commit 6e6b8ff, since every
later commit changes only documents. It made lane_pair-r16 and top-r18.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - End (UTC)
   * - partition, synthesis to routed database (detailed route 22 minutes)
     - 22:52
     - 23:21
   * - partition, ECO (two rounds), views at three corners, fill
     - 23:21
     - 23:49
   * - partition, sign-off with --record, 6 threads beside the top's flow
     - 23:49
     - 00:23
   * - top, synthesis to global route
     - 23:49
     - 00:01
   * - top, route stage with its antenna loop
     - 00:01
     - 03:27
   * - top, final report, GDS, ECO (two rounds), fill
     - 03:27
     - 04:46
   * - top, sign-off with --record, 12 threads
     - 04:46
     - 05:29
   * - top, release bars (``signoff run signoff/hstx_top.toml -j 4 --release``) beside it
     - 04:46
     - 05:30
   * - the project's own checks
     - 05:29
     - 06:05

Beside the top, ``signoff run signoff/hstx_lane_pair.toml -j 3 --release`` ran from 00:35
to 00:58, and ``make handoff-pair`` after it.

Partition
~~~~~~~~~

lane_pair-r16 repeats lane_pair-r15 exactly: the partition's views are byte-identical to
those of lane_pair-r14 and lane_pair-r15, and sign-off wrote the same 16 figures::

    SIGNOFF PASS hstx_lane_pair: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS hstx_lane_pair: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

``make handoff-pair`` wrote the hand-off views and read each back (Yosys links the
netlist with 15,887 cells, and with 149,544 with physical cells).

Top
~~~

The top's inputs were byte-identical to those of trial top-e6 (synthesized netlist,
partition LEF and Liberty at three corners), and its logs match top-e6's up to the tree
step. There the two part: the legalized wire length after the tree is 1,680,434.4 um
against 1,680,421.8 um in top-e6, and the hold repair that follows starts from -0.328
against -0.326 ns. The tree step is therefore not exactly repeatable at 12 threads, and
top-r18's route differs from top-e6's. Global route ended with no overflow.

The route stage took 3 h 26 min, against 2 h 44 min in top-e6:

.. list-table::
   :header-rows: 1

   * - Route
     - Iterations' time (min)
     - Nets over the antenna rules after it
   * - first
     - 88, of which one guides tiles worker alone 59
     - 87
   * - after the first repair
     - 44
     - 17
   * - after the second
     - 62
     - 3
   * - after the third
     - 6
     - 0

As in top-e6, one worker of the first route's sixth iteration ran alone, here for an
hour, and the three routes after antenna repairs took about two hours more.

The ECO's first round resized and buffered for slew and capacitance, routed 328 nets
again and then needed three antenna repairs (11, 2 and 1 nets), in one of whose routes a
guides tiles worker again ran alone. The second round took out the two rebuffer chains,
routed 58 nets again and repaired one antenna net. Its hold repair found
``u_host.entry_seq[0][8]/D`` at -0.005 ns and gave up (RSZ-0064) with no cell
inserted, and the round ended at -0.01 ns there. Sign-off of the result::

    FAIL  slack        51 of 60 items passed, 173 s
        fail hold/func/slow_1p08V_125C: -0.00607 ns (at least 0), u_host.in_seq[8]$_DFF_P_/Q to u_host.entry_seq[0][8]$_DFFE_PP_/D; 1 of 5107 endpoints miss, by 0.00607 ns in all
        fail hold/func/fast_1p32V_m40C: -0.001256 ns (at least 0), u_host.in_seq[8]$_DFF_P_/Q to u_host.entry_seq[0][8]$_DFFE_PP_/D; 1 of 5107 endpoints miss, by 0.001256 ns in all
    ...
    PASS  drc          3 of 3 items passed, 2617 s
    SIGNOFF FAIL hstx_top (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record
    SIGNOFF FAIL hstx_top (not signed off): 30 passed; failed: slack; not applicable: frozen, rebuilt, faults

The last line is the release bars on the same build. Every check but ``slack`` passed
in both, LVS and DRC of the merged, filled GDS among them. The figures that sign-off
recorded differ from top-r17's by little: setup +0.154 ns (``table_data[56]`` to
``u_mbist.table_miss[1]``), port skew 0.439, 0.431 and 0.018 ns, clock pin slew 102 ps,
IR drop 0.33% (VDD) and 0.29% (VSS), power 162.6 mW, cell area 315,464 um2, and 17,854
placed cells without fillers.

The same endpoint misses in all three modes at the slow, typical and fast corners. The
path is a register to register move inside ``u_host`` with 15 ps of wire, whose capture
register sits behind a clock gate 0.93 ns later in the tree than the launch register,
and its setup slack is 6.3 ns. In a session of its own on the round-2 database, the
ECO's hold repair again left it (-0.005 ns before, -0.039 ns as the repair left its
estimate) while one sg13g2_dlygate4sd1_1 inserted at the endpoint's pin gave +0.122 ns
there and +0.06 ns as the worst hold.

Commit f939db9 adds that step to the ECO: after the hold repair, every endpoint still
under zero with more than 1 ns of setup slack gets a delay cell at its pin. Trial
top-e8 ran one more ECO round with it on top-r18's round-2 database (4 threads, 8
minutes): one delay cell, 11 nets routed again to 0 violations, no antenna net, worst
hold +0.06 ns in the ECO's view. Sign-off's timing check on the result
(``signoff run ... --only slack``) then passed::

    PASS  slack        60 of 60 items passed, 126 s

with setup +0.179 ns (func and mbist, slow corner) and hold +0.058 ns at the slow and
+0.027 ns at the fast corner. No other check ran on top-e8, and no clean run has used
the change yet.

``make layout-image`` on this build drew runs/hstx_top_merged.png from top-r18's
merged, filled GDS.

``make handoff-top`` on this build wrote the top's views and read each back: the LEF
with 1,113 signal pins, Liberty at three corners with 1,115 pins matching the abstract,
SPEF at three corners, SDC for every mode, and the netlists (14,610 cells, and 194,389
with physical cells). These views carry the hold miss above.

The project's own checks then ran in ``make signoff`` on lane_pair-r16 and top-r18. The
four-state simulation, the scan shift through all 25 chains and the MBIST simulation,
both with slow-corner SDF, and the physical checks of both levels passed (decap 6.00% at
each level, spare distance 119.6 and 122.5 um, channels 39.84 um). Flat timing failed in
3 of its 6 sessions, the fast corner of each mode, on the same endpoint::

    flat_timing: slack check=hold wns=-0.0013 tns=-0.0013 violators=1
    flat_timing: FAIL (3 of 6 sessions)

Its setup was +0.154 ns, and hold across the partition boundaries +0.155 ns. The target
therefore failed, and ``make signoff`` ended with an error. The hand-off views and the
layout picture above were made after it on the same build.

Fourth attempt
==============

We ran `make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12` once from a fresh clone
at 438f275, with build/ a link to an empty folder, from 06:38 to past 14:22 UTC. This
was the first clean run with the ECO's delay-cell step.

- Partition lane_pair-r17: SIGNOFF PASS with 28 checks (recorded) and with the release
  bars (29). Figures equal lane_pair-r16 (setup +0.167 ns, hold +0.049 ns).
- Top top-r19: global route with 0 overflow and WNS -0.144 ns. The first detailed route
  took 48 minutes, to 0 violations and 87 antenna nets. The second route's guides-tiles
  iterations ran on one worker for 23 to 62 minutes each, with 71 to 40 violations in
  the band at the north edge (x 620 to 660 um and 2410 to 2460 um, y 1710 to 1770 um).
- Top sign-off: SIGNOFF FAIL, 29 passed. Timing passes in every mode and corner (setup
  +0.163 ns, hold +0.019 ns, power 162.7 mW). The single failure is the pending hold
  row, which no longer matches anything, so the command asks for its removal. DRC
  (2,630 s) and LVS passed. The row is removed after this run.
- The release bars on the top gave the same result (slack fails only on that row).
- The project's own checks were still running when this record was written (scan
  shift of the partition chains had passed). Flat timing was not yet read, so its
  pending row stays.

Fifth attempt
=============

The fifth attempt ran on a new machine at commit de7296e, in /work's own clone with
``build/`` a link to an empty folder and no change in the working tree. The partition
was built to its filled GDS and the top through its route stage by their own make
targets (``lane_pair-final-views``, ``lane_pair-fill``, ``top-route``), and then
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` ran on the same build. Its
first step runs the partition's ECO again, which rewrites the partition views, and the
flow then rebuilt the top from synthesis, so every database that sign-off read was
made inside ``make signoff`` except the partition's routed database before its ECO.
The release bars ran beside it, as before.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - End (UTC)
   * - partition, synthesis to filled GDS (own targets)
     - 16:00
     - 16:25
   * - ``make signoff``: partition ECO (two rounds), views at three corners, fill
     - 17:25
     - 17:37
   * - partition, sign-off with --record, 6 threads
     - 17:37
     - 17:52
   * - partition, sign-off with --release, 3 threads
     - 17:52
     - 18:03
   * - top, synthesis to global route
     - 17:37
     - 17:42
   * - top, route stage with its antenna loop
     - 17:42
     - 18:49
   * - top, final report, ECO (two rounds), fill
     - 18:49
     - 19:28
   * - top, sign-off with --record, 12 threads, and with --release, 4 threads
     - 19:28
     - 19:48
   * - the project's own checks
     - 19:48
     - 19:59

The first top build (16:25 to 17:25, discarded when the views were rewritten) routed in
the same time. On this machine the top's first detailed route took 1,075 s, and the
antenna loop needed three more routes (12, 3 and 0 nets), one of whose guides tiles
iterations held a single worker for 26 minutes.

Results:

- Partition lane_pair-r18: SIGNOFF PASS with 28 checks (recorded) and with the release
  bars (29), figures equal to lane_pair-r15 to lane_pair-r17.
- Top top-r20: SIGNOFF FAIL, 29 passed, failed ``electrical``::

      FAIL  electrical   25 of 28 items passed, 65 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst output2537/X 601.9 fF (at most 600)
      PASS  slack        60 of 60 items passed, 66 s
      PASS  lvs          11 of 11 items passed, 611 s
      PASS  drc          3 of 3 items passed, 1225 s
      SIGNOFF FAIL hstx_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

  The same pin fails in shift and mbist. Setup +0.129 ns, hold +0.031 ns, power
  162.7 mW, IR drop 0.33% (VDD) and 0.29% (VSS), port skew 0.429, 0.431 and 0.017 ns,
  clock pin slew 102 ps.
- The release bars on the top failed ``electrical`` on the same pin and ``record``,
  which compared excepted_endpoints (2,854) with the 2,858 of the committed
  runs/signoff.csv before the recording run had rewritten it.
- Own checks, all passed: the four-state simulation, scan shift through all 25 chains
  and MBIST (good macros and three stuck-bit cases) with slow-corner SDF, flat timing
  (setup +0.1295 ns, hold +0.016 ns, +0.158 ns across a partition boundary), and the
  physical checks (decap 6.00% at each level, spare distance 119.6 and 122.5 um,
  channels 39.84 um).

Cause and fix
-------------

The top's ECO sizes cells rather than buffering, and it took only the drivers of pins
already over a limit. In its own reading after the second round, on the kit's
extraction, output2537/X stood at the limit (0.60 pF, slack -0.00), so the second
round's rerouting had moved it there, and no round came after. Commit 311f2fd makes the
ECO read the worst pins of each check and size every driver within
``ECO_ELECTRICAL_MARGIN`` percent of its limit, 10 at the top. On top-r20's final
database this selects one slew driver and six capacitance drivers.

Trial top-e9 ran ``make top-eco top-fill`` with that commit on the same build, from
top-r20's routed database, then ``signoff run signoff/hstx_top.toml -j 12`` and the
top's own checks. The first round sized or buffered 18 drivers (against 12 in top-r20),
among them output2537 from sg13g2_buf_2 to sg13g2_buf_4, and routed 314 nets again;
the second routed 60. Sign-off::

    PASS  electrical   28 of 28 items passed, 68 s
    PASS  slack        60 of 60 items passed, 69 s
    PASS  lvs          11 of 11 items passed, 545 s
    PASS  drc          3 of 3 items passed, 1093 s
    SIGNOFF PASS hstx_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r20
     - top-e9
   * - worst capacitance (slow corner)
     - 601.9 fF of 600 (output2537/X)
     - 268.3 fF of 300 (hold4793/X)
   * - setup, hold (ns)
     - +0.129, +0.031
     - +0.119, +0.031
   * - flat timing setup, hold (ns)
     - +0.1295, +0.016
     - +0.1195, +0.015
   * - port skew lane_clk, axil_clk, fb_clk (ns)
     - 0.429, 0.431, 0.017
     - 0.431, 0.432, 0.018
   * - power (mW), IR drop VDD (%)
     - 162.7, 0.327
     - 162.7, 0.328
   * - placed cells without fillers
     - 17,859
     - 17,852

The four-state simulation, scan shift, MBIST with SDF delays, flat timing and the top's
physical checks passed on top-e9. It is not a release: its ECO ran at a later commit
than the rest of its build, so the next clean run at 311f2fd or later has to repeat it.

Sixth attempt
=============

The sixth attempt is the release run. It ran at commit 5152a22 in a fresh clone with
``build/`` a link to an empty folder: ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=12`` once, uninterrupted, with the release bars on each level started in the
same build as soon as that level's recording sign-off had ended. Every database that
sign-off read was made inside that one ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - End (UTC)
   * - partition, synthesis to filled GDS
     - 21:37
     - 21:53
   * - partition, ECO (two rounds), views at three corners, fill
     - 21:53
     - 22:07
   * - partition, sign-off with --record, 6 threads
     - 22:07
     - 22:24
   * - partition, sign-off with --release, 3 threads
     - 22:24
     - 22:37
   * - top, synthesis to global route
     - 22:07
     - 22:14
   * - top, route stage with its antenna loop
     - 22:14
     - 00:56
   * - top, final report, ECO (two rounds), fill
     - 00:56
     - 01:12
   * - top, sign-off with --record, 12 threads
     - 01:12
     - 01:29
   * - the project's own checks
     - 01:29
     - 01:41
   * - top, sign-off with --release, 4 threads
     - 01:29
     - 01:48

``make signoff`` ended with status 0 after 4 h 4 min.

The top's route stage took 2 h 42 min against 67 minutes in the fifth attempt, on the
same flow. Its first detailed route took 1,299 s in 17 iterations (1,075 s in 12 in the
fifth), and the antenna loop then routed three more times (87, 18 and 1 nets, against 87,
12 and 3). Most of the difference went into single-worker guides tiles iterations at the
descriptor macros' pin edges. The top's synthesized netlist and placed database were
byte-identical to top-r20's. The databases first differ after the clock tree stage,
whose legalization ended at an HPWL of 1,680,418 um against 1,680,434, so every later
step, the route included, worked on a slightly different layout.

Results:

- Partition lane_pair-r19: SIGNOFF PASS with 28 checks (recorded) and with the release
  bars (29). Its figures equal those of lane_pair-r15 to lane_pair-r18, so its rows of
  runs/signoff.csv did not change.
- Top top-r21: SIGNOFF PASS with 30 checks (recorded)::

      PASS  electrical   28 of 28 items passed, 66 s
      PASS  slack        60 of 60 items passed, 68 s
      PASS  lvs          11 of 11 items passed, 498 s
      PASS  drc          3 of 3 items passed, 1038 s
      SIGNOFF PASS hstx_top: 30 passed; not applicable: frozen, rebuilt, faults, record

- The release bars on the top, in the same build after the recording run::

      PASS  slack        60 of 60 items passed, 164 s
      PASS  electrical   28 of 28 items passed, 164 s
      PASS  lvs          11 of 11 items passed, 692 s
      PASS  drc          3 of 3 items passed, 1100 s
      PASS  record       19 of 19 items passed, 0 s
      SIGNOFF PASS hstx_top: 31 passed; not applicable: frozen, rebuilt, faults

- Own checks, all passed: the four-state simulation, scan shift through all 25 chains
  and MBIST (good macros and three stuck-bit cases) with slow-corner SDF, flat timing
  (setup +0.112 ns, hold +0.009 ns, +0.127 ns of hold across a partition boundary), and
  the physical checks (decap 6.00% at each level, spare distance 119.6 and 122.5 um,
  channels 39.84 um).
- The stricter antenna deck of the kit (each metal level counting only the diodes that
  it already reaches) on top-r21's merged, filled GDS, 15 minutes on one thread, marks
  14 gates on 7 partition nets at cumulative ratios of 203 to 236, as before, and 2
  gates on one top net at 202.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r20
     - top-e9
     - top-r21
   * - sign-off
     - FAIL (electrical)
     - PASS
     - PASS
   * - worst capacitance, slow corner (fF)
     - 601.9 of 600
     - 268.3 of 300
     - 264.2 of 300
   * - setup, hold (ns)
     - +0.129, +0.031
     - +0.119, +0.031
     - +0.112, +0.019
   * - flat timing setup, hold (ns)
     - +0.1295, +0.016
     - +0.1195, +0.015
     - +0.112, +0.009
   * - port skew lane_clk, axil_clk, fb_clk (ns)
     - 0.429, 0.431, 0.017
     - 0.431, 0.432, 0.018
     - 0.458, 0.435, 0.014
   * - clock pin slew, typical corner (ps)
     - 102
     - 102
     - 123
   * - power (mW), IR drop VDD (%)
     - 162.7, 0.327
     - 162.7, 0.328
     - 162.7, 0.333
   * - placed cells without fillers
     - 17,859
     - 17,852
     - 17,874

Top-r21 has less margin than top-r20 in hold, clock pin slew and port skew, all within
their limits. Its clock tree and every later step differ from top-r20's, as described
above, so the figures move from one clean run to the next by about this much.

Not run or not judged:

- The kit's antenna deck as issued was not run on the merged top GDS, only the stricter
  copy above.
- The release run did not build the hand-off views. ``make handoff`` ran afterwards on
  the same build and read every view back (see the run table).

Seventh attempt (release 1.0.1)
-------------------------------

Two clean builds
~~~~~~~~~~~~~~~~

Two clones of 28653d5 at two paths, each with ``build/`` a link to its own empty folder,
ran ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` side by side with an empty
HOME, from 10:32 to 13:27 (2 h 55 min each). The first build folder made
lane_pair-r20 and top-r22 and then ran the release bars; the second made lane_pair-r20b
and top-r22b. Both then ran ``make handoff`` and ``make manifest``.

- The partition gave SIGNOFF PASS with 27 checks in both builds, with the figures of
  lane_pair-r19 (setup +0.167 ns, hold +0.049 ns). The lock check had nothing to compare
  in these clones, so it counted as not applicable; with the release bars it passed.
- The top gave SIGNOFF FAIL in both builds, on slack alone: setup at the slow corner
  -0.401 ns from u_tracker.oldest_seq[1] to u_tracker.replay_state[1] and -0.355 ns to
  u_tracker.msg_in_window. Both paths pass an sg13g2_xor2_1 (_5103_) that drives 110 fF
  of routed net at a slew of 1.43 ns, 1.15 ns of cell delay. The flow's global route had
  estimated these endpoints at +0.26 ns. The launch register's clock comes through a
  clock gate and its delay chain (3.17 ns), the capture register's through the register
  tree (2.26 ns), so the path carries 0.9 ns of skew against it.
- The own checks passed on that build except flat timing, which failed setup at the same
  endpoint. Its hold was +0.0019 ns at the slow corner and +0.0073 ns at the fast one.
- ``scripts/release_manifest.py compare`` on the two manifests: ``all 46 items match``.
  The partition's final DEF (md5 491f2919) and the top's placed and tree databases were
  byte-identical between the builds, and the top's detailed route gave the same
  violation count in every iteration of both.

The release build at 28653d5 therefore repeats, and fails the top's setup in the same
place each time.

ECO on the routed database (d9473c0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's ECO sizes cells only, and sg13g2_xor2_1 has no larger size. Commit d9473c0 gives
each driver slower than 0.6 ns on a lane_clk path inside the ECO's setup margin a buffer
at its output. Both build folders moved to d9473c0, which changes only the ECO script and
its two settings, and ran ``make top-eco`` and ``make top-fill`` again on the routed
databases of top-r22 and top-r22b (14:07 to 14:21). The first round buffered _5103_
(replay_state[1] then read -0.349 ns through two delay cells of the tree stage's hold
repair, msg_in_window -0.170 ns), and the second round buffered _5124_ (a nand2_2 at
0.771 ns), after which every lane_clk path met setup in the ECO's own reading
(replay_state[1] +0.07 ns). Hold after rerouting read 0.164, 0.090 and 0.106 ns at the
slow, fast and typical corners. The two builds' final top DEFs are byte-identical (md5
403b719f).

Top top-r23 (first build folder), sign-off with --record at 8 threads, 18 minutes::

      PASS  electrical   28 of 28 items passed, 114 s
      PASS  slack        60 of 60 items passed, 114 s
      PASS  lvs          11 of 11 items passed, 518 s
      PASS  drc          3 of 3 items passed, 1068 s
      SIGNOFF PASS hstx_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r21 (release 1.0)
     - top-r22 (28653d5)
     - top-r23 (d9473c0)
   * - sign-off
     - PASS
     - FAIL (slack)
     - PASS
   * - setup, slow corner (ns)
     - +0.112
     - -0.401
     - +0.067 (u_tracker.commit_seq[1] to replay_state[1])
   * - hold: slow, typical, fast (ns)
     - +0.049, n/a, +0.019
     - +0.056, +0.049, +0.030
     - +0.052, +0.048, +0.031, each on a vid_tdata input
   * - flat timing: setup, hold slow, hold fast (ns)
     - +0.112, not judged, +0.009
     - -0.401, +0.0019, +0.0073
     - +0.0666, -0.0008, +0.0075
   * - port skew lane_clk, axil_clk, fb_clk, slow corner (ns)
     - 0.458, 0.435, 0.014
     - 0.439, 0.432, 0.014
     - 0.439, 0.432, 0.014
   * - clock pin slew, typical corner (ps)
     - 123
     - 98
     - 98
   * - power (mW), IR drop VDD, VSS (%)
     - 162.7, 0.333, 0.297
     - 162.5, 0.331, 0.301
     - 162.5, 0.331, 0.301
   * - decap share, spare distance, channels
     - 6.00%, 122.5 um, 39.84 um
     - 6.00%, 122.5 um, 39.84 um
     - 6.00%, 122.5 um, 39.84 um

Own checks on top-r23 with lane_pair-r20: the four-state simulation passed, scan shift
passed through every chain (chain outputs 1.477 to 4.755 ns after the clock), MBIST with
slow-corner SDF passed with its three stuck cases failing as they must, and the physical
checks passed. Flat timing failed: hold at the slow corner is -0.0008 ns from the input
vid_tdata[97] to u_video.entry_data[1][97] in all three modes. The port's input delay
counts from the clock of a register inside u_pair0, whose flat arrival differs from the
partition's timing view; sign-off, which reads the views, gives the same path +0.052 ns.
The ECO reads port paths in the flow's constraints and did not see it. This miss is open
(README, Open).

The release bars on the same build after the recording run (``make release``, 20
minutes): SIGNOFF PASS hstx_lane_pair with 29 checks and SIGNOFF PASS hstx_top with 31
checks, lock and record passing at both levels. ``make handoff`` then wrote and read
back both levels' views.

A second ECO restart and its comparison: the second build folder ran the same steps
(top-r23b, sign-off with --record at 6 threads: SIGNOFF PASS with 30 checks and the
figures of top-r23), then ``make handoff`` and ``make manifest``. Its first hand-off
after the ECO, run before that sign-off, stopped on its own readback: the SPEF was still
the one of top-r22b, and two rerouted drivers had no parasitics. Comparing the two
manifests of d9473c0 gave ``all 46 items match``. runs/release_manifest.txt is the first
build folder's manifest, written by ``make manifest``.

Gate simulation from more random starts (``make gatesim-seeds``, seeds 4 to 23, on the
final netlists that the recording run's gatesim check built): 240 of 240 runs passed at
each level, 12 tests from 20 more random starts.

What this attempt is and is not:

- Two clean builds at one commit (28653d5) gave one manifest, and the top's ECO of
  d9473c0 repeated too. No build folder was emptied for d9473c0 itself: the stages up to
  the top's route are those of 28653d5, which d9473c0 does not change, since it adds only
  an ECO step and two ECO settings. A clean build of d9473c0 from an empty folder was not
  run.
- Every sign-off run passed on the d9473c0 build, with and without the release bars, but
  one own check failed (flat timing, hold at the slow corner, -0.0008 ns), so the build is
  not released.

Eighth attempt (release 1.0.1)
------------------------------

ECO on a copy of a routed top (top-r24)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat-timing miss of the seventh attempt comes from the port budgets. The constraints
give each input port a delay measured from the mean arrival of a partition's port
registers, which the flow's constraints freeze at a reference pin and flat timing reads
on the flat netlist. On the vid_tdata input paths the top's ECO read about 0.16 ns more
hold than the flat netlist has. Commit 67bb68d makes the top's ECO read hold on the flat
netlist too (``flow/common/eco_flat_hold.sh``, the top with its four partitions at the
slow and fast corners, in the func mode) before its first round and after each round.
Every top endpoint under the ECO's hold margin of 0.08 ns in that reading gets a delay
cell at its input where setup has 0.35 ns beyond the ECO's setup margin, or a buffer
where it has 0.25 ns; an endpoint with less is left and logged. The flat reading's
result goes into the ECO's judged file, so a round that leaves a flat endpoint under the
margin starts another round. ``tests/cases/flat_timing_cases.sh`` gains a case that
passes on a reference and one that fails on a missing session file.

Trial top-r24 ran that ECO on a copy of top-r22's routed database: the first flat reading
listed 121 top endpoints (worst -0.496 ns at the slow corner, -0.174 ns at the fast
corner), the first round placed 91 delay cells and the second 3, after which no top
endpoint read under 0.08 ns. Sign-off without --record gave SIGNOFF PASS with 31 checks
(setup +0.064 ns, hold +0.090 ns fast, +0.159 ns slow), and ``make flat-timing`` passed
(slow hold +0.1592 ns, fast hold +0.0428 ns inside u_pair3).

Two clean builds
~~~~~~~~~~~~~~~~

Two clones of b3aff3c (67bb68d with one row of this table added) at two paths, each with
``build/`` a link to its own empty folder, ran ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=8`` side by side with an empty HOME on a new machine, from 17:28 to 21:22
(3 h 54 min each). The first build folder made lane_pair-r21 and top-r25 and then ran
``make release``; the second made lane_pair-r21b and top-r25b. Both then ran ``make
handoff`` and ``make manifest``.

.. list-table::
   :header-rows: 1

   * - Step (first build folder)
     - Start (UTC)
     - End (UTC)
   * - partition, synthesis to routed database
     - 17:28
     - 17:44
   * - partition ECO, views at three corners, fill
     - 17:44
     - 18:01
   * - partition, sign-off with --record, 6 threads
     - 18:01
     - 18:27
   * - top, synthesis to global route
     - 18:01
     - 18:11
   * - top, route stage with its antenna loop
     - 18:11
     - 20:19
   * - top ECO (two rounds with the flat reading), fill
     - 20:19
     - 20:47
   * - top, sign-off with --record, 8 threads
     - 20:47
     - 21:10
   * - the project's own checks
     - 21:10
     - 21:22

Both route stages ran the same iterations with the same violation counts, and most of
their time went to single-worker guides tiles iterations, as in earlier attempts.

- Partition lane_pair-r21 and r21b: SIGNOFF PASS with 28 checks in both, with the
  figures of lane_pair-r19 (setup +0.167 ns, hold +0.049 ns). The final DEF is the same
  file as in the seventh attempt (md5 491f2919).
- Top top-r25 and r25b: SIGNOFF PASS with 30 checks in both (record is not judged in a
  recording run). The ECO's flat reading listed the same endpoints as in top-r24; the
  first round placed 91 delay cells and the second 3, and hold after rerouting read
  0.159, 0.090 and 0.104 ns at the slow, fast and typical corners. The two final top
  DEFs are byte-identical (md5 096e6097). The recorded runs/signoff.csv is the same file
  in both clones.
- Own checks in ``make signoff``, all passed in both builds: the four-state simulation,
  scan shift through all 25 chains with slow-corner SDF (top chain outputs 1.488 to
  4.755 ns after the clock), MBIST with slow-corner SDF (good macros, and its three
  stuck-bit cases failing as they must), flat timing in every mode, and the physical
  checks of both levels.

Top top-r25, sign-off with --record::

      PASS  electrical   28 of 28 items passed, 160 s
      PASS  slack        60 of 60 items passed, 160 s
      PASS  lvs          11 of 11 items passed, 697 s
      PASS  drc          3 of 3 items passed, 1334 s
      SIGNOFF PASS hstx_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Flat timing of top-r25 with lane_pair-r21 (``make flat-timing`` in ``make signoff``)::

      func   slow  setup      0.0639       0.0000     0.2656       29  PASS
      func   slow  hold       0.1592       0.0000     0.5285       29  PASS
      func   fast  hold       0.0428       0.0000     0.1721       29  PASS
      shift  slow  hold       0.1592       0.0000     0.5285       29  PASS
      shift  fast  hold       0.0427       0.0000     0.1721       28  PASS
      mbist  slow  setup      0.0639       0.0000     0.2656       31  PASS
      flat_timing: PASS

The fast-corner hold of +0.0428 ns is inside u_pair3, at an SRAM endpoint of the
partition, which the partition's own sign-off judges (+0.049 ns). Every top endpoint
holds by at least 0.08 ns in the flat reading.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r23 (d9473c0)
     - top-r25 (b3aff3c)
   * - sign-off
     - PASS
     - PASS
   * - setup, slow corner (ns)
     - +0.067
     - +0.064 (u_tracker.commit_seq[1] to replay_state[1])
   * - hold: slow, typical, fast (ns)
     - +0.052, +0.048, +0.031
     - +0.159, +0.104, +0.090
   * - flat timing: setup, hold slow, hold fast (ns)
     - +0.0666, -0.0008, +0.0075
     - +0.0639, +0.1592, +0.0428
   * - port skew lane_clk, axil_clk, fb_clk, slow corner (ns)
     - 0.439, 0.432, 0.014
     - 0.439, 0.432, 0.013
   * - clock pin slew, typical corner (ps)
     - 98
     - 98
   * - power, clock power (mW)
     - 162.5, not read
     - 162.5, 11.4
   * - IR drop VDD, VSS (%)
     - 0.331, 0.301
     - 0.332, 0.301
   * - cell area (um2)
     - 314,133
     - 315,495
   * - decap share, spare distance, channels
     - 6.00%, 122.5 um, 39.84 um
     - 6.00%, 122.5 um, 39.84 um

Gate simulation from more random starts (``make gatesim-seeds``, seeds 4 to 23) ran in
the second build folder on the final netlists that its recording run's gatesim check
built: 240 of 240 runs passed at each level.

The release bars on the same build after the recording run (``make release``, 21:22 to
21:44): SIGNOFF PASS hstx_lane_pair with 29 checks and SIGNOFF PASS hstx_top with 31
checks, lock and record passing at both levels::

      SIGNOFF PASS hstx_top: 31 passed; not applicable: frozen, rebuilt, faults
      SIGNOFF PASS hstx_lane_pair: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

``make handoff`` then wrote and read back both levels' views in each build folder, and
``make manifest`` wrote each build's manifest. ``scripts/release_manifest.py compare``
on the two: ``release_manifest: all 46 items match``. runs/release_manifest.txt is the
first build folder's manifest. Of the top's stage databases, only 5_1_grt.odb differed
in bytes between the two builds; its route guides (route.guide), the routed database
5_2_route.odb and every later database were byte-identical, so the difference does not
reach the layout. Its cause was not traced.

The release's picture of the top was drawn by ``make layout-image`` from the second
build folder's merged, filled GDS, whose digest the manifest shows equal to the release
build's. runs/hstx_top_merged.png now shows top-r29.

What this attempt is and is not:

- The release run is one ``make signoff SIGNOFF_FLAGS=--record`` from an empty build
  folder at b3aff3c, followed by ``make release`` in the same build; nothing in it was
  restarted or copied from another build. Both levels gave SIGNOFF PASS with and without
  the release bars, and every own check in ``make signoff`` passed.
- The kit's antenna deck, as issued or in its stricter reading, was not run on the
  merged GDS of this build.
- ``make gatesim-seeds`` and ``make layout-image`` ran in the second build folder, on
  outputs that the manifest shows equal.
