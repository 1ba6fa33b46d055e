-- SIZES
const
  SEQ_MOD: 4;
  TABLE_SIZE: 2;
  BUF_WORDS: 6;
  MAX_WORDS: 4;
  START_LIMIT: 3;            -- BUF_WORDS less header, one beat and length word
  BEAT_LIMIT: 4;             -- BUF_WORDS less beat and length word
  REPLAY_DEPTH: 2;

type
  seq_t: 0..SEQ_MOD-1;
  word_t: 0..BUF_WORDS-1;
  pointer_t: 0..2*BUF_WORDS-1;
  used_t: 0..BUF_WORDS;
  length_t: 1..MAX_WORDS;
  index_t: 0..MAX_WORDS-1;
  message_kind_t: enum { ACK, RESEND };
  host_state_t: enum { HOST_IDLE, HOST_CHECK, HOST_ACT, HOST_READ, HOST_MEM, HOST_LOAD, HOST_USE };
  replay_state_t: enum { REPLAY_IDLE, REPLAY_CHECK, REPLAY_READ, REPLAY_MEM, REPLAY_LOAD, REPLAY_USE };

  descriptor_t: record
    seq: seq_t;
    words: length_t;
    offset: word_t;
  end;

  stored_t: record
    seq: seq_t;
    index: index_t;
  end;

-- STATE
var
  -- sequence and buffer pointers
  next_seq: seq_t;
  commit_seq: seq_t;
  oldest_seq: seq_t;
  wptr: pointer_t;
  rptr: pointer_t;
  space_ok: boolean;
  beat_space_ok: boolean;

  -- live packet
  issuing: boolean;
  live_offset: word_t;
  live_count: 0..MAX_WORDS;
  write_pending: boolean;    -- descriptor write one edge after the last word
  write_entry: descriptor_t;
  table: array [0..TABLE_SIZE-1] of descriptor_t;

  -- host message unit
  host_state: host_state_t;
  message_kind: message_kind_t;
  message_seq: seq_t;
  message_in_window: boolean;
  host_data: descriptor_t;   -- macro output, then DOUT register

  -- replay queue and requests
  replay_queue: array [0..REPLAY_DEPTH-1] of seq_t;
  replay_count: 0..REPLAY_DEPTH;
  flag_valid: boolean;
  flag_seq: seq_t;

  -- replay start unit and scheduler
  replay_state: replay_state_t;
  replay_seq: seq_t;
  replay_data: descriptor_t;
  replay_active: boolean;
  replay_offset: word_t;
  replay_words: length_t;
  replay_index: index_t;

  buffer: array [word_t] of stored_t;

-- ARITHMETIC
function distance(low: seq_t; high: seq_t): seq_t;
begin
  return (high + SEQ_MOD - low) % SEQ_MOD;
end;

function in_window(s: seq_t; low: seq_t; high: seq_t): boolean;
begin
  return distance(low, s) < distance(low, high);
end;

function used_words(): used_t;
var
  used: 0..2*BUF_WORDS;
begin
  used := (wptr + 2*BUF_WORDS - rptr) % (2*BUF_WORDS);
  assert used <= BUF_WORDS "buffer accounting beyond its size";
  return used;
end;

function held(w: word_t): boolean;
begin
  return (wptr % BUF_WORDS + 2*BUF_WORDS - 1 - w) % BUF_WORDS < used_words();
end;

function packet_held(offset: word_t; words: 0..MAX_WORDS): boolean;
begin
  for i: 0..MAX_WORDS-1 do
    if i < words & !held((offset + i) % BUF_WORDS) then
      return false;
    end;
  end;
  return true;
end;

function descriptor_of(s: seq_t): descriptor_t;
begin
  if write_pending & write_entry.seq = s then
    return write_entry;
  end;
  return table[s % TABLE_SIZE];
end;

function committed_held(s: seq_t): boolean;
var
  entry: descriptor_t;
begin
  entry := descriptor_of(s);
  return packet_held(entry.offset, entry.words);
end;

function replay_queued(s: seq_t): boolean;
begin
  for i: 0..REPLAY_DEPTH-1 do
    if i < replay_count & replay_queue[i] = s then
      return true;
    end;
  end;
  return false;
end;

-- A packet owns its words while it is replayed, from the pop on unless the
-- start check drops it, and while it waits for a replay unretired.
function replay_owned(s: seq_t): boolean;
begin
  if replay_active | replay_state != REPLAY_IDLE then
    if replay_seq = s
       & (replay_state != REPLAY_CHECK | in_window(s, oldest_seq, commit_seq)) then
      return true;
    end;
  end;
  return (replay_queued(s) | (flag_valid & flag_seq = s))
         & (in_window(s, oldest_seq, commit_seq) | (issuing & s = commit_seq));
end;

function in_packet_words(w: word_t; offset: word_t; words: length_t): boolean;
begin
  return (w + BUF_WORDS - offset) % BUF_WORDS < words;
end;

-- A replay past its start check reads its words even if its packet is
-- retired meanwhile.
function replay_reads(w: word_t): boolean;
begin
  if replay_active then
    return in_packet_words(w, replay_offset, replay_words);
  elsif replay_state = REPLAY_USE then
    return in_packet_words(w, replay_data.offset, replay_data.words);
  elsif replay_state = REPLAY_READ | replay_state = REPLAY_MEM | replay_state = REPLAY_LOAD then
    return in_packet_words(w, table[replay_seq % TABLE_SIZE].offset,
                           table[replay_seq % TABLE_SIZE].words);
  end;
  return false;
end;

-- Free words and retired descriptors lose their contents once nothing will
-- read them, so a later read of either is an error.
procedure release();
begin
  for w: word_t do
    if !held(w) & !replay_reads(w) then
      undefine buffer[w];
    end;
  end;
  for i: 0..TABLE_SIZE-1 do
    if !isundefined(table[i].seq) then
      if !in_window(table[i].seq, oldest_seq, commit_seq)
         & !((host_state = HOST_READ | host_state = HOST_MEM) & message_seq % TABLE_SIZE = i)
         & !(replay_state != REPLAY_IDLE & replay_seq % TABLE_SIZE = i) then
        undefine table[i];
      end;
    end;
  end;
end;

procedure write_live(s: seq_t; index: index_t);
var
  w: word_t;
begin
  w := wptr % BUF_WORDS;
  if !isundefined(buffer[w].seq) then
    assert !replay_owned(buffer[w].seq) "live word written over a packet owed a replay";
  end;
  buffer[w].seq := s;
  buffer[w].index := index;
  wptr := (wptr + 1) % (2*BUF_WORDS);
end;

startstate "reset"
begin
  next_seq := 0;
  commit_seq := 0;
  oldest_seq := 0;
  wptr := 0;
  rptr := 0;
  space_ok := true;
  beat_space_ok := true;
  issuing := false;
  undefine live_offset;
  live_count := 0;
  write_pending := false;
  undefine write_entry;
  undefine table;
  host_state := HOST_IDLE;
  undefine message_kind;
  undefine message_seq;
  message_in_window := false;
  undefine host_data;
  undefine replay_queue;
  replay_count := 0;
  flag_valid := false;
  undefine flag_seq;
  replay_state := REPLAY_IDLE;
  undefine replay_seq;
  undefine replay_data;
  replay_active := false;
  undefine replay_offset;
  undefine replay_words;
  undefine replay_index;
  undefine buffer;
end;

-- ONE LANE CYCLE
-- Inputs: a host message taken by the idle message unit, a slot that credits
-- and video allow, the end of the live packet, and a replay request of the
-- oldest packet (1 timer expiry, 2 REPLAY_OLDEST).
-- REPLAY_OLDEST may be served in any cycle, which covers every cycle in which
-- its pending bit can be served and saves that bit.
ruleset message: 0..2; message_input: seq_t; go: boolean; last: boolean; request: 0..2 do
rule "lane cycle"
  (message = 0 -> message_input = 0)
  & (host_state != HOST_IDLE -> message = 0)
  & (!(issuing & go & live_count >= 1) -> !last)
  & (request = 1 -> oldest_seq != commit_seq)
==>
var
  used: used_t;
  replay_busy: boolean;
  start: boolean;
  closing: boolean;
  live_word: boolean;
  commit: boolean;
  live_grant: boolean;
  replay_grant: boolean;
  pop: boolean;
  head: seq_t;
  replay_pass: boolean;
  replay_read: boolean;
  host_read: boolean;
  ack_advance: boolean;
  resend_ok: boolean;
  issuing_match: boolean;
  to_flag: boolean;
  host_push_request: boolean;
  flag_fire: boolean;
  room: boolean;
  timer_request: boolean;
  flag_push: boolean;
  host_push: boolean;
  command_push: boolean;
  timer_push: boolean;
  stored: stored_t;
  back: word_t;
begin
  -- SLOT DECISION
  used := used_words();
  replay_busy := flag_valid | replay_count > 0 | replay_state != REPLAY_IDLE | replay_active;
  start := !issuing & go & space_ok & !replay_busy;
  closing := last | live_count = MAX_WORDS - 1;
  live_word := issuing & go & (closing | beat_space_ok);
  commit := live_word & closing;
  if issuing & go & !closing & !beat_space_ok then
    cover "beat waits for buffer room" true;
    cover "beat waits for buffer room while a replay waits" replay_busy;
  end;
  live_grant := start | live_word;
  replay_grant := replay_active & go;
  assert !(live_grant & replay_active) "live slot during a replay";

  -- REPLAY START DECISION
  pop := replay_state = REPLAY_IDLE & replay_count > 0 & !issuing & !replay_active;
  if pop then
    head := replay_queue[0];
  end;
  replay_pass := replay_state = REPLAY_CHECK & in_window(replay_seq, oldest_seq, commit_seq);
  if replay_state = REPLAY_CHECK & !replay_pass then
    cover "replay dropped at its start after an acknowledgment" true;
  end;
  replay_read := replay_state = REPLAY_READ & !commit;
  host_read := host_state = HOST_READ & !commit & replay_state != REPLAY_READ;
  if host_state = HOST_READ & commit then
    cover "acknowledgment read waits for a descriptor write" true;
  end;
  if host_state = HOST_READ & replay_state = REPLAY_READ then
    cover "acknowledgment read waits for a replay read" true;
  end;

  -- HOST MESSAGE DECISION
  ack_advance := host_state = HOST_ACT & message_kind = ACK & message_in_window;
  resend_ok := host_state = HOST_ACT & message_kind = RESEND & message_in_window;
  issuing_match := host_state = HOST_ACT & issuing & message_seq = commit_seq;
  to_flag := resend_ok & issuing_match & !flag_valid;
  host_push_request := resend_ok & !issuing_match;
  if to_flag & commit then
    cover "resend of the packet under way in its last cycle" true;
  end;
  if resend_ok & issuing_match & flag_valid then
    cover "second resend of the packet under way waits" true;
  end;

  -- REPLAY QUEUE PUSH
  flag_fire := flag_valid & flag_seq != commit_seq;
  room := replay_count < REPLAY_DEPTH;
  timer_request := request = 1 & !replay_queued(oldest_seq);
  flag_push := room & flag_fire;
  host_push := room & !flag_fire & host_push_request;
  command_push := room & !flag_fire & !host_push_request & request = 2;
  timer_push := room & !flag_fire & !host_push_request & timer_request;
  if host_push_request & !host_push then
    cover "resend waits for replay queue room" true;
  end;

  -- SPACE FLAGS
  if live_grant then
    space_ok := used < START_LIMIT;
    beat_space_ok := used < BEAT_LIMIT;
  else
    space_ok := used <= START_LIMIT;
    beat_space_ok := used <= BEAT_LIMIT;
  end;

  -- LIVE WORDS
  if start then
    cover "sequence number wraps" next_seq = SEQ_MOD - 1;
    live_offset := wptr % BUF_WORDS;
    write_live(next_seq, 0);
    live_count := 1;
    next_seq := (next_seq + 1) % SEQ_MOD;
    issuing := true;
  elsif live_word then
    write_live(commit_seq, live_count);
    live_count := live_count + 1;
    if commit then
      assert !write_pending "descriptor writes overlap";
      write_entry.seq := commit_seq;
      write_entry.words := live_count;
      write_entry.offset := live_offset;
      commit_seq := (commit_seq + 1) % SEQ_MOD;
      issuing := false;
      undefine live_offset;
      live_count := 0;
    end;
  end;

  -- REPLAY WORDS
  if replay_grant then
    stored := buffer[(replay_offset + replay_index) % BUF_WORDS];
    assert stored.seq = replay_seq & stored.index = replay_index "replayed word from another packet";
    if replay_index = replay_words - 1 then
      if !in_window(replay_seq, oldest_seq, commit_seq) then
        cover "replayed packet acknowledged during its replay" true;
        cover "acknowledgment frees space during a replay" used <= START_LIMIT;
      end;
      replay_active := false;
      undefine replay_seq;
      undefine replay_offset;
      undefine replay_words;
      undefine replay_index;
    else
      replay_index := replay_index + 1;
    end;
  end;

  -- DESCRIPTOR TABLE
  -- The macro takes a read at the edge after the address register and the
  -- DOUT register a cycle later. A write and a read never share an edge.
  assert !(write_pending & (host_state = HOST_MEM | replay_state = REPLAY_MEM)) "table read and write at one edge";
  if host_state = HOST_MEM then
    host_data := table[message_seq % TABLE_SIZE];
  end;
  if replay_state = REPLAY_MEM then
    replay_data := table[replay_seq % TABLE_SIZE];
  end;
  if write_pending then
    assert isundefined(table[write_entry.seq % TABLE_SIZE].seq) "descriptor entry still in use";
    table[write_entry.seq % TABLE_SIZE] := write_entry;
    write_pending := false;
    undefine write_entry;
  end;
  if commit then
    write_pending := true;
  end;

  -- RETIRE POINTER
  if host_state = HOST_USE then
    assert host_data.seq = message_seq "acknowledgment read another descriptor";
    back := (wptr % BUF_WORDS + 2*BUF_WORDS - host_data.offset - host_data.words) % BUF_WORDS;
    rptr := (wptr + 2*BUF_WORDS - back) % (2*BUF_WORDS);
    undefine host_data;
  end;

  -- HOST MESSAGE UNIT
  switch host_state
  case HOST_IDLE:
    if message != 0 then
      message_kind := (message = 1 ? ACK : RESEND);
      message_seq := message_input;
      host_state := HOST_CHECK;
    end;
  case HOST_CHECK:
    if message_kind = ACK then
      message_in_window := in_window(message_seq, oldest_seq, commit_seq);
    else
      message_in_window := in_window(message_seq, oldest_seq, next_seq);
    end;
    if !message_in_window then
      cover "message dropped out of window" true;
    end;
    host_state := HOST_ACT;
  case HOST_ACT:
    if ack_advance then
      oldest_seq := (message_seq + 1) % SEQ_MOD;
      host_state := HOST_READ;
    elsif !resend_ok | to_flag | host_push then
      host_state := HOST_IDLE;
    end;
  case HOST_READ:
    if host_read then
      host_state := HOST_MEM;
    end;
  case HOST_MEM:
    host_state := HOST_LOAD;
  case HOST_LOAD:
    host_state := HOST_USE;
  case HOST_USE:
    host_state := HOST_IDLE;
  end;

  -- REPLAY START UNIT
  switch replay_state
  case REPLAY_IDLE:
    if pop then
      replay_seq := head;
      replay_state := REPLAY_CHECK;
    end;
  case REPLAY_CHECK:
    if replay_pass then
      replay_state := REPLAY_READ;
    else
      undefine replay_seq;
      replay_state := REPLAY_IDLE;
    end;
  case REPLAY_READ:
    if replay_read then
      replay_state := REPLAY_MEM;
    end;
  case REPLAY_MEM:
    replay_state := REPLAY_LOAD;
  case REPLAY_LOAD:
    replay_state := REPLAY_USE;
  case REPLAY_USE:
    assert replay_data.seq = replay_seq "replay read another descriptor";
    assert !replay_active & !issuing "replay starts inside a packet";
    replay_active := true;
    replay_offset := replay_data.offset;
    replay_words := replay_data.words;
    replay_index := 0;
    undefine replay_data;
    replay_state := REPLAY_IDLE;
  end;

  -- REPLAY QUEUE
  if pop then
    for i: 0..REPLAY_DEPTH-1 do
      if i + 1 < replay_count then
        replay_queue[i] := replay_queue[i + 1];
      else
        undefine replay_queue[i];
      end;
    end;
    replay_count := replay_count - 1;
  end;
  if flag_push then
    replay_queue[replay_count] := flag_seq;
    replay_count := replay_count + 1;
  elsif host_push then
    replay_queue[replay_count] := message_seq;
    replay_count := replay_count + 1;
  elsif command_push then
    cover "REPLAY_OLDEST queued" true;
    replay_queue[replay_count] := oldest_seq;
    replay_count := replay_count + 1;
  elsif timer_push then
    cover "timer replay queued" true;
    replay_queue[replay_count] := oldest_seq;
    replay_count := replay_count + 1;
  end;

  if to_flag then
    cover "resend of the packet under way" true;
    flag_valid := true;
    flag_seq := message_seq;
  elsif flag_push then
    flag_valid := false;
    undefine flag_seq;
  end;

  -- MESSAGE REGISTERS
  if host_state = HOST_IDLE then
    undefine message_kind;
    undefine message_seq;
    message_in_window := false;
  end;

  release();
end;
end;

-- PROPERTIES
invariant "every unretired packet lies between rptr and wptr"
  (forall i: 0..SEQ_MOD-1 do
     i >= distance(oldest_seq, commit_seq)
     | committed_held((oldest_seq + i) % SEQ_MOD)
   end)
  & (!issuing | packet_held(live_offset, live_count));

invariant "sequence numbers in order"
  distance(oldest_seq, commit_seq) <= distance(oldest_seq, next_seq)
  & distance(commit_seq, next_seq) = (issuing ? 1 : 0);

invariant "resend flag only for the packet under way or just committed"
  !flag_valid
  | (issuing & flag_seq = commit_seq)
  | (!issuing & flag_seq = (commit_seq + SEQ_MOD - 1) % SEQ_MOD);

liveness "pipeline drains with every packet retired"
  !issuing & !replay_active & !write_pending & !flag_valid
  & host_state = HOST_IDLE & replay_state = REPLAY_IDLE
  & replay_count = 0 & oldest_seq = next_seq;
