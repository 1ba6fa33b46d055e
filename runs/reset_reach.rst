Reset reach
===========

A register that one reset clears asynchronously must not be read by a register
of another clock, because the clear can fall anywhere inside the reader's
cycle. Readers at different path delays then disagree about the edge at which
the reset came. No zero-delay simulation shows this, and the sign-off command
does not judge reset-domain crossings, so scripts/reset_reach.py traces it on
the RTL. Yosys reads the top in functional mode (scan_mode and mbist_mode held
low) and flattens it. A register changes asynchronously when a reset pin or
another such register reaches its clear or set through logic. Each one is
traced forward through logic to the data, enable and reset inputs of registers
on another clock. `make reset-reach` runs it in CI with --expect-none, and
runs it once more on a copy of the RTL whose configuration registers take the
AXI reset at once (tests/cases/reset_reach_config_async.patch), which must
fail.

Cause and fix
-------------

Before the mend, three synchroniser outputs reached the other clock:

* the AXI reset cleared VIDEO_EN and REPLAY_TIMEOUT at once, and both reach
  the framer, scheduler and tracker state that a packet start or a timer
  expiry loads
* the power-on reset cleared each command toggle (AXI side) and its lane copy
  together, and the event counters (lane side) with the AXI side's last
  values, so the skew between the clears could make a command pulse or an
  EVENTS bit
* the lane reset cleared the lane state that s_axil_rdata takes

The mend gives lane_rst_n and s_axil_aresetn a second synchroniser each
(u_lane_edge_reset and u_axil_edge_reset, hstx_reset_sync with
CLOCKED_ASSERT), whose first register takes the pin at once and whose second
register takes the reset at the next edge. The lane copy clears the centre's
functional reset register and the MBIST controller. The AXI copy clears the
configuration registers, the command toggles with their lane copies and the
event crossing, which the power-on reset no longer touches. The three lane
ready outputs take both lane resets, so they still fall at once, and STATUS
bit 0 reads a copy of io_msg_ready on the centre's reset alone.

Reach before and after
----------------------

Run on the RTL of the release 1.0.1 commit (b3aff3c) and on the mended RTL.
Each line gives the register of the other clock that is reached and, after
the arrow, the registers whose asynchronous change reaches it.

Before::

  lane_rst_n (u_clkgen.u_lane_reset output)
    lane_clk -> axil_clk  s_axil_rdata  <-  ack_drops, flush_active, io_msg_ready, next_seq, oldest_seq, packets, replay_active, replays, resend_drops, stale_drops, timeout_replays, u_framer.state, u_tracker.commit_seq
  por_rst_n (u_clkgen.u_por_reset output)
    axil_clk -> lane_clk  ack_drops  <-  u_regs.clear_toggle
    axil_clk -> lane_clk  packets  <-  u_regs.clear_toggle
    axil_clk -> lane_clk  replays  <-  u_regs.clear_toggle
    axil_clk -> lane_clk  resend_drops  <-  u_regs.clear_toggle
    axil_clk -> lane_clk  stale_drops  <-  u_regs.clear_toggle
    axil_clk -> lane_clk  timeout_replays  <-  u_regs.clear_toggle
    axil_clk -> lane_clk  u_regs.clear_seen  <-  u_regs.clear_toggle
    axil_clk -> lane_clk  u_regs.oldest_seen  <-  u_regs.oldest_toggle
    axil_clk -> lane_clk  u_tracker.command_pending  <-  u_regs.oldest_toggle
    lane_clk -> axil_clk  u_regs.clear_toggle  <-  por_reset_n
    lane_clk -> axil_clk  u_regs.drop_seen  <-  por_reset_n, u_regs.drop_count
    lane_clk -> axil_clk  u_regs.events  <-  u_regs.drop_count, u_regs.replay_count, u_regs.timer_count
    lane_clk -> axil_clk  u_regs.oldest_toggle  <-  por_reset_n
    lane_clk -> axil_clk  u_regs.replay_seen  <-  por_reset_n, u_regs.replay_count
    lane_clk -> axil_clk  u_regs.timer_seen  <-  por_reset_n, u_regs.timer_count
  s_axil_aresetn (u_clkgen.u_axil_reset output)
    axil_clk -> lane_clk  beat_space_ok  <-  video_en
    axil_clk -> lane_clk  next_seq  <-  video_en
    axil_clk -> lane_clk  packet_bytes  <-  video_en
    axil_clk -> lane_clk  packet_flags  <-  video_en
    axil_clk -> lane_clk  packet_offset  <-  video_en
    axil_clk -> lane_clk  packet_words  <-  video_en
    axil_clk -> lane_clk  slot_first  <-  video_en
    axil_clk -> lane_clk  slot_live  <-  video_en
    axil_clk -> lane_clk  space_ok  <-  video_en
    axil_clk -> lane_clk  u_framer.state  <-  video_en
    axil_clk -> lane_clk  u_regs.timer_taken  <-  replay_timeout
    axil_clk -> lane_clk  u_sched.credits  <-  video_en
    axil_clk -> lane_clk  u_tracker.count_timer  <-  replay_timeout
    axil_clk -> lane_clk  u_tracker.queue_seq  <-  replay_timeout
    axil_clk -> lane_clk  u_tracker.queue_valid  <-  replay_timeout
    axil_clk -> lane_clk  u_tracker.queue_write_ptr  <-  replay_timeout
    axil_clk -> lane_clk  u_tracker.timer  <-  replay_timeout
    axil_clk -> lane_clk  write_addr  <-  video_en
  reset_reach: 347 registers change asynchronously, 34 registers of another clock are reached

After::

  reset_reach: 233 registers change asynchronously, 0 registers of another clock are reached

Not covered
-----------

* The script follows clocks, not resets. A register of the same clock on
  another reset is not listed. The AXI4-Lite handshake registers still take
  the AXI reset at once, and write_ready enables the command toggles and the
  configuration registers. A write cut short by the reset can therefore reach
  those registers at the next axil_clk edge, where they are cleared right
  after. The lane registers sample them at that edge before the clear. The
  same holds for the lane ready outputs and the centre registers that read
  them.
* The power-on reset still clears the divider phase register at once, which
  closes the clock gate at any point of the lane cycle. A por_rst_n pulse can
  therefore shorten the last s_axil_aclk pulse.
* The reset now needs its clock to act on these registers. lane_clk always
  runs. s_axil_aclk runs while por_rst_n is high, so the power-up order of the
  integration notes releases lane_rst_n no earlier than the first s_axil_aclk
  edge.
