Top detailed route time
=======================

The top's detailed route of the first release attempt (top-r15, commit ca7553d) took
12,179 s on 12 threads, and one worker of its sixth iteration ran alone for 2 h 15 min::

    [INFO DRT-0195] Start 6th guides tiles iteration.
        Completing 30% with 87 violations.
        elapsed time = 00:00:04, memory = 5185.65 (MB).
        Completing 40% with 68 violations.
        elapsed time = 02:15:32, memory = 2917.02 (MB).
    [INFO DRT-0267] cpu time = 02:13:39, elapsed time = 02:15:39, memory = 2888.59 (MB), peak = 6043.54 (MB)

From the sixth iteration on, the router builds one worker around the guides of each net
that still has a violation. A stack read in trial top-e6 below showed the lone worker in
the design rule checker's set-up (``FlexGCWorker::Impl::init`` under
``FlexDR::guideTilesFlow``), whose cost grows with the area of the worker's box. A
violation left on a long net therefore gives a box as long as the net.

Cause
-----

Every violation left after the fifth iteration of top-r15 sat at the pin edges of the two
descriptor macros (y 1,725.28 um, pins facing north). Most were Metal5 shorts between
y 1,721.9 and 1,726.5 um, in the 4.8 um between the macro grid's top Metal5 stripe
(y 1,718.5 to 1,720.5 um) and the pins. The rest were Metal2 to Metal4 shorts against the
rail-to-TopMetal1 via stacks of the first rows above the macro, which held clock buffers,
the tracker's registers and tie cells. The nets were the strip's long east-west nets
(fb_out, the slice slot nets, bist_en, repair buffers), up to 2,200 um long. Metal5 is the
only layer over a macro, so every net that crosses one and every net that turns down to
its pins meets in that band.

Trials
------

Both trials ran the top flow on the partition views of the first release attempt,
which are byte-identical to those of the second (lane_pair-r15), at 12 threads.

top-e6 cut the rows over 15 um along each pin edge (five rows, ``keepouts.tcl``), so the
band holds no cells, Metal1 rails or via stacks. The detailed route converged in
2,640 s::

    [INFO DRT-0199]   Number of violations = 40.        (iteration 5)
    [INFO DRT-0199]   Number of violations = 32.        (iteration 6, guides tiles, 5 min 45 s)
    [INFO DRT-0199]   Number of violations = 0.         (iteration 17)
    Took 2640 seconds: detailed_route ...

The 40 violations after the fifth iteration were still Metal5 shorts at the pin edge,
now mostly at the east macro (x 2,509 to 2,514 um and 2,689 um), between fb_out nets and
buffer nets of the slices and the tracker. The antenna check then found 69 nets, and the
flow's antenna loop took five more repairs and routes (69, 19, 10, 5 and 1 nets, 199
diodes), 1 h 55 min in all. The route after the first repair held one worker for 41 min
39 s in its fourth iteration, again a guides tiles iteration. The whole route stage took
2 h 39 min, against 4 h 34 min in top-r15 when that run was stopped unfinished, and left
one net over the antenna rule (net3728 into ``u_host.pin_seq[7]``, Metal2 at 326 against
200) for the ECO stage's own antenna repair.

top-e7 added two changes to the pin channel. The placement repair split every net at
600 um (``repair_design -max_wire_length``: 705 nets, 1,340 buffers), so that no worker
box could be longer than that, and an obstruction kept signal wires off Metal5 over the
last 4.5 um of each macro before its pins. Its placement is byte-identical to that of
top-r16, the top of the second release attempt, which went on to route. Global routing
lost 0.33 ns on the worst path (the tracker's ``oldest_seq[1]`` to
``u_regs.s_axil_rdata[31]``, lane_clk to axil_clk), and the detailed route did far worse
than in top-e6. Of the 662 violations after the fifth iteration, 395 were on Metal2, and
617 lay over and above the west descriptor macro (x 500 to 1,300 um, y 1,700 to
1,900 um). A long net that crosses a macro gets its buffers in the rows above the macro,
since there are no rows over it, and that is where the strip is already most crowded.
top-r16 was stopped in its sixth iteration and both changes were taken out again.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r15
     - top-e6
     - top-e7, top-r16
   * - global route overflow
     - 0
     - 0
     - 0
   * - global route WNS, TNS (ns)
     - -0.17, -0.37
     - -0.14, -0.26
     - -0.47, -1.01 (top-e7); -0.46, -1.03 (top-r16)
   * - Metal5 demand at global route (tracks)
     - 86,733
     - 84,773
     - 69,332
   * - violations after iterations 4 and 5
     - 161, 87
     - 103, 40
     - 888, 662 (top-r16)
   * - first detailed route (s)
     - 12,179
     - 2,640
     - stopped after 50 minutes
   * - whole route stage with the antenna loop
     - stopped after 4 h 34 min, unfinished
     - 2 h 39 min, 1 antenna net left
     - not reached

The routed database of top-e6 is taken on through the ECO, fill and sign-off as
top-r17 (see the release record).
