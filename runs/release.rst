Release run
===========

The release run is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
ca7553d, with ``build/`` a link to an empty folder, followed by the release bars
(``signoff run ... --release``) on each level in the same build. Nothing was reused from
an earlier build. In the run table the partition is lane_pair-r14 and the top top-r15.
The partition's flow ran at 8 threads, the top's at 12, and the partition's sign-off at 6
threads beside the top's flow.

Timeline
--------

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
strip's own nets (bist_en, slot_addr and repair buffers among the shorted nets). We take
this band to hold the slow tile, but the worker's box was not read.

Partition
---------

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
---

The top's ECO, fill, sign-off and the project's own checks on the final netlists had not
run when this record was written, so the top has no figure from the release run beyond
global route. The top figures of the README remain those of top-r14.


Not run or not judged
---------------------

* The partition's filled GDS was also read with a stricter copy of the kit's antenna
  deck, in which each metal level counts only the diodes that it already reaches (15
  minutes). It marks 14 gates inside the SRAM macros on 7 input nets, with cumulative
  ratios from 203 to 236 against the deck's 200: two nets of lane A bank 0 near
  (92, 1185) and (130, 1169), and five of lane B bank 1 near (760 to 784, 330 to 381).
  The kit's deck as issued and sign-off's antenna check pass them. No diode was added.
* The project's own checks (four-state simulation, scan shift and MBIST on the final
  netlists, flat timing, physical checks) run after the top's sign-off in this target,
  so they have not run on lane_pair-r14 yet.
