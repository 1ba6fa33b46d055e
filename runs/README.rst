Runs
====

Every run that decided something has a record beside this table. Slack is at the slow
corner (slow_1p08V_125C) with 5% derates and 3% setup uncertainty. Up to lane_pair-r5 and
top-r3 it comes from the flow's own report after detailed placement with ideal clocks,
and hold is not judged before the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-trial
     - both
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 212,800 (partition, depth 32)
     - `trial_synthesis.rst`
   * - lane_pair-r1
     - partition, 933 x 1,436 um
     - detailed placement
     - -0.14
     - -0.24
     - not judged
     - not run
     - not run
     - 302,400
     - `lane_pair_place.rst`
   * - lane_pair-r2
     - partition, 872 x 1,538 um
     - detailed placement
     - -0.22
     - -1.68
     - not judged
     - not run
     - not run
     - 302,691
     - `lane_pair_place.rst`
   * - lane_pair-r3
     - partition, 872 x 1,538 um
     - clock tree, global route (failed)
     - -0.83
     - -4.06
     - repaired, 80 buffers
     - 87 edges
     - not run
     - 302,691 before the tree
     - `lane_pair_place.rst`
   * - lane_pair-r4
     - partition, 872 x 1,538 um
     - clock tree, global route
     - -0.25
     - -1.55
     - +0.056 after the tree
     - 0
     - not run
     - 302,898 before the tree
     - `lane_pair_place.rst`
   * - lane_pair-r5
     - partition, 872 x 1,538 um
     - detailed route
     - not run
     - not run
     - not run
     - 0
     - 0 (router), 0 antenna
     - 302,898 before the tree
     - `lane_pair_place.rst`
   * - top-r1
     - top, placeholder partition view
     - detailed placement
     - +0.26
     - 0
     - not judged
     - 0
     - not run
     - 190,394
     - `top_place.rst`
   * - top-r1b
     - top, 3,916 x 1,958 um
     - detailed placement, global route
     - +0.44
     - 0
     - not judged
     - 0
     - not run
     - 199,132
     - `top_place.rst`
   * - top-r2
     - top, 3,674 x 1,837 um
     - detailed placement
     - +0.23
     - 0
     - not judged
     - not run
     - not run
     - 191,862
     - `top_place.rst`
   * - top-r3
     - top, scan flops and clock gates
     - detailed placement
     - -0.04 (-0.05 with the lane_pair-r4 views)
     - -0.06 (-0.11)
     - not judged
     - not run
     - not run
     - 212,004
     - `top_place.rst`
   * - lane_pair-r6
     - partition, first pass to GDS
     - GDS
     - -0.65 (flow report)
     - -0.73
     - +0.05 after repair
     - 0
     - 0 (router), 0 antenna
     - 366,500 with decap
     - `lane_pair_route.rst`
   * - lane_pair-r7
     - partition, one-hot FIFO select
     - global route (failed, three tries)
     - not read
     - not read
     - not read
     - 208 to 227 on Metal3
     - not run
     - not read
     - `lane_pair_route.rst`
   * - lane_pair-r8
     - partition, flow's own constraints
     - GDS
     - -0.09 (flow report)
     - -0.20
     - +0.05 after repair
     - 0
     - 0 (router), 0 antenna
     - 367,500 with decap
     - `lane_pair_route.rst`
   * - lane_pair-r9
     - partition, spare clock pins tied
     - GDS, sign-off (fail)
     - -0.627 (sign-off)
     - -5.49
     - -0.084 (sign-off)
     - 0
     - density rules only
     - 366,500 with decap
     - `lane_pair_route.rst`
   * - lane_pair-r10
     - partition, capacitance and hold margins
     - GDS, sign-off (fail)
     - -0.548 (sign-off)
     - -1.91
     - -0.014 (sign-off)
     - 0
     - density rules only
     - 375,891 with decap
     - `lane_pair_route.rst`
   * - top-r4
     - top, views of the placed partition
     - clock tree (failed, RSZ-0060)
     - not read
     - not read
     - -6.46 (both corners)
     - not run
     - not run
     - not read
     - `top_route.rst`
   * - top-r5
     - top, density 0.42
     - clock tree, global route
     - -1.85 (both corners)
     - not read
     - -3.45 (both corners)
     - 4
     - not run
     - not read
     - `top_route.rst`
   * - top-r6
     - top, AXI delay chain removed
     - GDS, merged and filled, sign-off (fail)
     - -12.43 (sign-off)
     - -326.1
     - -0.24 (sign-off)
     - 0
     - 2 router shorts, 93 antenna nets
     - 331,021 with decap
     - `top_route.rst`, `signoff_first.rst`
   * - lane_pair-r11
     - partition, registered FIFO head
     - detailed route (stopped)
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - `eco.rst`
   * - lane_pair-r12
     - partition, FIFO entries written on every write
     - GDS, ECO (one round)
     - -0.04 before the ECO, -0.93 after (kit's extraction)
     - not read
     - -0.03, then +0.04
     - 0
     - 0 (router)
     - not read
     - `eco.rst`
   * - lane_pair-r13
     - partition, same RTL, ECO of two rounds and two more
     - GDS, ECO, sign-off
     - +0.161 (sign-off)
     - 0
     - +0.056 (sign-off)
     - 0
     - 0, DRC and LVS clean (sign-off)
     - 378,669 with decap
     - `eco.rst`
   * - top-e2, top-e3, top-e4
     - top, chains linked by placement, layer adjustments
     - global route
     - -0.62 after repair (top-e4, both corners)
     - -1.9 (top-e4)
     - not judged
     - e2 and e3 overflow after 50 rounds, e4 none after 16
     - not run
     - not read
     - `top_scan_order.rst`
   * - top-r7
     - top, new RTL, chains by placement, ECO
     - GDS, merged and filled, ECO stopped, sign-off of the base database (fail)
     - -2.147 (sign-off)
     - -73.0
     - -0.056 (sign-off)
     - 0 after 14 rounds
     - 0 (router), 0 antenna
     - 351,244 with decap
     - `top_scan_order.rst`, `eco.rst`
   * - top-r8
     - top, views of lane_pair-r13, AXI clock out of the flow's hold repair
     - global route (flow)
     - -2.83
     - n/a
     - -3.51
     - 0
     - not run
     - n/a
     - `top_hold_clock.rst`
   * - top-r9
     - top, one-corner hold session, leaf relays
     - global route (flow)
     - -0.49
     - -7.9
     - -0.23
     - 0
     - not run
     - n/a
     - `top_hold_clock.rst`
   * - top-r10
     - top, per-slice take flag on the slice reset
     - global route (flow, stopped)
     - -3.43
     - -171.5
     - -3.52
     - 0
     - not run
     - n/a
     - `top_hold_clock.rst`
   * - top-r11
     - top, as top-r10 with the port step of top-r9
     - global route (flow)
     - -3.27
     - -164.2
     - -2.99
     - 0
     - not run
     - n/a
     - `top_hold_clock.rst`
   * - top-r12
     - top, top-r9 again
     - global route (flow), detailed route stopped
     - -0.68
     - -17.1
     - +0.09
     - 0
     - not run
     - n/a
     - `top_hold_clock.rst`
   * - top-r13
     - top, per-slice take flag on the functional reset, views of lane_pair-r13
     - GDS, merged and filled, ECO once by sizing, sign-off (fail)
     - -0.544 (sign-off, after the ECO); -1.063 before it
     - -0.54
     - -0.509 (sign-off, after the ECO); -0.107 before it
     - 0 after 16 rounds
     - 0 (router), DRC clean in sign-off, one open net after the ECO
     - 329,343 with decap
     - `top_hold_clock.rst`
   * - top-r14
     - top, MBIST compare stage, AXI branch balanced to the lane registers, channels under
       the descriptor macros blocked, views of lane_pair-r13
     - GDS, merged and filled, ECO in two rounds, sign-off (SIGNOFF PASS)
     - +0.035 (sign-off, after ECO round 2); -0.381 after round 1; -0.502 before the ECO
     - 0
     - +0.051 (sign-off, after the ECO); -0.105 before it
     - 0 after 3 rounds
     - 0 (router), DRC clean in sign-off
     - 313,394 with decap
     - `top_axil_balance.rst`
   * - lane_pair-r14
     - partition, release run at ca7553d, clean checkout
     - GDS, ECO in two rounds, sign-off with --record and with --release (SIGNOFF PASS)
     - +0.167 (sign-off)
     - 0
     - +0.049 (sign-off)
     - 0
     - 0, DRC and LVS clean (sign-off)
     - 378,642 with decap
     - `release.rst`
   * - top-r15
     - top, release run at ca7553d on the views of lane_pair-r14
     - detailed route in 3 h 23 min, second route after the antenna repair running
     - -0.17 at global route
     - -0.37 at global route
     - not judged
     - 0
     - 0 after the first route, 28 in the second when recorded
     - n/a
     - `release.rst`
   * - top-e6
     - top, rows cut along the descriptor pin edges (commit fb6cfff), views of lane_pair-r14
     - detailed route with the antenna loop, 2 h 39 min; taken on as top-r17
     - -0.14 at global route
     - -0.26 at global route
     - not judged
     - 0
     - 0, 1 antenna net left
     - n/a
     - `top_route_time.rst`
   * - top-e7
     - top, as top-e6 with nets split at 600 um and Metal5 kept off the pin edge
     - global route
     - -0.47
     - -1.01
     - not judged
     - 0
     - not run
     - n/a
     - `top_route_time.rst`
   * - lane_pair-r15
     - partition, second release attempt (commits fb6cfff and 86e1b91), clean checkout
     - GDS, ECO in two rounds, sign-off with --record and with --release (SIGNOFF PASS)
     - +0.167 (sign-off)
     - 0
     - +0.049 (sign-off)
     - 0
     - 0, DRC and LVS clean (sign-off)
     - 378,642 with decap
     - `release.rst`
   * - top-r16
     - top, second release attempt at 86e1b91 on the views of lane_pair-r15 (as top-e7)
     - detailed route, stopped in its sixth iteration
     - -0.46 at global route
     - -1.03 at global route
     - not judged
     - 0
     - 662 after the fifth iteration
     - n/a
     - `top_route_time.rst`
   * - top-r17
     - top, the routed database of top-e6 (flow of 6e6b8ff) on views equal to lane_pair-r15's
     - GDS, ECO in two rounds, fill, sign-off with --record (SIGNOFF PASS), built step by step
     - +0.128 (sign-off)
     - 0
     - +0.020 (sign-off)
     - 0
     - 0, DRC and LVS clean (sign-off)
     - 315,143 with decap
     - `release.rst`
   * - lane_pair-r16
     - partition, third release attempt at e1278bc, clean checkout
     - GDS, ECO in two rounds, sign-off with --record and with --release (SIGNOFF PASS)
     - +0.167 (sign-off)
     - 0
     - +0.049 (sign-off)
     - 0
     - 0, DRC and LVS clean (sign-off)
     - 378,642 with decap
     - `release.rst`
   * - top-r18
     - top, third release attempt at e1278bc on the views of lane_pair-r16
     - GDS, ECO in two rounds, fill, sign-off with --record (SIGNOFF FAIL: slack) and with
       --release (SIGNOFF FAIL: slack)
     - +0.154 (sign-off); -0.25 at global route
     - 0
     - -0.006 (sign-off, one endpoint, u_host.entry_seq[0][8])
     - 0
     - 0, DRC and LVS clean (sign-off)
     - 315,464 with decap
     - `release.rst`
   * - top-e8
     - top, one more ECO round on top-r18's database with the delay cell step (f939db9)
     - ECO round, final report, sign-off's timing check alone (passed)
     - +0.179 (sign-off)
     - 0
     - +0.027 (sign-off)
     - n/a
     - 0 (router), 0 antenna nets
     - n/a
     - `release.rst`
   * - lane_pair-r17
     - partition, fourth release attempt at 438f275, clean checkout
     - GDS, ECO in two rounds, sign-off with --record and with --release (SIGNOFF PASS)
     - +0.167 (sign-off)
     - 0
     - +0.049 (sign-off)
     - 0
     - 0, DRC and LVS clean (sign-off)
     - 378,642 with decap
     - `release.rst`
   * - top-r19
     - top, fourth release attempt at 438f275 on the views of lane_pair-r17
     - GDS, ECO in two rounds, fill, sign-off with --record (SIGNOFF FAIL: only the
       stale pending hold row); own checks cut off with the session
     - +0.163 (sign-off); -0.144 at global route
     - 0
     - +0.019 (sign-off)
     - 0
     - 0, DRC and LVS clean (sign-off)
     - n/a
     - `release.rst`
   * - lane_pair-r18
     - partition, fifth release attempt at de7296e, empty build folder
     - GDS, ECO in two rounds, sign-off with --record and with --release (SIGNOFF PASS)
     - +0.167 (sign-off)
     - 0
     - +0.049 (sign-off)
     - 0
     - 0, DRC and LVS clean (sign-off)
     - 378,642 with decap
     - `release.rst`
   * - top-r20
     - top, fifth release attempt at de7296e on the views of lane_pair-r18
     - GDS, ECO in two rounds, fill, sign-off with --record and with --release
       (SIGNOFF FAIL: electrical, one pin 1.9 fF over), own checks passed
     - +0.129 (sign-off); -0.25 at global route
     - 0
     - +0.031 (sign-off)
     - 0
     - 0, DRC and LVS clean (sign-off)
     - 315,533 with decap
     - `release.rst`
   * - top-e9
     - top, the ECO of 311f2fd (margin of 10%) again on top-r20's routed database
     - ECO in two rounds, fill, sign-off (SIGNOFF PASS, 31 checks), own checks passed
     - +0.119 (sign-off)
     - 0
     - +0.031 (sign-off)
     - n/a
     - 0, DRC and LVS clean (sign-off)
     - 315,515 with decap
     - `release.rst`
   * - lane_pair-r19
     - partition, sixth release attempt at 5152a22, fresh clone, empty build folder
     - GDS, ECO in two rounds, sign-off with --record and with --release (SIGNOFF PASS)
     - +0.167 (sign-off)
     - 0
     - +0.049 (sign-off)
     - 0
     - 0, DRC and LVS clean (sign-off)
     - 378,642 with decap
     - `release.rst`
   * - top-r21
     - top, sixth release attempt (release 1.0) at 5152a22 on the views of lane_pair-r19
     - GDS, ECO in two rounds, fill, sign-off with --record and with --release
       (SIGNOFF PASS), own checks passed, hand-off views written and read back
     - +0.112 (sign-off); -0.144 at global route
     - 0
     - +0.019 (sign-off)
     - 0
     - 0, DRC and LVS clean (sign-off)
     - 315,513 with decap
     - `release.rst`
   * - top-e10
     - top, the tree stage on top-r21's placement with the clock gates and descriptor macros fed from the register tree (not kept)
     - tree stage and its repair
     - -0.121 (tree stage, before later repair)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `top_tree.rst`
   * - top-e11
     - top, the tree stage on top-r21's placement with the descriptor macros on the register tree (commit c2c6acd)
     - tree stage and its repair
     - -0.054 (tree stage, before later repair)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `top_tree.rst`
   * - top-e12
     - top, flow of 8421ca5 from synthesis on lane_pair-r19's views, in two clones at two paths
     - global route, 0 overflow; detailed route was cut off with the machine and not finished
     - +0.260 (global route, own script)
     - n/a
     - +0.092 (fast, global route)
     - 0
     - n/a
     - n/a
     - `top_tree.rst`
   * - lane_pair-r20, lane_pair-r20b
     - partition, seventh release attempt at 28653d5, two clean clones side by side
     - GDS, ECO, sign-off with --record (SIGNOFF PASS, 27 checks) in both, release bars on the first (SIGNOFF PASS, 29)
     - +0.167 (sign-off)
     - 0
     - +0.049 (sign-off)
     - 0
     - 0, DRC and LVS clean (sign-off)
     - 378,642 with decap
     - `release.rst`
   * - top-r22, top-r22b
     - top, seventh release attempt at 28653d5 on the views of lane_pair-r20 and r20b
     - GDS, ECO in two rounds, sign-off with --record: SIGNOFF FAIL (slack) in both; one manifest
     - -0.401 (sign-off)
     - -0.756
     - +0.030 (sign-off)
     - 0
     - 0, DRC and LVS clean (sign-off)
     - 314,010 with decap
     - `release.rst`
   * - top-r23, top-r23b
     - top, the ECO of d9473c0 again on the routed databases of top-r22 and top-r22b
     - ECO in two rounds, fill, sign-off with --record (SIGNOFF PASS, 30) in both, release bars on top-r23 (SIGNOFF PASS, 31); flat timing fails slow hold by 0.0008 ns; one manifest
     - +0.067 (sign-off)
     - 0
     - +0.031 (sign-off)
     - 0
     - 0, DRC and LVS clean (sign-off)
     - 314,133 with decap
     - `release.rst`
   * - top-r24
     - top, the ECO of 67bb68d on a copy of the routed database of top-r22
     - ECO in two rounds with the flat hold reading (94 cells at u_video's input registers), fill, sign-off without --record (SIGNOFF PASS, 31); flat timing passes, hold +0.159 ns slow and +0.043 ns fast; top physical checks pass
     - +0.064 (sign-off)
     - 0
     - +0.090 (sign-off)
     - 0
     - 0, DRC and LVS clean (sign-off)
     - 315,495 with decap
     - `release.rst`
   * - lane_pair-r21, lane_pair-r21b
     - partition, eighth release attempt at b3aff3c, two clean clones side by side
     - GDS, ECO, sign-off with --record (SIGNOFF PASS, 28 checks) in both, release bars on the first
     - +0.167 (sign-off)
     - 0
     - +0.049 (sign-off)
     - 0
     - 0, DRC and LVS clean (sign-off)
     - 378,642 with decap
     - `release.rst`
   * - top-r25, top-r25b
     - top, eighth release attempt at b3aff3c on the views of lane_pair-r21 and r21b
     - GDS, ECO in two rounds with the flat hold reading (91 and 3 delay cells), sign-off with --record (SIGNOFF PASS, 30) in both, release bars on top-r25; own checks pass, flat hold +0.159 ns slow and +0.043 ns fast; one manifest
     - +0.064 (sign-off)
     - 0
     - +0.090 (sign-off)
     - 0
     - 0, DRC and LVS clean (sign-off)
     - 315,495 with decap
     - `release.rst`
   * - lane_pair-r22
     - partition, RTL mend build at 3dbf8bc (partition inputs of release 1.0.1)
     - GDS, ECO, sign-off with --record (SIGNOFF PASS, 28 checks)
     - +0.167 (sign-off)
     - 0
     - +0.049 (sign-off)
     - 0
     - 0, DRC and LVS clean (sign-off)
     - 378,642 with decap
     - `rtl_mend.rst`
   * - top-r26
     - top, RTL mend build at 3dbf8bc on the views of lane_pair-r22
     - GDS, ECO, sign-off with --record (SIGNOFF FAIL: port skew 0.537 ns on lane_clk; goals open); own checks pass, flat setup +0.051 ns, hold +0.089 ns slow and +0.042 ns fast
     - +0.051 (sign-off)
     - 0
     - +0.086 (sign-off)
     - 0
     - 0, DRC and LVS clean (sign-off)
     - 327,557 with decap
     - `rtl_mend.rst`
   * - lane_pair-r23
     - partition, make signoff at 225a0d3 (partition inputs of release 1.0.1)
     - ECO, views, fill, sign-off with --record (SIGNOFF PASS, 28 checks)
     - +0.167 (sign-off)
     - 0
     - +0.049 (sign-off)
     - 0
     - 0, DRC and LVS clean (sign-off)
     - 378,642 with decap
     - `rtl_mend.rst`
   * - top-r27
     - top, port skew ECO (225a0d3) on the routed database of top-r26, views of lane_pair-r23
     - ECO in two rounds (10 clock buffers ahead of early port registers, 43 flat hold cells), fill, sign-off with --record; own checks pass, flat setup +0.049 ns, hold +0.091 ns slow and +0.042 ns fast
     - +0.049 (sign-off)
     - 0
     - +0.087 (sign-off)
     - 0
     - 0, DRC and LVS clean (sign-off)
     - 328,045 with decap
     - `rtl_mend.rst`
   * - lane_pair-r24
     - partition, diodes at every SRAM pin (9a95d97), fill edge bands open (83a316f)
     - flow to views, ECO, fill, sign-off with --record (SIGNOFF PASS, 28 checks); strict antenna reading 0 markers
     - +0.151 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 0
     - 0, DRC and LVS clean (sign-off)
     - 386,023 with decap
     - `layout_faults.rst`
   * - top-r28
     - top, views of lane_pair-r24, diodes at the descriptor macros' pins, fill kept off the partitions
     - route stage 4 h 10 min, ECO, fill, sign-off with --record (SIGNOFF FAIL on slack, goals open); top-edge-drc passes
     - -0.119 (sign-off, axil_clk to lane_clk)
     - -0.131
     - +0.083 (sign-off)
     - 0
     - 0, DRC and LVS clean (sign-off)
     - 327,116 with decap
     - `layout_faults.rst`
   * - top-r29
     - top, ECO (b2b2b8a) with slow drivers of the AXI-clock paths judged at the slow corner alone, on top-r28's routed database
     - ECO in two rounds, fill, sign-off with --record (SIGNOFF OPEN, goals open); own checks, strict antenna reading and top-edge-drc pass
     - +0.147 (sign-off)
     - 0
     - +0.086 (sign-off)
     - 0
     - 0, DRC and LVS clean (sign-off)
     - 327,231 with decap
     - `top_axil_setup.rst`
   * - netlist-checks
     - both
     - four-state and scan shift simulation of the placed netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `netlist_checks.rst`
   * - mutants-1
     - both
     - RTL mutation check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `mutants.rst`

The placement pictures are ``hstx_lane_pair_place.png`` (run lane_pair-r2) and
``hstx_top_place.png`` (run top-r2). ``hstx_lane_pair_route.png`` and
``hstx_top_route.png`` show the routed partition of run lane_pair-r13 after its ECO and
the routed top of run top-r14 after its ECO, drawn by ``scripts/route_image.tcl`` without
the TopMetal grid. ``hstx_top_merged.png`` is the merged and filled GDS of top-r29 with
its four partitions, drawn by ``make layout-image``. Rows from lane_pair-r6 on read the flow's final report or the sign-off command as
marked. Sign-off times setup at the slow corner with maximum RC and hold at the fast
corner with minimum RC, which the flow does not.
