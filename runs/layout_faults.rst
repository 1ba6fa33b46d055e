Fill at the partition edges and SRAM input antennas
===================================================

Two faults of the layout passed sign-off at commit d71b3b3: the top's merged GDS broke the
kit's filler rules along every partition edge, and three SRAM address nets of the
partition were over the antenna ratio when the metal and gates inside the macro are
counted. Two one-line RTL faults of the register block also passed every bench run.

Fill at the partition edges
---------------------------

The kit's extra rules (sg13g2_maximal.drc) found filler wider than 5 um, narrower than
1 um, and closer than 0.42 um to other filler and to metal, from Metal1 to Metal5, within
about 4 um of each partition copy's west and east edges. The top's sign-off configuration
leaves the extra rules out on its 6.7 mm2 die, and the partition passes them on its own.

The partition's abstract obstructs Metal1 to TopMetal1 only over the core's width::

    OBS
      LAYER Metal1 ;
       RECT  4.8 0 866.88 1538.46 ;

The 4.8 um bands along the west and east edges, where the pins are, are open at the top.
density_fill at the top fills them, over the partition's own fill and wires. On the
top's floorplan of this build, density_fill placed 15,661 of its 151,649 shapes inside a
partition outline and 514 more within 0.42 um of one, for example Metal1 from x 32.68 to
37.68 um across u_pair0's west edge at 34.08 um.

Fixes:

- ``flow/hstx_top/fill_keepout.tcl`` runs after density_fill at the top, takes out flow
  fill over a partition copy or within 3 um of its outline (the TopMetal filler space),
  and writes the database again. On the same floorplan it removed 21,640 shapes.
- ``fill_gds.py`` stops when filler outside the blocks (the flow's fill cell included)
  lies over a block or within the filler space of its outline.
- The partition's own fill leaves the two edge bands empty (``--edge-keepout 4.8``),
  since the top's router may use them and the partition cannot see those wires. The
  partition's flow fill already stays inside the core. Every metal layer still reaches
  40.00 % after fill.
- ``make top-edge-drc`` (``scripts/edge_drc.py``) runs the kit's main and extra decks on
  bands of 20 um cut along the edges of every partition copy and macro, and counts every
  marker more than 1.5 um from a cut line. On the partition's filled GDS the 16 bands
  along its SRAM edges passed. ``make edge-drc-cases`` plants a 6 x 2 um Metal2 filler
  across a partition edge in a copy of the top's GDS, which must fail.

Stand-in of the top
-------------------

Before the top was routed again, we streamed a stand-in of its merged GDS: the top's
floorplan of this build (partitions, macros and power grid, no cells or wires placed)
with density_fill, merged with the partition's filled GDS by the flow's own streaming
script, then filled by ``fill_gds.py``. ``make top-edge-drc``'s script ran on its
partition bands in three ways:

===============================================  =========================================
Stand-in                                         Bands along the partition edges
===============================================  =========================================
fill scripts of d71b3b3, partition fill of the   14 of 16 bands with markers (M1Fil.a1,
old script (the released structure)              M1Fil.a2, M1Fil.b, M2Fil.a1 to M5Fil.b)
flow fill as before, partition fill of this      fill_gds.py stops: flow fill over or
commit                                           beside a block on Metal1 to TopMetal2
fill_keepout.tcl and fill scripts of e0de4ba     0 of 16 bands with markers
===============================================  =========================================

On the first stand-in the west and east bands hold 261 to 622 markers each, the rules the
released GDS broke, and the north and south bands up to 5. The 8 bands along the
descriptor macros of the third stand-in hold no marker outside the kit's macros.

SRAM input antennas
-------------------

check_antennas does not see the wire inside an SRAM from its pin to its input gates,
which takes up to 41 % of the limit, and repair_antennas left some nets over it. The edge
diodes of ``flow/common/edge_diodes.tcl`` were placed only at the partition pins. Every
hardened block's input pins now get a diode beside them, SRAMs included, as do the gate
inputs that a block output drives, at both levels. The partition's flow placed 1,470
diodes. The top's placed 1,962, of which 518 were on the descriptor macros' nets after
global routing (860 on partition nets, and 584 on nets that repair after placement had
split from a block pin).

``scripts/antenna_strict.sh`` runs a copy of the kit's antenna deck, made at run time, in
which a driver or diode protects a gate only from the metal that joins it, with the metal
and gates inside macros. Ratios up to 220 are accepted. ``make antenna-strict-cases``
shows the copy failing on a gate whose diode only Metal3 joins (ratio 501.8 from Metal2
up) while the kit's deck passes it, and passing when Metal1 joins the diode.

Register block faults
---------------------

With ``replay_seen <= replay_count`` left out of hstx_axil_regs, the replay bit of EVENTS
comes back after every write-1-to-clear. The axil run cleared the bit but never read it
again, so every run passed. The axil run now reads EVENTS after that clear, and the
timeout run after clearing the timer and replay bits, which also catches the same fault
on timer_seen (it survived every run too). ``make bench-mutants`` in CI runs both copies
in tests/cases and needs BENCH FAIL from each::

    test=axil     BENCH FAIL EVENTS after write-1-to-clear of the replay bit reads 00000004, expected 00000000
    test=timeout  BENCH FAIL EVENTS after write-1-to-clear of the timer and replay bits reads 00000002, expected 00000000

The same fault on drop_seen was already caught by the axil run. No RTL changed.

Partition lane_pair-r24
-----------------------

We ran the partition's flow to its views with the sources of commit 9a95d97 (40
minutes), its fill with those of 83a316f, and the sign-off command with ``--record`` at
e0c2fc2, whose change touches only the top: SIGNOFF PASS, 28 checks.

=========================  ==================  ==================
Figure                     lane_pair-r23       lane_pair-r24
=========================  ==================  ==================
setup, slow corner         +0.167 ns           +0.151 ns
hold, fast corner          +0.049 ns           +0.052 ns
cell area                  378,642 um2         386,023 um2
power                      33.69 mW            33.67 mW
wire length                1,333,400 um        1,345,410 um
edge diodes                SRAMs left out      1,470
strict antenna reading     not run             0 markers
=========================  ==================  ==================

The strict reading of the final filled GDS took 537 s on four threads. One SRAM input net
carries no diode (u_lane_b.u_resend_buf.u_sram_1.u_macro/A_BIST_DIN[2]), since the ECO
put a buffer ahead of the pin after the diodes were placed. The strict reading passes it.

Top top-r28
-----------

The top's flow started at commit 9a95d97 on lane_pair-r24's views, with the fill hook
added to its configuration before its finish stage, and ran its ECO at f271ed0. We then
ran its fill, the sign-off command with ``--record`` at 28a0b1d and the own checks.
Synthesis to global routing took about 10 minutes and the route stage 4 h 10 min. The
first detailed route ended with no violation after 7,075 s, most of it in single-worker
guides tiles iterations at the west descriptor macro's pin edge (x 600 to 700 um, y 1,720
to 1,735 um, Metal5 and Metal2 shorts), as in earlier runs::

    [INFO DRT-0199]   Number of violations = 50.     (12th, guides tiles, 36 min 52 s)
    Took 7075 seconds: detailed_route ...
    [INFO GRT-0012] Found 84 antenna violations.

The antenna loop then left 13, 7 and 2 nets for the ECO. The route after the first
repair again spent about 40 minutes in each of its guides tiles iterations. The hook
removed 20,245 flow fill shapes at the finish stage and 20,248 in each ECO round, and
``fill_gds.py`` found no filler at a block.

Sign-off gave SIGNOFF FAIL: 28 checks pass, DRC and LVS among them, goals is open on its
pending row, and slack fails on one path from the divided AXI clock::

    fail setup/func/slow_1p08V_125C: -0.11916 ns (at least 0), u_regs.replay_timeout[0]$_DFFE_PN0P_/Q
      to u_tracker.count_timer$_DFF_PN0_/D; 2 of 5154 endpoints miss, by 0.1305 ns in all

On that path a NOR4 (_8251_, sg13g2_nor4_2) drives 149 fF with a 1.97 ns slew and takes
1.60 ns. The ECO did not judge paths from the AXI clock, which it reads 1.3 ns worse
than sign-off (runs/eco.rst), so nothing buffered that gate. Run top-r29 mends it
(runs/top_axil_setup.rst).

``make top-edge-drc`` passed on the top's filled GDS: 24 bands, no marker outside the
cut lines and the kit's macros, and ``make edge-drc-cases`` found the filler planted
across a partition edge in a copy of it. Reset reach, the four-state simulation, scan
shift through all 25 chains, MBIST with SDF delays and the physical checks of both
levels passed. Flat timing failed setup in func and mbist at the slow corner on the same
path (-0.112 ns), with hold at +0.132 ns (slow) and +0.044 ns (fast). The strict antenna
reading was not run on top-r28's GDS. On top-r29, the same route after a further ECO,
it found no marker (runs/top_axil_setup.rst). Every one of the top's 432 SRAM input
pins has a diode on its net.

==============================  ===================  ===================
Figure (sign-off)               top-r27              top-r28
==============================  ===================  ===================
setup, slow corner              +0.049 ns            -0.119 ns
hold, fast / typical / slow     +0.087 / +0.142 /    +0.083 / +0.121 /
                                +0.227 ns            +0.128 ns
port skew lane_clk, slow        0.404 ns             0.359 ns
clock pin slew, typical         107 ps               112 ps
power, workload peak            170.5 mW             170.1 mW
static IR drop                  0.47 %               0.44 %
cell area                       328,045 um2          327,116 um2
filler bands (top-edge-drc)     not run              0 markers
flat setup, slow corner         +0.049 ns            -0.112 ns
==============================  ===================  ===================
