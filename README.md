# Damghan-HSTX

Damghan-HSTX is the device transmitter of an eight-lane Camera Link HS link with a resend
buffer, built in IHP SG13G2 at 137.5 MHz. It takes 256-bit AXI4-Stream video, cuts every
line into CRC-protected packets, stripes them over eight lanes as 8b/10b characters and
keeps every packet word until the host acknowledges it. Pulse and GPIO messages preempt
video on every lane at the next word. The top level `hstx_top` holds the video input,
framer, sequence tracker with its two descriptor macros, scheduler, AXI4-Lite registers,
MBIST controller and a 144-bit frame-buffer pass-through. Four copies of the hardened
two-lane partition `hstx_lane_pair` hold the lanes and sixteen resend-buffer macros.

![Merged and filled top layout](runs/hstx_top_merged.png)

The current sources are commit b2b2b8a and the records after it. The RTL is that of
commit 3dbf8bc, which mends three RTL faults of release 1.0.1: a second REPLAY_OLDEST
write lost while the first waited for queue room, the replay timer counting while
REPLAY_TIMEOUT is 0, and reset assertions that reached registers of the other clock
inside its cycle (runs/reset_reach.rst). Since commit d71b3b3 the layout flow places a
diode beside every SRAM input pin at both levels, the top's flow fill stays clear of
the partition copies, and the partition's fill leaves its edge bands open to the top's
wires. The bench reads EVENTS back after each clear (runs/layout_faults.rst).

The partition from these sources is lane_pair-r24: its flow to GDS, then the sign-off
command with --record, gave SIGNOFF PASS (28 checks), and the strict antenna reading
and the physical checks passed on it. The top built on its views is top-r29, whose ECO
since commit b2b2b8a also buffers slow drivers on the divided AXI clock's paths, judged
with the slow corner alone (runs/top_axil_setup.rst). Its sign-off with --record gave
SIGNOFF OPEN: 29 checks pass, DRC, LVS and slack among them, and goals is open on video
acceptance of short lines, which stands in signoff/pending. So **the top is not signed
off at the current sources**. Every own check passed on top-r29, the strict antenna
reading of its merged GDS and the kit's main and extra decks along every block edge
among them, where top-r27 broke the filler rules (runs/layout_faults.rst). The picture
above is top-r29's merged, filled GDS. Releases 1.0 and 1.0.1 below were signed off on
the earlier RTL.

Release 1.0 is `make signoff` on an empty build folder at commit 5152a22 (runs
lane_pair-r19 and top-r21), followed by the release bars on each level in the same
build. Both levels gave SIGNOFF PASS, with and without the release bars, and every one
of the project's own checks passed on the same build. A second clean build of the same
sources failed at the top, because its tree stage depended on memory addresses (see
Release 1.0). Release 1.0.1 is `make signoff SIGNOFF_FLAGS=--record` on an empty
build folder at commit b3aff3c (runs lane_pair-r21 and top-r25), followed by the
release bars on each level in the same build. Both levels gave SIGNOFF PASS, with and
without the release bars, and every one of the project's own checks passed on the same
build, flat timing with hold at the slow corner among them. A second clean build at
the same commit gave the same release manifest (see Release 1.0.1).

**RTL freeze.** The RTL was frozen at commit 3c31529. Every RTL change since then gives
its reason from a report, a review row or a failing test in its commit message: the
registered FIFO head (partition setup), the host message pipeline and the functional
reset registers (top setup and recovery), buffer room checked for each beat (video
acceptance at the specification's acknowledgment delay), a copy of the take flag and
the skid buffer's read pointer in each video slice (top setup), a registered
mismatch for each descriptor table in the MBIST controller (top setup, review row M1),
a count of waiting REPLAY_OLDEST writes and a replay timer held at 0 while
REPLAY_TIMEOUT is 0 (failing tests in test=replay and test=timeout), and reset
synchronisers that assert at a clock edge for the registers that the other clock
reads (runs/reset_reach.rst).

## Targets

Figures come from lane_pair-r24 (its flow at commit 9a95d97, fill at 83a316f, sign-off
with --record at e0c2fc2) and top-r29 (top-r28's route on lane_pair-r24's views, ECO
at b2b2b8a, sign-off with --record on those sources): the sign-off command's, recorded
in runs/signoff.csv, and the project's own checks on the same databases. There reset
reach, the four-state simulation, scan shift through all 25 chains, MBIST with SDF
delays, flat timing, the physical checks, the strict antenna reading and the
block-edge decks passed. The Size rows are still those of release 1.0.1. Runs are recorded in
[runs/](runs/README.rst), the release attempts in runs/release.rst.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Video accepted without resends | at least 15 of 16 cycles (93.75%) over a frame, whatever the line length | 94.03% on the worst line of 60 beats or more (60 beats); below 60 beats 93.93% (59), 92.86% (50), 91.18% (40), 88.49% (30), 83.57% (20) and 12.72% (1), acknowledgments at the specified 388 cycles | bench test=workload | met on lines of 60 beats or more, not met on shorter lines (signoff/pending) |
| Pulse latency | at most 8 lane cycles | 8 on every lane | bench test=pulse | met |
| Setup, slow corner, partition | 7.272 ns, 3% uncertainty, 5% derate, extracted | +0.151 ns, every mode | lane_pair-r24 sign-off | met |
| Hold, fast corner, partition | 50 ps uncertainty | +0.052 ns | lane_pair-r24 sign-off | met |
| Setup, slow corner, top | as above | +0.147 ns (func, mbist); top-r28 -0.119 ns | top-r29 sign-off | met |
| Hold, top | as above | +0.086 ns at the fast corner, +0.121 ns at the typical corner, +0.125 ns at the slow corner | top-r29 sign-off | met |
| Slew, capacitance, fanout | the cells' limits | met at both levels (sign-off's electrical check, 28 of 28 items at the top) | lane_pair-r24, top-r29 sign-off | met |
| Flat timing across the hierarchy | every mode, slow and fast | setup +0.147 ns at the slow corner; hold +0.130 ns at the slow corner and +0.044 ns at the fast corner | `make flat-timing` on top-r29 with lane_pair-r24 | met |
| Clock pin slew, port skew | 150 ps at typical, port registers within 0.5 ns | partition 49 ps, skew 0.154 ns; top 114 ps, skew 0.351 ns (worst clock) | lane_pair-r24, top-r29 sign-off | met |
| Outline | 2:1 rectangle, at most 7,000,000 um2 | 3,674.16 x 1,837.08 um, 6,749,726 um2 | top-r29 sign-off | met |
| Partition utilization | 52% | 53% after placement (the flow's report), 57.9% after routing with the tree, repair and decap | lane_pair-r21, `make lane_pair-physical` | met |
| Channels between partitions | at most 40 um | 39.84 um, plain; the two under the descriptor macros hold no cells | `make top-physical` on top-r29 | met |
| Static IR drop, partition share | 0.5% | 0.030% (worst supply), workload power 33.7 mW | lane_pair-r24 sign-off | met |
| Static IR drop, top share | 1.1% | 0.44% (worst supply) at the workload's power (170.1 mW with the four partitions, of which 14.2 mW is the top's clock), six taps a rail on TopMetal2 | top-r29 sign-off | met |
| Antenna | no violation | 0 at both levels by sign-off's antenna check; the strict reading of the kit's deck (a driver or diode counts from the metal that joins it, macros included) finds 0 markers on the partition's filled GDS and on the merged, filled top GDS | lane_pair-r24, top-r29 sign-off; `make lane_pair-antenna-strict` on lane_pair-r24, `make top-antenna-strict` on top-r29 | met |
| Decap | at least 5% of cell area | 6.00% in the partition, 6.00% at the top | `make *-physical` on lane_pair-r24 and top-r29 | met |
| Spare cells | a group within 150 um of every instance | at most 119.6 um in the partition, 123.9 um at the top | `make *-physical` on lane_pair-r24 and top-r29 | met |
| Fill | density rules at both levels | the kit's density rules pass on the partition's filled GDS and on the merged, filled top GDS; the kit's main and extra decks pass on 24 bands along the top's partition and macro edges | lane_pair-r24, top-r29 sign-off, `make top-edge-drc` on top-r29 | met |
| DRC and LVS | clean, no waiver | partition: DRC (main and extra rules, density) and LVS clean; top: DRC (main deck with density) and LVS against the partition views clean, extra rules on the block-edge bands only | lane_pair-r24, top-r29 sign-off | met; the top's extra rules not run over the whole die |
| Size | about 78,000 placed cells, 18 SRAMs (an estimate) | 47,978 placed logic cells (37,136 synthesized) and 18 SRAMs, below the estimate (see Size) | lane_pair-r21, top-r25 | reported |

Every standard cell without fillers, as placed after routing, for the integrator's
area and power budgets (not a size figure, see Size):

| Level | Synthesized (logic_cells) | Placed after routing | Of the placed: clock tree, repair after placement (hold and drive), diodes, spares, decap, ties |
|---|---|---|---|
| hstx_lane_pair, each of 4 | 7,614 (7,007 without buffers and ties) | 17,981 | 1,496, 482, 195, 450, 1,903, 3,699 |
| hstx_top, own cells | 6,680 (synthesized, sign-off's size check) | 17,909 | 678, 2,571, 1,687, 950, 1,586, 1,483 |

Synthesized counts are from sign-off's size check. Placed counts are the final
databases of lane_pair-r21 and top-r25 read by `scripts/size_count.tcl` (standard
cells less fillers) plus their decap cells; the tree, repair, diode and decap counts
are `make *-physical`'s cells added since placement, and spares and ties are
`scripts/size_count.tcl` on the placed databases. Ties are counted among the placed
cells because every flop of the kit has a reset pin and a flop without a reset takes a
tie cell. The placed total is 4 x 17,981 + 17,909 = 89,833.

## Release 1.0

Release 1.0 is commit 5152a22. Its release run was `make signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=12` in a fresh clone with an empty build folder,
which made lane_pair-r19 and top-r21 and passed (SIGNOFF PASS with 28 checks at the
partition and 30 at the top, recorded in runs/signoff.csv, and every own check), and
then `signoff run --release` on each level in the same build: SIGNOFF PASS with 29
checks at the partition and 31 at the top (runs/release.rst, sixth attempt). Later
commits add only this run's records and documents.

A second clean build, `make signoff SIGNOFF_CORES=12` in a fresh clone of 944616b (which
adds only records to 5152a22), did not repeat it. The partition gave SIGNOFF PASS with
the figures of lane_pair-r19, and every own check passed, but the top failed three
checks. Hold at the slow corner was -0.024 ns from u_tracker.mem_addr[5] to the low
descriptor macro's A_ADDR[5], whose clock came through its own chain of 22 delay buffers
from the port, the gate simulation failed lockstep at the first clock edge from random
start seed 3, and the recorded count of excepted endpoints differed (2,856 against
2,874). The top's databases had parted after the clock tree stage, since the tree
step sorted the port registers by their database handles, whose text holds their
addresses (runs/top_repeatability.rst). The gate simulation failure came from the
bench's start state, not from the design (Release 1.0.1).

The release contains the RTL, testbench and models, the constraints by mode, the flow
scripts of both levels with their ECO stages, and the sign-off configurations. The
signed-off databases, the partition's filled GDS, the merged and filled top GDS and the
hand-off views are rebuilt from it by `make signoff` and `make handoff`; none is
committed. What it leaves open is listed under Open below. The checklist was read on
the release build's merged, filled GDS and databases.

| Item | Requirement | Release run (top-r21 with lane_pair-r19) | Run |
|---|---|---|---|
| Antenna | no violation | 0 by sign-off's antenna check at both levels; the stricter deck on the merged GDS marks 14 gates on 7 partition nets (ratios 203 to 236) and 2 gates on 1 top net (202), see Open | top-r21 and lane_pair-r19 sign-off; stricter deck on top-r21's GDS |
| Fill and density | the kit's density rules | pass on the merged GDS and the partition's GDS | top-r21 and lane_pair-r19 sign-off |
| Decap share | at least 5% of cell area | 6.00% at each level | `make *-physical` |
| Spare-cell distance | at most 150 um | 119.6 um (partition), 122.5 um (top) | `make *-physical` |
| DRC, merged GDS with fill | clean, no waiver | clean (main deck with density, 590 rules; the partition inside with its extra rules, 862 rules, in its own run) | top-r21 and lane_pair-r19 sign-off |
| LVS | clean, no waiver | clean at both levels, the top against the partition views (194,408 instances, 15,730 nets, 1,115 ports) | top-r21 and lane_pair-r19 sign-off |
| Outline | 2:1 | 3,674.16 x 1,837.08 um | top-r21 sign-off |
| Channels | at most 40 um | 39.84 um | `make top-physical` |
| Pin edges | by interface | every pin group on its edge | `check_floorplan.py` in CI on the placed top (26 of 26 passed) |
| Routing layers | partition Metal1 to Metal5, top adds TopMetal2 | pass | sign-off routing check, both levels |
| Static IR drop | 2% at 1.25 times the peak workload, the levels' drops added | VDD 0.025% + 0.333% = 0.358%, VSS 0.050% + 0.297% = 0.347% at the workload; scaled by 1.25, since a static drop is linear in the current, 0.45% at worst | lane_pair-r19, top-r21 sign-off |
| Supply taps | six a rail on TopMetal2, three north and three south | six a rail, given to sign-off as power sources | top-r21 sign-off |

## Release 1.0.1

Release 1.0.1 is commit b3aff3c. It keeps the RTL of release 1.0 and changes the flow,
the bench and the checks. Its release run was `make signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=8` in a fresh clone with an empty build folder and an empty HOME, which
made lane_pair-r21 and top-r25 in 3 h 54 min, and then `make release` (the release
bars on each level) in the same build (runs/release.rst, eighth attempt).

- Sign-off: SIGNOFF PASS at both levels in the recording run (28 checks at the
  partition, 30 at the top, recorded in runs/signoff.csv) and with the release bars
  (29 and 31 checks).
- Own checks on the same build, all passed: the four-state simulation, scan shift
  through all 25 chains and MBIST with slow-corner SDF and its three stuck cases, flat
  timing in every mode with hold at the slow corner (+0.1592 ns) and the fast corner
  (+0.0428 ns), and the physical checks of both levels.
- Repeatability: a second clone of b3aff3c built side by side (lane_pair-r21b with
  top-r25b) gave SIGNOFF PASS at both levels, the same runs/signoff.csv and the same
  release manifest in all 46 items. runs/release_manifest.txt is the release build's
  manifest, written by `make manifest` after `make handoff`.
- `make gatesim-seeds` (seeds 4 to 23) on the second build's final netlists, which the
  manifest shows equal to the release build's: 240 of 240 runs passed at each level.
- The build of d9473c0 before it (seventh attempt, top-r23) also repeated and passed
  sign-off, but flat timing read hold at the slow corner -0.0008 ns on the input path
  vid_tdata[97] to u_video.entry_data[1][97]; commit 67bb68d is the fix.
- Open items are listed under Open below.

| Change | Commit | Record |
|---|---|---|
| The tree step sorts the port registers by name. Three clones at three paths now give one tree database, where two clones gave two before. | d0c4c94 | runs/top_repeatability.rst |
| The descriptor macros hang on the register tree, one level above the leaf of their address registers, in place of their own delay chains. At the tree step the read paths out of the macros gain 0.37 and 0.51 ns of setup and hold into them gets 0.08 and 0.14 ns of reconvergence credit. The clock gates keep their chains. | c2c6acd | runs/top_tree.rst |
| The ECO judges hold at the slow, typical and fast corners after its sizing and again after rerouting, repairs the top to 0.08 ns (slow-corner hold moved by 0.073 ns between the two clean builds of release 1.0's sources), and runs up to two more rounds while hold after rerouting reads under 0.05 ns at any corner. | 8421ca5 | flow/hstx_top/flow.mk |
| The bench powers up in scan mode while the resets fall, so every derived reset net falls whatever its start state. Seeds 20, 34 and 36 had failed on release 1.0's final netlist and seed 40 on its synthesized netlist; all ones and seeds 1 to 60 now pass on both. | 0692ba5 | commit message |
| Flat timing judges hold at the slow corner as well as the fast one, with a bad-input case. | c80f3e3 | runs/flat_timing.rst |
| `make manifest` writes digests of each level's final netlists, DEF, filled GDS, base layers and hand-off views, and its cases show a cell moved by one site. | ca3a6bf | scripts/release_manifest.py |
| The ECO reads each corner's worst hold across all path groups, not the first group's. | 28653d5 | commit message |
| `make gatesim-seeds` repeats the final netlists' gate simulation from more random starts. | a9632d9 | runs/release.rst |
| The top's ECO gives a driver slower than 0.6 ns on a failing lane_clk setup path a buffer at its output. | d9473c0 | runs/release.rst |
| The top's ECO reads hold on the flat netlist, the top with its four partitions, at the slow and fast corners before its first round and after each round, and gives every top endpoint under its 0.08 ns margin a delay cell or a buffer where setup allows. The flow's constraints freeze the port budgets at a reference pin and read about 0.16 ns more hold on vid_tdata input paths than the flat netlist has, which left the -0.0008 ns miss of the build of d9473c0. | 67bb68d | runs/release.rst |

## Size

With LANE_FIFO_DEPTH at 32, the top of its accepted range, the logic is well below the
plan's estimates of about 16,000 cells for the partition and 14,000 for the top. The
plan's figures were estimates made before the first synthesis. Corrected to the
measured logic, the planned size is about 48,000 placed logic cells and 18 SRAMs, not
78,000.

| Level | Planned | Synthesized | Placed logic |
|---|---|---|---|
| hstx_lane_pair, each of 4 | 16,000 | 7,614 | 9,756 |
| hstx_top, own cells | 14,000 | 6,680 | 8,954 |
| Total | 78,000 | 37,136 | 47,978 |

Synthesized counts are the standard cells of the synthesized netlists, from sign-off's
size check (lane_pair-r21, top-r25). Placed logic is every standard cell of the placed
database (3_place.odb of the same runs) less tie and spare cells, before the clock
tree, hold repair, diodes and decap exist, counted by `scripts/size_count.tcl`
(13,905 cells less 3,699 ties and 450 spares in the partition, 11,387 less 1,483 and
950 at the top). It includes the buffers of the flow's placement repair. The cells that
the later steps add (tree, repair, diodes, decap) and the ties and spares are not logic
and do not make up the difference to the plan.

## What is closed and what is open

Closed:

- Filler rules at the partition edges of the merged top. density_fill at the top had
  filled the 4.8 um bands along each partition copy's west and east edges, which the
  partition's abstract leaves open, over the partition's own fill, and the kit's extra
  rules found filler too wide, too narrow and too close there in top-r27's GDS. The
  top's flow fill now stays 3 um clear of every partition copy (after the flow's fill
  step and after the ECO's), the partition's own fill leaves those bands empty, and
  fill_gds.py stops on filler at a block. `make top-edge-drc`, the kit's main and extra
  decks on bands along every block edge, passes on top-r28 and top-r29 with no marker, and on a
  stand-in built with the released scripts it finds the released faults
  (runs/layout_faults.rst).
- SRAM input antennas. A diode is placed beside every input pin of a hardened block,
  SRAMs included, and beside each gate that a block output drives, at both levels. A
  strict reading of the kit's antenna deck, in which a driver or diode protects a gate
  only from the metal that joins it, passes on the partition's filled GDS with no marker
  (lane_pair-r24, `make lane_pair-antenna-strict`), where it had found three SRAM address
  nets at ratios of 221 to 238, and on the merged top GDS (top-r29, `make
  top-antenna-strict`, 1,186 s on four threads). `make signoff` runs both.
- Top setup from the divided AXI clock. Each round of the top's ECO lists, in a session
  with the slow corner alone, the drivers slower than 0.6 ns on paths inside the setup
  margin that start or end on a clock other than lane_clk, and buffers them. Top-r29
  passes setup at +0.147 ns, where top-r28 failed by 0.119 ns on a NOR4 that drove
  149 fF from u_regs.replay_timeout[0] (runs/top_axil_setup.rst).
- The EVENTS replay and timer bits are read back after each write-1-to-clear, so a
  register block whose replay_seen or timer_seen never follows its counter fails the
  axil or timeout run (`make bench-mutants` in CI). Both had passed every run before.
- The three RTL faults of release 1.0.1 are mended at commit 3dbf8bc: every
  REPLAY_OLDEST write queues its own replay, the replay timer holds at 0 while
  REPLAY_TIMEOUT is 0 (each with a bench case that fails on the old tracker), and no
  reset synchroniser's asynchronous clear reaches a register of the other clock
  (`make reset-reach` in CI, 34 registers before and 0 after, runs/reset_reach.rst).
  The partition is signed off again (lane_pair-r22 at that commit, lane_pair-r23 at
  225a0d3), and every own check passed on top-r26 and top-r27.
- Port skew at the top: the top's ECO gives a clock buffer stage to port registers
  more than 0.4 ns ahead of their clock's mean arrival, counting the last register of
  each scan chain as sign-off does (commit 225a0d3). Top-r27 reads 0.404 ns on lane_clk
  at the slow corner, against 0.537 ns in top-r26 and the limit of 0.5
  (runs/rtl_mend.rst). The tree stage's own balancing still leaves the scan ports out.
- Specification, interface description and review table in doc/, with the rows of
  three later reviews (the registered FIFO head, the per-beat room rule and the MBIST
  compare stage).
- Two protocol models of the acknowledgment and replay rules (`make model`), which pass
  with the per-word room rule.
- Full RTL of both levels at full size, with the scan chain ends declared in the RTL.
- Self-checking testbench of twelve runs with a reference model: the workload at the
  specification's acknowledgment delay on its line lengths, and a resend with a full
  buffer that closes the packet under way. Design, bench, coverage and mutants pass at
  both levels in CI; hstx_axil_regs is back in the mutation draw.
- Release 1.0.1: one `make signoff SIGNOFF_FLAGS=--record` from a fresh clone at commit
  b3aff3c signed off both levels (lane_pair-r21 and top-r25), with and without the
  release bars, every own check passed on the same build, flat hold at the slow corner
  among them, and a second clean build gave the same manifest (runs/release.rst, eighth
  attempt).
- Release 1.0: one `make signoff` from a fresh clone at commit 5152a22 signed off both
  levels (lane_pair-r19 and top-r21), with and without the release bars, and every own
  check passed on the same build. It took 4 h 4 min on this machine, 2 h 42 min of
  it in the top's route stage (runs/release.rst).
- The partition from a clean checkout to a signed-off, filled GDS in `make signoff`,
  six times, most recently at commit 5152a22 (lane_pair-r19), each with SIGNOFF PASS
  (28 checks, recorded) and SIGNOFF PASS with the release bars (29 checks). The runs
  since lane_pair-r15 give the same figures.
- The top's sizing-only ECO sizes every driver within 10% of its slew or capacitance
  limit (commit 311f2fd), which closed the one pin over its limit in top-r20.
- The project's own checks on top-r21 and lane_pair-r19: the four-state simulation,
  scan shift through all 25 chains and MBIST with SDF delays, flat timing in every mode
  at both corners, and the physical checks of both levels.
- The ECO's reading of the AXI read data paths, 1.3 ns worse than sign-off's, is traced
  to the divided clock's latency with three corners loaded (runs/eco.rst).
- The top from RTL to a signed-off, merged and filled GDS: SIGNOFF PASS (top-r17 after
  its two ECO rounds, 30 checks, recorded in runs/signoff.csv), built step by step.
- The top's detailed route now converges in 44 minutes instead of 3 h 23 min. Rows are
  cut over a 15 um band along each descriptor macro's pin edge, so no cells, rails or
  via stacks crowd the place where the strip's wires over the macro turn down to its
  pins (runs/top_route_time.rst). Splitting long nets at 600 um was tried and taken out.
- An ECO stage on the routed database at both levels, repairing on the kit's extraction
  (runs/eco.rst). At the top it sizes cells rather than buffering.
- The top's scan chains linked by placement, which ended the die-wide nets of top-r6 and
  lets global routing finish without -allow_congestion (runs/top_scan_order.rst).
- The top built on the final partition views (top-r13, top-r14): macros, LVS against the
  views and DRC pass, and the TopVia2 arrays of top-r7 now meet the kit's rules.
- Hold towards the divided AXI clock and its forwarded copy is repaired in a session
  with the fast corner alone, since the flow's two-corner sessions read it up to 1.7 ns
  worse than it is and spent about 1,600 delay cells on that (runs/top_hold_clock.rst).
- After the tree, the AXI divider gate gets a strong buffer and is fed from the lane tree
  at the point that puts the AXI registers on the lane registers' mean arrival (they were
  1.5 ns late in top-r13), clock nets over the fanout limit are split, far register pins
  in the strip get a nearby buffer, and early port registers get extra stages. Clock pin
  slew, port skew and the fanout limit pass at the top before its ECO
  (runs/top_axil_balance.rst).
- The two channels under the descriptor macros hold no cells, since a cell there has no
  way up to the strip below TopMetal2.
- The MBIST compare of the descriptor tables ends at a register beside each table, which
  removed the -1.06 ns compare path of top-r13.
- The top's ECO on top-r14, two rounds of sizing, hold repair and incremental routing,
  the second also taking out the rebuffer chains that the repair after the tree left on
  the tracker's window paths. Sign-off of the result passes every check.
- `make handoff` writes the hand-off views of both levels (GDS, LEF, Liberty at three
  corners, netlists with and without physical cells, SPEF, SDC by mode) and reads each
  back; it passed on the release builds (lane_pair-r19 and top-r21, lane_pair-r21 and
  top-r25), a few minutes a
  level. doc/integration.rst gives the chip team the pins, budgets, resets, test and
  power, with the release run's figures.
- Each video slice has its own copy of the take flag and the skid buffer's read pointer,
  which removed the -2.15 ns slot fan-out of top-r7.
- The shift constraints give the pass-through ports and the chain ends a budget from the
  pass-through registers as well, which removed the -1.51 ns output hold to scan_out_1.
- The bench's resets fall after time zero in scan mode, so that every asynchronous reset,
  also those behind synchronisers, acts before the first clock edge. Gate simulation of
  release 1.0's final and synthesized top netlists passes from all ones and from random
  seeds 1 to 60.
- The top's tree stage gives one database from clones at different paths
  (runs/top_repeatability.rst). Two whole clean builds at 28653d5, and again at b3aff3c,
  each gave one release manifest of 46 digests (runs/release.rst, seventh and eighth
  attempts).
- `make gatesim-seeds` ran the final netlists of the 1.0.1 release build from seeds 4
  to 23: 240 of 240 runs passed at each level.
- Final-netlist checks on top-r17 and lane_pair-r15: the four-state simulation and the
  physical checks pass at both levels, the scan shift passes through all 25 chains with
  SDF delays at the slow corner, and the MBIST simulation with SDF delays passes with
  good macros and catches its three stuck-bit cases (runs/netlist_sims.rst).
- Flat timing of the top with its four partitions passes in every mode at both corners
  on top-r17 and lane_pair-r15, reading the flow's cell Liberty, as the flow and
  sign-off do (runs/flat_timing.rst).
- Every survivor of the mutation check is caught by a macro fault run or proved by
  `make mutant-proofs` (runs/mutants.rst), which passes in about 8 minutes. Mutant 26
  is proved only under the MBIST pin rules of the interface description, and one step
  of the proof of mutant 107 is read from the RTL.

Open:

- The top is not signed off. Top-r29 gives SIGNOFF OPEN with every check but goals
  passing, and goals stays open on video acceptance of short lines (next item). Top-r29
  was rebuilt from top-r28's routed database. That route stage took 4 h 10 min, most of
  it in single-worker guides tiles iterations at the west descriptor macro's pin edge,
  where 518 of the top's 1,962 edge diodes now sit on the descriptor macros' nets.
- Video acceptance misses the requirement on lines under 60 beats: 93.93% at 59 beats,
  83.57% at 20 and 12.72% on 1-beat lines, where the tracker's one acknowledgment every
  seven cycles binds as well. Every packet adds three words to its line, and a packet
  never holds more than one line (signoff/pending, specification section Packet
  overhead and throughput).
- No whole `make signoff` has run at the current sources, and no second clean build
  was made. Lane_pair-r24, top-r28 and top-r29 were built stage by stage (the
  partition, the top's flow, then top-r29's ECO, fill, sign-off and own checks on
  top-r28's routed database). On that build `make release` gave SIGNOFF PASS at the
  partition (29 checks) and SIGNOFF FAIL at the top on goals alone (30 checks pass),
  `make handoff` wrote and read back the views of both levels, `make manifest` wrote
  46 digests, which no second build has been compared with, and `make gatesim-seeds`
  passed 240 of 240 runs at each level.
- scripts/reset_reach.py follows clocks, not resets. Registers of one clock on
  different resets (write_ready into the command toggles, the lane ready outputs into
  the centre units) are not listed, and the power-on reset still closes the clock gate
  at any point of a lane cycle (runs/reset_reach.rst).
- The top's route stage spends most of its time in single-worker guides tiles
  iterations at the descriptor macros' pin edges, where the strip's long nets cross the
  macros on Metal5. It took 67 minutes in top-r20 and 2 h 42 min in top-r21 on the same
  inputs, since the databases part after the clock tree stage and the router then
  takes a different course (runs/release.rst). Since the tree stage repeats, the route
  stage repeats too: 2 h 8 min in both builds of the release 1.0.1 run, whose whole
  `make signoff` took 3 h 54 min with two builds side by side.
- One SRAM input net of the partition carries no diode
  (u_lane_b.u_resend_buf.u_sram_1.u_macro/A_BIST_DIN[2]), because the ECO put a buffer
  ahead of the pin after the diodes were placed. The strict reading passes it.
- `make top-edge-drc` reads only bands of 20 um along the block edges. The kit's extra
  rules are not run over the whole top, which the top's sign-off leaves out on its
  6.7 mm2 die, and a marker within 1.5 um of a band's cut line or inside one of the
  kit's SRAMs is not counted.
- The top's ECO sizes cells towards the divided AXI clocks while its three corners
  read those paths 1.3 ns worse than they are (runs/eco.rst). Only its slow-driver
  buffering there is judged with the slow corner alone.
- The top's setup margin is thin: +0.147 ns on top-r29, +0.049 ns on top-r27. The worst path of top-r25 (+0.064 ns) runs from a gated register, whose
  clock comes through the clock gate's delay chain, to a register on the register tree
  that is clocked 0.9 ns earlier, and it also passes two delay cells of the tree stage's
  hold repair.
- The clock gates of the lane tree keep the tree builder's own delay chains from the
  port, so a path between a gated register and an ungated one gets no reconvergence
  credit (the two worst setup paths at the tree step are of that kind). Feeding the
  gates from the register tree was tried (top-e10) and made setup and clock power worse
  (runs/top_tree.rst).
- The logic is below the plan's size estimate (see Size).
- Mutants: the macro fault runs and the proofs are not read by the sign-off command,
  which still counts 97, 26, 106 and 107 as survivors, and the extra benches do not
  count at a release. The MBIST start and mode race of the interface description (a
  start edge in the last cycle of mbist_mode) starts a run with the BIST enables low,
  and mbist_fail then has no meaning. In scan mode the proof of mutant 26 found a
  difference at lane A's FIFO input while the BIST enables are high, which was not
  followed to the ports.
- Bench weaknesses: no run fills the buffer in the middle of a packet except the resend
  case, so the beat limit rests on that case and the protocol model; the general
  checker does not judge the 16-cycle close.
- The top's ECO reads the flat netlist's hold in the func mode only; shift and mbist
  are judged by flat timing and sign-off after it (both passed on top-r25).

## Use

The test command, which CI runs on a clean checkout, is:

    bash .ci/run

It runs `make ci`: the sign-off command's lock, design, bench, coverage and mutants checks
at both levels, the bench on its mutant copies, the strict antenna reading and the fill
script on their cases, the reset reach check with its bad case, the partition's flow through
placement with its placed-design gate and floorplan check, the partition's views, early
sign-off of both levels, the top's flow through placement with its floorplan check, the
four-state and scan shift simulations of the placed netlists, and the release manifest's
cases. It passed in 746 s on a clean clone of commit 7674feb, with an empty HOME.

`make signoff` builds both levels from a clean checkout to GDS, ECOs included (the top on
the views of the partition after its ECO), runs the sign-off command on each level in
full with the flags in SIGNOFF_FLAGS (`--record` for a run that writes runs/signoff.csv),
and then the project's own checks on the final netlists and databases, with the
partition's strict antenna reading beside the top's flow, and the top's strict antenna
reading and the kit's decks on its block edges after its sign-off. `make release`
then applies the release bars on the same build. In the release 1.0.1 run (commit
b3aff3c, with a second build beside it) the partition took 16 minutes to its routed
database and 17 minutes for its ECO, views and fill, and its sign-off 26 minutes beside
the top. The top took 10 minutes to global route, 2 h 8 min in the route stage with its
antenna loop, 28 minutes for the final report, its ECO with the flat hold reading and
fill, and 23 minutes for its sign-off, and the own checks followed in 12 minutes:
3 h 54 min in all. `make handoff` then took 3 minutes for both levels.

| Target | What it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs all twelve runs |
| `make model` | runs the protocol models with rumur (about 5 minutes) |
| `make lane_pair-final`, `make top-final` | each level's flow to GDS |
| `make lane_pair-eco`, `make top-eco` | each level's ECO stage on its routed database |
| `make lane_pair-final-views` | the partition's LEF and Liberty views after its ECO, one corner a session |
| `make signoff`, `make release` | the full rebuild with sign-off and the own checks, then the release bars |
| `make xcheck-final`, `make scan-shift-final`, `make mbist-netlist` | netlist simulations of the final netlists, the last two with SDF delays |
| `make flat-timing` | flat timing of both levels from the sign-off outputs |
| `make lane_pair-physical`, `make top-physical` | utilization, channels, decap share and spare-cell distance |
| `make lane_pair-antenna-strict`, `make top-antenna-strict` | the strict antenna reading of each level's filled GDS |
| `make top-edge-drc` | the kit's main and extra decks on bands along every block edge of the top's filled GDS |
| `make bench-mutants` | the bench on mutant copies of the RTL in tests/cases, each of which must fail its run |
| `make mutant-proofs` | sequential equivalence proofs of the mutants that no port can show |
| `make reset-reach` | the registers of another clock that each reset synchroniser's asynchronous clear reaches, which must be none |
| `make physical-cases`, `make flat-timing-cases`, `make scan-shift-cases`, `make sdf-cases`, `make antenna-strict-cases`, `make edge-drc-cases`, `make fill-gds-check` | the checks on their bad inputs |
| `make handoff` | the hand-off views of both levels, each read back |
| `make layout-image` | a picture of the merged, filled top GDS (runs/hstx_top_merged.png) |

## Tools

The project needs these tools on the PATH: the `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with read_slang, Verilator 5,
Icarus Verilog, OpenSTA, KLayout, and the IHP SG13G2 kit in `PDK_ROOT`. `make model` also
needs rumur, which `protocol/run_models.sh` expects from Debian's package of that name.
The flow, sign-off and flat timing read the cell Liberty of the flow's platform folder,
which is revision 0.1.3 of the kit's library. The kit's own reference folder holds
revision 0.1.4, on which the top's worst paths read about 0.13 ns slower
(runs/flat_timing.rst). No run here signs off against 0.1.4.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module a file |
| tb/, model/, tests/ | testbench, reference model, netlist benches and test cases |
| protocol/ | Murphi models of the host link and the tracker pipeline |
| constraints/ | SDC by level and mode, and the flow's own files |
| flow/ | flow settings and hooks by level, and hooks shared by both |
| designs/, signoff/ | design descriptions, sign-off configurations, pending list |
| scripts/ | placed-design gate, floorplan and physical checks, netlist simulations, flat timing, mutant proofs, hand-off views, layout pictures |
| doc/ | specification, interface description, integration notes, design review |
| runs/ | run table, run records and layout pictures |
