Mutation check
==============

The first mutation run failed before any mutant was drawn, because the bench failed with
no mutant on the RTL as Yosys reads it::

    error run: with no mutant on, run test=replay of hstx_tb does not pass on the RTL as
    Yosys reads it: BENCH FAIL s_axil_bvalid or s_axil_bresp changed before
    s_axil_bready (at 159.984 ns, lane cycle 22)

A trace of the flattened netlist showed the register for s_axil_bvalid firing on the AXI
clock edge at 141.804 ns with a next value of 0 (s_axil_bready high), while the bench saw
the port fall only at the next AXI edge, 156.348 ns. hstx_axil_regs was first kept out of
the draw. The cause was then found in the bench: Verilator 5.046 does not evaluate the
design again when a class method writes a pin, so that pin reached the flattened registers
an edge late. The bench now drives the control pins from a module process, and
hstx_axil_regs is back in the draw.

Five survivors of the early draws were answered by sharper bench checks: a timer expiry
while a resend of the same packet waits in the replay queue (the queue's duplicate test), a
held resend near sequence 8,200 (bit 13 of the held-resend compare), a replay timeout of
65,792 cycles (bit 16 of the timer), and a reset pulse without a clock edge in scan mode
right after a length word, which showed a stray trailer (owed-trailer flag without its
reset) and a stray data word (live-valid input register without its reset).

The last full sign-off runs left eight survivors. Four are now caught by macro fault runs,
three are proved to change no output, and one is left open. The draw did not move, as only
the benches changed.

.. list-table::
   :header-rows: 1

   * - Level
     - Survivors before
     - Caught by fault runs
     - Proved
     - Open
     - Caught, all / control
   * - hstx_top
     - 23, 96, 97
     - 23, 96
     - 97
     -
     - 30 of 30, 19 of 20
   * - hstx_lane_pair
     - 0, 26, 90, 106, 107
     - 0, 90
     - 106, 107
     - 26
     - 29 of 30, 18 of 20

The last column is from ``signoff run ... --only design,bench,coverage,mutants -j 4`` at
both levels, which pass. The check does not read the proofs, so it still counts 97, 106
and 107 as survivors. By the design's own bench alone, which is what binds at a release,
the figures stay at 29 and 18 (top) and 28 and 17 (partition).

Macro fault runs
----------------

A healthy SRAM model never fails March C-, so the bench could not see a BIST read turned
into a write or a compare that never fires. ``tb/hstx_faults.sv`` is bound into the kit's
SRAM models and holds one bit at a value while the macro's BIST_EN is high, either in the
read data or in one word of the array. A descriptor table read that has become a BIST
write-through returns the written value, so only the array fault shows it. Each run
(test mbist_fault) runs MBIST twice and requires mbist_fail high at mbist_done both times.

The fault module finds its macro by its own instance name, which is the same in the RTL
and in the flattened netlist of the mutation check, and a run fails when no macro or more
than one takes the fault. Binding reaches inside the design, which the design check does
not allow in the design's bench, and that bench already has the twelve runs allowed. The
runs are therefore an ``[[extra_bench]]`` in each configuration. They count for coverage
and mutants, but not at a release, and gate simulation does not run them.

.. list-table::
   :header-rows: 1

   * - Run
     - Fault
     - Catches
   * - table_low_read (top)
     - u_table_low read data bit 7 at 0, the MBIST netlist case of review row M1
     - 96, and the low-table compare removed (M1)
   * - table_high_read (top)
     - u_table_high read data bit 40 at 1
     - 96
   * - pair_read (top)
     - u_pair2 lane B bank 1 read data bit 17 at 0
     - 96
   * - table_low_word (top)
     - u_table_low word 200 bit 30 at 1
     - 23, 96
   * - lane_a_bank_0_read and three more (partition)
     - one read data bit in each macro of u_pair0
     - 90 (all four), 0 (lane_a_bank_1_read)
   * - lane_a_bank_0_word (partition)
     - lane A bank 0 word 77 bit 12 at 0
     - 90

Each run was built against the mutation check's mutated sources and run with
``+signoff_mutant=N``. With mutants 23, 96, 0 and 90 on, the runs listed fail with
``BENCH FAIL mbist_fail low after a run with a stuck bit``. With no mutant, every run passes
on the RTL and on the mutated sources. For M1, a copy of hstx_mbist_ctrl.sv with
table_miss[0] held low fails table_low_read, while test=mbist still passes on it.

Proofs
------

``make mutant-proofs`` (``scripts/mutant_proofs.sh``) proves a mutant equivalent to the
RTL at the top's ports. It applies the mutant as a patch (``tests/cases/mutant_*.patch``) to
a copy of the RTL, builds a Yosys miter of the two tops and runs ABC's sequential
equivalence check (dprove). The same run builds the miter of a bad input
(``tests/cases/proof_bad_lane_reset.patch``, the encoder's output register reset to the
inverted idle code), which must come out different, and does in frame 0. The whole run
takes about 2 minutes. The
model is stated here once:

* Units that take no part are left out of both copies. Their outputs become inputs shared
  by the copies, and their inputs become outputs that must agree, which stands for any
  logic in their place. The SRAM macros are left out the same way.
* Partitions 1 to 3 are left out. Each partition has its own slice registers, so
  partition 0 stands for each of them.
* Both copies start from all zeros, and a reset acts in the cycle in which it is low
  (async2sync). Every remaining flop is on lane_clk.
* scan_mode is held at 0 or 1 for a whole run, as it is static during a test.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Units kept
     - scan_mode
     - Result
   * - 97, space_ok without its reset
     - tracker, framer, clock generator, slices
     - free
     - equivalent, 3.5 s
   * - 107, partition reset always retimed
     - clock generator, MBIST controller, slices, partition 0
     - 1
     - equivalent, 98 s
   * - 106, mbist_hold_q without its reset
     - clock generator, MBIST controller, slices, partition 0
     - 1
     - equivalent, 52 s
   * - 106, lane released late
     - one lane
     - none
     - equivalent, 5.9 s

Mutant 97 differs from the RTL only between a reset and the next clock edge, and the
framer uses space_ok only together with flush_active, which the same reset sets. Mutant 107
changes nothing while scan_mode is 0, since the select then gives reset_retimed either way.
In scan mode it holds the partition's input registers in reset one edge longer, when the
top's registers that feed them also hold their reset values, and the only register that
differs (mbist_hold_q) is not used in scan mode.

With scan_mode at 0 the miter of mutant 106 was left undecided by ABC, so that case is
proved in two steps. The first step is read from the RTL and was not checked by a tool.
mbist_hold_q feeds only lane_run, which feeds only the lanes' reset. Take E1 as the first
edge with the partition's lane_rst_n high. Both versions load mbist_hold_q alike from E2 on,
so the mutant's lanes can stay in reset at E2 and E3, after the RTL's lanes left it at E1.
At both edges the lanes' slot inputs are idle, because the partition's input registers were
in reset at E1 and the slice registers that feed them were too (their reset is run, which
the lane reset clears). The second step is the lane check of the table. It compares a lane
with one that may stay in reset for up to two more edges after a reset while its slots are
idle (``tests/cases/proof_lane_late_release.sv``).

Open
----

Mutant 26 reads bank 0 of lane A on every replay slot. The proof attempt, with the 2P
macros modelled as read registers that load a word both copies share, found a difference
instead of a proof. When mbist_start rises one cycle before mbist_mode falls, the run
launches at the edge where BIST_EN falls, and it then issues all its operations with
BIST_EN low. The lane domain leaves reset 7 cycles later while the run goes on, and the
compare reads whatever the functional reads left behind. A bench run with this sequence
showed io_msg_ready high 7 cycles after mbist_mode fell and mbist_fail high with healthy
macros. In the miter, a replay slot in that window lets the extra read change mbist_fail.
The sequence breaks the rule of the interface description (section MBIST) that
mbist_mode stays high until mbist_start falls. That section now states the outcome of the
race, in which mbist_fail has no meaning, so no test can require a value of mbist_fail
there, and the mutant is left open. A run that lowers mbist_mode later in a run is not
affected, because the BIST enables then stay high until the run ends. The macro model and
the sequence are not kept in the repository.

A second draw (--seed 2) passed both bars at both levels before this work, with five
survivors at each level that were not studied. It was not run again, and gate simulation
was not run for this change.
