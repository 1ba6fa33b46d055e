==================================
Damghan-HSTX interface description
==================================

Top ports
=========

``hstx_top`` has the interfaces below. Every port is sampled or driven at the
rising edge of the clock named for its table. A transfer on a valid/ready pair
takes place at a rising edge where both are high. Cycle counts are lane_clk
cycles unless a table says otherwise.

Clocks and resets
-----------------

==========  ===  =====  ======================================================
Port        Dir  Width  Description
==========  ===  =====  ======================================================
lane_clk    in   1      lane clock, 137.5 MHz
lane_rst_n  in   1      lane domain reset, active low, asynchronous assert
por_rst_n   in   1      power-on reset of the AXI4-Lite clock divider only,
                        active low, asynchronous assert
fb_clk      in   1      pass-through clock, 100 MHz, asynchronous to lane_clk
fb_rst_n    in   1      pass-through reset, active low, asynchronous assert
==========  ===  =====  ======================================================

s_axil_aclk and s_axil_aresetn are listed with the AXI4-Lite ports. What a
reset of each domain alone does is given in the specification, section
Clocks and resets.

Video (lane_clk)
----------------

==========  ===  =====  ======================================================
Port        Dir  Width  Description
==========  ===  =====  ======================================================
vid_tdata   in   256    beat, word j (bits 32j+31:32j) goes to lane j, byte 0
                        of a word is its first character
vid_tkeep   in   32     read only on a beat with vid_tlast, bit b marks byte b
                        valid
vid_tuser   in   1      start of frame, on the first beat of a frame
vid_tlast   in   1      end of line, on the last beat of a line
vid_tvalid  in   1      beat valid
vid_tready  out  1      registered, low while the lane domain is in reset or
                        in MBIST
==========  ===  =====  ======================================================

Pulse/GPIO messages (lane_clk)
------------------------------

============  ===  =====  ====================================================
Port          Dir  Width  Description
============  ===  =====  ====================================================
io_msg_data   in   16     message payload
io_msg_valid  in   1      message valid
io_msg_ready  out  1      high whenever the lane domain is out of reset and
                          not in MBIST
============  ===  =====  ====================================================

Messages never wait. Each accepted message is sent on every lane with its
first character on lane_tx exactly 8 cycles after the cycle of the transfer.

Lanes (lane_clk)
----------------

=======  ===  =====  =========================================================
Port     Dir  Width  Description
=======  ===  =====  =========================================================
lane_tx  out  320    lane k is bits 40k+39:40k, driven straight by the
                     partitions' E2 registers (lane 2k from pair k's
                     lane_tx_a, lane 2k+1 from its lane_tx_b)
=======  ===  =====  =========================================================

Host messages (lane_clk)
------------------------

==============  ===  =====  ==================================================
Port            Dir  Width  Description
==============  ===  =====  ==================================================
host_msg_data   in   32     acknowledgment or resend request, format in `Host
                            messages`_
host_msg_valid  in   1      message valid
host_msg_ready  out  1      high while the host queue is not full and the lane
                            domain is out of reset and not in MBIST
==============  ===  =====  ==================================================

AXI4-Lite (s_axil_aclk)
-----------------------

==============  ===  =====  ==================================================
Port            Dir  Width  Description
==============  ===  =====  ==================================================
s_axil_aclk     out  1      axil_clk forwarded through a buffer, 68.75 MHz,
                            high 3.636 ns and low 10.908 ns
s_axil_aresetn  in   1      AXI4-Lite reset, active low, asynchronous assert
s_axil_awaddr   in   12     write address, bits 1:0 ignored
s_axil_awvalid  in   1
s_axil_awready  out  1      rises together with s_axil_wready
s_axil_wdata    in   32
s_axil_wstrb    in   4      byte enables
s_axil_wvalid   in   1
s_axil_wready   out  1      rises together with s_axil_awready
s_axil_bresp    out  2      0 (OKAY) for a mapped address, 2 (SLVERR) for an
                            unmapped one
s_axil_bvalid   out  1
s_axil_bready   in   1
s_axil_araddr   in   12     read address, bits 1:0 ignored
s_axil_arvalid  in   1
s_axil_arready  out  1
s_axil_rdata    out  32     read data, 0 for an unmapped address
s_axil_rresp    out  2      as s_axil_bresp
s_axil_rvalid   out  1
s_axil_rready   in   1
==============  ===  =====  ==================================================

Pass-through (fb_clk)
---------------------

======  ===  =====  ==========================================================
Port    Dir  Width  Description
======  ===  =====  ==========================================================
fb_in   in   144    frame-buffer bus from the west
fb_out  out  144    fb_in delayed by two fb_clk cycles, 0 while fb_rst_n is in
                    effect
======  ===  =====  ==========================================================

Test
----

=============  ===  =====  =====================================================
Port           Dir  Width  Description
=============  ===  =====  =====================================================
scan_mode      in   1      test mode, static during a test
scan_en        in   1      shift enable
scan_in        in   5      inputs of the top's own chains (scan_in_0 to
                           scan_in_4), added by the flow
scan_out       out  5      outputs of the top's own chains, added by the flow
scan_in_pair   in   16     inputs of the partitions' chains, bit 4k+c to chain c
                           of pair k
scan_out_pair  out  16     outputs of the partitions' chains, in the same order
mbist_mode     in   1      level (lane_clk), holds the functional lane logic in
                           reset
mbist_start    in   1      level (lane_clk), a rising edge starts a run
mbist_done     out  1      run finished, see `MBIST`_
mbist_fail     out  1      some macro failed, valid while mbist_done is high
=============  ===  =====  =====================================================

Partition ports
===============

``hstx_lane_pair`` k carries lanes 2k (A) and 2k+1 (B). Every input is
registered at the partition input and every output comes from a register.
The exceptions are lane_tx_a and lane_tx_b, which come from the E2 registers
and have no register at the top, and scan_en and scan_mode, which are wires.

=============  ===  =====  ===================================================
Port           Dir  Width  Description
=============  ===  =====  ===================================================
lane_clk       in   1
lane_rst_n     in   1      released synchronously by the top, retimed once in
                           the partition
live_valid     in   1      live slot, write live_data at live_addr and send it
live_first     in   1      first word of a packet (the header)
live_last      in   1      last stored word of a packet (the length word)
live_addr      in   9      buffer address, the same for both lanes
live_data      in   64     lane A in bits 31:0, lane B in bits 63:32
replay_valid   in   1      replay slot, read the buffer at replay_addr and
                           send the word
replay_first   in   1      first word of the replayed packet
replay_last    in   1      last stored word of the replayed packet
replay_addr    in   9      buffer address
msg_valid      in   1      message word
msg_data       in   16     message payload
credit_return  out  1      one pulse per pop of lane A's FIFO
mbist_hold     in   1      holds the lanes in reset
mbist_en       in   1      drives A_BIST_EN and B_BIST_EN of the four macros
mbist_valid    in   1      one BIST operation this cycle
mbist_write    in   1      1 writes all four macros on port A, 0 reads them on
                           port B
mbist_addr     in   8      BIST address
mbist_data     in   1      background, 0 for all zeros and 1 for all ones
mbist_clear    in   1      clears the sticky fail flags
mbist_fail     out  4      sticky per macro, bit 0 lane A bank 0, bit 1 lane A
                           bank 1, bit 2 lane B bank 0, bit 3 lane B bank 1
lane_tx_a      out  40     lane A characters
lane_tx_b      out  40     lane B characters
scan_en        in   1      wire to the scan flops
scan_mode      in   1      wire to the reset retiming bypass
scan_in_0..3   in   1      chain inputs, stitched by the flow
scan_out_0..3  out  1      chain outputs, low in the RTL and stitched by the
                           flow
=============  ===  =====  ===================================================

live_valid and replay_valid are never high together, and a slot with neither
is idle. The top issues a live or replay slot only while it holds a credit,
so the FIFO never overflows.

Lane words
==========

Characters
----------

A lane word is four characters, and char 0 goes first on the wire. In data
form a word is 32 bits with char i in bits 8i+7:8i. Each character is a data
character (D) or a control character (K). These codes are used:

=====  ====  ====================================
Code   Byte  Use
=====  ====  ====================================
K28.5  0xBC  char 0 of an idle word
K27.7  0xFB  char 0 of a header (start of packet)
K29.7  0xFD  char 0 of a trailer (end of packet)
K28.4  0x9C  char 0 of a message word
D16.2  0x50  chars 1 to 3 of an idle word
=====  ====  ====================================

Words
-----

=======  ==========  ===========  ===============  ===============  ============
Word     Char 0      Char 1       Char 2           Char 3           Stored
=======  ==========  ===========  ===============  ===============  ============
idle     K28.5       D16.2        D16.2            D16.2            no
header   K27.7       flags        seq[7:0]         seq[15:8]        yes, first
                                                                    marker
payload  byte 4j     byte 4j+1    byte 4j+2        byte 4j+3        yes
length   count[7:0]  count[15:8]  end of line in   0x00             yes, last
                                  bit 0                             marker
trailer  K29.7       crc[23:16]   crc[15:8]        crc[7:0]         no
message  K28.4       data[7:0]    data[15:8]       data[7:0] xor    no
                                                   data[15:8]
=======  ==========  ===========  ===============  ===============  ============

Every character other than char 0 of idle, header, trailer and message words
is a D character. The header is stored with 0xFB in bits 7:0, and the merge
sends that byte as K27.7 when the word carries the first marker, on a replay
as well. Header flags:

* bit 0, start of frame, set when the packet holds the frame's first beat
* bit 1, start of line, set on the first packet of a line
* bits 7:2 zero

The length word holds in bits 15:0 the valid byte count of the whole packet
over all eight lanes, and in bit 16 the end of line flag, set when the packet
ends its line. Bits 31:17 are zero.

Packets on a lane
-----------------

A packet on each lane is a header, one payload word per beat (beat word j on
lane j), a length word and a trailer. All eight lanes carry the same number of
words. Message words can fall anywhere between these words, including between
the length word and the trailer. Idle words can fall inside a packet when the
video source pauses in a line, credits run out or the resend buffer is full.
A replay is never sent inside another packet.

A line is cut into packets of 126 beats, and the last packet of the line takes
the rest (1 to 126 beats). One exception: a packet that has waited 16 lane
cycles for buffer room while a replay waits in the queue or a resend of the
packet under way is held is closed with the beats it has,
and the line goes on in the next packet, which carries no start-of-line flag.
This happens when the host asks for a resend while the buffer is full. The byte count of a packet is 32 times its beats,
less the missing bytes of a short last beat. Bytes past the valid count are
sent as 0x00. The first live packet after a lane reset has sequence number 0,
and each following one takes the next number, modulo 2^16.

vid_tkeep is read only on a beat with vid_tlast. Its ones must be contiguous
from byte 0 and there must be at least one, and the number of ones is the
number of valid bytes. Every other beat counts 32 bytes. vid_tuser is read on
the first beat of a line and ignored on other beats.

CRC
---

The trailer carries CRC-24/OPENPGP of the lane's own words:

* polynomial 0x864CFB, initial value 0xB704CE, no reflection, no final XOR
* over the bytes of the header, payload and length words, in wire order
  (char 0 of a word first, each byte most significant bit first)
* char 0 of the header counted as the byte 0xFB
* message and idle words skipped

The check value of the ASCII string "123456789" is 0x21CF02. A replay
recomputes the CRC, which gives the same value as the original.

8b/10b and lane_tx
------------------

Characters are encoded with the standard 8b/10b code (the tables of IEEE 802.3
clause 36). The code bits are named abcdei fghj, with a first on the wire.
Char i of lane k is lane_tx[40k+10i+9 : 40k+10i], with bit a in the lowest
position. The running disparity is negative after reset. While the lane domain
is in reset every lane sends idle words encoded from negative disparity, and
after the reset the pipeline flushes further idle words before any other.

Host messages
=============

Format
------

=====  ==========================================================
Bits   Field
=====  ==========================================================
31:30  type, 0 acknowledgment, 1 resend request, 2 and 3 reserved
29:16  ignored
15:0   sequence number S
=====  ==========================================================

An acknowledgment is cumulative. It says that every packet up to and
including S was received. A resend request asks for packet S once more.

Window rules
------------

Host messages enter a queue of four and are handled one at a time in arrival
order. The tracker keeps three sequence numbers, read in register SEQ and
STATUS:

* next_seq, the next packet to start
* commit_seq, the next packet to be committed (a packet is committed when its
  length word is issued)
* oldest_seq, the oldest unacknowledged packet

While a live packet is under way next_seq is commit_seq + 1, otherwise the two
are equal. All differences below are modulo 2^16.

================  =========================  ====================  ============
Message           In window when             In window             Outside
================  =========================  ====================  ============
acknowledgment S  S - oldest_seq             retires S and every   dropped,
                  < commit_seq - oldest_seq  older packet,         counted in
                                             oldest_seq becomes    ACK_DROPS
                                             S + 1
resend request S  S - oldest_seq             queued for replay,    dropped,
                  < next_seq - oldest_seq    after its length      counted in
                                             word if S is under    RESEND_DROPS
                                             way
type 2 or 3       never                                            dropped,
                                                                   counted in
                                                                   ACK_DROPS
================  =========================  ====================  ============

In the flush window every host message is dropped and counted in STALE_DROPS,
whatever its type, and these rules do not apply. A retired packet's buffer
words are freed.

An example with packets 5 to 7 committed and packet 8 under way (oldest_seq 5,
commit_seq 8, next_seq 9):

======  ======================  ===================================
S       Acknowledgment S        Resend request S
======  ======================  ===================================
4       dropped                 dropped
5 to 7  retires packets 5 to S  queued
8       dropped                 queued after packet 8's length word
9       dropped                 dropped
======  ======================  ===================================

The flush window lasts 512 lane cycles from the release of the lane reset and
is shown in STATUS bit 3. The testbench should allow 4 cycles either side of
its ends for the reset synchroniser.

Replay
------

A replay sends packet S again from the resend buffer with its stored header,
payload and length words and a new trailer. Replays wait in a queue of four
in order. A waiting replay goes before the next live packet, and a packet
under way is never interrupted. When a replay reaches the head of the queue
and the packet boundary, S is checked again. If S has been retired in the
meantime (S - oldest_seq is not below commit_seq - oldest_seq) the replay is
dropped without being sent and without being counted, and no register
records it. Otherwise it is sent and counted in REPLAYS when its first word
is issued.

Replay timer
------------

The timer counts lane cycles while REPLAY_TIMEOUT is not 0 and at least one
packet is committed and unacknowledged (oldest_seq differs from commit_seq).
It restarts from 0 when an acknowledgment advances oldest_seq, when it
expires, whenever no packet is outstanding and while REPLAY_TIMEOUT is 0. It
expires when its count reaches or passes REPLAY_TIMEOUT, compared each cycle
with the register's current value.

On expiry the oldest unacknowledged packet is queued for replay if the queue
has room and that packet is not already in it, and TIMEOUT_REPLAYS counts the
entry. Otherwise nothing is queued and nothing is counted. The testbench should
allow 4 lane cycles of slack on the expiry time.

AXI4-Lite
=========

Transfers
---------

The slave takes one write and one read at a time:

* A write needs both the address and the data. s_axil_awready and
  s_axil_wready are high in the cycle after the edge at which
  s_axil_awvalid and s_axil_wvalid are first seen high together with no
  write response waiting, and s_axil_arready likewise after s_axil_arvalid
  with no read under way. Each ready is high for one cycle.
* s_axil_bvalid is first sampled high at the first s_axil_aclk edge after
  the write transfer, and s_axil_rvalid at the second edge after the read
  transfer. Each stays high until its ready.
* Every ready output is low while s_axil_aresetn, after its synchroniser,
  is low.
* Address bits 1:0 are ignored. Offsets 0x000 to 0x034 are mapped and answer
  OKAY. Every other offset answers SLVERR, a write there has no effect and a
  read returns 0.
* s_axil_wstrb applies to every writable register. A byte whose strobe is low
  is left unchanged, and in COMMAND and EVENTS its bits act as zeros.
* A write to a read-only register answers OKAY and has no effect.

A write acts in the lane domain at the latest two lane cycles after the edge
at which it is taken. A lane event is seen in the registers by a read taken
two s_axil_aclk cycles or more after it.

Register map
------------

======  ===============  ======  ==========  =================================
Offset  Name             Access  Reset       Function
======  ===============  ======  ==========  =================================
0x000   ID               RO      0x48535458  "HSTX"
0x004   CONTROL          RW      0x00000001  bit 0 VIDEO_EN
0x008   STATUS           RO      0x00000008  lane state, see below
0x00C   REPLAY_TIMEOUT   RW      0x00000800  bits 19:0, replay timer in lane
                                             cycles, 0 turns it off
0x010   SEQ              RO      0x00000000  bits 15:0 next_seq, bits 31:16
                                             oldest_seq
0x014   ACK_DROPS        RO      0x00000000  bits 15:0, saturating count of
                                             dropped acknowledgments and
                                             reserved messages
0x018   RESEND_DROPS     RO      0x00000000  bits 15:0, saturating count of
                                             dropped resend requests
0x01C   STALE_DROPS      RO      0x00000000  bits 15:0, saturating count of
                                             messages dropped in the flush
                                             window
0x020   REPLAYS          RO      0x00000000  bits 15:0, wrapping count of
                                             replays sent, from any cause
0x024   TIMEOUT_REPLAYS  RO      0x00000000  bits 15:0, wrapping count of
                                             replays queued by the timer
0x028   PACKETS          RO      0x00000000  wrapping count of live packets,
                                             counted at their length word
0x02C   COMMAND          WO      reads 0     bit 0 CLEAR_COUNTS, bit 1
                                             REPLAY_OLDEST
0x030   EVENTS           RW1C    0x00000000  sticky event bits, see below
0x034   CONFIG           RO      0x00087E20  bits 7:0 LANE_FIFO_DEPTH, bits
                                             15:8 MAX_PKT_WORDS, bits 23:16
                                             LANES
======  ===============  ======  ==========  =================================

Unused bits read 0 and ignore writes. ID, CONTROL, REPLAY_TIMEOUT, COMMAND,
EVENTS and CONFIG are in the AXI domain, and CONTROL, REPLAY_TIMEOUT and
EVENTS are reset by s_axil_aresetn alone, at the first s_axil_aclk edge after
it falls. STATUS, SEQ and the counters 0x014
to 0x028 are lane state, reset by the lane reset, and read their reset values
while the lane domain is in reset or in MBIST. The counters are also cleared
by CLEAR_COUNTS.

CONTROL.VIDEO_EN is read at every packet start. When it is 0 no live packet
starts, a packet under way completes, and the following beats wait in the
skid buffer (vid_tready falls once it is full). Messages and replays go on.

STATUS:

=====  ===========================================================
Bits   Meaning
=====  ===========================================================
0      lane domain running (out of reset and not in MBIST)
1      a replay is being issued
2      a live packet is under way
3      flush window active, also set in reset because the window
       follows it
31:16  outstanding packets, commit_seq - oldest_seq
=====  ===========================================================

COMMAND, each bit acting once in the lane domain for each write of 1:

* bit 0 CLEAR_COUNTS clears the counters 0x014 to 0x028
* bit 1 REPLAY_OLDEST queues the oldest unacknowledged packet for replay if
  a packet is outstanding when the write acts. It waits for room in the
  queue and then queues the packet that is oldest at that time, also one
  that is queued already. Several writes wait together and each queues one
  replay, up to 65,535 waiting writes, beyond which a write is lost. It does
  not restart the timer and does not count in TIMEOUT_REPLAYS.

A COMMAND write has no effect while the lane domain is in reset.

EVENTS, each bit set by its event and cleared by writing 1:

* bit 0, a host message was dropped (every drop counted in the three drop
  counters, also while its counter is saturated)
* bit 1, the timer queued a replay
* bit 2, a replay was sent

Neither a reset of either domain nor CLEAR_COUNTS sets an EVENTS bit. A lane
event while s_axil_aresetn is asserted may be lost, and so may the fourth and
later events of one kind while por_rst_n holds s_axil_aclk.

MBIST
=====

MBIST is controlled from the test pins:

#. Raise mbist_mode. The lanes send idle words and vid_tready, io_msg_ready
   and host_msg_ready fall within 8 lane cycles.
#. Raise mbist_start at least 8 lane cycles after mbist_mode. The run starts
   on this rising edge.
#. mbist_done rises at most 2,600 lane cycles after the start edge, and
   mbist_fail is then valid. mbist_done stays high until mbist_start or
   mbist_mode falls, and falls within 4 lane cycles after either falls.
#. Lower mbist_start, then mbist_mode. The lane domain leaves reset within
   8 lane cycles after mbist_mode falls, or after the run ends if one is
   under way, as after a lane reset, with its flush window.

A new run needs a new rising edge of mbist_start and clears the fail flags of
the previous run. At the end of a run mbist_done rises if mbist_start and
mbist_mode are both high, and it falls when either falls. A tester therefore
holds mbist_start until it sees mbist_done.

mbist_mode must stay high until mbist_start falls. If it falls during a run,
the BIST enables stay high until the run ends, and the lane domain leaves
reset after it as in the last step. mbist_done then rises for one cycle at
most. The start pin passes a two-register synchronizer and the mode pin one
register, so a rising edge of mbist_start less than two lane cycles before
mbist_mode falls can start a run on the edge at which the BIST enables fall.
That run steps through its operations with the enables low, the lane domain
leaves reset during it, and mbist_fail has no meaning until the next run.

Colliding requests
==================

The tables give the outcome wherever two requests can meet on one address or
resource. Where the order is free, the table says so.

Tracker
-------

The host port takes one message a cycle, so two host messages never meet in
one cycle. They are handled in arrival order.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - acknowledgment S, then resend request S
     - S is retired. The resend request is out of window, dropped and
       counted in RESEND_DROPS.
   * - resend request S, then an acknowledgment of S or a later packet,
       before the replay starts
     - The replay is dropped at its start without being sent or counted.
   * - acknowledgment retiring S while S is being replayed
     - S is retired at once and the replay is sent to its end. No live
       packet starts before the replay ends, so its buffer words are not
       overwritten.
   * - resend request S while S is being replayed or already queued
     - S is queued again and sent once more, unless it is retired before
       that replay starts.
   * - resend request S while S is still being issued
     - S is queued when its length word is issued and is sent right after
       it, before any new live packet. A second such request waits for the
       length word and queues S again.
   * - acknowledgment S while S is still being issued
     - dropped and counted in ACK_DROPS. The window is judged when the
       tracker handles the message, so behind a second held resend request
       of S it is handled after S's length word and retires S.
   * - acknowledgment S handled in the cycle S is committed
     - The order is free. It either retires S or is dropped and counted in
       ACK_DROPS. A host acknowledges only after the trailer, which leaves
       the block several cycles after the commit.
   * - resend request S handled in the cycle S is committed
     - S is queued once, either way.
   * - resend request in window while the replay queue is full
     - The tracker holds it until a queue entry frees. Later host messages
       wait in the host queue, and host_msg_ready falls once that queue,
       counted with the messages still on their way to it from the pins,
       holds four. No message is lost.
   * - requests waiting for room in a full replay queue
     - One is taken a cycle as entries free, in this order: the held resend
       of the packet just committed, then a host resend request, then
       REPLAY_OLDEST.
   * - timer expiry while the replay queue is full, or while the oldest
       packet is already queued
     - Nothing is queued or counted, and the timer restarts.
   * - timer expiry and a host resend request of the oldest packet
     - If the host request is queued first, or in the same cycle, the packet
       is queued once and TIMEOUT_REPLAYS does not move, as long as the
       host's entry is still in the queue. Once its replay has started, an
       expiry queues the packet again and it is sent twice. If the timer
       queued it first, the host request queues it again and it is sent
       twice.
   * - timer expiry in the cycle another request is queued (REPLAY_OLDEST,
       a host resend request or a replay held for a packet under way)
     - The other request is queued. The timer restarts without queuing or
       counting.
   * - timer expiry in the cycle an acknowledgment advances oldest_seq
     - The acknowledgment restarts the timer and nothing is queued.
   * - host message in the flush window
     - accepted, dropped and counted in STALE_DROPS, whatever its type
   * - waiting replay and a live packet ready to start
     - The replay goes first.

Lane output
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - message in the cycle a trailer is due
     - The message goes first and the trailer follows. The CRC skips the
       message.
   * - message during a replay
     - As during a live packet, the message is sent at the next word.
   * - messages in consecutive cycles
     - They are sent in consecutive words, each 8 cycles after its transfer.
       Packet words wait.
   * - message while VIDEO_EN is 0 or in the flush window
     - sent as usual
   * - live slot right after the last replay slot
     - Both words reach the FIFO in consecutive cycles, one write a cycle.

Register access
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - read and write of one register accepted in the same cycle
     - The write acts first and the read returns the new value. For COMMAND
       the read returns 0.
   * - read of a counter within one s_axil_aclk cycle of a CLEAR_COUNTS write
     - The order is free. The read may return the count before or after the
       clear. A read accepted two cycles or more after the write returns the
       count since the clear.
   * - write of 1 to an EVENTS bit in the cycle its event sets it
     - The bit stays set.
   * - CLEAR_COUNTS and a counted event in the same lane cycle
     - The counter is cleared and the event is not counted. EVENTS is set as
       usual.
   * - COMMAND write while the lane domain is in reset
     - no effect, either then or after the reset
   * - write of VIDEO_EN 0 while a packet is under way
     - The packet completes and no other live packet starts.

MBIST and resets
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - mbist_mode rises during traffic
     - The packet or replay under way is cut without a trailer, and all
       packet, buffer and sequence state restarts when MBIST ends. A message
       accepted in the 8 cycles before the lanes turn idle may or may not be
       sent (the order is free).
   * - mbist_start rises fewer than 8 cycles after mbist_mode
     - The order is free. The edge may be ignored.
   * - mbist_start held high when mbist_mode rises
     - no run until a new rising edge
   * - mbist_start rises during a run
     - ignored
   * - mbist_start or mbist_mode falls during a run
     - The run completes, so that no macro is left in mid-operation.
       mbist_done rises at its end only if both are high again by then. If
       mbist_mode is low, the lane domain then leaves reset.
   * - lane_rst_n asserted during a run
     - The run stops and mbist_done stays low. If mbist_mode is still high
       when the reset ends, BIST is entered again. Whether a mbist_start
       held high starts a new run is free, so a tester lowers it first.
   * - lane_rst_n asserted during a packet or replay
     - The packet is cut without a trailer and the lanes send idle words. A
       message accepted in the 8 cycles before lane_rst_n falls may or may
       not be sent (the order is free).
   * - s_axil_aresetn asserted during an AXI4-Lite transfer
     - The transfer is dropped without a response. The lanes go on.

Reset release
-------------

A transfer in the first cycle after a reset ends is handled normally:

* After lane_rst_n rises, vid_tready, io_msg_ready and host_msg_ready rise
  within 4 lane cycles. Messages are sent and host messages are dropped. No
  packet starts before the flush window ends, so vid_tready falls again once
  the input register and skid buffer are full. The first beat taken after a
  lane reset or MBIST starts a line.
* After s_axil_aresetn rises, a transfer offered at once is taken by the
  fourth s_axil_aclk cycle. A read of lane state returns its current value.
* After fb_rst_n rises, fb_out follows fb_in two cycles late from the third
  fb_clk cycle on.
* After por_rst_n rises, s_axil_aclk starts within 4 lane cycles, whatever
  the other resets do.
