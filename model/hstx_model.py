#!/usr/bin/env python3

import argparse
import os
import sys

# SIZES AND CODES
LANES = 8
MAX_PKT_WORDS = 126
BUF_WORDS = 512
PKT_STORED_MAX = MAX_PKT_WORDS + 2
SEQ_MASK = 0xFFFF
LANE_FIFO_DEPTH = 32

K28_5 = 0xBC
K27_7 = 0xFB
K29_7 = 0xFD
K28_4 = 0x9C
D16_2 = 0x50

CRC_POLY = 0x864CFB
CRC_INIT = 0xB704CE

FLAG_SOF = 0x01
FLAG_SOL = 0x02

MSG_ACK = 0
MSG_RESEND = 1


# CRC-24
def crc24(data, crc=CRC_INIT):
    for byte in data:
        crc ^= byte << 16
        for _ in range(8):
            crc <<= 1
            if crc & 0x1000000:
                crc ^= 0x1000000 | CRC_POLY
    return crc & 0xFFFFFF


# 8B/10B TABLES
# Codes are written abcdei and fghj, 'a' first, for a running disparity of minus.
CODE_6B = [
    "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
    "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
    "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
    "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011",
]
CODE_6B_K28 = "001111"
CODE_4B_DATA = ["1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"]
CODE_4B_DATA_A7 = "0111"
CODE_4B_CONTROL = ["1011", "0110", "1010", "1100", "1101", "0101", "1001", "0111"]
CONTROL_BYTES = [0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE]


def _flip(bits):
    return "".join("1" if b == "0" else "0" for b in bits)


def _unbalanced(bits):
    return bits.count("1") * 2 != len(bits)


def encode_char(byte, control, rd):
    """Return (code, rd_out); code has 'a' at bit 0 and rd is 0 for minus, 1 for plus."""
    low = byte & 0x1F
    high = byte >> 5
    if control and byte not in CONTROL_BYTES:
        raise ValueError("no control code for 0x%02X" % byte)

    six = CODE_6B_K28 if (control and low == 28) else CODE_6B[low]
    if rd and (_unbalanced(six) or (low == 7 and not control)):
        six = _flip(six)
    rd_mid = rd ^ int(_unbalanced(six))

    if control:
        four = CODE_4B_CONTROL[high]
        if rd_mid:
            four = _flip(four)
    else:
        alternate = high == 7 and ((not rd_mid and low in (17, 18, 20)) or (rd_mid and low in (11, 13, 14)))
        four = CODE_4B_DATA_A7 if alternate else CODE_4B_DATA[high]
        if rd_mid and (_unbalanced(four) or high == 3 or alternate):
            four = _flip(four)
    rd_out = rd_mid ^ int(_unbalanced(four))

    bits = six + four
    code = 0
    for position, bit in enumerate(bits):
        code |= int(bit) << position
    return code, rd_out


def _build_decoder():
    table = [{}, {}]
    for rd in (0, 1):
        for byte in range(256):
            code, _ = encode_char(byte, False, rd)
            table[rd][code] = (byte, False)
        for byte in CONTROL_BYTES:
            code, _ = encode_char(byte, True, rd)
            table[rd][code] = (byte, True)
    return table


DECODER = _build_decoder()


def decode_char(code, rd):
    """Return (byte, control, rd_out), or raise ValueError for a code or disparity error."""
    entry = DECODER[rd].get(code)
    if entry is None:
        raise ValueError("code %s invalid at RD%s" % (code_string(code), "+" if rd else "-"))
    ones = bin(code).count("1")
    return entry[0], entry[1], rd ^ int(ones != 5)


def code_string(code):
    bits = "".join(str((code >> position) & 1) for position in range(10))
    return bits[:6] + " " + bits[6:]


def encode_word(word, rd):
    """Encode a (data, kflags) lane word into 40 bits, char 0 in bits 9:0."""
    data, kflags = word
    value = 0
    for char in range(4):
        code, rd = encode_char((data >> (8 * char)) & 0xFF, bool((kflags >> char) & 1), rd)
        value |= code << (10 * char)
    return value, rd


def decode_word(value, rd):
    data = 0
    kflags = 0
    for char in range(4):
        byte, control, rd = decode_char((value >> (10 * char)) & 0x3FF, rd)
        data |= byte << (8 * char)
        kflags |= int(control) << char
    return (data, kflags), rd


# LANE WORDS
IDLE_WORD = (K28_5 | D16_2 << 8 | D16_2 << 16 | D16_2 << 24, 0x1)


def header_word(seq, flags):
    return (K27_7 | flags << 8 | (seq & 0xFF) << 16 | ((seq >> 8) & 0xFF) << 24, 0x1)


def trailer_word(crc):
    return (K29_7 | ((crc >> 16) & 0xFF) << 8 | ((crc >> 8) & 0xFF) << 16 | (crc & 0xFF) << 24, 0x1)


def message_word(data):
    low = data & 0xFF
    high = (data >> 8) & 0xFF
    return (K28_4 | low << 8 | high << 16 | (low ^ high) << 24, 0x1)


def word_bytes(data):
    return [(data >> (8 * char)) & 0xFF for char in range(4)]


# FRAMER
class Beat:
    def __init__(self, data, keep=0xFFFFFFFF, user=False, last=False):
        self.data = data
        self.keep = keep
        self.user = user
        self.last = last


class Packet:
    def __init__(self, flags):
        self.flags = flags
        self.rows = []
        self.byte_count = 0
        self.end_of_line = False
        self.seq = None

    def length_word(self):
        return self.byte_count | int(self.end_of_line) << 16

    def stored_words(self, lane):
        words = [header_word(self.seq, self.flags)[0]]
        words += [(row >> (32 * lane)) & 0xFFFFFFFF for row in self.rows]
        words.append(self.length_word())
        return words

    def lane_words(self, lane):
        stored = self.stored_words(lane)
        crc = crc24(b for word in stored for b in word_bytes(word))
        words = [header_word(self.seq, self.flags)]
        words += [(word, 0) for word in stored[1:]]
        words.append(trailer_word(crc))
        return words


def valid_bytes(keep):
    count = 0
    while count < 32 and (keep >> count) & 1:
        count += 1
    if count == 0 or keep >> count:
        raise ValueError("tkeep 0x%08X is not contiguous from byte 0" % keep)
    return count


def frame_packets(beats):
    packets = []
    current = None
    line_start = True
    for beat in beats:
        if current is None:
            current = Packet(FLAG_SOL if line_start else 0)
            # tuser is read on the first beat of a line only
            if line_start and beat.user:
                current.flags |= FLAG_SOF
        data = beat.data
        count = 32
        if beat.last:
            count = valid_bytes(beat.keep)
            data &= (1 << (8 * count)) - 1
        current.rows.append(data)
        current.byte_count += count
        if beat.last or len(current.rows) == MAX_PKT_WORDS:
            current.end_of_line = beat.last
            packets.append(current)
            current = None
            line_start = beat.last
    if current is not None:
        raise ValueError("video ends inside a packet")
    return packets


# TRACKER
class Transmitter:
    """Packet-level transmitter: host messages act between packets, in stream order."""

    def __init__(self):
        self.next_seq = 0
        self.oldest_seq = 0
        self.buffer_words = {}
        self.sent = {}
        self.replay_queue = []
        self.stream = []
        self.counters = {"ack_drops": 0, "resend_drops": 0, "replays": 0, "packets": 0, "replay_cancels": 0}

    def send_live(self, packet):
        packet.seq = self.next_seq
        self.sent[packet.seq] = packet
        self.next_seq = (self.next_seq + 1) & SEQ_MASK
        self.counters["packets"] += 1
        self.stream.append(("live", packet))

    def host_message(self, message):
        kind = (message >> 30) & 0x3
        seq = message & SEQ_MASK
        distance = (seq - self.oldest_seq) & SEQ_MASK
        outstanding = (self.next_seq - self.oldest_seq) & SEQ_MASK
        if kind == MSG_ACK:
            if distance < outstanding:
                self.oldest_seq = (seq + 1) & SEQ_MASK
            else:
                self.counters["ack_drops"] += 1
        elif kind == MSG_RESEND:
            if distance < outstanding:
                self.replay_queue.append(seq)
            else:
                self.counters["resend_drops"] += 1
        else:
            self.counters["ack_drops"] += 1

    def run_replays(self):
        while self.replay_queue:
            seq = self.replay_queue.pop(0)
            distance = (seq - self.oldest_seq) & SEQ_MASK
            outstanding = (self.next_seq - self.oldest_seq) & SEQ_MASK
            if distance < outstanding:
                self.counters["replays"] += 1
                self.stream.append(("replay", self.sent[seq]))
            else:
                self.counters["replay_cancels"] += 1

    def lane_stream(self, lane):
        words = []
        for _, packet in self.stream:
            words += packet.lane_words(lane)
        return words


def run_case(beats, host_events):
    """host_events: (after, message) pairs, applied once the stream holds after+1 packets."""
    transmitter = Transmitter()
    pending = sorted(host_events, key=lambda event: event[0])
    for packet in frame_packets(beats):
        transmitter.send_live(packet)
        apply_host_events(transmitter, pending)
    apply_host_events(transmitter, pending)
    if pending:
        raise ValueError("host message after packet %d, which never comes" % pending[0][0])
    return transmitter


def apply_host_events(transmitter, pending):
    while pending and pending[0][0] < len(transmitter.stream):
        transmitter.host_message(pending.pop(0)[1])
        if not pending or pending[0][0] >= len(transmitter.stream):
            transmitter.run_replays()


# LANE FIFO
class LaneFifo:
    """Cycle model of the lane FIFO: entries behind a head register."""

    def __init__(self, depth=LANE_FIFO_DEPTH):
        self.depth = depth
        self.entries = []
        self.head = None

    def clock(self, write, pop):
        """One lane clock edge. write is a word or None, pop is the merge's pop."""
        if pop and self.head is None:
            raise ValueError("pop of an empty FIFO")
        if self.head is None or pop:
            if self.entries:
                self.head = self.entries.pop(0)
                if write is not None:
                    self.entries.append(write)
            else:
                self.head = write
        elif write is not None:
            self.entries.append(write)
        if len(self.entries) > self.depth:
            raise ValueError("FIFO overflow")


class PlainFifo:
    """The FIFO read through its select, as it was before the head register."""

    def __init__(self):
        self.entries = []

    @property
    def head(self):
        return self.entries[0] if self.entries else None

    def clock(self, write, pop):
        if pop:
            self.entries.pop(0)
        if write is not None:
            self.entries.append(write)


def fifo_agrees(cycles, seed):
    """Random writes under the scheduler's credits and random pops: both FIFOs show one head."""
    generator = Xorshift(seed)
    fifo = LaneFifo()
    plain = PlainFifo()
    credits = LANE_FIFO_DEPTH
    pending_credit = 0
    for cycle in range(cycles):
        credits += pending_credit
        write = None
        if credits and generator.next32() % 4:
            write = generator.next32()
            credits -= 1
        pop = fifo.head is not None and generator.next32() % 3 != 0
        if fifo.head != plain.head:
            return "cycle %d: head %r, plain FIFO %r" % (cycle, fifo.head, plain.head)
        fifo.clock(write, pop)
        plain.clock(write, pop)
        pending_credit = int(pop)
    return None


# DIRECTED CASES
class Xorshift:
    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFF or 1

    def next32(self):
        value = self.state
        value ^= (value << 13) & 0xFFFFFFFF
        value ^= value >> 17
        value ^= (value << 5) & 0xFFFFFFFF
        self.state = value
        return value

    def wide(self, bits):
        value = 0
        for position in range(0, bits, 32):
            value |= self.next32() << position
        return value


def ack(seq):
    return MSG_ACK << 30 | (seq & SEQ_MASK)


def resend(seq):
    return MSG_RESEND << 30 | (seq & SEQ_MASK)


def line(generator, count, keep, user=False):
    beats = [Beat(generator.wide(256)) for _ in range(count)]
    beats[0].user = user
    beats[-1].last = True
    beats[-1].keep = keep
    return beats


def case_padded_line():
    generator = Xorshift(0x5EED0001)
    beats = line(generator, 100, 0x000000FF, user=True)
    beats += line(generator, 130, 0x00000007)
    beats += line(generator, 1, 0x00000001)
    host_events = [
        (3, resend(1)),
        (4, ack(3)),
        (4, resend(9)),
        (4, ack(0)),
        (4, 2 << 30 | 5),
    ]
    messages = [(40, 0x1234), (97, 0xBEEF), (180, 0x00FF), (181, 0xA55A)]
    return beats, host_events, messages


CASES = {"padded_line": case_padded_line}

REGISTER_SEQ = 0x010
REGISTER_ACK_DROPS = 0x014
REGISTER_RESEND_DROPS = 0x018
REGISTER_REPLAYS = 0x020
REGISTER_PACKETS = 0x028


# CASE FILES
# One row per line, 300 bits: tag in bits 299:296.
TAG_BEAT = 1
TAG_MESSAGE = 2
TAG_HOST = 3
TAG_LANE_ROW = 4
TAG_MESSAGE_WORD = 5
TAG_REGISTER = 6


def row_text(tag, payload):
    return "%075x" % (tag << 296 | payload)


def case_rows(name):
    beats, host_events, messages = CASES[name]()
    transmitter = run_case(beats, host_events)
    rows = []

    for beat in beats:
        rows.append(row_text(TAG_BEAT, int(beat.user) << 289 | int(beat.last) << 288 | beat.keep << 256 | beat.data))
    for offset, data in messages:
        rows.append(row_text(TAG_MESSAGE, offset << 32 | data))
    for after, message in host_events:
        rows.append(row_text(TAG_HOST, after << 32 | message))

    lanes = [transmitter.lane_stream(lane) for lane in range(LANES)]
    for position in range(len(lanes[0])):
        payload = 0
        for lane in range(LANES):
            data, kflags = lanes[lane][position]
            payload |= (kflags << 32 | data) << (36 * lane)
        rows.append(row_text(TAG_LANE_ROW, payload))
    for _, data in messages:
        word, kflags = message_word(data)
        rows.append(row_text(TAG_MESSAGE_WORD, kflags << 32 | word))

    counters = transmitter.counters
    registers = [
        (REGISTER_SEQ, transmitter.oldest_seq << 16 | transmitter.next_seq),
        (REGISTER_ACK_DROPS, counters["ack_drops"]),
        (REGISTER_RESEND_DROPS, counters["resend_drops"]),
        (REGISTER_REPLAYS, counters["replays"]),
        (REGISTER_PACKETS, counters["packets"]),
    ]
    for address, value in registers:
        rows.append(row_text(TAG_REGISTER, address << 32 | value))
    return rows, transmitter


def write_case(name, directory):
    rows, transmitter = case_rows(name)
    path = os.path.join(directory, name + ".hex")
    with open(path, "w") as handle:
        handle.write("// python3 model/hstx_model.py --case %s --out %s\n" % (name, directory))
        for row in rows:
            handle.write(row + "\n")
    for kind, packet in transmitter.stream:
        print("%-6s seq %d flags 0x%02x beats %d bytes %d eol %d" % (
            kind, packet.seq, packet.flags, len(packet.rows), packet.byte_count, packet.end_of_line))
    print("wrote %s (%d rows)" % (path, len(rows)))


# SELF-TEST
def bits_to_code(text):
    text = text.replace(" ", "")
    return sum(int(bit) << position for position, bit in enumerate(text))


def self_test():
    failures = []

    def expect(label, seen, wanted):
        if seen != wanted:
            failures.append("%s: got %r, expected %r" % (label, seen, wanted))

    # Known answers
    expect("CRC-24/OPENPGP of 123456789", crc24(b"123456789"), 0x21CF02)
    known = [
        ("K28.5 RD-", 0xBC, True, 0, "001111 1010"),
        ("K28.5 RD+", 0xBC, True, 1, "110000 0101"),
        ("K28.4 RD-", 0x9C, True, 0, "001111 0010"),
        ("K27.7 RD-", 0xFB, True, 0, "110110 1000"),
        ("K29.7 RD-", 0xFD, True, 0, "101110 1000"),
        ("D21.5 RD-", 0xB5, False, 0, "101010 1010"),
        ("D21.5 RD+", 0xB5, False, 1, "101010 1010"),
        ("D16.2 RD-", 0x50, False, 0, "011011 0101"),
        ("D16.2 RD+", 0x50, False, 1, "100100 0101"),
        ("D0.0 RD-", 0x00, False, 0, "100111 0100"),
        ("D0.0 RD+", 0x00, False, 1, "011000 1011"),
        ("D17.7 RD-", 0xF1, False, 0, "100011 0111"),
        ("D11.7 RD+", 0xEB, False, 1, "110100 1000"),
        ("D7.3 RD-", 0x67, False, 0, "111000 1100"),
    ]
    for label, byte, control, rd, text in known:
        code, _ = encode_char(byte, control, rd)
        expect(label, code_string(code), text)

    # Code properties
    seen_codes = [set(), set()]
    for rd in (0, 1):
        for byte in range(256):
            for control in (False, True):
                if control and byte not in CONTROL_BYTES:
                    continue
                code, rd_out = encode_char(byte, control, rd)
                ones = bin(code).count("1")
                if ones not in ((5, 6) if rd == 0 else (4, 5)):
                    failures.append("0x%02X K%d RD%d has %d ones" % (byte, control, rd, ones))
                if rd_out != rd ^ int(ones != 5):
                    failures.append("0x%02X K%d RD%d ends at the wrong disparity" % (byte, control, rd))
                if code in seen_codes[rd]:
                    failures.append("0x%02X K%d RD%d code used twice" % (byte, control, rd))
                seen_codes[rd].add(code)
                expect("decode 0x%02X K%d RD%d" % (byte, control, rd), decode_char(code, rd), (byte, control, rd_out))
    for rd in (0, 1):
        expect("codes at RD%d" % rd, len(seen_codes[rd]), 268)

    # Disparity errors are caught
    try:
        decode_char(bits_to_code("001111 1010"), 1)
        failures.append("K28.5 RD- accepted at RD+")
    except ValueError:
        pass
    try:
        decode_char(bits_to_code("111111 0000"), 0)
        failures.append("invalid code accepted")
    except ValueError:
        pass

    # Idle word leaves the disparity at minus
    value, rd = encode_word(IDLE_WORD, 0)
    expect("idle word disparity", rd, 0)
    expect("idle word decode", decode_word(value, 0), (IDLE_WORD, 0))

    # Packet layout of a padded line
    generator = Xorshift(7)
    beats = line(generator, 100, 0x000000FF, user=True)
    beats += line(generator, 130, 0x00000007)
    packets = frame_packets(beats)
    expect("packets", [len(p.rows) for p in packets], [100, 126, 4])
    expect("byte counts", [p.byte_count for p in packets], [3176, 4032, 99])
    expect("flags", [p.flags for p in packets], [FLAG_SOF | FLAG_SOL, FLAG_SOL, 0])
    expect("end of line", [p.end_of_line for p in packets], [True, False, True])
    expect("padding", packets[0].rows[-1] >> 64, 0)
    expect("padding short", packets[2].rows[-1] >> 24, 0)
    beats[150].user = True
    expect("start of frame inside a line", [p.flags for p in frame_packets(beats)], [FLAG_SOF | FLAG_SOL, FLAG_SOL, 0])
    beats[150].user = False
    transmitter = run_case(beats, [(2, resend(1)), (3, ack(2)), (3, ack(2)), (3, resend(7))])
    words = transmitter.lane_stream(3)
    expect("stream length", len(words), (100 + 3) + (126 + 3) + (4 + 3) + (126 + 3))
    expect("replay equals original", words[-129:], words[103:232])
    expect("drops", (transmitter.counters["ack_drops"], transmitter.counters["resend_drops"]), (1, 1))
    expect("stored words", len(transmitter.sent[1].stored_words(0)), PKT_STORED_MAX)

    # Lane FIFO with a head register
    for seed in (1, 2, 3):
        expect("lane FIFO against a plain FIFO, seed %d" % seed, fifo_agrees(20000, seed), None)

    for failure in failures:
        print("FAIL " + failure)
    print("self-test %s (%d failures)" % ("passed" if not failures else "failed", len(failures)))
    return not failures


# COMMAND LINE
def main():
    parser = argparse.ArgumentParser(description="Reference model of the transmitter's lane words.")
    parser.add_argument("--self-test", action="store_true", help="run the known-answer tests")
    parser.add_argument("--case", choices=sorted(CASES), help="directed case to write")
    parser.add_argument("--out", default="tests/cases", help="directory for case files")
    args = parser.parse_args()

    if args.self_test:
        return 0 if self_test() else 1
    if args.case:
        write_case(args.case, args.out)
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
