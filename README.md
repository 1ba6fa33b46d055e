# Damghan-HSTX

Damghan-HSTX is the device transmitter of an eight-lane Camera Link HS link with a resend
buffer, built in IHP SG13G2 at 137.5 MHz. It takes 256-bit AXI4-Stream video, cuts every
line into CRC-protected packets, stripes them over eight lanes as 8b/10b characters and
keeps every packet word until the host acknowledges it. Pulse and GPIO messages preempt
video on every lane at the next word. The top level `hstx_top` holds the video input,
framer, sequence tracker with its two descriptor macros, scheduler, AXI4-Lite registers,
MBIST controller and a 144-bit frame-buffer pass-through. Four copies of the hardened
two-lane partition `hstx_lane_pair` hold the lanes and sixteen resend-buffer macros.

![Partition after routing](runs/hstx_lane_pair_route.png)

The partition is signed off: `signoff run` gives SIGNOFF PASS for `hstx_lane_pair` on
run lane_pair-r13. The top is **not signed off**: its sign-off run on top-r7 fails on setup (-2.15 ns), hold (-0.056 ns), slew, capacitance and fanout, clock pin slew and port skew, because the top's ECO stage was stopped before it finished, and on the macros and lvs checks, because top-r7 was routed on the views of an earlier partition run whose pins have since moved. Every open item is
listed below and in `signoff/pending`.

![Top after routing](runs/hstx_top_route.png)

**RTL freeze.** The RTL was frozen at commit 3c31529. Every RTL change since then gives
its reason from a report, a review row or a failing test in its commit message: the
registered FIFO head (partition setup), the host message pipeline and the functional
reset registers (top setup and recovery), and buffer room checked for each beat (video
acceptance at the specification's acknowledgment delay).

## Targets

Partition figures come from the sign-off command's run on lane_pair-r13, at commit
0308222 (the partition flow with two ECO rounds, and two more rounds on the same database
that put back the metal fill and the decap cells, see runs/eco.rst). Top figures come
from its run on top-r7 (the top flow of commit 8776d94 on 6 threads, placed and routed on the views of lane_pair-r10 while the partition's ECO ran; its own ECO was stopped in detailed routing, so sign-off judged the database before it with `-D variant=base`, see runs/top_route.rst). The top's flat figures come from `make flat-timing` on both runs' sign-off outputs, and the final-netlist simulations from `make scan-shift-final` and `make mbist-netlist` on the same databases. Runs are recorded in [runs/](runs/README.rst).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Video accepted without resends | at least 15 of 16 cycles (93.75%) | 94.03% on the worst line length, acknowledgments at the specified 388 cycles | bench test=workload | met |
| Pulse latency | at most 8 lane cycles | 8 on every lane | bench test=pulse | met |
| Setup, slow corner, partition | 7.272 ns, 3% uncertainty, 5% derate, extracted | +0.161 ns, every mode | lane_pair-r13 sign-off | met |
| Hold, fast corner, partition | 50 ps uncertainty | +0.056 ns | lane_pair-r13 sign-off | met |
| Setup, slow corner, top | as above | -2.147 ns, 145 endpoints (the centre's slot fan-out to the four slices); top-r6 read -12.43 ns | top-r7 sign-off | open |
| Hold, top | as above | -0.056 ns at the fast corner on the descriptor macros' A_REN, -0.040 ns at the slow corner on A_DIN; output hold -1.51 ns to scan_out_1 in shift | top-r7 sign-off | open |
| Flat timing across the hierarchy | every mode, slow and fast | func and mbist setup -2.22 ns, hold -0.094 ns; shift hold -0.69 ns; worst boundary paths setup -0.12 ns (lane reset recovery into u_pair3) and hold +0.153 ns; partition port registers -0.13 to +0.33 ns from the top's mean (slow) | flat timing | open |
| Clock pin slew, port skew | 150 ps at typical, port registers within 0.5 ns | partition 57 ps, skew 0.114 ns; top 312 ps on 8 pins, port skew 0.520 ns on 12 host pin registers | lane_pair-r13, top-r7 sign-off | met in the partition, open at the top |
| Outline | 2:1 rectangle, at most 7,000,000 um2 | 3,674.16 x 1,837.08 um, 6,749,700 um2 | top-r7 | met |
| Partition utilization | 52% | 52.6% after placement, 57.9% after routing with the tree, repair and decap | lane_pair-r13 | met |
| Channels between partitions | at most 40 um | 39.84 um | top-r7 | met |
| Static IR drop, partition share | 0.5% | 0.050% (VSS), 0.025% (VDD), workload power 32.5 mW | lane_pair-r13 sign-off | met |
| Static IR drop, top share | 1.1% | 0.418% (VDD), 0.358% (VSS) at the workload's power (165 mW), six taps a rail on TopMetal2 | top-r7 sign-off | met |
| Antenna | no violation | 0 in the partition; 0 at the top (sign-off's antenna check) | lane_pair-r13, top-r7 | met |
| Decap | at least 5% of cell area | 6.00% in the partition; 5.98% at the top | `make *-physical` | met |
| Spare cells | a group within 150 um of every instance | at most 119.6 um in the partition; 126.1 um at the top | `make *-physical` | met |
| Fill | density rules at both levels | the kit's density rules pass on the partition's filled GDS; the kit's density rules pass on the merged, filled top GDS | lane_pair-r13, top-r7 | met |
| DRC and LVS | clean, no waiver | partition: DRC (main and extra rules) and LVS clean; merged top: DRC finds only TopVia2 cut width and space markers (970 and 3,628) where straps meet rails over the partitions' supply columns, fixed in the flow since and not yet judged; LVS finds 145 partition pins that moved since the views the top was routed on | lane_pair-r13, top-r7 | met at the partition, open at the top |
| Size | about 78,000 placed cells, 18 SRAMs | 90,738 placed cells and 18 SRAMs (see below) | lane_pair-r13, top-r7 | reported |

Cell counts, standard cells without fillers:

| Level | Synthesized (logic_cells) | Placed after routing | Of the placed: clock tree, hold buffers, diodes, spares, decap, ties |
|---|---|---|---|
| hstx_lane_pair, each of 4 | 7,614 (7,007 without buffers and ties) | 17,983 | 1,496, 448, 195, 450, 1,904, 3,699 |
| hstx_top, own cells | 6,582 (5,996 without buffers and ties) | 18,806 | 827, 2,905, 1,697, 1,270, 1,654, 1,483 |

Synthesized counts are from sign-off's size check, placed counts from the routed
databases read with odb. Ties are counted among the placed cells because every flop of
the kit has a reset pin and a flop without a reset takes a tie cell. The placed total is
4 x 17,983 + 18,806.

## What is closed and what is open

Closed:

- Specification, interface description and review table in doc/, with the rows of
  two later reviews (the registered FIFO head and the per-beat room rule).
- Two protocol models of the acknowledgment and replay rules (`make model`), which pass
  with the per-word room rule.
- Full RTL of both levels at full size, with the scan chain ends declared in the RTL.
- Self-checking testbench of twelve runs with a reference model: the workload at the
  specification's acknowledgment delay on its line lengths, and a resend with a full
  buffer that closes the packet under way. Design, bench, coverage and mutants pass at
  both levels in CI; hstx_axil_regs is back in the mutation draw.
- The partition from RTL to a signed-off, filled GDS: SIGNOFF PASS with 29 checks
  (lane_pair-r13).
- An ECO stage on the routed database at both levels, repairing on the kit's extraction
  (runs/eco.rst).
- The top's scan chains linked by placement, which ended the die-wide nets of top-r6 and
  lets global routing finish without -allow_congestion (runs/top_scan_order.rst).
- The top's sign-off on top-r7 passes gatesim (24 of 24, once the bench drives the
  design's control inputs from a module process), antenna, routing, structure,
  crossings, equiv, rtl, bench, coverage, mutants, grid, ir and power. The host message
  pipeline and the functional reset registers took setup from -12.43 to -2.15 ns and
  removed the recovery misses of top-r6.
- Final-netlist scan shift and MBIST simulations run with SDF delays
  (runs/netlist_sims.rst).

Open:

- The top is not signed off (runs/top_route.rst). Its ECO stage was stopped in detailed
  routing after 20 minutes on one iteration, so sign-off judged the database before it:
  setup -2.147 ns on the centre's slot fan-out to the four slices, hold -0.056 ns on
  the descriptor macros' inputs, output hold in shift, slew, capacitance and fanout,
  clock pin slew at the typical corner and port skew on the host pin registers. The
  ECO's first round had repaired setup to -1.72 ns only before rerouting, so the slot
  fan-out needs a register stage in each slice as well.
- top-r7 was placed and routed on the partition views of lane_pair-r10 while the
  partition's ECO ran, and the partition's pins moved in lane_pair-r13: sign-off's macros
  check finds 146 pin differences and lvs 145 pins without Metal4 under the top's
  connection. `make signoff` builds the top on the final views, which has not been run
  yet.
- DRC at the top: TopVia2 width and space (970 and 3,628 markers) where a strap ends
  on its rail over a partition's supply column. The arrays are merged per net and
  column since commit d699651, which the kit's deck has not yet judged.
- Own checks on the final netlists: the scan shift of the top's own chain 3 fails at
  the slow corner with delays (a shift hold miss that sign-off also reports), every
  other chain of both levels passes; the MBIST simulation with delays passes on the final netlists of both levels, with both stuck-bit cases caught; flat timing fails as the top's
  sign-off does (func and mbist setup -2.22 ns, shift hold -0.69 ns).
- The placed total is 90,738 cells against the planned 78,000. Hold buffers (2,905 at
  the top, part of them for hold that only the flow's two-corner session reads),
  ties, spares, diodes and decap make up the difference; the logic is at full size.
- `make signoff` has not been run whole in one go.
- Bench weaknesses: no run fills the buffer in the middle of a packet except the resend
  case, so the beat limit rests on that case and the protocol model; the general
  checker does not judge the 16-cycle close. Surviving mutants are listed in
  runs/mutants.rst.

## Use

The test command, which CI runs on a clean checkout, is:

    bash .ci/run

It runs `make ci`: the sign-off command's lock, design, bench, coverage and mutants checks
at both levels, the partition's flow through placement with its placed-design gate and
floorplan check, the partition's views, early sign-off of both levels, the top's flow
through placement with its floorplan check, and the four-state and scan shift simulations
of the placed netlists. It passed in 10 minutes on a clean clone of commit fb04506.

`make signoff` builds both levels from a clean checkout to GDS, ECOs included (the top on
the views of the partition after its ECO), runs the sign-off command on each level in
full, and then the project's own checks on the final netlists and databases. It takes
several hours and has not yet been run whole in one go. The figures above come from its
steps run one by one in the build, and runs/README.rst says where a run differed from the
committed flow.

| Target | What it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs all twelve runs |
| `make model` | runs the protocol models with rumur (about 5 minutes) |
| `make lane_pair-final`, `make top-final` | each level's flow to GDS |
| `make lane_pair-eco`, `make top-eco` | each level's ECO stage on its routed database |
| `make lane_pair-final-views` | the partition's LEF and Liberty views after its ECO, one corner a session |
| `make xcheck-final`, `make scan-shift-final`, `make mbist-netlist` | netlist simulations of the final netlists, the last two with SDF delays |
| `make flat-timing` | flat timing of both levels from the sign-off outputs |
| `make lane_pair-physical`, `make top-physical` | utilization, channels, decap share and spare-cell distance |
| `make physical-cases`, `make flat-timing-cases`, `make scan-shift-cases`, `make sdf-cases` | the checks on their bad inputs |

## Tools

The project needs these tools on the PATH: the `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with read_slang, Verilator 5,
Icarus Verilog, OpenSTA, KLayout, and the IHP SG13G2 kit in `PDK_ROOT`. `make model` also
needs rumur, which `protocol/run_models.sh` expects from Debian's package of that name.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module a file |
| tb/, model/, tests/ | testbench, reference model, netlist benches and test cases |
| protocol/ | Murphi models of the host link and the tracker pipeline |
| constraints/ | SDC by level and mode, and the flow's own files |
| flow/ | flow settings and hooks by level, and hooks shared by both |
| designs/, signoff/ | design descriptions, sign-off configurations, pending list |
| scripts/ | placed-design gate, floorplan and physical checks, netlist simulations, flat timing, layout pictures |
| doc/ | specification, interface description, design review |
| runs/ | run table, run records and layout pictures |
