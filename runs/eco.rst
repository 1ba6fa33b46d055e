ECO stage on the routed databases
=================================

Sign-off of run lane_pair-r10 read the FIFO head path 0.5 ns worse than the flow's
final report, and the top's run top-r6 reached sign-off with nets that nothing had
repaired after routing. Both levels now end with an ECO stage on the routed database
(``make lane_pair-eco``, ``make top-eco``):

- ``flow/common/eco_extract.tcl`` extracts the routed database with the kit's RC rules
  and the technology LEF's cut resistances, and writes the slow and fast views with 12%
  more and less capacitance, as sign-off does.
- ``flow/common/eco.tcl`` reads those views, sizes clock drivers up where a register's
  clock pin is above 140 ps at the typical corner, repairs slew, capacitance, fanout,
  setup (0.15 ns margin) and hold (0.05 ns), legalizes with every untouched cell locked,
  takes the wires off the nets of new, moved or resized cells, routes them again,
  repairs antennas, fills the rows and draws the metal fill again.
- Two rounds run, and the flow's own final steps then write the ``eco`` variant's
  database, netlist and GDS.

The extraction runs in a session of its own. Extraction reorders the wires in the
database, and the detailed router then reads them as diagonal (DRT-1010 on every net
along the macro edges in the first trial), while a router run on the same database
without extraction passed.

Flow against sign-off parasitics
--------------------------------

Run lane_pair-r13 (the partition with the registered FIFO head), slow corner, worst
setup endpoints of lane_clk before the ECO. "Flow" is the flow's final extraction with
the platform's rules, "kit" the ECO's extraction with the kit's rules, which sign-off
uses (``eco_extract.tcl`` on the same database):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Flow (ns)
     - Kit (ns)
   * - u_lane_b.u_fifo.head_data[14]
     - +0.37
     - -0.04
   * - u_lane_a.u_fifo.head_data[25]
     - +0.46
     - +0.06
   * - u_lane_b.u_resend_buf.read_data[4]
     - +0.30
     - not among the worst ten
   * - u_lane_b.u_fifo.head_data[15], [3], [2], [13]
     - not among the worst ten
     - +0.07, +0.17, +0.19, +0.23

The flow's worst ten are the macro read registers and two head bits from +0.30 ns, the
kit's are all FIFO head bits and entries from -0.04 ns: the FIFO's select tree is 0.4
ns slower with the kit's rules. On the lane_pair-r10 database the kit's extraction read
-0.55 ns setup and -0.01 ns hold, sign-off -0.548 and -0.014.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Database
     - Setup (ns)
     - Hold (ns)
     - Changes
   * - lane_pair-r10, one round (trial)
     - -0.55, then +0.04
     - -0.01, then +0.08
     - 20 cells sized up, 3 hold buffers, 60 nets routed again, 4 antenna nets
   * - lane_pair-r12, one round
     - -0.04, then -0.93
     - -0.03, then +0.04
     - 3 fanout and capacitance buffers, 8 hold buffers, 37 nets routed again
   * - lane_pair-r13, round 1
     - -0.04, then -0.89
     - -0.03, then +0.04
     - cells left alone locked in legalization, 26 nets routed again
   * - lane_pair-r13, round 2
     - -0.89, then +0.17
     - +0.04, then +0.05
     - 19 nets routed again
   * - lane_pair-r13, round 3
     - +0.17, then +0.16
     - +0.05, then +0.06
     - 1 hold buffer, 2 nets routed again, metal fill drawn again (see below)
   * - lane_pair-r13, round 4
     - +0.16, then +0.16
     - +0.06, then +0.06
     - 1,904 decap cells placed again (6.0% of 378,669 um2), no net routed again

In lane_pair-r12 the repair inserted a fanout buffer (fanout6322, sg13g2_buf_1) on the
FIFO read pointer's select tree with an estimated wire. Routed, its net carried 0.16 pF
and a slew of 1.27 ns, and ``u_lane_b.u_fifo.head_data[13]`` fell from +0.23 to -0.93 ns.
The second round reads that net as routed and sizes it, hence two rounds.

The first two rounds of lane_pair-r13 routed their nets through the metal fill that the
finished database already held: sign-off's routing check found 35 shorts between
rerouted nets and fill on Metal2. The ECO now takes the fill out first and draws it
again after routing, and a third round ran on the round-2 database to redraw it.

The first ECO version cleared the rows with remove_fillers, which also takes the decap
cells (1,902 in the partition), and placed plain fillers back: lane_pair-r13's ECO
database had no decap left. The ECO now removes only the plain fillers and tops the
decap up to DECAP_SHARE before routing (``decap.tcl`` counts the decap already
placed), and a fourth round restored it on the lane_pair-r13 database.

Typical-corner clock pin slew
-----------------------------

Round 1 found 4,686 clock pins, the worst at 159 ps at the typical corner, on the
inputs of leaf buffers behind sg13g2_buf_16 drivers, which cannot be sized further.
Sign-off bounds the clock pins of registers and macros, and those were within 150 ps
(sign-off's clocks check of lane_pair-r13 passed), so the ECO now reads only pins named
CLK. No driver was sized in these runs.

AXI read data at the top
------------------------

The top's ECO read the paths into ``u_regs.s_axil_rdata`` at -0.84 ns after its second
round in top-r17, while sign-off read +0.457 ns on the same database. The path to
``u_regs.s_axil_rdata[18]`` was reported from the round-2 database with the round's
slow parasitics in two sessions of the ECO's own set-up, one with the slow corner
alone and one with the ECO's three corners:

.. list-table::
   :header-rows: 1

   * - Corners loaded
     - Capture clock at the register
     - Slack at the slow corner
   * - slow
     - 17.609 ns
     - +0.457 ns
   * - slow, fast, typ
     - 16.339 ns
     - -0.843 ns

The launch side and the data path are the same in both. On the capture side, with three
corners loaded, every cell of the lane tree up to the AXI divider gate takes its fast
corner delay (``lane_clk`` input 0.050 ns against 0.121, the divider gate's GCLK 0.086
against 0.194), and only the cells after the gate take the slow delay. The capture
clock is therefore 1.27 ns early, which is the whole difference. It is the same fault
of the tool as the one that the ECO already avoids for hold towards ``axil_clk`` and
``s_axil_aclk`` (ECO_HOLD_UNREAD_CLOCKS). In round 2 of top-r17 the repair found 7
violating endpoints, all on this divided clock's read data, sized 12 cells and left the
slack at -0.841 ns (its log), and sign-off, which reads one corner at a time, passed
them at +0.457 ns.

The sizing repair still runs on these paths in the three-corner session. Since top-r29
each round also runs ``flow/common/eco_slow_drivers.tcl`` with the slow corner alone
before the ECO session. It lists every driver slower than 0.6 ns on a setup path inside
the 0.15 ns margin that starts or ends on a clock other than ``lane_clk``, and the ECO
buffers those drivers at their output pins as it does the slow ``lane_clk`` drivers.
That session found the NOR4 that failed top-r28's sign-off (runs/top_axil_setup.rst).
