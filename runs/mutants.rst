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
and the other four are proved to change no output (mutant 26 only under the MBIST rules of
the interface description). The draw did not move, as only the benches changed.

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
     - 26, 106, 107
     -
     - 29 of 30, 18 of 20

The last column is from ``signoff run ... --only design,bench,coverage,mutants -j 4`` at
both levels, which pass. The check does not read the proofs, so it still counts 97, 26, 106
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
a copy of the RTL, builds a Yosys miter of the two tops (of the two partitions for mutant
107) and runs ABC's sequential equivalence check (dprove). The same run builds six miters
that must come out different:

* ``tests/cases/proof_bad_lane_reset.patch``, the encoder's output register reset to the
  inverted idle code, different in frame 0.
* ``tests/cases/proof_bad_bist_read.patch``, the partition's BIST port comparing on writes
  too, different in frame 19 under the MBIST pin environment of mutant 26.
* mutant 26 with free mbist pins, different in frame 271.
* ``tests/cases/proof_bad_reset_two_edges.patch``, the partition's input registers released
  two edges after a reset instead of one, once lane_rst_n has been low. It is different in
  frame 3 under the scan reset environment of mutant 107.
* ``tests/cases/proof_bad_scan_reset_env.patch``, the scan reset environment holding the
  flags low for two edges, different from the top in frame 1.
* mutant 107 in scan mode with free partition inputs, different in frame 1.

The miters were first built with ``miter -ignore_gold_x``. Once setundef has run, that
option hides every bit at which the gold copy is 0 and the gate copy is 1. The first bad
input was found only because the inverted idle code also has bits that fall, and the second
came out equivalent. The option is removed, and every proof in the table below was run
again without it. The miter of mutant 107 over the top was then left undecided (see Open),
so that mutant is now proved at the partition. The whole run takes 6 to 8 minutes on two
cores, with all miters running at once. The model is stated here once:

* Units that take no part are left out of both copies. Their outputs become inputs shared
  by the copies, and their inputs become outputs that must agree, which stands for any
  logic in their place. The SRAM macros are left out the same way, unless the table keeps
  the 2P macros as read registers.
* Partitions 1 to 3 are left out. Each partition has its own slice registers, so
  partition 0 stands for each of them.
* Both copies start from all zeros, and a reset acts in the cycle in which it is low
  (async2sync). Every remaining flop is on lane_clk.
* scan_mode is held at 0 or 1 for a whole run, as it is static during a test.
* The mbist pins are free unless the table gives an environment.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Units kept
     - scan_mode
     - Environment
     - Result
   * - 97, space_ok without its reset
     - tracker, framer, clock generator, slices
     - free
     - none
     - equivalent, 38 s
   * - 107, partition reset always retimed
     - partition alone
     - 0
     - none
     - equivalent, 142 s
   * - 107, scan mode
     - partition alone
     - 1
     - scan reset
     - equivalent, 118 s
   * - no mutant, scan reset environment above every partition in one copy
     - slices
     - 1
     - none
     - equivalent, 0.18 s
   * - 106, mbist_hold_q without its reset
     - clock generator, MBIST controller, slices, partition 0
     - 1
     - none
     - equivalent, 97 s
   * - 106, lane released late
     - one lane
     - none
     - none
     - equivalent, 78 s
   * - 26, bank 0 of lane A read on every replay slot
     - clock generator, MBIST controller, slices, partition 0 up to the resend buffers, 2P
       macros as read registers
     - 0
     - MBIST pins
     - equivalent, 397 s (151 s alone)
   * - 26, scan mode
     - as above
     - 1
     - mbist_mode and mbist_start low
     - equivalent, 0.35 s

The times are from the last ``make mutant-proofs``, in which every miter shares two cores.
Mutant 97 differs from the RTL only between a reset and the next clock edge, and the
framer uses space_ok only together with flush_active, which the same reset sets.

Mutant 107 changes only the reset select inside the partition, so it is proved at the
partition's ports by the three miters of the table and one step read from the RTL:

* With scan_mode at 0 the select gives reset_retimed either way, and the partition with
  free inputs is equivalent to the mutant.
* In scan mode the mutant holds the partition's input registers, its BIST port and
  credit_return in reset for one more edge after lane_rst_n rises. The scan reset
  environment (``tests/cases/proof_scan_reset_env.sv``) holds six inputs low in the first
  cycle of a run and in every cycle that follows one with lane_rst_n low, and passes them
  otherwise: live_valid, replay_valid, msg_valid, mbist_en, mbist_valid and mbist_clear.
  mbist_hold and the data inputs stay free, because mbist_hold_q only reaches the lanes'
  reset outside scan mode. Under the environment the partition is equivalent to the mutant.
* The environment passes everything the slices send. The top with an environment between
  every slice and its partition (``tests/cases/proof_scan_reset_env.patch``) is equivalent
  to the top in scan mode. The partitions, the clock generator, the MBIST controller and the
  units left out for the lane proofs are left out of this miter, so it holds for any logic in
  the partitions' place, the mutant included. The slices' flag registers are reset by
  lane_reset_n in scan mode, which is also the partitions' lane_rst_n, so they are already
  low in the cycle after a reset.

The step that joins them was read and not checked by a tool. By the last miter, adding the
environments changes nothing at the top's ports, with the RTL partitions or with the
mutant. In the top with the environments each partition sits behind its own environment,
exactly as in the partition miters, so the four partitions can be replaced by the mutant
one at a time without a change at the top's ports. This covers all four partitions, not
partition 0 alone.

The last three bad inputs show that the environment is not vacuous. It lets through a slot
in the second cycle after a reset, the top can send one that early, and without the
environment the mutant is found different. Note that the bad environment differs at the
start of a run, which the environment treats like the cycle after a reset.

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

The mutation check names mutant 26 as ``'!replay_addr[8]' stuck at 1`` in the read enable
of u_lane_a.u_resend_buf.u_sram_0 (``signoff run ... --only design,bench,coverage,mutants
-j 2``, which passes). It mutates lane A only, so the patch adds a parameter that only
u_lane_a sets. Lane A's bank 0 macro then reads on every replay slot, and after a bank 1
slot its read register holds a word that the buffer does not select. In functional mode the
lanes are held in reset while the BIST enables are high, so a bank 0 slot always comes with
its own read. A BIST run reads every word before it compares it, as long as the enables are
high. The miter keeps the 2P macros as their read registers
(``tests/cases/proof_sram_2p.sv``). A read loads a word that both copies share, and the
array is left out as a unit, so its write pins and read address must agree. The lane units
after the resend buffers are left out too, so every word a buffer passes to its FIFO must
agree.

mbist_mode and mbist_start come from two free inputs through
``tests/cases/proof_mbist_pins.sv``. It passes every sequence that the interface
description (section MBIST) allows, and nothing else:

* mbist_start is low whenever mbist_mode is low.
* mbist_start rises only when mbist_mode has been high for at least the 8 cycles before.
* mbist_mode stays high in the cycle after a rising edge of mbist_start.

The last rule is the exact bound of the race, read from the RTL. The mode pin passes one
register (mode_q) and the start pin two (hstx_sync) ahead of the edge register, so a start
edge in cycle t launches a run in cycle t+2. bist_en falls at the end of the first cycle in
which mode_q is low and no run is issuing or draining. A launch in cycle t+2 therefore meets
bist_en falling only when mbist_mode is already low in cycle t+1, that is, when the edge
comes in the last cycle of mbist_mode. An edge one cycle earlier launches while mode_q is
still high, and the run then holds bist_en until it ends. The rule of the interface
description (fewer than two cycles) is therefore exact, and the environment allows an edge
two cycles before mbist_mode falls. For step 2, bist_en rises at most five cycles after
mbist_mode with the lane domain out of reset, so a start edge from the third cycle on would
launch a run. The environment keeps
the documented 8 cycles.

With the environment and scan_mode at 0, dprove proves the miter equivalent. Induction and
interpolation leave it open, and the property directed reachability at the end of dprove
finds an invariant. With free mbist pins the same miter comes out different in frame 271.
That is the depth of the race found by the earlier proof attempt: a start edge in the last
cycle of mbist_mode, a run that steps through its 256 writes with the enables low, and a
first compare of a word that the extra read left in the register. We did not trace the
counterexample itself.

With scan_mode at 1 and the environment, the miter comes out different in frame 9, at the
write data of lane A's FIFO (a run by hand, with the failing output found by Yosys's sat).
Scan mode takes the lane and slice resets from the pin, so a bank 0 replay slot can reach
the buffer while the BIST enables are high. Neither copy reads, and the buffer passes on the
stale word of its read register, which the extra read has changed. MBIST mode holds the
functional lane logic in reset, which scan mode does not (specification, section Modes), so
the scan mode case is proved with mbist_mode and mbist_start held low. We did not check
whether this difference also reaches lane_tx. A bounded check of the full miter (bmc3) had
not finished frame 10 after 7 minutes and was stopped. With scan_mode free in every cycle,
which the interface excludes, the miter with the environment is different in frame 26, and
that trace was not studied.

Open
----

No mutant is open. Before the partition proof, mutant 107 in scan mode was run as a miter of
the whole top, with the clock generator, the MBIST controller, the slices and partition 0
kept. None of these attempts counts, and the top's miter is no longer run:

.. list-table::
   :header-rows: 1

   * - Attempt on the top's miter
     - Result
   * - dprove with -ignore_gold_x, withdrawn
     - equivalent, 98 s, does not count
   * - dprove
     - undecided, 273 s
   * - pdr on the reduced miter that dprove leaves (sm01.aig)
     - undecided at the limit of 600 s
   * - pdr after &lcorr and &scorr -F 8
     - undecided at the limit of 600 s

The last lines of the dprove run were::

    K-step (K= 4,I= 12):  Latches =  1547. Nodes =  10138. Time =    15.21 sec
    Networks are UNDECIDED.   Time =   272.72 sec

The partition miters are small enough for dprove, which decides the scan mode case by
induction at K=1. Other engines (sby k-induction, eqy) were not tried.

read_slang turns a register that only its reset writes into a constant x, which was first
seen when the bad input of the two-edge release came out equivalent. No register of the RTL
is written that way. We checked this by hand on hstx_top as the script reads it, where
read_slang gives no buffer with a constant x at its input, but the script does not check it.

A second draw (--seed 2) passed both bars at both levels before this work, with five
survivors at each level that were not studied. It was not run again, and gate simulation
was not run for this change.
