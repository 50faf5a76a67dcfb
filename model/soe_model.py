#!/usr/bin/env python3
"""Reference model of the Dunakeszi-SOE probe and force paths."""

import argparse
import os
import random
import sys
import zlib

WORD_BYTES = 32
FLIT_BYTES = 16
WORDS_PER_PACKET = 8
PROBE_TYPE = 0x50
FORCE_TYPE = 0xF0
MAX_ENTRIES = 256

# sizes the testbench declares too (tb/soe_tb.sv)
VECTOR_WORDS = 512
KNOWN_PACKET_FLITS = 256
FORCE_VECTOR_FLITS = 512


def crc32(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def word_bytes(word):
    return [(word >> (8 * i)) & 0xFF for i in range(WORD_BYTES)]


def flit_bytes(flit):
    return [(flit >> (8 * i)) & 0xFF for i in range(FLIT_BYTES)]


def bytes_to_int(data):
    value = 0
    for i, byte in enumerate(data):
        value |= byte << (8 * i)
    return value


def stamp(word):
    return word >> 224


def stamp_errors(frames):
    errors = 0
    for frame in frames:
        for n in range(1, len(frame)):
            delta = (stamp(frame[n]) - stamp(frame[n - 1])) % (1 << 32)
            if not 1 <= delta <= (1 << 31) - 1:
                errors += 1
    return min(errors, 0xFFFF)


# compaction

def xor_chain(words):
    previous = 0
    result = []
    for word in words:
        result.append(word ^ previous)
        previous = word
    return result


def record(xor_word):
    data = word_bytes(xor_word)
    byte_map = 0
    kept = []
    for i, byte in enumerate(data):
        if byte:
            byte_map |= 1 << i
            kept.append(byte)
    return [(byte_map >> (8 * i)) & 0xFF for i in range(4)] + kept


def parse_record(stream, position):
    byte_map = bytes_to_int(stream[position:position + 4])
    position += 4
    data = [0] * WORD_BYTES
    for i in range(WORD_BYTES):
        if (byte_map >> i) & 1:
            if position >= len(stream):
                raise ValueError("record runs past the payload")
            if stream[position] == 0:
                raise ValueError("zero byte under a set map bit")
            data[i] = stream[position]
            position += 1
    return bytes_to_int(data), position


# packets

def probe_header(lane, frame_number, first_index, count, lanes):
    return (PROBE_TYPE
            | (lane & 0xFF) << 8
            | (frame_number & 0xFFFF) << 16
            | (first_index & 0xFF) << 32
            | (count & 0xFF) << 40
            | (lanes & 0xFF) << 48)


def pack_payload(stream):
    padded = list(stream) + [0] * (-len(stream) % FLIT_BYTES)
    return [bytes_to_int(padded[i:i + FLIT_BYTES]) for i in range(0, len(padded), FLIT_BYTES)]


def packet_crc(flits):
    data = []
    for flit in flits:
        data += flit_bytes(flit)
    return crc32(data)


def build_packet(lane, frame_number, indices, xors, lanes):
    header = probe_header(lane, frame_number, indices[0], len(indices), lanes)
    stream = []
    for n in indices:
        stream += record(xors[n])
    flits = [header] + pack_payload(stream)
    return flits + [packet_crc(flits)]


def packetize_frame(words, frame_number, lanes):
    """Packets of one frame, as {lane: [packet, ...]} with each packet a list of flits."""
    xors = xor_chain(words)
    result = {}
    for lane in range(lanes):
        indices = list(range(lane, len(words), lanes))
        packets = []
        for start in range(0, len(indices), WORDS_PER_PACKET):
            chunk = indices[start:start + WORDS_PER_PACKET]
            packets.append(build_packet(lane, frame_number, chunk, xors, lanes))
        result[lane] = packets
    return result


def decode_packet(flits):
    """Header fields and {index: xor word} of one packet; raises on any malformed part."""
    if len(flits) < 3:
        raise ValueError("packet shorter than header, payload and trailer")
    header = flits[0]
    trailer = flits[-1]
    if header & 0xFF != PROBE_TYPE:
        raise ValueError("bad header type")
    if header >> 56:
        raise ValueError("header bits 127:56 not zero")
    if trailer >> 32:
        raise ValueError("trailer bits 127:32 not zero")
    if packet_crc(flits[:-1]) != trailer:
        raise ValueError("crc mismatch")
    fields = {
        "lane": (header >> 8) & 0xFF,
        "frame": (header >> 16) & 0xFFFF,
        "first": (header >> 32) & 0xFF,
        "count": (header >> 40) & 0xFF,
        "lanes": (header >> 48) & 0xFF,
    }
    if not 1 <= fields["count"] <= WORDS_PER_PACKET:
        raise ValueError("word count out of range")
    stream = []
    for flit in flits[1:-1]:
        stream += flit_bytes(flit)
    position = 0
    xors = {}
    for k in range(fields["count"]):
        index = fields["first"] + k * fields["lanes"]
        xors[index], position = parse_record(stream, position)
    if len(stream) - position >= FLIT_BYTES or any(stream[position:]):
        raise ValueError("payload padding wrong")
    return fields, xors


def decode_stream(flit_stream):
    """Rebuild frames from (vc, last, flit) tuples; packets of different VCs may interleave."""
    open_packets = {}
    xors = {}
    for vc, last, flit in flit_stream:
        open_packets.setdefault(vc, []).append(flit)
        if last:
            fields, packet_xors = decode_packet(open_packets.pop(vc))
            for index, value in packet_xors.items():
                key = (fields["frame"], index)
                if key in xors:
                    raise ValueError("word %d of frame %d twice" % (index, fields["frame"]))
                xors[key] = value
    if open_packets:
        raise ValueError("packet left open")
    frames = {}
    for frame, index in sorted(xors):
        words = frames.setdefault(frame, [])
        if index != len(words):
            raise ValueError("word %d of frame %d missing" % (len(words), frame))
        words.append(xors[(frame, index)] ^ (words[-1] if words else 0))
    return frames


def interleave(frame_packets):
    """One legal lk_tx order: lanes take turns flit by flit, lane l on VC l."""
    queues = {lane: [flit for packet in packets for flit in packet_flags(packet)]
              for lane, packets in frame_packets.items()}
    stream = []
    while any(queues.values()):
        for lane in sorted(queues):
            if queues[lane]:
                last, flit = queues[lane].pop(0)
                stream.append((lane, last, flit))
    return stream


def packet_flags(packet):
    return [(i == len(packet) - 1, flit) for i, flit in enumerate(packet)]


# force path

def force_packet(values, masks, count=None, packet_type=FORCE_TYPE):
    """Host packet as a list of (last, flit)."""
    if count is None:
        count = len(values)
    header = (packet_type & 0xFF) | (count & 0x1FF) << 8
    flits = [header] + [(masks[e] << 64) | values[e] for e in range(len(values))]
    return packet_flags(flits)


class ForceStore:
    """Force tables as seen at the pins: two halves, a count and a full flag each."""

    def __init__(self):
        self.tables = [([], []), ([], [])]
        self.count = [0, 0]
        self.full = [False, False]
        self.active = 0
        self.pointer = 0
        self.drops = 0

    def receive(self, packet):
        """Parse one host packet; return True when it commits."""
        shadow = 1 - self.active
        if self.full[shadow]:
            raise RuntimeError("packet started while the shadow half is full")
        header = packet[0][1]
        count = (header >> 8) & 0x1FF
        entries = [flit for _, flit in packet[1:]]
        if header & 0xFF != FORCE_TYPE or not 1 <= count <= MAX_ENTRIES or len(entries) < count:
            self.drops = min(self.drops + 1, 0xFFFF)
            return False
        values = [flit & ((1 << 64) - 1) for flit in entries[:count]]
        masks = [flit >> 64 for flit in entries[:count]]
        self.tables[shadow] = (values, masks)
        self.count[shadow] = count
        self.full[shadow] = True
        return True

    def swap(self):
        self.active = 1 - self.active
        shadow = 1 - self.active
        self.count[shadow] = 0
        self.full[shadow] = False
        self.pointer = 0

    def strobe(self):
        values, masks = self.tables[self.active]
        if self.pointer < self.count[self.active]:
            result = (values[self.pointer], masks[self.pointer])
        else:
            result = (0, 0)
        self.pointer = min(self.pointer + 1, MAX_ENTRIES)
        return result

    def status(self):
        return (self.full[1 - self.active] << 16) | (self.count[self.active] << 17)


# vector files

def hex_line(value, digits):
    return "%0*x" % (digits, value)


def random_stamped_word(rng, stamp_value, density):
    data = 0
    for i in range(28):
        if rng.random() < density:
            data |= rng.randrange(1, 256) << (8 * i)
    return (stamp_value << 224) | data


def vector_frames(rng):
    """Probe words with hand-picked compaction cases followed by mixed data."""
    words = []
    stamp_value = 0
    words.append(0)
    for n in range(1, 8):
        stamp_value += 1
        words.append((stamp_value << 224) | (0xFF << (8 * (n * 3))))
    stamp_value += 1
    words.append((stamp_value << 224) | ((1 << 224) - 1))
    stamp_value += 1
    words.append((stamp_value << 224) | ((1 << 224) - 1))
    stamp_value += 0x7FFF_FFFF
    words.append((stamp_value << 224) | 0x0101)
    while len(words) < VECTOR_WORDS:
        stamp_value = (stamp_value + rng.randrange(1, 5)) & 0xFFFFFFFF
        density = rng.choice([0.0, 0.03, 0.2, 1.0])
        if density == 1.0:
            words.append(random_stamped_word(rng, stamp_value, 1.0))
        else:
            delta = random_stamped_word(rng, 0, density)
            words.append((stamp_value << 224) | ((words[-1] ^ delta) & ((1 << 224) - 1)))
    return words


def force_vectors(rng):
    """Host packets with their expected outcome: (packet, committed count or None)."""
    def table(count, entries=None):
        entries = count if entries is None else entries
        values = [rng.getrandbits(64) for _ in range(entries)]
        masks = [rng.getrandbits(64) | 1 for _ in range(entries)]
        return values, masks

    cases = []
    values, masks = table(3)
    cases.append((force_packet(values, masks), 3))
    values, masks = table(2)
    cases.append((force_packet(values, masks, packet_type=0xF1), None))
    values, masks = table(0, 2)
    cases.append((force_packet(values, masks, count=0), None))
    values, masks = table(257, 2)
    cases.append((force_packet(values, masks, count=257), None))
    values, masks = table(6, 4)
    cases.append((force_packet(values, masks, count=6), None))
    values, masks = table(4, 7)
    cases.append((force_packet(values, masks, count=4), 4))
    values, masks = table(1)
    cases.append((force_packet(values, masks), 1))
    values, masks = table(256)
    cases.append((force_packet(values, masks), 256))
    return cases


def write_vectors(directory, seed):
    rng = random.Random(seed)
    os.makedirs(directory, exist_ok=True)
    command = "python3 model/soe_model.py --write %s --seed %d" % (directory, seed)
    note = "// generated by %s\n" % command

    words = vector_frames(rng)
    with open(os.path.join(directory, "probe_words.hex"), "w") as handle:
        handle.write(note)
        for word in words:
            handle.write(hex_line(word, 64) + "\n")

    # known packets: frame 5 of the first 24 vector words for 1 to 4 lanes
    flits = []
    summary = []
    for lanes in range(1, 5):
        frame_packets = packetize_frame(words[:24], 5, lanes)
        for lane in range(lanes):
            for packet in frame_packets[lane]:
                for last, flit in packet_flags(packet):
                    flits.append((last, flit))
                summary.append("lanes %d lane %d first %d crc %08x"
                               % (lanes, lane, (packet[0] >> 32) & 0xFF, packet[-1]))
    if len(flits) > KNOWN_PACKET_FLITS:
        raise RuntimeError("known packets exceed %d flits" % KNOWN_PACKET_FLITS)
    with open(os.path.join(directory, "known_packets.hex"), "w") as handle:
        handle.write(note)
        handle.write("// one flit a line: last flag nibble, then 128 data bits\n")
        for line in summary:
            handle.write("// %s\n" % line)
        for last, flit in flits:
            handle.write("%x%s\n" % (int(last), hex_line(flit, 32)))
        for _ in range(KNOWN_PACKET_FLITS - len(flits)):
            handle.write("2%s\n" % hex_line(0, 32))

    # host packets: flag nibble bit 0 last, bit 1 end of list, bit 2 first flit of a committed table
    store = ForceStore()
    lines = []
    outcome = []
    for packet, expected in force_vectors(rng):
        committed = store.receive(packet)
        if committed != (expected is not None):
            raise RuntimeError("force vector outcome disagrees with the model")
        outcome.append("count %d" % expected if committed else "dropped")
        for i, (last, flit) in enumerate(packet):
            flag = int(last) | (4 if committed and i == 0 else 0)
            lines.append("%x%s" % (flag, hex_line(flit, 32)))
        if committed:
            store.swap()
    if len(lines) >= FORCE_VECTOR_FLITS:
        raise RuntimeError("force vectors exceed %d flits" % FORCE_VECTOR_FLITS)
    with open(os.path.join(directory, "force_packets.hex"), "w") as handle:
        handle.write(note)
        handle.write("// one flit a line: flags (1 last, 2 end of list, 4 header of a table that commits), then 128 bits\n")
        for number, line in enumerate(outcome):
            handle.write("// packet %d: %s\n" % (number, line))
        handle.write("// force drops expected: %d\n" % store.drops)
        for line in lines:
            handle.write(line + "\n")
        handle.write("2%s\n" % hex_line(0, 32))
    return words


# self-test

def check(condition, message):
    if not condition:
        raise AssertionError(message)


def self_test():
    # crc against the published check value
    check(crc32(b"123456789") == 0xCBF43926, "crc32 check value")

    # records worked by hand
    word_a = 0xAB | (0x01 << 40)
    check(record(word_a) == [0x21, 0, 0, 0, 0xAB, 0x01], "record of two bytes")
    check(record(0) == [0, 0, 0, 0], "record of zero")
    full = record((1 << 256) - 1)
    check(len(full) == 36 and full[:4] == [0xFF] * 4, "incompressible record")
    check(xor_chain([5, 5, 6]) == [5, 0, 3], "xor chain")

    # header worked by hand
    header = probe_header(1, 3, 1, 2, 2)
    check(header == 0x0002_0201_0003_0150, "header packing %x" % header)

    # two-word packet for lane 1 of a two-lane frame
    words = [0, word_a, 0x7 << 200, word_a]
    packets = packetize_frame(words, 3, 2)
    lane1 = packets[1][0]
    check(lane1[0] == header, "lane 1 header")
    stream = [0x21, 0, 0, 0, 0xAB, 0x01] + record(word_a ^ (0x7 << 200))
    check(stream[6:] == [0x21, 0, 0, 0x02, 0xAB, 0x01, 0x07], "second record")
    check(lane1[1] == bytes_to_int(stream + [0] * 3), "payload flit")
    check(len(lane1) == 3, "one payload flit")
    check(lane1[2] == crc32(flit_bytes(lane1[0]) + flit_bytes(lane1[1])), "trailer crc")

    # payload spans flits at byte 16
    long_stream = list(range(1, 21))
    flits = pack_payload(long_stream)
    check(len(flits) == 2 and flits[1] == 0x14131211, "payload split")

    # round trip of vector frames through packets for every lane count
    rng = random.Random(1)
    frames = {}
    for frame_number, length in enumerate([1, 2, 7, 8, 9, 17, 64, 256]):
        base = rng.randrange(1 << 32)
        frames[frame_number] = [((base + n) << 224 | rng.getrandbits(224)) & ((1 << 256) - 1)
                                if rng.random() < 0.5 else (base + n) << 224
                                for n in range(length)]
    for lanes in range(1, 5):
        stream = []
        for frame_number, words in frames.items():
            stream += interleave(packetize_frame(words, frame_number, lanes))
        check(decode_stream(stream) == frames, "round trip with %d lanes" % lanes)
        packet_count = sum(len(p) for p in packetize_frame(frames[7], 7, lanes).values())
        expected = sum(-(-len(range(l, 256, lanes)) // 8) for l in range(lanes))
        check(packet_count == expected, "packet count with %d lanes" % lanes)

    # a lane with no words sends nothing
    check(packetize_frame([1], 0, 4)[3] == [], "empty lane")

    # decoder rejects damage
    good = packetize_frame(frames[3], 3, 2)[0][0]
    for position, bit in [(0, 3), (1, 77), (-1, 0)]:
        bad = list(good)
        bad[position] ^= 1 << bit
        try:
            decode_packet(bad)
        except ValueError:
            pass
        else:
            raise AssertionError("damaged flit %d bit %d not detected" % (position, bit))

    # stamp check: first word of a frame is not checked
    check(stamp_errors([[1 << 224, 1 << 224, 3 << 224], [0, 1 << 255]]) == 2, "stamp errors")

    # force tables
    store = ForceStore()
    check(store.strobe() == (0, 0), "empty after reset")
    values, masks = [0x11, 0x22], [0xF0, 0x0F]
    check(store.receive(force_packet(values, masks)), "commit")
    check(store.status() == 1 << 16, "shadow full")
    check(store.strobe() == (0, 0), "table not live before the swap")
    store.swap()
    check(store.status() == 2 << 17, "active count two")
    check([store.strobe() for _ in range(3)] == [(0x11, 0xF0), (0x22, 0x0F), (0, 0)], "table read")
    store.swap()
    check(store.strobe() == (0, 0), "swap without a table gives an empty table")
    check(not store.receive(force_packet([1, 2], [1, 1], count=3)), "short packet dropped")
    check(not store.receive(force_packet([1], [1], packet_type=0x0F)), "wrong type dropped")
    check(not store.receive(force_packet([1], [1], count=0)), "count zero dropped")
    check(store.drops == 3, "drop count")
    check(store.receive(force_packet([5, 6, 7], [1, 1, 1], count=2)), "extra entries ignored")
    store.swap()
    check([store.strobe() for _ in range(3)] == [(5, 1), (6, 1), (0, 0)], "entries past count")
    for _ in range(300):
        store.strobe()
    check(store.pointer == MAX_ENTRIES, "pointer saturates")
    try:
        store.receive(force_packet([1], [1]))
        store.receive(force_packet([1], [1]))
    except RuntimeError:
        pass
    else:
        raise AssertionError("second table accepted while the shadow half is full")

    print("self-test passed")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--write", metavar="DIR")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if not args.self_test and not args.write:
        parser.error("give --self-test or --write DIR")
    if args.self_test:
        self_test()
    if args.write:
        write_vectors(args.write, args.seed)
        print("vectors written to %s" % args.write)
    return 0


if __name__ == "__main__":
    sys.exit(main())
