# Damghan-HSTX

Damghan-HSTX is the device transmitter of an eight-lane Camera Link HS link with a resend
buffer, built in IHP SG13G2 at 137.5 MHz. It takes 256-bit AXI4-Stream video, cuts every
line into CRC-protected packets, stripes them over eight lanes as 8b/10b characters and
keeps every packet word until the host acknowledges it. Pulse and GPIO messages preempt
video on every lane at the next word. The top level `hstx_top` holds the video input,
framer, sequence tracker with its two descriptor macros, scheduler, AXI4-Lite registers,
MBIST controller and a 144-bit frame-buffer pass-through. Four copies of the hardened
two-lane partition `hstx_lane_pair` hold the lanes and sixteen resend-buffer macros.

![Top after routing](runs/hstx_top_route.png)

The partition is signed off in the release run, a clean `make signoff` at commit ca7553d:
SIGNOFF PASS with 28 checks (recorded in runs/signoff.csv), and SIGNOFF PASS with the
release bars (29 checks), on run lane_pair-r14. The top's part of that run was still in
its flow when the figures below were written: its detailed route took 3 h 23 min, with
one worker alone for 2 h 10 min, and the route after the antenna repair was slow again
(runs/release.rst). The top figures are therefore those
of run top-r14 on an earlier build (SIGNOFF PASS after its two ECO rounds, built step by
step, not from one clean run). The design is **not yet signed off as a whole**, and
release 1.0 is not made. Every open item is listed below.

**RTL freeze.** The RTL was frozen at commit 3c31529. Every RTL change since then gives
its reason from a report, a review row or a failing test in its commit message: the
registered FIFO head (partition setup), the host message pipeline and the functional
reset registers (top setup and recovery), buffer room checked for each beat (video
acceptance at the specification's acknowledgment delay), a copy of the take flag and
the skid buffer's read pointer in each video slice (top setup), and a registered
mismatch for each descriptor table in the MBIST controller (top setup, review row M1).

## Targets

Partition figures come from the sign-off command's run on lane_pair-r14, the release run
at commit ca7553d, recorded in runs/signoff.csv. Top figures come from its run on top-r14
after its second ECO round (the flow of commit c7cd9c7 on 8 threads, on the views of
lane_pair-r13, an earlier build that no longer exists), with the figures of the same run
before its ECO where they differ. The final-netlist simulations and the top's physical
checks ran on top-r14 and lane_pair-r13. Runs are recorded in [runs/](runs/README.rst).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Video accepted without resends | at least 15 of 16 cycles (93.75%) | 94.03% on the worst line length, acknowledgments at the specified 388 cycles | bench test=workload | met |
| Pulse latency | at most 8 lane cycles | 8 on every lane | bench test=pulse | met |
| Setup, slow corner, partition | 7.272 ns, 3% uncertainty, 5% derate, extracted | +0.167 ns, every mode | lane_pair-r14 sign-off | met |
| Hold, fast corner, partition | 50 ps uncertainty | +0.049 ns | lane_pair-r14 sign-off | met |
| Setup, slow corner, top | as above | +0.035 ns after the second ECO round; -0.381 ns on 3 endpoints after the first (a chain of ten rebuffer cells); -0.502 ns on 39 endpoints before the ECO | top-r14 sign-off | met |
| Hold, top | as above | +0.051 ns, worst at the fast corner, after the ECO; -0.105 ns at the slow corner on 24 descriptor A_DIN pins before it | top-r14 sign-off | met |
| Slew, capacitance, fanout, top | the cells' limits | met after the ECO; 4 slew and 2 capacitance pins before it | top-r14 sign-off | met |
| Flat timing across the hierarchy | every mode, slow and fast | setup +0.037 ns (func, mbist) and +10.92 ns (shift) at the slow corner, hold +0.041 ns at the fast corner, +0.138 ns across a partition boundary, with the flow's cell Liberty (revision 0.1.3) | `make flat-timing` on top-r14 and lane_pair-r13 | met |
| Clock pin slew, port skew | 150 ps at typical, port registers within 0.5 ns | partition 57 ps, skew 0.115 ns; the top passes all 33 clock items before and after its ECO | lane_pair-r14, top-r14 sign-off | met |
| Outline | 2:1 rectangle, at most 7,000,000 um2 | 3,674.16 x 1,837.08 um, 6,749,700 um2 | top-r14 | met |
| Partition utilization | 52% | 52.6% after placement, 57.9% after routing with the tree, repair and decap | lane_pair-r13 | met |
| Channels between partitions | at most 40 um | 39.84 um, plain; the two under the descriptor macros hold no cells | top-r14 | met |
| Static IR drop, partition share | 0.5% | 0.050% (VSS), 0.025% (VDD), workload power 32.5 mW | lane_pair-r14 sign-off | met |
| Static IR drop, top share | 1.1% | 0.34% (VDD), 0.25% (VSS) at the workload's power, six taps a rail on TopMetal2 | top-r14 sign-off | met |
| Antenna | no violation | 0 in the partition and at the top by sign-off's antenna check; the kit's deck made stricter (each metal level judged with the diodes it reaches) marks 7 nets into the partition's SRAM pins at a cumulative ratio of 203 to 236 against 200 | lane_pair-r14, top-r14; the stricter deck on lane_pair-r14 | met by sign-off, see Open |
| Decap | at least 5% of cell area | 6.00% in the partition; 6.00% at the top | `make *-physical` | met |
| Spare cells | a group within 150 um of every instance | at most 119.6 um in the partition; 126.5 um at the top | `make *-physical` | met |
| Fill | density rules at both levels | the kit's density rules pass on the partition's filled GDS and on the merged, filled top GDS | lane_pair-r14, top-r14 | met |
| DRC and LVS | clean, no waiver | partition: DRC (main and extra rules, density) and LVS clean; top after the ECO: DRC (main deck with density) and LVS against the partition views clean | lane_pair-r14, top-r14 sign-off | met |
| Size | about 78,000 placed cells, 18 SRAMs | 89,583 placed cells and 18 SRAMs (see below) | lane_pair-r14, top-r14 | reported |

Cell counts, standard cells without fillers:

| Level | Synthesized (logic_cells) | Placed after routing | Of the placed: clock tree, hold buffers, diodes, spares, decap, ties |
|---|---|---|---|
| hstx_lane_pair, each of 4 | 7,614 (7,007 without buffers and ties) | 17,981 | 1,496, 447, 195, 450, 1,903, 3,699 |
| hstx_top, own cells | 6,680 (synthesized, sign-off's size check) | 17,659 | 746, 2,128, 1,680, 950, 1,576, 1,483 |

Synthesized counts are from sign-off's size check, placed counts from the routed
databases read with odb (partition lane_pair-r14, top top-r14). Ties are counted among
the placed cells because every flop of the kit has a reset pin and a flop without a reset
takes a tie cell. The placed total is 4 x 17,981 + 17,659.

## What is closed and what is open

Closed:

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
- The partition from a clean checkout to a signed-off, filled GDS in one run of
  `make signoff` at commit ca7553d: SIGNOFF PASS (lane_pair-r14, 28 checks, recorded)
  and SIGNOFF PASS with the release bars (29 checks).
- The top from RTL to a signed-off, merged and filled GDS: SIGNOFF PASS (top-r14 after
  its two ECO rounds, 30 checks, recorded in runs/signoff.csv).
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
  back; it passed on lane_pair-r13 and top-r14 in 3 minutes. doc/integration.rst gives
  the chip team the pins, budgets, resets, test and power.
- Each video slice has its own copy of the take flag and the skid buffer's read pointer,
  which removed the -2.15 ns slot fan-out of top-r7.
- The shift constraints give the pass-through ports and the chain ends a budget from the
  pass-through registers as well, which removed the -1.51 ns output hold to scan_out_1.
- The bench's resets fall after time zero, so that every asynchronous reset acts before
  the first clock edge; the top's gatesim passes 24 of 24 on top-r14.
- Final-netlist checks on top-r14 after its ECO: the four-state simulation and the
  physical checks pass at both levels, the scan shift passes through all 25 chains with
  SDF delays, and the MBIST simulation with SDF delays passes with its three stuck-bit
  cases caught.
- Flat timing of the top with its four partitions passes in every mode at both corners
  on top-r14 and lane_pair-r13, once it reads the flow's cell Liberty, as the flow and
  sign-off do (runs/flat_timing.rst).
- Every survivor of the mutation check is caught by a macro fault run or proved by
  `make mutant-proofs` (runs/mutants.rst), which passes in about 8 minutes. Mutant 26
  is proved only under the MBIST pin rules of the interface description, and one step
  of the proof of mutant 107 is read from the RTL.

Open:

- The release run. `make signoff` from a clean checkout at commit ca7553d finished the
  partition with SIGNOFF PASS and passed its release bars. The top's detailed route in
  the same run took 3 h 23 min and reached 0 violations, and its route after the antenna
  repair was still running at 16:00 UTC. The top's ECO, sign-off and the project's own
  checks on the final netlists had not run. Release 1.0 is not made, and the checklist
  on a released GDS is not filled.
- The top's detailed route is too slow for a rebuild within a working day. In every
  route of the last builds one worker held the run alone for a long time: 30 minutes in
  top-r14, 72 minutes in an earlier clean run that was cut off, 2 h 10 min in the fifth
  iteration here, and again in the route after the antenna repair. The violations left
  at those points lie on Metal4 and Metal5 along the north edges of the two descriptor
  macros (y 1,722 to 1,735 um), where the macros' north-facing pins escape into the 60 um
  below the north supply rings beside the pass-through bus. The worker's own tile was not
  read (runs/release.rst). Fixes to weigh are wider room between the macros and the
  rings, or the pass-through bus kept off Metal5 over the macros.
- A stricter reading of the kit's antenna deck, in which each metal level counts only
  the diodes that it already reaches, marks 7 nets into the SRAM input pins of
  lane_pair-r14 (14 gates inside the macros) at cumulative ratios of 203 to 236 against
  the deck's 200. Sign-off's antenna check and the kit's deck as issued pass them. No
  diode was added for them.
- The placed total is 89,583 cells against the planned 78,000. Hold buffers (2,128 at
  the top), ties, spares, diodes and decap make up the difference; the logic is at full
  size.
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

## Use

The test command, which CI runs on a clean checkout, is:

    bash .ci/run

It runs `make ci`: the sign-off command's lock, design, bench, coverage and mutants checks
at both levels, the partition's flow through placement with its placed-design gate and
floorplan check, the partition's views, early sign-off of both levels, the top's flow
through placement with its floorplan check, and the four-state and scan shift simulations
of the placed netlists. It passed in 24 minutes on a clean clone of commit b55dcce, beside
the release run.

`make signoff` builds both levels from a clean checkout to GDS, ECOs included (the top on
the views of the partition after its ECO), runs the sign-off command on each level in
full with the flags in SIGNOFF_FLAGS (`--record` for a run that writes runs/signoff.csv),
and then the project's own checks on the final netlists and databases. `make release`
then applies the release bars on the same build. The partition's part takes about two
hours on this machine; the top's is set by its detailed route (see Open).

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
| `make mutant-proofs` | sequential equivalence proofs of the mutants that no port can show |
| `make physical-cases`, `make flat-timing-cases`, `make scan-shift-cases`, `make sdf-cases` | the checks on their bad inputs |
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
