==================================
Damghan-HSTX integration notes
==================================

Damghan-HSTX is the eight-lane Camera Link HS device transmitter with a resend
buffer, built in IHP SG13G2 at 137.5 MHz. The chip places one hard block,
``hstx_top``, which contains four copies of the two-lane partition
``hstx_lane_pair`` (u_pair0 to u_pair3 from west to east) and 18 SRAM macros.
The die is 3,674.16 x 1,837.08 um (6,749,726 um2, run top-r21). The partitions
stand R0 at x = 34.08 + 911.52 k um and y = 60.48 um, with 39.84 um channels
between them, and the strip above them holds the top's own logic.

Both levels are signed off from one clean checkout. Release 1.0 is ``make
signoff`` at commit 5152a22, which made the partition run lane_pair-r19 and the top
run top-r21, both SIGNOFF PASS with and without the release bars. Figures below come
from those runs unless they name another, and `Open items`_ gives what remains open.

Release 1.0.1 is ``make signoff SIGNOFF_FLAGS=--record`` at commit b3aff3c, which
made lane_pair-r21 and top-r25, both SIGNOFF PASS with and without the release
bars, with every own check passing on the same build. It keeps the RTL, the pins,
the outline and the partition of release 1.0 (lane_pair-r21 repeats the figures of
lane_pair-r19). Its top differs in the tree, the ECO and the hold margins. Sign-off
of top-r25 gives setup +0.064 ns and hold +0.090, +0.104 and +0.159 ns at the fast,
typical and slow corners, port skew 0.439 ns (lane_clk), 0.432 ns (axil_clk) and
0.013 ns (fb_clk) at the slow corner, clock pin slew 98 ps at the typical corner,
162.5 mW for the whole block at the workload and IR drop 0.332% (VDD) and 0.301%
(VSS). Flat timing of top-r25 with lane_pair-r21 gives setup +0.0639 ns and hold
+0.1592 ns at the slow corner and +0.0428 ns at the fast corner.

Pins
====

Every signal pin is a 0.20 x 0.72 um shape on the die edge. North and south
pins are on Metal4, west and east pins on Metal3 or Metal5. Positions are from
the routed top of run top-r21 after its ECO, and follow the edges that the
specification gives in section Pin edges.

=====  ========  ==================================  ==============================
Edge   Layer     Ports                               Position (um)
=====  ========  ==================================  ==============================
north  Metal4    vid_tdata[64k+63:64k],              x 393.12 to 609.12,
                 vid_tkeep[8k+7:8k], above pair k    1,304.16 to 1,521.12,
                                                     2,216.16 to 2,420.64,
                                                     3,127.20 to 3,317.28
north  Metal4    lane_clk, vid_tuser, vid_tlast,     x 1,687.20 to 1,986.72
                 vid_tvalid, vid_tready, io_msg_*    (lane_clk at 1,984.80)
south  Metal4    lane_tx[80k+79:80k], below pair k   x 322.08 to 666.72,
                                                     1,233.12 to 1,578.72,
                                                     2,145.12 to 2,489.76,
                                                     3,056.16 to 3,401.76
south  Metal4    host_msg_*                          x 1,817.76 to 1,849.44, in
                                                     the channel of pairs 1 and 2
west   Metal3,   fb_in, fb_clk, fb_rst_n             y 1,718.22 to 1,834.98
       Metal5
west   Metal3,   s_axil_*, lane_rst_n, por_rst_n,    y 1,599.78 to 1,717.38
       Metal5    scan_*, mbist_*
east   Metal3    fb_out                              y 1,598.94 to 1,719.06
=====  ========  ==================================  ==============================

No west or east pin lies beside a partition. Most west pins are on Metal3, and
Metal5 carries the own chain ends, 7 of the 16 scan_out_pair bits, fb_rst_n
and five fb_in bits.

The top routes signals on Metal2 to TopMetal2. After the ECO of run top-r21 it
has 2,163 um of signal wire on TopMetal1 and none on TopMetal2, and its grid
uses TopMetal1 and TopMetal2 across the die. The abstract is written with its
occupied layers bloated, so the chip sees every routing layer blocked over the
block.

In run top-r21 the VDD and VSS pins are the ends of the TopMetal1
supply columns at the north and south edges, 4 um wide, 242 shapes a net. The
TopMetal2 rails that sign-off feeds are special wiring, not pins (see
`Power`_).

The abstract carries no antenna values. To cover the nets that the chip brings
in, the flow places a diode (sg13g2_antennanp) beside every input port, and
beside every input pin of the descriptor macros and each gate that they drive.

Clocks and timing budgets
=========================

===========  ==================================  =======  ===========  ====================
Clock        Source                              Period   Setup        Mean arrival (ns)
                                                 (ns)     uncertainty  slow / typ / fast
===========  ==================================  =======  ===========  ====================
lane_clk     input port, north                   7.272    0.218        2.72 / 1.75 / 1.22
axil_clk     divider gate u_axil_gate            14.544   0.436        3.12 / 1.99 / 1.36
             (sg13g2_slgcp_1), -edges {1 2 5}
s_axil_aclk  output port, buffered axil_clk      14.544   0.436        n/a
fb_clk       input port, west, asynchronous      10.0     0.300        0.588 / 0.372 / 0.252
===========  ==================================  =======  ===========  ====================

The mean arrivals are those of the port registers in sign-off of run top-r21. Hold
uncertainty is 50 ps on every clock, and delays take a 5 % derate early and
late. s_axil_aclk must clock the chip's AXI4-Lite master, and it is high for
only 3.636 ns of its period. In shift every clock runs at 40 ns (25 MHz) with
1.2 ns of setup uncertainty.

Port budgets are counted from the clock as it reaches the port registers (the
register pin nearest the clock's mean arrival), not from the clock pin. Every
minimum delay is 0. The constraints assume an sg13g2_buf_4 driving every input
and 20 fF on every output, with a fanout limit of 8. The values are the
specification's (section Targets) as the constraints apply them in each mode,
in ns.

====================================  ===========  ============  =============
Ports                                 Clock        In / out max  Shift in / out
                                      (func,                     max, from
                                      mbist)
====================================  ===========  ============  =============
vid_*                                 lane_clk     3.2           10.0, lane_clk
io_msg_*                              lane_clk     4.0           10.0, lane_clk
host_msg_*, lane_tx                   lane_clk     3.6           10.0, lane_clk
s_axil_* (not aclk, aresetn)          s_axil_aclk  6.4           10.0,
                                                                 s_axil_aclk
fb_in, fb_out                         fb_clk       5.0           10.0, both
scan_mode, mbist_*                    lane_clk     1.818         10.0, lane_clk
scan_en, scan_in_*, scan_out_*        lane_clk,    1.818,        10.0, both
                                      fb_clk       2.5
lane_rst_n, por_rst_n,                none         3.6 (plain    20.0 (plain
s_axil_aresetn, fb_rst_n                           path)         path)
====================================  ===========  ============  =============

The test pins get 25 % of the period. In func and mbist scan_mode and scan_en
are held at 0, and the mbist constraints also hold mbist_mode at 1. scan_en
and the chain ends get a budget from both clock families, so that every flop
sees one from its own clock. Paths between the families run only through these pins and are
bounded by one fb_clk period (40 ns in shift), with hold judged against the
flop's own family.

Sign-off of run top-r21 gives these port figures. At the slow corner port skew
is 0.458 ns on lane_clk, 0.435 ns on axil_clk and 0.014 ns on fb_clk against the
specification's 0.5 ns. Output setup is +1.515 ns (worst io_msg_ready) and
output hold +0.150 ns at the fast corner (worst vid_tready). Clock pin slew is
123 ps against 150 ps at the typical corner, an estimate because it rests on the
typical library alone. The top's sign-off times each partition through its
Liberty view. Flat timing of top-r21 with its four partitions of lane_pair-r19
passes in every mode, with +0.127 ns of hold across a partition boundary at the
fast corner.

Resets
======

Every reset is asserted asynchronously and released through its own
two-register synchroniser in its domain. The ready outputs fall at once, but
the registers that the other clock reads take lane_rst_n and s_axil_aresetn at
the next edge of their own clock, so those two resets act fully only while
their clock runs (the specification, section Resets). A reset pin
is timed as a plain path of 3.6 ns (20 ns in shift) with no removal check at
the pin, because the synchronisers retime the release. Sign-off of run top-r21
reads recovery +0.739 ns (slow corner) and removal +0.354 ns (fast corner)
inside the block.

At power-up the chip runs lane_clk and fb_clk with every reset low, then:

#. releases por_rst_n, the divider's own reset. s_axil_aclk starts within 4
   lane cycles, whatever the other resets do.
#. releases s_axil_aresetn once s_axil_aclk runs, because its synchronisers
   are clocked by axil_clk. The AXI registers take their reset values at the
   first s_axil_aclk edge.
#. releases lane_rst_n and fb_rst_n, lane_rst_n no earlier than that first
   s_axil_aclk edge. The specification sets no other order between them and
   the AXI reset.

.. list-table::
   :header-rows: 1
   :widths: 16 12 40 32

   * - Reset
     - Domain
     - Effect of this reset alone
     - First access after release
   * - por_rst_n
     - lane_clk
     - The divider phase register is held, the gate is closed and
       s_axil_aclk is low. Nothing else is reset. A lane event still sets
       its EVENTS bit once s_axil_aclk runs again, unless four or more events
       of one kind came meanwhile.
     - s_axil_aclk runs within 4 lane cycles.
   * - lane_rst_n
     - lane_clk
     - Lanes send idle words and a packet under way is cut without a
       trailer. Packet, buffer, sequence and counter state restarts. The
       three ready outputs are low, and AXI4-Lite keeps working.
     - The three ready outputs rise within 4 lane cycles. Pulse/GPIO
       messages are sent at once. Host messages are dropped for 512 lane
       cycles (3.7 us), and no packet starts before that window ends, so
       vid_tready falls again once the skid buffer is full.
   * - s_axil_aresetn
     - axil_clk
     - The AXI4-Lite registers return to their reset values (REPLAY_TIMEOUT
       2048, VIDEO_EN 1) at the next s_axil_aclk edge and a transfer under
       way is dropped. Every ready output is low, lane events are not
       recorded in EVENTS, and the lanes keep running.
     - A transfer offered at once is taken by the fourth s_axil_aclk cycle.
   * - fb_rst_n
     - fb_clk
     - The pass-through registers clear and fb_out is 0.
     - fb_out follows fb_in two cycles late from the third fb_clk cycle.

A partition leaves reset one cycle after the top's lane logic. After a lane
reset alone the last host message dropped is one transferred at edge 514 (the
specification, section Lane reset and host messages). A COMMAND write has no
effect while the lane domain is in reset, and leaving MBIST is a lane reset in
every respect.

The reset checks of run netlist-checks sample s_axil_aclk from lane edge 3
after por_rst_n, the lane outputs from edge 4 and the AXI4-Lite outputs from
edge 6, and pass. Sign-off's gate simulation passes test=resets on the final
netlist of run top-r21.

Test
====

=====  =========================  ============================================
Mode   Pins                       Operation
=====  =========================  ============================================
func   scan_mode 0, mbist_mode 0  normal operation
shift  scan_mode 1, scan_en 1     every clock at 40 ns, divider gate open,
                                  synchroniser outputs replaced by the reset
                                  pins, which are held inactive
mbist  mbist_mode 1               lane_clk at speed, lane logic held in reset,
                                  the controller drives the macros' BIST ports
=====  =========================  ============================================

scan_mode is static during a test and scan_en is the shift enable. Both reach
the partitions through buffers only, so every chain sees the same shift cycle.
The tester brings lane_clk and fb_clk in phase at 25 MHz, and the AXI4-Lite
registers shift on lane_clk through the open divider gate.

Scan chains
-----------

The die has 21 chains, each on its own pins, and the specification limits a
chain to 800 flops of one clock. The first stages of the four reset
synchronisers and of the MBIST start synchroniser are plain flops outside the
chains. Chain c of pair k is bit 4k + c of scan_in_pair and scan_out_pair.

=======================================  ========  =====  =============
Chain ends                               Clock     Flops  Run
=======================================  ========  =====  =============
scan_in_0, scan_out_0                    axil_clk  77     top-r21
scan_in_1, scan_out_1                    fb_clk    289    top-r21
scan_in_2, scan_out_2                    lane_clk  610    top-r21
scan_in_3, scan_out_3                    lane_clk  610    top-r21
scan_in_4, scan_out_4                    lane_clk  608    top-r21
scan_in_pair[4k+c], scan_out_pair[4k+c]  lane_clk  776    lane_pair-r19
for c = 0, 1, 2
scan_in_pair[4k+3], scan_out_pair[4k+3]  lane_clk  774    lane_pair-r19
=======================================  ========  =====  =============

The longest chain sets a full load at 776 shift cycles, 31.0 us at 40 ns. The
top's chains are linked again by placement after the first global placement.

Shift sign-off of run top-r21 passes setup and hold at every
corner. The scan shift simulation of the same final netlist with slow-corner SDF
passes all five top chains and the 16 partition chains through the top, and the
partition's four chains pass on run lane_pair-r19. No run record covers capture
cycles or generated patterns.

MBIST
-----

MBIST runs March C- on all 18 macros in parallel at lane_clk speed, and is
controlled from four pins:

===========  ===  ==========================================================
Pin          Dir  Use
===========  ===  ==========================================================
mbist_mode   in   level on lane_clk, holds the lane logic in reset
mbist_start  in   level on lane_clk, a rising edge starts a run
mbist_done   out  run finished, high while mbist_start and mbist_mode stay high
mbist_fail   out  OR of the 18 sticky fail flags, valid while mbist_done is high
===========  ===  ==========================================================

The tester follows the sequence of the interface description, section MBIST:

#. Raise mbist_mode. The lanes turn idle and the three ready outputs fall
   within 8 lane cycles.
#. Raise mbist_start at least 8 lane cycles later.
#. Hold mbist_start until mbist_done rises, at most 2,600 lane cycles after
   the start edge, then read mbist_fail.
#. Lower mbist_start, then mbist_mode. The lane domain leaves reset with its
   flush window.

A new run needs a new rising edge of mbist_start, and asserting lane_rst_n
stops a run. All buffer and sequence state restarts after MBIST.

The run takes 2,579 cycles (18.8 us) in bench run test=mbist. On the final
netlist of run top-r21, with slow-corner SDF, ``make
mbist-netlist`` passes with good macros (mbist_fail low, 18 of 18 macros
driven, 2,580 cycles), and the three stuck-bit cases (a partition buffer bit and
a bit of each descriptor table) raise mbist_fail.

Power
=====

The top has two 20 um rails on TopMetal2 along each of the north and south
edges, from x = 5.00 to 3,669.16 um. TopMetal2 straps run north to south over
the TopMetal1 columns, against the layer's preferred direction, and join the
partitions' TopMetal1 supply pins with TopVia2 along the whole overlap. Each
rail is fed by six taps, three north and three south, at the middle of each
third of the rail. These are the sources that sign-off takes.

====  =========  ==============================  ==============================
Rail  Layer      x (um)                          y (um)
====  =========  ==============================  ==============================
VDD   TopMetal2  615.69, 1,837.08 and 3,058.47   1,822.08 (north, outer) and
                                                 40.00 (south, inner)
VSS   TopMetal2  615.69, 1,837.08 and 3,058.47   1,797.08 (north, inner) and
                                                 15.00 (south, outer)
====  =========  ==============================  ==============================

The drop figures below hold for a chip grid that feeds the rails at these
twelve points or more densely.

The specification allows 2 % per rail at 1.25 times the peak workload, which
is 1.6 % at the measured workload, since static drop scales with current. A
cell in a partition sees the top's drop to the partition pins plus the
partition's own, so the 1.6 % is shared out. Both analyses are static at
1.08 V (slow corner), with ideal supplies at the sources.

===========================  =====  =================  =================  ==============
Level                        Share  VDD                VSS                Run
===========================  =====  =================  =================  ==============
top, taps to partition pins  1.1 %  0.333 % (3.60 mV)  0.297 % (3.20 mV)  top-r21
partition, pins to cells     0.5 %  0.025 % (0.27 mV)  0.050 % (0.54 mV)  lane_pair-r19
sum                          1.6 %  0.358 %            0.347 %            derived
===========================  =====  =================  =================  ==============

In top-r21 the worst VDD point is in the strip at x 1,490.16, y 1,723.68 um and
the worst VSS point in the middle channel between pairs 1 and 2 at x 1,828.56,
y 1,123.05 um.

Power is read in func mode at the slow corner over the peak window of bench
run test=workload (330,226 to 332,830 ns, 2,603 ns). Sign-off of run top-r21
gives 162.7 mW for the whole block. Each partition counts with the 32.49 mW of
its own sign-off (run lane_pair-r19), 130.0 mW for the four. The
activity comes from a run without cell delays, so glitch power is left out.

Hand-off views
==============

``make handoff`` writes the views of each level into ``build/handoff/hstx_top``
and ``build/handoff/hstx_lane_pair`` from the level's ECO database and the
parasitics that its sign-off extracted:

* GDS, filled, with the partitions and macros as placed blocks
* LEF abstract with its occupied layers bloated
* Verilog netlist without physical-only cells (``.v``) and with every cell and
  its supply pins (``.pg.v``)
* Liberty timing views at slow, typ and fast, one corner a session, written
  from the func constraints with scan_en left free
* SPEF at slow (maximum RC), typ and fast (minimum RC)
* SDC for func, shift and mbist, each with its included files written inline
  so that it stands alone

The target reads every view back (GDS in KLayout, LEF, Liberty and SPEF in
OpenROAD, both netlists in Yosys), the top's on the partition's hand-off views
as the chip will read them. The top's views carry every open item below.

Open items
==========

The sign-off command passes both levels from one clean checkout (runs
lane_pair-r19 and top-r21, release 1.0 at commit 5152a22, also with the release
bars). These items remain open:

==================  ==========================================================
Item                Figure
==================  ==========================================================
top route time      the top's route stage with its antenna loop took 67
                    minutes in top-r20 and 2 h 42 min in top-r21, on the
                    same inputs
video acceptance    the top's goals check stays open: lines under 60 beats
of short lines      miss 15 of 16 cycles (12.72% on 1-beat lines), so the
                    current top (top-r29) gives SIGNOFF OPEN, not PASS
flat hold margin    release 1.0: +0.009 ns at the fast corner from
                    vid_tdata[122] to its skid buffer register (sign-off of
                    the top alone reads +0.019 ns); release 1.0.1 (top-r25):
                    +0.0428 ns at the fast corner inside u_pair3, every top
                    endpoint at least +0.08 ns
==================  ==========================================================

Flat timing of the top with its four partitions passes in every mode on top-r21
and lane_pair-r19, with setup +0.112 ns at the slow corner and hold +0.009 ns at
the fast corner, when it reads the cell Liberty that the flow and sign-off read
(revision 0.1.3). On revision 0.1.4 of the kit's library the top's worst setup
path read about 0.1 ns worse on top-r14; top-r21 was not timed on 0.1.4.

The top's sign-off times each partition through its Liberty view, so the
top's slacks above are those of that view. The scan shift through all 25 chains
and the MBIST simulation with its stuck-bit cases pass on the final netlists of
top-r21 and lane_pair-r19 with slow-corner SDF. The top's DRC in sign-off runs the
kit's main deck with density, and leaves out the kit's extra rules, which the
partition's sign-off runs. The block holds 89,798 placed cells (4 x 17,981 +
17,874, runs lane_pair-r19 and top-r21) against the planned 78,000.
