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
run lane_pair-r13. The top is **not signed off**. Run top-r13, built on the final
partition views, passes DRC, LVS against the partition views, the macros, clocks,
gatesim and power checks before its ECO, and misses setup by 1.06 ns, hold by 0.11 ns
and the slew, capacitance and typical-corner clock slew limits on a few pins. Its ECO
fixed the clock slew and took setup to -0.54 ns, but left one net open and moved a clock
trunk so that hold fails by 0.51 ns. Every open item is listed below and in
`signoff/pending`.

![Top after routing](runs/hstx_top_route.png)

**RTL freeze.** The RTL was frozen at commit 3c31529. Every RTL change since then gives
its reason from a report, a review row or a failing test in its commit message: the
registered FIFO head (partition setup), the host message pipeline and the functional
reset registers (top setup and recovery), buffer room checked for each beat (video
acceptance at the specification's acknowledgment delay), and a copy of the take flag and
the skid buffer's read pointer in each video slice (top setup).

## Targets

Partition figures come from the sign-off command's run on lane_pair-r13 (database of
commit 0308222, sign-off run again with the bench of commit a567cb5, SIGNOFF PASS, 28
checks). Top figures come from its run on top-r13 after the ECO, the flow of commit
2d51030 on 8 threads, with the figures of the same run before its ECO where they differ
(`-D variant=base`, see runs/top_hold_clock.rst). The final-netlist simulations and the
physical checks ran on the same databases. Runs are recorded in [runs/](runs/README.rst).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Video accepted without resends | at least 15 of 16 cycles (93.75%) | 94.03% on the worst line length, acknowledgments at the specified 388 cycles | bench test=workload | met |
| Pulse latency | at most 8 lane cycles | 8 on every lane | bench test=pulse | met |
| Setup, slow corner, partition | 7.272 ns, 3% uncertainty, 5% derate, extracted | +0.161 ns, every mode | lane_pair-r13 sign-off | met |
| Hold, fast corner, partition | 50 ps uncertainty | +0.056 ns | lane_pair-r13 sign-off | met |
| Setup, slow corner, top | as above | -0.544 ns on one endpoint after the ECO; -1.063 ns on 22 endpoints before it; top-r7 read -2.147 ns | top-r13 sign-off | open |
| Hold, top | as above | -0.509 ns at the fast corner on 12 scan inputs of slice 3 after the ECO (a clock trunk it routed again); -0.107 ns at the slow corner on descriptor macro A_DIN before it | top-r13 sign-off | open |
| Slew, capacitance, fanout, top | the cells' limits | 5 slew pins after the ECO (scan_mode net 6.74 ns); 18 slew and 6 capacitance pins before it | top-r13 sign-off | open |
| Flat timing across the hierarchy | every mode, slow and fast | not computed on top-r13 after its ECO, because of the open net; top-r7 read func setup -2.22 ns | flat timing | open |
| Clock pin slew, port skew | 150 ps at typical, port registers within 0.5 ns | partition 57 ps, skew 0.114 ns; top passes after the ECO (273 ps on 5 pins before it), port skew passes | lane_pair-r13, top-r13 sign-off | met in the partition and after the top's ECO |
| Outline | 2:1 rectangle, at most 7,000,000 um2 | 3,674.16 x 1,837.08 um, 6,749,700 um2 | top-r13 | met |
| Partition utilization | 52% | 52.6% after placement, 57.9% after routing with the tree, repair and decap | lane_pair-r13 | met |
| Channels between partitions | at most 40 um | 39.84 um | top-r13 | met |
| Static IR drop, partition share | 0.5% | 0.050% (VSS), 0.025% (VDD), workload power 32.5 mW | lane_pair-r13 sign-off | met |
| Static IR drop, top share | 1.1% | 0.44% (VDD), 0.38% (VSS) at the workload's power, six taps a rail on TopMetal2 | top-r13 sign-off | met |
| Antenna | no violation | 0 in the partition; 0 at the top (sign-off's antenna check) | lane_pair-r13, top-r13 | met |
| Decap | at least 5% of cell area | 6.00% in the partition; 6.00% at the top | `make *-physical` | met |
| Spare cells | a group within 150 um of every instance | at most 119.6 um in the partition; 125.0 um at the top | `make *-physical` | met |
| Fill | density rules at both levels | the kit's density rules pass on the partition's filled GDS and on the merged, filled top GDS | lane_pair-r13, top-r13 | met |
| DRC and LVS | clean, no waiver | partition: DRC (main and extra rules) and LVS clean; top before the ECO: DRC and LVS clean (the TopVia2 markers of top-r7 are gone); top after the ECO: DRC clean, LVS finds the one open net | lane_pair-r13, top-r13 | met at the partition, open at the top |
| Size | about 78,000 placed cells, 18 SRAMs | 90,605 placed cells and 18 SRAMs (see below) | lane_pair-r13, top-r13 | reported |

Cell counts, standard cells without fillers:

| Level | Synthesized (logic_cells) | Placed after routing | Of the placed: clock tree, hold buffers, diodes, spares, decap, ties |
|---|---|---|---|
| hstx_lane_pair, each of 4 | 7,614 (7,007 without buffers and ties) | 17,983 | 1,496, 448, 195, 450, 1,904, 3,699 |
| hstx_top, own cells | 6,683 (synthesized, sign-off's size check) | 18,673 | 812, 2,545, 1,716, 1,270, 1,655, 1,483 |

Synthesized counts are from sign-off's size check, placed counts from the routed
databases read with odb. Ties are counted among the placed cells because every flop of
the kit has a reset pin and a flop without a reset takes a tie cell. The placed total is
4 x 17,983 + 18,673.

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
- The partition from RTL to a signed-off, filled GDS: SIGNOFF PASS (lane_pair-r13),
  checked again with the current bench (28 checks).
- An ECO stage on the routed database at both levels, repairing on the kit's extraction
  (runs/eco.rst). At the top it sizes cells rather than buffering.
- The top's scan chains linked by placement, which ended the die-wide nets of top-r6 and
  lets global routing finish without -allow_congestion (runs/top_scan_order.rst).
- The top built on the final partition views (top-r13): macros, LVS against the views
  and DRC pass before the ECO, the TopVia2 arrays of top-r7 now meet the kit's rules.
- Hold towards the divided AXI clock and its forwarded copy is repaired in a session
  with the fast corner alone, since the flow's two-corner sessions read it up to 1.7 ns
  worse than it is and spent about 1,600 delay cells on that (runs/top_hold_clock.rst).
- After the tree, the AXI divider gate gets a strong buffer, clock nets over the fanout
  limit are split, far register pins on leaf nets get a nearby buffer, and early port
  registers get extra stages. Port skew and the fanout limit pass at the top.
- Each video slice has its own copy of the take flag and the skid buffer's read pointer,
  which removed the -2.15 ns slot fan-out of top-r7.
- The shift constraints give the pass-through ports and the chain ends a budget from the
  pass-through registers as well, which removed the -1.51 ns output hold to scan_out_1.
- The bench's resets fall after time zero, so that every asynchronous reset acts before
  the first clock edge; the top's gatesim passes 24 of 24 on top-r13.
- Final-netlist checks on top-r13 after its ECO: the four-state simulation passes, the
  MBIST simulation with SDF delays passes with both stuck-bit cases caught, and the
  physical checks pass at both levels.

Open:

- The top is not signed off (runs/top_hold_clock.rst). After its ECO, top-r13 misses
  setup by 0.544 ns on one endpoint and hold by 0.509 ns on 12 scan inputs of slice 3,
  has 5 pins over the slew limit, and one net that the ECO left open (routing, lvs and
  parasitics fail on it). Before the ECO it missed setup by 1.063 ns, hold by 0.107 ns,
  slew and capacitance on 24 pins and the typical-corner clock slew on 5 pins.
- The ECO's faults: its clock relays were made before the global router's incremental
  mode began (the open net), a relay's input reroutes its clock trunk (the hold misses),
  and its electrical step picked the wrong output of a multi-output driver and stacked
  buffers over stale parasitics. The first and third are fixed in `eco.tcl` since commit
  2d51030. That version was started once and stopped in detailed routing, so it has not
  been judged. The second needs the tree to leave no register on a trunk
  net (the post-tree relay step acts on leaf nets only).
- Own checks after the ECO: the scan shift of the top's own chain 4 fails with SDF
  delays (66 of 72 bits), on the slice 3 hold misses; every other chain of both levels
  passes. Flat timing does not run, because the open net leaves a driver without full
  parasitics.
- The placed total is 90,605 cells against the planned 78,000. Hold buffers (2,545 at
  the top), ties, spares, diodes and decap make up the difference; the logic is at full
  size.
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
of the placed netlists. It passed in 11 minutes on a clean clone of commit c9a4275.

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
