============================
Damghan-HSTX design review
============================

The plan was reviewed against the requirements before design work. Every
finding came with a failing case, and the fix went into the specification.
Rows O cover ordinary operation, L limits, errors and mode changes, and B
budgets. Rows S come from a second review of the changed plan, rows F
from a review of the registered FIFO head, and rows M from a review of the
descriptor tables' MBIST compare stage and from the mutation check. The state
column gives what has been run against each cover, up to the partition's
sign-off run on lane_pair-r13 and the top's run top-r7. Runs are named by their records in ``runs/``, and
bench runs by their test.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 26 17 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - State
   * - O1
     - The buffer keeps no K flags or markers, so a replayed header goes out
       as data, no trailer follows and the next packet enters the CRC.
     - serious
     - Replay slots carry first and last flags from the descriptor, FIFO
       entries hold both markers and the merge rebuilds K27.7.
     - test=replay, every character against the model
     - passes (bench run test=replay)
   * - O2
     - A packet of 128 payload words stores 129 and waits for 129 free
       words, so only two maximal packets stay unretired (81 % at a 2.5 us
       acknowledgment delay).
     - serious
     - A maximal packet stores 128 words and four fill the buffer. The
       acknowledgment delay (388 cycles) is stated. Buffer room is checked
       for each beat instead of 128 words at a packet's start (see below).
     - test=workload, acknowledgments 372 cycles after each trailer (388 by
       the specification's count), one frame each of 60, 127, 252 and
       1,000-beat lines with one message a line and of 252-beat lines with
       ten
     - passes, worst case 94.03 % on 60-beat lines (bench run
       test=workload). With the 128-word start rule the same run gave
       72.75 % on 127-beat lines.
   * - O3
     - Registering lane_tx again at the top makes 9 registers on the pulse
       path.
     - serious
     - Latency counted from the request cycle, at most 8. E2 drives the pins
       through top wiring only.
     - test=pulse, pulses mid-packet on every lane
     - passes, 8 cycles on every lane (bench run test=pulse)
   * - O4
     - The throughput condition ignored messages (90.9 % at 30 beats and one
       message).
     - minor
     - N >= 15 (3 + m) with the message rate stated.
     - test=workload
     - met on lines of 60 beats or more (worst 94.03 %, 60 beats) and not
       met on shorter lines (83.57 % at 20 beats, 12.72 % at 1 beat),
       bench run test=workload
   * - O5
     - A FIFO of 8 under a credit loop of 9 to 10 cycles caps issue at 8 of 9
       slots.
     - minor
     - Depth at least the measured loop plus 4.
     - test=workload, test=replay, test=backpressure
     - passes at LANE_FIFO_DEPTH 32 (bench runs test=workload, test=replay
       and test=backpressure with seeds 1 to 3)
   * - L1
     - A registered scan_en reaches the partitions late, and synchronisers in
       a chain clear their domain mid-shift.
     - serious
     - scan_en and scan_mode buffered only. Synchroniser outputs replaced by
       the reset pin in scan mode, first stages kept out of the chains.
     - scan shift simulation on the final netlist, both levels
     - with SDF delays at the slow corner, passes on the final partition
       netlist (lane_pair-r13, 4 chains) and for the 16 partition chains and
       4 of the 5 own chains of the final top netlist (top-r7). Own chain 3
       fails on a shift hold miss that sign-off also reports.
   * - L2
     - A live write next to a BIST_EN change is lost, and after March C- a
       resend sends test patterns under a valid CRC.
     - serious
     - mbist_mode holds the lane logic in reset, idle cycles around BIST_EN,
       all state restarts after MBIST.
     - test=mbist on RTL and the final netlist
     - passes on RTL, a run of 2,579 cycles (bench run test=mbist), and on
       the placed partition netlist with the top's RTL, all 18 macros
       written and read, both stuck-bit cases caught (``make
       mbist-netlist``). The final top netlist is not run yet.
   * - L3
     - An acknowledgment outside the window, also a stale one after a lane
       reset, reads an old descriptor and frees live packets.
     - serious
     - Window check in flops before any table read, drops counted, flush
       window after a lane reset.
     - host_link model, test=window, test=resets
     - passes (host_link model, 12,965,601 states, and bench runs test=window
       and test=resets)
   * - L4
     - The last replay slot and the first live slot reach the FIFO in the
       same cycle.
     - serious
     - Live words delayed by the buffer read latency.
     - test=replay, tracker_pipeline model
     - passes (bench run test=replay, tracker_pipeline model with
       1,240,896 states)
   * - L5
     - A lane reset of the divider stops s_axil_aclk mid-transfer or runs it
       at the lane rate.
     - serious
     - The divider no longer follows the lane reset (see S4).
     - test=resets
     - passes (bench run test=resets)
   * - L6
     - A one-cycle strobe across the divided clock acts twice or is missed.
     - minor
     - Only levels, toggles and counters cross.
     - test=axil
     - passes (bench run test=axil)
   * - B1
     - A 596 um descriptor macro does not fit the strip centre, and two
       stacked take 238 of 240 um.
     - serious
     - One macro over each of the gaps 0/1 and 2/3, pins north, DOUT
       registered beside it.
     - placement of the top, CI floorplan check
     - passes placement in the top's sign-off run (run top-r7). Global
       routing ends without overflow in 14 rounds once the chains are linked
       by placement, and detailed routing ends with no violation.
   * - B2
     - The outer SRAM column's pins face the back of the inner macro, which
       blocks Metal1 to Metal4.
     - serious
     - Lane A's column west of the spine, lane B's east, pins inward.
     - placement of the partition, CI floorplan check
     - passes, both columns facing the spine (CI floorplan check), no global
       route overflow, and the sign-off routing, antenna and lvs checks pass
       on the routed partition (run lane_pair-r13).
   * - B3
     - Clock to DOUT (5.32 ns) leaves 0.15 ns for the bank select, and an
       in-cycle MBIST compare fails by 0.3 ns.
     - serious
     - DOUT registered next to every macro before any select or compare.
     - signoff timing, func and mbist
     - passes: the partition's sign-off (run lane_pair-r13) meets setup in
       func and mbist at every corner, +0.161 ns at the slow corner.
   * - B4
     - With 2.5 ns of clock latency host_msg_ready misses by about 0.39 ns
       after 1.5 mm of wire.
     - minor
     - None yet. Port budgets count from the mean clock arrival, so shared
       latency cancels. A register goes near the channel end if placement
       fails.
     - placement of the top, signoff timing
     - open. The host messages now take a register at the pins and one in
       the strip. The routed top (run top-r7, without its ECO) misses setup
       by 2.15 ns on the slot fan-out, and twelve host pin registers are
       0.52 ns from the mean clock arrival against 0.5 ns.
   * - B5
     - TopMetal2 is horizontal and upright macros' Metal4 pins run east to
       west, and a 5 um ring from three taps drops 8.7 mV.
     - minor
     - TopMetal2 straps north to south over the partition pins, rings of
       20 um or more, TopMetal1 straps over macro columns.
     - power grid analysis at floorplan
     - passes sign-off ir at both levels: the partition 0.050 % against
       0.5 % (run lane_pair-r13), the top within its 1.1 % (run top-r7).
   * - B6
     - A gate open every other cycle gives 3.636 ns high, not 50 %.
     - minor
     - -edges {1 2 5} for axil_clk and s_axil_aclk.
     - signoff timing
     - passes the sdc, corners and constrained checks of the top's sign-off
       run (run top-r7).
   * - B7
     - At a depth of 32 a partition has about 3,300 flops, 830 a chain on
       four chains.
     - minor
     - Chain count from the synthesised flop count.
     - CI floorplan check
     - passes, four chains of at most 776 in the partition and five of at
       most 606 at the top, with the sixteen partition chains on their own
       top ports (CI floorplan check).
   * - B8
     - 850 x 1,500 um gives 53.3 % and leaves out hold buffers on about 680
       SRAM inputs.
     - minor
     - Outline from the trial synthesis with hold buffers (first cut
       850 x 1,540 um).
     - placement of each level
     - passes at placement, 52.6 % in 871.68 x 1,538.46 um (CI floorplan
       check), 57.9 % after the tree, hold repair and decap (run
       lane_pair-r13).
   * - S1
     - The host never receives the valid byte count of a padded packet.
     - serious
     - Stored length word with the byte count, covered by the CRC,
       MAX_PKT_WORDS 126.
     - test=padding
     - passes (bench run test=padding)
   * - S2
     - Video stops for good if the host misses every outstanding packet.
     - serious
     - Replay timer (REPLAY_TIMEOUT) resends the oldest packet.
     - test=timeout
     - passes (bench run test=timeout)
   * - S3
     - A resend request for the packet still being sent was dropped or read
       an old descriptor.
     - serious
     - Held in a flag and queued after the descriptor write.
     - test=replay, tracker_pipeline model
     - passes (bench run test=replay, tracker_pipeline model)
   * - S4
     - With the divider reset while both resets are low, s_axil_aclk stops or
       doubles in rate.
     - serious
     - The divider has its own power-on reset, por_rst_n.
     - test=resets
     - passes (bench run test=resets)

   * - F1
     - The head register's input select (load from the entries, from the
       write, or hold) is as deep as the merge logic it takes off the path,
       so the read pointer to head path gains only 0.05 to 0.13 ns before
       placement.
     - serious
     - None in the RTL yet. The routed partition's sign-off decides, and the
       ECO stage repairs on the extracted parasitics.
     - sign-off slack of the partition
     - passes after the ECO: sign-off of run lane_pair-r13 reads setup
       +0.161 ns. Before the ECO the head path read -0.04 ns with the kit's
       extraction, against -0.548 ns in run lane_pair-r10.
   * - F2
     - With the entries written only when the word does not go to the head,
       pop (from the message input register and trailer_owed) reached the
       write enables of all 1,088 entry flops, 0.27 ns longer than the old
       failing path before placement.
     - serious
     - Every write goes to the entry at the write pointer, which is free
       even when the word also goes to the head. Only the pointer follows
       the bypass.
     - model's lane FIFO check, every bench run, sign-off slack of the
       partition
     - passes (model self-test, every bench run, sign-off slack of run
       lane_pair-r13)
   * - F3
     - The depth table of the specification has no head register, 35 flops
       a lane.
     - minor
     - The table is marked as taken before the head register.
     - none, a text change
     - done
   * - M1
     - With the compare of the descriptor tables split into one stage a
       table, the only descriptor fault case stuck a bit of the high table.
       A low-table compare disabled entirely still passed the MBIST
       simulation and the bench.
     - minor
     - A stuck bit of the low table (bit 7 at 0) joins the MBIST cases.
     - ``make mbist-netlist`` case mbist_stuck_table_low_bit, which fails
       with the low-table compare disabled
     - RTL run passes, final netlist of run top-r14 to run
   * - M2
     - The cover of M1 runs on netlists only. The bench had no faulty macro,
       so it passed with the low-table compare disabled, and with every BIST
       read turned into a write.
     - minor
     - Fault runs of the bench hold a bit of one macro during MBIST
       (``tb/hstx_faults.sv``), one of them with the case of M1.
     - extra bench run table_low_read, which fails with the low-table compare
       disabled, and table_low_word for reads turned into writes
     - passes on the RTL and on the flattened RTL of the mutation check, not run on netlists

Rule changed after the review
=============================

The buffer space rule of the reviewed plan counted used space from the
offset of a packet under replay as well as from rptr. The protocol models
showed that with a 9-bit offset it reads a full buffer as empty
(``tests/cases/protocol_replay_full_buffer.txt``). Free space is now
512 - (wptr - rptr), and no live packet starts while a replay waits, runs or
is held. The specification, section Resend buffer, gives the rule.

The same review's 128-word start rule (O2) missed the video target once the
bench acknowledged at the specification's delay. A line of 127 beats is a
packet of 126 beats and one of 1 beat, and the short packet still waited for
128 free words, so video was accepted on 72.75 % of cycles (bench run
test=workload before the change). A packet now starts with 3 free words, and
each beat waits for room for itself and the length word. A packet can then
wait for room while a replay waits for the packet to end, and a host that
has lost a packet and its resend request would leave both waiting for ever.
Such a packet is closed after 16 cycles, and its line goes on in the next
packet. The specification, sections Reservation and Acknowledgment delay,
gives both rules. The change was reviewed again with the requirements and
the plan:

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 26 17 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - State
   * - R1
     - 127-beat lines at full rate with packet 12 lost: acknowledgments stop
       at 11, the packet under way pauses for room, and the replay waits
       1,024 cycles for the close. The frame takes 9,753 cycles instead of
       8,345.
     - serious
     - The close comes after 16 cycles, and the documents call it normal
       during a resend.
     - test=replay, 127-beat lines at full rate with packet 6 lost and the
       host at the workload's delay, and a slow host with no loss that
       must not close a packet
     - passes (bench run test=replay). Packet 12 closes after 117 beats
       with 512 words held, its length word about 17 cycles after video is
       held, and the replay of packet 6 follows.
   * - R2
     - Two resend requests for the packet under way while it pauses for
       room: the second cannot be parked, so the host unit holds every
       acknowledgment until the packet ends.
     - minor
     - None beyond R1. The hold now lasts at most the 16-cycle wait.
     - test=replay, two resend requests for a packet paused for room with
       six acknowledgments behind them
     - passes (bench run test=replay). The packet closes, is replayed
       twice, and the last acknowledgment is taken 33 cycles after the
       requests.
   * - R3
     - The measured figures and the host's margin in the specification did
       not match the bench log.
     - minor
     - Figures taken again from bench run test=workload, with the margin
       stated (372 cycles pass, 376 fail).
     - test=workload
     - done

Other results
=============

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Result
   * - bench, all twelve runs of ``tb/run_bench.sh``
     - every run passes, about 9 s in all
   * - protocol models (``make model``)
     - host_link passes at 12,965,601 states in 125 s, tracker_pipeline at
       1,240,896 states in 165 s, with the per-word room rule
   * - mutation check (run mutants-1)
     - passes at both levels with the sign-off mutants. Six mutants survive
       at the top and eight in the partition, and each is to be answered by
       a sharper bench check.
   * - early sign-off, partition (placed netlist of run lane_pair-r2)
     - lock, exceptions, constrained and sdc pass
   * - early sign-off, top (synthesised netlist)
     - lock, exceptions, constrained and sdc pass, with the partitions'
       chains on their own top ports
   * - full sign-off, partition (run lane_pair-r13) and top (run top-r7)
     - the partition passes, the top fails on the checks its pending rows
       list (runs/eco.rst, runs/top_route.rst)

hstx_axil_regs is simulated as written in the mutation check, with no mutant
inside. Flattened, its registers on the gated AXI clock reach the bench one
edge late in the simulator, while the same registers pass as written.
