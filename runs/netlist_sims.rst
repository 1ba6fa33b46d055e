Final netlist simulations
=========================

This record covers three netlist simulations that failed on the routed databases of runs
lane_pair-r10 and top-r6: the sign-off gate simulation of the top, the scan shift of the
final top netlist (``make scan-shift-final``) and the MBIST run of the final netlists
(``make mbist-netlist``). The inputs were the two ``6_final.odb`` databases, the sign-off
SPEF files of both levels, the chain reports of the flow and the top's synthesised
netlist. No database was rebuilt.

Sign-off gate simulation of the top
-----------------------------------

Every failing gatesim run of top-r6 stops on the AXI4-Lite response rule, on the
synthesised and on the final netlist alike::

    BENCH FAIL s_axil_bvalid or s_axil_bresp changed before s_axil_bready (at 159.984 ns, lane cycle 22)

We ran the kept Verilator image of ``synth/test=replay`` from its ``.cmd`` file, which
fails as above, and built it again from the kept ``flat.sv`` with a waveform dump. The
signoff command itself was not run again. The first AXI write of the test behaves as
follows (``u_regs.s_axil_bvalid`` is net ``n_so730`` of the flattened netlist, its next
state ``n_so5951`` is ``(bvalid & ~s_axil_bready) | awready``):

==========  =====================================================================
Time (ns)   Event
==========  =====================================================================
127.260     AXI clock edge, bvalid rises, awready falls
128.260     the bench raises s_axil_bready, so n_so5951 becomes 0
141.804     AXI clock edge, the bvalid register fires with D = 0 and keeps 1
142.804     the bench drops s_axil_bready after the handshake it saw at 141.804
156.348     AXI clock edge, bvalid falls, one edge late
159.984     the bench's check fails
==========  =====================================================================

s_axil_bready was stable for 13.5 ns before the edge at 141.804 ns, and nothing
launched on that lane_clk edge feeds the register, so the design does not race here.
The fault is in the simulator. In the generated C++ the assignment to ``n_so5951``
exists only in the NBA function that runs on the AXI clock, AXI reset and power-on
triggers, and no trigger is made for s_axil_bready. The bench writes every AXI4-Lite
input from the static tasks of its class ``steps``. Verilator 5.046 does not evaluate
again a continuous assignment, or wake a module process, when its input is written from
a class method, so the register loads the next state computed after the previous edge.
A 25-line bench with no clock gate, which is not kept, shows the same lag, and Icarus
runs that bench correctly. With the class writing request variables that a module process copies to the
ports on the falling clock edge, Verilator runs it correctly too.

The gated AXI clock plays no part, and the same cause explains why hstx_axil_regs fails
in the mutant runs once Yosys has flattened it. Keeping that module out of the mutants
is therefore right as a tool fault, but the reason should name the class-driven inputs
rather than the gated clock. The Icarus reset check of the final netlist does not cover
the failing rule, because it makes no AXI4-Lite access.

Zero-delay failures of the final netlists
-----------------------------------------

Both levels pass on their placed netlists, which have ideal clocks. On the final
netlists the partition still passes, and the top fails::

    scan_shift: top chain 0 length 77 compared 72 mismatches 66 FAIL
    scan_shift: top chain 2 length 595 compared 72 mismatches 66 FAIL
    scan_shift: top chain 3 length 595 compared 72 mismatches 35 FAIL
    scan_shift: top chain 4 length 593 compared 72 mismatches 37 FAIL
    good check mbist_fail 1 at mbist_done FAIL

The top's clock tree has many more levels on some branches than on others. CTS balanced
the branches behind the clock gates that synthesis inserted, and the AXI divider gate
and the descriptor macros, with chains of ``delaybuf_*`` buffers. In a zero-delay run
every cell is one or more simulation steps, so a flop behind a long branch takes its
clock edge after its neighbour's Q has already changed, and one bit is lost. We dumped
every chain flop and compared each Q after an edge with its SCD before it. The first
loss in each failing chain:

.. list-table::
   :header-rows: 1

   * - Chain
     - Edge
     - Launching flop (clock cells)
     - Capturing flop (clock cells, of them delay buffers)
   * - 0
     - 2500 ns
     - u_regs.replay_timeout[0] (11, behind u_axil_gate and gate _8664_)
     - u_regs.replay_seen[1] (17, 10, behind u_axil_gate)
   * - 4
     - 1340 ns
     - u_host.host_msg_ready (17)
     - u_host.entry_type[3][1] (21, 11, behind gate _8659_)
   * - 3
     - 3420 ns
     - u_tracker.table_data[0] (17)
     - u_tracker.stale_drops[9] (23, 14, behind gate _8647_)
   * - 2
     - 21500 ns
     - u_video.count[0] (17)
     - u_tracker.write_ptr[9] (23, 14, behind gate _8668_)

The MBIST failure has the same cause. The descriptor macros' clock pin (net
``delaynet_18_lane_clk``) is 25 cells from lane_clk, 19 of them delay buffers, while the
BIST command registers of u_mbist are 18 cells deep. Without delays the macros take part
of the next command at their edge, the read of address 0 at 2621.556 ns returns
0x83FF_FFFF_FFFF in u_table_low instead of zeros, and both table_fail bits rise at
2636.100 ns.

Fix
---

The final netlists now run with delays. ``scripts/write_sdf.tcl`` reads a level's
``6_final.odb``, its sign-off SPEF and the kit's Liberty of one corner (slow by default,
``SDF_CORNER``), and writes the netlist and an SDF file that name the same instances.
The top's SDF has no arcs for the partitions, and the partition's file is annotated on
each of the four copies. Icarus 13.0 needs the file in a form of its own, which the
script writes:

- dots in flat instance names become underscores, as Icarus splits an SDF name at every
  dot, escaped or not (6,432 partition and 2,846 top instances)
- timing checks are left out, as Icarus evaluates none of them
- interconnect to physical-only cells, to the top's output ports and of zero delay is
  left out
- the macros' read arcs are given for the whole bus and copied to the BIST clocks,
  which the kit's Liberty does not time

The runs compile with ``-gspecify -ginterconnect`` and without ``FUNCTIONAL``, so that
the SRAM models keep their read arcs. Each run fails on any SDF error, on a message
other than Icarus's note on conditional arcs (every conditional arc has an
unconditional twin, which is kept), and when the outputs move at the clock edge, since
that means no delay acted. The MBIST monitor samples the macro pins at the rising edge
in a run with delays, because commands that meet setup arrive up to 8 ns after the edge
that launched them, after the falling edge the zero-delay run samples at.

A top run annotates 12,814 cells from its own file and 11,452 on each partition copy.
Annotation takes most of the run time (53 s for one partition file on its own), so
``make scan-shift-final`` took 7 min 42 s and ``make mbist-netlist``, whose three runs now
go side by side, 5 min 44 s.

Results
-------

We ran both checks at the slow corner, which is the default, and again at the typical
corner (``SDF_CORNER=typ_1p20V_25C``). At the slow corner the top's chains show clock to
scan_out delays of 1.0 to 5.0 ns and the partition's 2.6 to 2.7 ns::

    scan_shift: pair annotated 11452 cells of hstx_lane_pair.sdf, 0 errors, 17256 conditional arcs left to their unconditional ones
    scan_shift: pair PASS
    scan_shift: top annotated 12814 cells of hstx_top.sdf and 11452 cells of hstx_lane_pair.sdf on 4 copies, 0 errors, 79143 conditional arcs left to their unconditional ones
    scan_shift: top chain 2 length 595 compared 72 mismatches 35 FAIL

=========================  =====================  ================  ===================
Check                      Zero delay             Slow corner SDF   Typical corner SDF
=========================  =====================  ================  ===================
partition, 4 chains        PASS                   PASS              PASS
top chain 1 (fb_clk)       PASS                   PASS              PASS
top chains 0, 3, 4         FAIL, 66, 35, 37 bits  PASS              PASS
top chain 2                FAIL, 66 bits          FAIL, 35 bits     PASS
16 partition chains        PASS                   PASS              PASS
MBIST, 18 macros driven    PASS                   PASS              PASS
MBIST, good macros         mbist_fail 1, FAIL     mbist_fail 1,     PASS
                                                  FAIL
MBIST, stuck bit cases     not judged             not judged        both caught, PASS
=========================  =====================  ================  ===================

Both failures left at the slow corner are timing faults of top-r6 that sign-off reports,
and the typical run shows that the benches and the logic are sound where the timing
holds:

- Chain 2 breaks at the edge of 300 ns. u_video.entry_user[1] gets its clock at
  302.592 ns, behind gate _8650_ and eleven buffers, while u_video.read_ptr, clocked at
  302.173 ns, changes its SCD directly at 302.517 ns. Sign-off gives this path a hold
  slack of -0.143 ns at the slow corner (-0.076 typical, -0.038 fast) in every mode. It is the second of the two
  hold endpoints of top-r6, and it needs a hold buffer on the routed top. The typical
  run passes because the simulation has neither the derates nor the uncertainty.
- With good macros u_mbist.table_fail[1] rises at 2653.689 ns. Sign-off gives the path
  from u_mbist.expect_q2 to table_fail[1] a setup slack of -1.570 ns at the slow corner
  in mbist mode, and the descriptor read data registers miss setup by up to 0.83 ns,
  both among the 242 setup endpoints of top-r6.

Bad inputs
----------

``make sdf-cases`` runs the partition stand-in of ``tests/cases`` with SDF files of its
own, and the MBIST run with a file that names a missing instance:

===================================================  ====================================
Input                                                Result
===================================================  ====================================
``scan_pair_unshifted.sdf`` (0.41 ns clock to Q)     delays act, chain 2 36 mismatches,
                                                     FAIL
``scan_pair_zero_delay.sdf``                         3 of 3 moving outputs change with
                                                     the clock edge, FAIL
``sdf_unknown_instance.sdf``, scan run               SDF error, FAIL
``sdf_unknown_instance.sdf``, MBIST run              SDF error in every run, FAIL
===================================================  ====================================

The stuck bit cases of ``make mbist-netlist`` run with delays as well. A case is no
longer judged when the good run fails, so they count only in the typical run, where both
raise mbist_fail alone.

Not checked
-----------

- Icarus evaluates no timing check. A flop takes its input at the instant of its clock
  edge, so a path with a negative library hold time fails earlier in simulation than in
  silicon, and setup is never flagged, only seen in wrong data.
- Interconnect from the top's last cells to its output ports is left out.
- The forced read data of a stuck bit case follows the model's register 5.2 ns late,
  not by the annotated arc.
- The signoff command's gatesim was not run again. Its result comes from top-r6.

On lane_pair-r13 and top-r7
---------------------------

The same targets ran on the next databases at the slow corner: the partition after its
ECO, and the top's base database of top-r7, whose ECO was stopped (``make
scan-shift-final`` and ``make mbist-netlist`` with TOP_ECO_RESULTS set to the base
results):

=========================================  =============================================
Check                                      Result
=========================================  =============================================
Partition scan, 4 chains                   PASS
Top scan chains 0, 1, 2 and 4              PASS
Top scan chain 3 (606 flops, lane_clk)     35 of 72 bits mismatch, FAIL
16 partition chains through the top        PASS
MBIST, good macros                         PASS, mbist_fail low
MBIST, both stuck-bit cases                mbist_fail raised, as expected
=========================================  =============================================

Chain 3's misses match the shift hold that sign-off and flat timing report on top-r7
(-0.69 ns flat at the fast corner). The MBIST setup miss of top-r6 is gone. The bench
now drives the design's control inputs from a module process, and sign-off's gatesim
passes at the top (24 of 24 on top-r7), so the AXI trace above no longer applies.

On lane_pair-r15 and top-r17
----------------------------

The same targets ran on the final databases of the second release attempt: the
partition after its ECO (lane_pair-r15) and the top after its two ECO rounds (top-r17),
with SDF written from each database at the slow corner on the sign-off parasitics:

=========================================  =============================================
Check                                      Result
=========================================  =============================================
Four-state simulation, both levels         PASS, no control output unknown after reset
Partition scan, 4 chains                   72 bits compared a chain, 0 mismatches, PASS
Top scan chains 0 to 4                     0 mismatches, PASS
16 partition chains through the top        0 mismatches, PASS
MBIST, good macros                         PASS, mbist_fail low
MBIST, three stuck-bit cases               mbist_fail raised in each, as expected
=========================================  =============================================

These are 25 of 25 chains and every MBIST case. The fast corner was not simulated.

On top-r18 and lane_pair-r16
----------------------------

The release run at commit e1278bc ran the same targets inside ``make signoff`` on its
final databases, with slow-corner SDF. The four-state simulation passed at both levels,
the scan shift compared 72 bits on each of the 25 chains with 0 mismatches, and the
MBIST simulation passed with good macros and raised mbist_fail in each of its three
stuck-bit cases (655 s each on the top's netlist). The hold miss of top-r18 lies on a
functional path inside u_host, which these simulations, run with slow-corner delays,
cannot show.
