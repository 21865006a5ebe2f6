#!/usr/bin/env python3
# Deodar-ULS reference model and vector generator

import argparse
import filecmp
import os
import random
import sys
import tempfile

# Formats
MAC_BEAT_BYTES = 64
LOCAL_BEAT_BYTES = 32
MAX_FRAME_BEATS = 141
FRAME_RECORDS = 16
DESCRIPTORS = 512
BLOCK_BYTES = 192
REORDER_BYTES = 256 * BLOCK_BYTES
LOCAL_HEADER_BYTES = 8
NORTH_HEADER_BYTES = 22
MAX_SECTION_BYTES = 8191
TIME_MASK = (1 << 24) - 1

# Registers
REG_ID = 0x000
REG_CONTROL = 0x004
REG_STATUS = 0x008
REG_DST_MAC_LO = 0x010
REG_DST_MAC_HI = 0x014
REG_SRC_MAC_LO = 0x018
REG_SRC_MAC_HI = 0x01C
REG_COUNTER = 0x040
REG_STREAM = 0x100

# Counter indexes
COUNT_SOUTH_ACCEPTED = 0
COUNT_SOUTH_HEADER_DROP = 1
COUNT_SOUTH_OVERFLOW_DROP = 2
COUNT_SOUTH_RESET_DROP = 3
COUNT_NORTH_BYPASS_SENT = 4
COUNT_LOCAL_ACCEPTED = 5
COUNT_LOCAL_REJECTED = 6
COUNT_LOCAL_RESET_DROP = 7
COUNT_LOCAL_SENT = 8
COUNT_WINDOW_DROP = 9
COUNT_LOCAL_ERROR = 10
COUNT_REORDER_WAIT = 11
EVENT_COUNTERS = 12

# Vector line kinds
OP_WRITE = 1
OP_READ = 2
OP_END = 3
OP_TIME_LOW = 4
OP_TIME_HIGH = 5
OP_TIME_HOLD = 6
OP_TIME_RUN = 7

# South frame flags
SOUTH_ACCEPTED = 1
SOUTH_CUT = 2
SOUTH_GAP = 4
SOUTH_MAY_OVERFLOW = 8
SOUTH_MUST_DROP = 16

# Section flags
SECTION_ACCEPTED = 1
SECTION_BAD = 2
SECTION_MUST_SEND = 4
SECTION_AT_ONCE = 8
SECTION_EXPIRES = 16

# Expected frame kinds
FRAME_BYPASS = 1
FRAME_LOCAL = 2

# Counter check modes
CHECK_TALLY = 0
CHECK_EXACT = 1

DST_MAC = 0x02A0C9101101
SRC_MAC = 0x02A0C9202202


def beats_of(data, width):
    """Split a byte string into (tdata, tkeep, tlast) beats, byte i of a beat in bits 8i+7:8i."""
    beats = []
    for start in range(0, max(len(data), 1), width):
        chunk = data[start:start + width]
        keep = (1 << len(chunk)) - 1
        last = start + width >= len(data)
        beats.append((int.from_bytes(chunk, "little"), keep, last))
    return beats


class Config:
    """Register state that the bench writes over the ring."""

    def __init__(self, queues):
        self.queues = queues
        self.local_enable = 0
        self.dst_mac = 0
        self.src_mac = 0
        self.valid = [0] * queues
        self.eaxc = [0] * queues
        self.offset = [0] * queues
        self.margin = [0] * queues

    def write(self, address, data):
        if address == REG_CONTROL:
            self.local_enable = data & 1
        elif address == REG_DST_MAC_LO:
            self.dst_mac = (self.dst_mac & ~0xFFFFFFFF) | data
        elif address == REG_DST_MAC_HI:
            self.dst_mac = (self.dst_mac & 0xFFFFFFFF) | ((data & 0xFFFF) << 32)
        elif address == REG_SRC_MAC_LO:
            self.src_mac = (self.src_mac & ~0xFFFFFFFF) | data
        elif address == REG_SRC_MAC_HI:
            self.src_mac = (self.src_mac & 0xFFFFFFFF) | ((data & 0xFFFF) << 32)
        elif REG_STREAM <= address < REG_STREAM + 16 * self.queues:
            queue, field = divmod(address - REG_STREAM, 16)
            if field == 0:
                self.valid[queue] = data >> 31
                self.eaxc[queue] = data & 0xFFFF
            elif field == 4:
                self.offset[queue] = data & TIME_MASK
            elif field == 8:
                self.margin[queue] = data & TIME_MASK

    def lookup(self, eaxc):
        for queue in range(self.queues):
            if self.valid[queue] and self.eaxc[queue] == eaxc:
                return queue
        return None

    def reset(self):
        self.__init__(self.queues)


def south_header_ok(data):
    """Header check on the first south beat."""
    first = data[:MAC_BEAT_BYTES]
    if len(first) < 60:
        return False
    if first[12:14] == b"\xae\xfe" and first[14] >> 4 == 1:
        return True
    return first[12:14] == b"\x81\x00" and first[16:18] == b"\xae\xfe" and first[18] >> 4 == 1


def north_local_frame(config, queue, sequence, payload):
    """North frame of one local section: Ethernet and eCPRI headers, then the U-plane bytes."""
    header = config.dst_mac.to_bytes(6, "big") + config.src_mac.to_bytes(6, "big")
    header += b"\xae\xfe\x10\x00" + (len(payload) + 4).to_bytes(2, "big")
    header += config.eaxc[queue].to_bytes(2, "big") + bytes([sequence & 0xFF, 0x80])
    return header + payload


def south_frame_bytes(rng, length, vlan=False, revision=1, ethertype=0xAEFE, source=None):
    """A cut-through frame with a recognisable body, never using the local source address."""
    source = source if source is not None else 0x0C0000000000 | rng.getrandbits(24)
    header = rng.getrandbits(48).to_bytes(6, "big") + source.to_bytes(6, "big")
    if vlan:
        header += b"\x81\x00" + rng.getrandbits(12).to_bytes(2, "big")
    header += ethertype.to_bytes(2, "big") + bytes([(revision << 4) | rng.getrandbits(4), 0x00])
    body = bytes(rng.getrandbits(8) for _ in range(max(length - len(header), 0)))
    return (header + body)[:length]


class Scenario:
    """Stimulus and expected results of one bench run."""

    def __init__(self, name, queues, seed):
        self.name = name
        self.queues = queues
        self.rng = random.Random(seed)
        self.config = Config(queues)
        self.ring = []
        self.south = []
        self.sections = []
        self.frames = []
        self.north_beats = []
        self.sequence = [0] * queues
        self.counts = [0] * EVENT_COUNTERS
        self.exact = set()

    # Ring programme
    def write(self, address, data):
        self.ring.append((OP_WRITE, address, data))
        self.config.write(address, data)

    def read(self, address, data):
        self.ring.append((OP_READ, address, data))

    def end_block(self):
        self.ring.append((OP_END, 0, 0))

    def time_start(self, value):
        self.ring.append((OP_TIME_LOW, 0, value & 0xFFFFFFFF))
        self.ring.append((OP_TIME_HIGH, 0, value >> 32))

    def time_hold(self, value):
        self.ring.append((OP_TIME_HOLD, 0, value & 0xFFFFFFFF))

    def time_run(self):
        self.ring.append((OP_TIME_RUN, 0, 0))

    def base_config(self, streams, after_reset=True):
        """Identity, addresses, stream table, then open the local port."""
        self.read(REG_ID, 0xD0DA0100 | self.queues)
        if after_reset:
            self.read(REG_STATUS, 1)
            self.write(REG_STATUS, 1)
        self.read(REG_STATUS, 0)
        self.write(REG_DST_MAC_LO, DST_MAC & 0xFFFFFFFF)
        self.write(REG_DST_MAC_HI, DST_MAC >> 32)
        self.write(REG_SRC_MAC_LO, SRC_MAC & 0xFFFFFFFF)
        self.write(REG_SRC_MAC_HI, SRC_MAC >> 32)
        for queue, (eaxc, offset, margin) in streams.items():
            self.stream(queue, eaxc, offset, margin)
        self.write(REG_CONTROL, 1)
        self.read(REG_CONTROL, 1)

    def stream(self, queue, eaxc, offset, margin, valid=1):
        self.write(REG_STREAM + 16 * queue, (valid << 31) | eaxc)
        self.write(REG_STREAM + 16 * queue + 4, offset)
        self.write(REG_STREAM + 16 * queue + 8, margin)

    # South frames
    def south_frame(self, data, group, idle=0, tuser=0, gap=False, may_overflow=False, must_drop=False,
                    beat_idle=None):
        """beat_idle gives the idle clk_qtr cycles ahead of each beat after the first (0 to 63)."""
        beats = beats_of(data, MAC_BEAT_BYTES)
        flags = SOUTH_GAP if gap else 0
        flags |= SOUTH_MAY_OVERFLOW if may_overflow else 0
        frame = None
        if must_drop:
            flags |= SOUTH_MAY_OVERFLOW | SOUTH_MUST_DROP
            self.counts[COUNT_SOUTH_OVERFLOW_DROP] += 1
            may_overflow = True
        if south_header_ok(data):
            flags |= SOUTH_ACCEPTED
            cut = len(beats) > MAX_FRAME_BEATS
            flags |= SOUTH_CUT if cut else 0
            frame = len(self.frames)
            self.frames.append((FRAME_BYPASS, 1 if (tuser or cut) else 0, 0, 0, len(self.south), 0,
                                min(len(beats), MAX_FRAME_BEATS)))
            if not may_overflow:
                self.counts[COUNT_SOUTH_ACCEPTED] += 1
                self.counts[COUNT_NORTH_BYPASS_SENT] += 1
        else:
            self.counts[COUNT_SOUTH_HEADER_DROP] += 1
        self.south.append(dict(group=group, flags=flags, idle=idle, tuser=tuser, beats=beats,
                               beat_idle=beat_idle or [0] * len(beats), frame=frame if frame is not None else 0xFFFF))
        return frame

    def good_south(self, group, length, idle=0, vlan=False, tuser=0, may_overflow=False, must_drop=False):
        return self.south_frame(south_frame_bytes(self.rng, length, vlan), group, idle, tuser,
                                may_overflow=may_overflow, must_drop=must_drop)

    # Local sections
    def section(self, eaxc, symbol, length, group, idle=0, sent=None, tuser=0, flags=0, field=None,
                uplane=None, rank=0, expire=False):
        """One section: sent bytes of U-plane (default length) under a header whose length field is field.

        rank gives the place of the section in the north order of its group (0 when free), and expire
        marks a section that the run lets pass its window close."""
        sent = length if sent is None else sent
        field = length if field is None else field
        uplane = uplane if uplane is not None else bytes(self.rng.getrandbits(8) for _ in range(sent))
        header = eaxc.to_bytes(2, "big") + (symbol & TIME_MASK).to_bytes(3, "big")
        header += field.to_bytes(2, "big") + b"\x00"
        beats = beats_of(header + uplane, LOCAL_BEAT_BYTES)
        queue = self.config.lookup(eaxc)
        accepted = self.config.local_enable and queue is not None and 1 <= field <= MAX_SECTION_BYTES
        deadline = urgency = 0
        frame = 0xFFFF
        if accepted:
            flags |= SECTION_ACCEPTED
            self.counts[COUNT_LOCAL_ACCEPTED] += 1
            payload = (uplane + bytes(field))[:field]
            bad = tuser or len(uplane) != field
            if bad:
                flags |= SECTION_BAD
                self.counts[COUNT_LOCAL_ERROR] += 1
            deadline = (symbol + self.config.offset[queue]) & TIME_MASK
            urgency = (deadline - self.config.margin[queue]) & TIME_MASK
            frame = len(self.frames)
            north = beats_of(north_local_frame(self.config, queue, self.sequence[queue], payload),
                             MAC_BEAT_BYTES)
            self.frames.append((FRAME_LOCAL, 1 if bad else 0, queue, self.sequence[queue],
                                len(self.sections), len(self.north_beats), len(north)))
            self.north_beats.extend((data, keep, last, bad and last) for data, keep, last in north)
            if expire:
                flags |= SECTION_EXPIRES
                self.counts[COUNT_WINDOW_DROP] += 1
            else:
                self.sequence[queue] += 1
                self.counts[COUNT_LOCAL_SENT] += 1
        else:
            queue = queue if queue is not None else 0
            self.counts[COUNT_LOCAL_REJECTED] += 1
        self.sections.append(dict(group=group, flags=flags, queue=queue, idle=idle, tuser=tuser,
                                  beats=beats, deadline=deadline, urgency=urgency, frame=frame, rank=rank))
        return len(self.sections) - 1

    # Output files
    def dump(self, folder):
        script = "model/deodar_model.py"
        title = f"// Generated by {script} for the {self.name} run, do not edit"
        files = {}

        files["ring"] = [f"{kind:02x}{address:04x}{data:08x}" for kind, address, data in self.ring]

        lines, beats = [], []
        for frame in self.south:
            first = len(beats)
            for index, (data, keep, last) in enumerate(frame["beats"]):
                # Bits 2 to 7 of the control byte hold the idle cycles ahead of the beat
                control = (1 if last else 0) | ((frame["tuser"] << 1) if last else 0)
                control |= frame["beat_idle"][index] << 2
                beats.append(f"{control:02x}{keep:016x}{data:0128x}")
            lines.append(f"{frame['group']:02x}{frame['flags']:02x}{first:04x}{len(frame['beats']):04x}"
                         f"{frame['idle']:04x}{frame['frame']:04x}")
        files["south_frames"] = lines
        files["south_beats"] = beats

        lines, beats = [], []
        for section in self.sections:
            first = len(beats)
            for data, keep, last in section["beats"]:
                control = (1 if last else 0) | ((section["tuser"] << 1) if last else 0)
                beats.append(f"{control:02x}{keep:08x}{data:064x}")
            lines.append(f"{section['group']:02x}{section['flags']:02x}{section['queue']:02x}{section['rank']:02x}"
                         f"{first:04x}{len(section['beats']):04x}{section['idle']:04x}"
                         f"{section['deadline']:06x}{section['urgency']:06x}{section['frame']:04x}")
        files["sections"] = lines
        files["local_beats"] = beats

        files["frames"] = [f"{kind:02x}{flags:02x}{queue:02x}{sequence & 0xFF:02x}{source:04x}{first:04x}{count:04x}"
                           for kind, flags, queue, sequence, source, first, count in self.frames]
        files["north_beats"] = [f"{(1 if last else 0) | (2 if bad else 0):02x}{keep:016x}{data:0128x}"
                                for data, keep, last, bad in self.north_beats]
        files["counters"] = [f"{CHECK_EXACT if index in self.exact else CHECK_TALLY:02x}{value & 0xFFFFFFFF:08x}"
                             for index, value in enumerate(self.counts)]

        for kind, lines in files.items():
            path = os.path.join(folder, f"{self.name}_{kind}.hex")
            with open(path, "w") as handle:
                handle.write(title + "\n")
                handle.write("\n".join(lines + ["0" * (len(lines[0]) if lines else 2)]) + "\n")


def exact_all(scenario):
    scenario.exact = set(range(EVENT_COUNTERS)) - {COUNT_REORDER_WAIT}


def symbol_streams(count, offset, margin):
    return {queue: (0x0100 + 0x11 * queue, offset, margin) for queue in range(count)}


# Runs
def workload(queues):
    scenario = Scenario("workload", queues, 101)
    start = 1_000_000
    scenario.time_start(start)
    streams = symbol_streams(6, 300_000, 50_000)
    scenario.base_config(streams)
    scenario.end_block()
    rng = scenario.rng

    # Group 1: cut-through traffic at about half the port rate
    for _ in range(70):
        scenario.good_south(1, rng.randint(60, 1500), idle=rng.randint(0, 12), vlan=rng.random() < 0.3)

    # Group 2: local sections of six streams, round robin, without idle cycles
    for index in range(60):
        queue = index % 6
        scenario.section(streams[queue][0], start + 4_000 + 50 * index, rng.randint(200, 2500), 2)

    exact_all(scenario)
    return scenario


def cut_through(queues):
    scenario = Scenario("cut_through", queues, 102)
    scenario.time_start(2_000_000)
    scenario.base_config({})
    scenario.end_block()
    rng = scenario.rng

    # Group 1: isolated frames of every size class
    for length in (60, 64, 65, 127, 128, 129, 200, 1000, 1500, 9000, 9024, 61, 300):
        scenario.good_south(1, length, idle=30, vlan=rng.random() < 0.4)

    # Group 2: back-to-back frames
    for _ in range(20):
        scenario.good_south(2, rng.choice((60, 64, 100, 190, 256, 700)), idle=0)

    exact_all(scenario)
    return scenario


def deadlines(queues):
    scenario = Scenario("deadlines", queues, 103)
    scenario.time_start(40_000)
    streams = {
        0: (0x0A00, 40_000, 41_500),
        1: (0x0A01, 1_000, 1_000),
        2: (0x0A02, 2_000, 1_000),
        3: (0x0A03, 15_000, 10_000),
        4: (0x0A04, 30_000, 500),
        5: (0x0A05, 30_000, 500),
        6: (0x0A06, 500_000, 1_000),
    }
    scenario.base_config(streams)
    scenario.end_block()

    # Groups 1 to 3: five long sections against one with a close window
    scenario.good_south(1, 20 * 64)
    for _ in range(5):
        scenario.section(0x0A00, 60_000, 8191, 2)
    scenario.section(0x0A01, 59_000, 1000, 2, flags=SECTION_MUST_SEND)
    for _ in range(3):
        scenario.good_south(3, 20 * 64)

    # Groups 4 to 6: two margins against waiting cut-through frames
    scenario.good_south(4, 30 * 64)
    scenario.section(0x0A02, 68_000, 2000, 5, flags=SECTION_MUST_SEND)
    scenario.section(0x0A03, 60_000, 2000, 5, flags=SECTION_MUST_SEND)
    for _ in range(4):
        scenario.good_south(6, 12 * 64)

    # Groups 7 and 8: window-close order without urgency
    scenario.good_south(7, 30 * 64)
    scenario.section(0x0A04, 60_000, 1500, 8)
    scenario.section(0x0A05, 55_000, 1500, 8)

    # Group 9: one section while nothing else waits
    scenario.section(0x0A06, 80_000, 700, 9, flags=SECTION_AT_ONCE)

    # Groups 10 on: the time bus held, heads whose times left differ in low bits around each key bit
    held = 200_000
    ranked = range(min(queues, 8))
    scenario.time_hold(held)
    for queue in ranked:
        scenario.stream(queue, 0x0B00 + queue, 0, 0)
    scenario.end_block()
    group = ranking_trials(scenario, held, ranked, 10)
    assert group <= 100

    # Groups 100 on: the same trials with every head urgent
    for queue in ranked:
        scenario.write(REG_STREAM + 16 * queue + 8, RANK_URGENT_MARGIN)
    scenario.end_block()
    group = ranking_trials(scenario, held, ranked, 100)
    assert group <= 200

    # Groups 200 and 201: urgent heads with later window closes than the others
    for group, urgent_parity in ((200, 0), (201, 1)):
        for queue in ranked:
            margin = RANK_URGENT_MARGIN if queue % 2 == urgent_parity else 0
            scenario.write(REG_STREAM + 16 * queue + 8, margin)
        scenario.end_block()
        remaining = {queue: (300 if queue % 2 == urgent_parity else 200) + 7 * queue for queue in ranked}
        order = sorted(ranked, key=lambda queue: (queue % 2 != urgent_parity, remaining[queue]))
        ranking_trial(scenario, held, remaining, order, group)
    scenario.time_run()
    scenario.end_block()

    exact_all(scenario)
    return scenario


RANK_URGENT_MARGIN = (1 << 23) - 1
RANK_LENGTH = 20


def ranking_trial(scenario, held, remaining, order, group):
    """A short cut-through frame that holds the port, then one section per queue sent latest first."""
    scenario.good_south(group, 10 * 64)
    for queue in reversed(order):
        scenario.section(0x0B00 + queue, held + remaining[queue], RANK_LENGTH, group,
                         rank=order.index(queue) + 1)


def ranking_trials(scenario, held, ranked, group):
    """Four trials for each key bit: all times left with the bit set or all with it clear, in both orders."""
    for bit in range(1, 23):
        count = min(len(ranked), 1 << bit)
        if bit < 22:
            clear_base = 1 << (bit + 1)
        else:
            clear_base = (1 << bit) - count
        for base in (1 << bit, clear_base):
            for descending in (False, True):
                queues = list(ranked)[:count]
                order = list(reversed(queues)) if descending else queues
                remaining = {queue: base + order.index(queue) for queue in queues}
                ranking_trial(scenario, held, remaining, order, group)
                group += 1
    return group


def stalls(queues):
    scenario = Scenario("stalls", queues, 104)
    start = 3_000_000
    scenario.time_start(start)
    streams = symbol_streams(4, 100_000, 20_000)
    scenario.base_config(streams)
    scenario.end_block()
    rng = scenario.rng

    # Groups 1 and 2: mixed traffic under random stalls
    for _ in range(40):
        scenario.good_south(1, rng.randint(60, 900), idle=rng.randint(0, 20), vlan=rng.random() < 0.2)
    for index in range(40):
        scenario.section(streams[index % 4][0], start + 10_000 + 40 * index, rng.randint(30, 1200), 2)

    # Groups 3 to 5: a long stall while the time bus moves on by more than 2^23 ns
    scenario.good_south(3, 100 * 64)
    for index in range(8):
        scenario.section(streams[index % 4][0], start + 30_000, rng.randint(500, 1500), 4)
    for _ in range(2):
        scenario.good_south(5, 10 * 64)

    # Groups 6 to 8: dropped sections give their blocks back to a waiting long section
    jumped = start + 28_000 + 200 * 65_536
    scenario.good_south(6, 100 * 64)
    for _ in range(4):
        scenario.section(streams[0][0], jumped + 100_000, 8191, 7, flags=SECTION_MUST_SEND)
    for _ in range(4):
        scenario.section(streams[1][0], jumped - 94_000, 3000, 7)
    scenario.section(streams[2][0], jumped + 100_000, 8191, 8, flags=SECTION_MUST_SEND)

    # Group 9: two sections of queue 2 whose window close has bit 20 clear, for a time bus held 2^20 ns past it
    scenario.good_south(9, 100 * 64)
    for _ in range(2):
        scenario.section(streams[2][0], jumped + 600_000, 200, 9, expire=True)

    scenario.exact = {COUNT_SOUTH_HEADER_DROP, COUNT_LOCAL_ACCEPTED, COUNT_LOCAL_REJECTED, COUNT_LOCAL_ERROR,
                      COUNT_SOUTH_OVERFLOW_DROP, COUNT_SOUTH_RESET_DROP, COUNT_LOCAL_RESET_DROP,
                      COUNT_SOUTH_ACCEPTED, COUNT_NORTH_BYPASS_SENT}
    return scenario


def errors(queues):
    scenario = Scenario("errors", queues, 105)
    scenario.time_start(4_000_000)
    streams = {0: (0x0100, 200_000, 10_000), 1: (0x0200, 200_000, 10_000), 2: (0x0100, 200_000, 10_000)}
    scenario.base_config(streams)
    scenario.stream(3, 0x0300, 200_000, 10_000, valid=0)
    scenario.end_block()
    rng = scenario.rng

    # Group 1: header checks, error marks, a cut frame and a gap
    good = lambda length, **more: south_frame_bytes(rng, length, **more)
    scenario.south_frame(good(300), 1, idle=4)
    scenario.south_frame(good(300, ethertype=0x0800), 1, idle=4)
    scenario.south_frame(good(300, revision=2), 1, idle=4)
    scenario.south_frame(good(300, revision=0), 1, idle=4)
    scenario.south_frame(good(300, vlan=True), 1, idle=4)
    scenario.south_frame(good(300, vlan=True, ethertype=0x88F7), 1, idle=4)
    scenario.south_frame(good(300, vlan=True, revision=3), 1, idle=4)
    scenario.south_frame(good(59), 1, idle=4)
    scenario.south_frame(good(60), 1, idle=4)
    scenario.south_frame(good(64, vlan=True), 1, idle=4)
    scenario.south_frame(good(400), 1, idle=4, tuser=1)
    scenario.south_frame(good(59, vlan=True), 1, idle=4)
    scenario.south_frame(good(145 * 64 - 10), 1, idle=4)
    scenario.south_frame(good(142 * 64), 1, idle=4, tuser=1)
    scenario.south_frame(good(700), 1, idle=4, gap=True)
    scenario.south_frame(good(200, ethertype=0x8100), 1, idle=4)
    scenario.south_frame(good(100), 1, idle=0)

    # Group 2: overflow while the north port stalls
    for _ in range(10):
        scenario.good_south(2, 40 * 64, may_overflow=True)

    # Group 3: rejected, short, long and marked sections
    symbol = 4_010_000
    scenario.section(0x0100, symbol, 500, 3)
    scenario.section(0x0999, symbol, 500, 3)
    scenario.section(0x0300, symbol, 500, 3)
    scenario.section(0x0100, symbol, 0, 3, sent=40)
    scenario.section(0x0100, symbol, 8192, 3, sent=100)
    scenario.section(0x0200, symbol, 9000, 3, sent=60)
    scenario.section(0x0200, symbol, 300, 3, sent=250)
    scenario.section(0x0200, symbol, 300, 3, sent=333)
    scenario.section(0x0100, symbol, 120, 3, tuser=1)
    scenario.section(0x0100, symbol, 1, 3)
    scenario.section(0x0200, symbol, 24, 3)
    scenario.section(0x0200, symbol, 25, 3)
    scenario.section(0x0100, symbol, 8191, 3)
    scenario.section(0x0200, symbol, 70, 3, sent=3)
    scenario.section(0x0100, symbol, 640, 3)

    # Groups 4 and 5: one-beat frames behind a long section, more than there are frame records
    scenario.section(0x0100, symbol + 20_000, 8191, 4)
    for index in range(24):
        scenario.good_south(5, 60, must_drop=index >= FRAME_RECORDS)

    # Group 6: every stream valid, with IDs at least two bits apart, and for each stream one section
    # of its own ID and one of each ID one bit away, which is rejected. Every bit of each stream's
    # match is then seen at both values.
    identities = [0xA5C3 ^ (queue * 0x0101) for queue in range(queues)]
    for queue, identity in enumerate(identities):
        scenario.stream(queue, identity, 200_000, 10_000)
    scenario.end_block()
    for identity in identities:
        scenario.section(identity, symbol + 40_000, 1, 6)
        for bit in range(16):
            scenario.section(identity ^ (1 << bit), symbol + 40_000, 1, 6)

    scenario.exact = {COUNT_SOUTH_HEADER_DROP, COUNT_LOCAL_ACCEPTED, COUNT_LOCAL_REJECTED, COUNT_LOCAL_ERROR,
                      COUNT_LOCAL_SENT, COUNT_WINDOW_DROP, COUNT_SOUTH_RESET_DROP, COUNT_LOCAL_RESET_DROP}
    return scenario


def symbol(queues):
    scenario = Scenario("symbol", queues, 106)
    start = 5_000_000
    scenario.time_start(start)
    streams = symbol_streams(queues, 400_000, 20_000)
    scenario.base_config(streams)
    scenario.end_block()
    rng = scenario.rng

    # Groups 1 and 2: six streams of 273 PRBs in sections of varied size
    scenario.good_south(1, 100 * 64)
    plans = []
    while len(plans) < 6:
        left, plan = 273, []
        while left:
            size = min(left, rng.choice((1, 2, 4, 6, 12, 12, 16, 24, 50)))
            plan.append(size)
            left -= size
        if len(plan) <= 28:
            plans.append(plan)
    for index in range(max(len(plan) for plan in plans)):
        for queue, plan in enumerate(plans):
            if index < len(plan):
                scenario.section(streams[queue][0], start + 10_000, 28 * plan[index], 2)

    # Groups 3 and 4: one-PRB sections in every descriptor entry
    scenario.good_south(3, 100 * 64)
    per_queue = DESCRIPTORS // queues
    for index in range(per_queue * queues):
        queue = index % queues
        scenario.section(streams[queue][0], start + 20_000, 28, 4)

    # Group 5: more sections for every queue while all are full, queue 6 first, so that every
    # descriptor ring wraps and each length differs from the entry that it overwrites
    for queue in [6, 7, 5, 4, 3, 2, 1, 0] + list(range(8, queues)):
        for _ in range(6):
            scenario.section(streams[queue][0], start + 20_010, rng.randint(300, 500), 5)

    # Groups 6 and 7: queue 6 full behind four heads that pass their window close during a stall
    early = start + 34_000 - 400_000
    later = start + 30_000
    scenario.good_south(6, 100 * 64)
    for _ in range(3):
        scenario.section(streams[2][0], later, rng.randint(30, 300), 7)
    for index in range(per_queue):
        expire = index < 4
        scenario.section(streams[6][0], early if expire else later, 28, 7, expire=expire)
    for _ in range(4):
        scenario.section(streams[6][0], later, 400, 7)
    for _ in range(2):
        scenario.section(streams[3][0], later, rng.randint(30, 300), 7)

    # Groups 8 to 11: queue 0 leaves six free blocks in the reorder buffer. In groups 8 and 9 a section of
    # queue 1 that needs seven must wait. In groups 10 and 11 the last section of queue 0 needs exactly
    # the six once the rest of its part-filled block is counted, and then a section of queue 1 waits.
    # Every section that must wait is longer than the beat buffer.
    filled = 5 * MAX_SECTION_BYTES + 7000
    for group in (8, 10):
        scenario.good_south(group, 100 * 64)
        for _ in range(5):
            scenario.section(streams[0][0], start + 40_000, MAX_SECTION_BYTES, group + 1)
        scenario.section(streams[0][0], start + 40_000, 7000, group + 1)
        if group == 8:
            scenario.section(streams[1][0], start + 40_000, 6 * BLOCK_BYTES + 1, group + 1)
        else:
            scenario.section(streams[0][0], start + 40_000, REORDER_BYTES - filled, group + 1)
            scenario.section(streams[1][0], start + 40_000, 400, group + 1)

    # Groups 12 and 13: the first queues take turns to fill the reorder buffer with sections of a block
    # and a half, in window-close order, and the next queue fills the last four blocks. The blocks then
    # come back from the chains in turn while a section of the queue after that waits for two of them.
    # Every other section starts in the middle of a block, so a block that follows a freed one in its
    # chain can still hold a section that waits to be sent.
    per_chain = min(42, per_queue - per_queue % 2)
    chains = -(-168 // per_chain)
    scenario.good_south(12, 100 * 64)
    for index in range(4):
        scenario.section(streams[chains][0], start + 62_000, BLOCK_BYTES, 13)
    for index in range(168):
        scenario.section(streams[index % chains][0], start + 60_000 + index, 3 * BLOCK_BYTES // 2, 13)
    scenario.section(streams[chains + 1][0], start + 61_000, 300, 13)

    # Groups 14 and 15: queue 6 full while a held cut-through frame keeps every head unpicked, so that
    # only a window drop frees an entry. Four heads close 1.5 us apart, and five long sections of
    # queue 6 wait one by one in front of a section of queue 3.
    held = start + 70_000
    scenario.good_south(14, 100 * 64)
    for index in range(per_queue):
        expire = index < 4
        close = held + 3_000 + 1_500 * index if expire else held + 20_000 + streams[6][1]
        scenario.section(streams[6][0], close - streams[6][1], 28, 15, expire=expire)
    for _ in range(5):
        scenario.section(streams[6][0], held + 20_000, rng.randint(600, 1500), 15)
    scenario.section(streams[3][0], held + 20_000, rng.randint(30, 300), 15)

    exact_all(scenario)
    return scenario


def one_beat(queues):
    scenario = Scenario("one_beat", queues, 107)
    start = 6_000_000
    scenario.time_start(start)
    streams = symbol_streams(2, 200_000, 10_000)
    scenario.base_config(streams)
    scenario.stream(2, 0x0122, 200_000, 10_000, valid=0)
    scenario.stream(ONE_BEAT_MARGIN_QUEUE, 0x0100 + 0x11 * ONE_BEAT_MARGIN_QUEUE, 200_000, 300_000)
    scenario.end_block()
    rng = scenario.rng

    # Groups 1 and 2: sections queued behind a stall, then sent back to back
    scenario.good_south(1, 40 * 64)
    for index in range(100):
        scenario.section(streams[0][0], start + 10_000, rng.randint(1, 24), 2)

    # Group 3: sections from one queue while the port runs
    for index in range(100):
        scenario.section(streams[0][0], start + 12_000, rng.randint(1, 24), 3)

    # Group 4: two queues and one-beat cut-through frames mixed
    for index in range(60):
        scenario.section(streams[index % 2][0], start + 14_000, rng.randint(1, 24), 4,
                         idle=rng.randint(0, 3))
    for _ in range(60):
        scenario.good_south(5, 60 + rng.randint(0, 4), idle=rng.randint(0, 2))

    # Group 6: rejected one-beat sections among accepted ones. Each round starts with a long section,
    # behind which the short ones queue up in the beat buffer and reach the header parse in consecutive
    # cycles.
    def rejected_section(sent):
        reason = rng.choice(("eaxc", "invalid", "zero", "long"))
        if reason == "eaxc":
            scenario.section(0x0999, start + 16_000, sent, 6)
        elif reason == "invalid":
            scenario.section(0x0122, start + 16_000, sent, 6)
        else:
            field = 0 if reason == "zero" else rng.randint(MAX_SECTION_BYTES + 1, 0xFFFF)
            scenario.section(streams[0][0], start + 16_000, field, 6, sent=sent)

    for index in range(24):
        scenario.section(streams[index % 2][0], start + 16_000, rng.randint(600, 700), 6)
        for accept in (True, True, False, True, False, False, True, True):
            if accept:
                scenario.section(streams[rng.randint(0, 1)][0], start + 16_000, rng.randint(1, 24), 6)
            else:
                rejected_section(rng.randint(1, 24))

    one_beat_windows(scenario, streams, start)
    exact_all(scenario)
    return scenario


ONE_BEAT_MARGIN_QUEUE = 3
ONE_BEAT_EXPIRY_RELEASE = 20_000


def push_pattern(rng, count, idle_base):
    """Idle gaps and U-plane lengths of one-beat sections whose tlast handshakes and last-beat words put
    the descriptor push at each clk_in offset of a clk_qtr cycle in turn.

    Odd entries move the tlast handshake by half a clk_qtr cycle and end on a one-word beat, even entries
    keep the phase and end on a two-word beat, so four entries in a row take four offsets."""
    pattern = []
    for index in range(count):
        two_beats = rng.random() < 0.4
        if index % 2 == 0:
            idle = idle_base + (1 if two_beats else 0) + 2 * rng.randint(0, 1)
            length = rng.randint(25, 40) if two_beats else rng.randint(1, 8)
        else:
            idle = idle_base + (0 if two_beats else 1) + 2 * rng.randint(0, 1)
            length = rng.randint(41, 42) if two_beats else rng.randint(9, 24)
        pattern.append((idle, length))
    return pattern


def one_beat_windows(scenario, streams, start):
    """Measured windows of one-beat frames, each queued behind a held cut-through frame."""
    rng = scenario.rng
    queue0, queue1 = streams[0][0], streams[1][0]

    # Groups 9 and 10: sections alternating between two queues, in window-close order
    scenario.good_south(9, 40 * 64)
    for index in range(100):
        scenario.section(streams[index % 2][0], start + 18_000 + index, rng.randint(1, 42), 10)

    # Groups 11 to 13: local sections interleaved with one-beat cut-through frames at half the port rate
    scenario.good_south(11, 40 * 64)
    for _ in range(60):
        scenario.section(queue0, start + 18_500, rng.randint(1, 42), 12)
    for _ in range(60):
        scenario.good_south(13, 60 + rng.randint(0, 4), idle=1)

    # Groups 14 to 16: one queue sent back to back while another queue of the same descriptor macro
    # pushes at every clk_in offset
    scenario.good_south(14, 40 * 64)
    for _ in range(60):
        scenario.section(queue0, start + 19_000, rng.randint(1, 42), 15)
    for idle, length in push_pattern(rng, 40, 0):
        scenario.section(queue1, start + 19_500, length, 16, idle=idle)

    # Groups 17 to 19: sections for an empty lower queue with the same window close as those of the
    # queue that runs, arriving at every clk_in offset
    scenario.good_south(17, 40 * 64)
    for _ in range(62):
        scenario.section(queue1, start + 20_000, rng.randint(1, 42), 18)
    for idle, length in push_pattern(rng, 8, 6):
        scenario.section(queue0, start + 20_000, length, 19, idle=idle)

    # Groups 20 to 22: a MARGIN write while sections wait behind an urgent head, with cut-through frames
    # waiting. The head keeps the margin that it was loaded with, and the sections behind it take the
    # new one when they become the head, which the model gives them as it writes the register first.
    margin_eaxc = 0x0100 + 0x11 * ONE_BEAT_MARGIN_QUEUE
    scenario.good_south(20, 30 * 64)
    scenario.section(margin_eaxc, start + 20_500, rng.randint(1, 42), 21, rank=1)
    scenario.write(REG_STREAM + 16 * ONE_BEAT_MARGIN_QUEUE + 8, 0)
    scenario.end_block()
    for rank in range(2, 6):
        scenario.section(margin_eaxc, start + 20_500, rng.randint(1, 42), 21, rank=rank)
    for _ in range(8):
        scenario.good_south(22, 60 + rng.randint(0, 4))

    # Groups 23 and 24: one queue back to back while tready falls
    scenario.good_south(23, 40 * 64)
    for _ in range(60):
        scenario.section(queue0, start + 21_000, rng.randint(1, 42), 24)

    # Groups 25 and 26: one queue back to back, some of its sections passing their window close 16 ns
    # after the release while they wait behind earlier ones. The first of them cannot reach the head
    # before about 48 ns after the release, so each is dropped however fast the queue runs.
    release = start + ONE_BEAT_EXPIRY_RELEASE
    scenario.good_south(25, 4 * 64)
    for index in range(60):
        expire = index in (12, 24, 25, 36, 37, 38, 50)
        symbol = release + 16 - streams[0][1] if expire else start + 21_500
        scenario.section(queue0, symbol, rng.randint(1, 42), 26, expire=expire)


def ring(queues):
    scenario = Scenario("ring", queues, 108)
    scenario.time_start(7_000_000)

    # Block 0: reset values, then every field written and read back
    scenario.read(REG_ID, 0xD0DA0100 | queues)
    scenario.read(REG_CONTROL, 0)
    scenario.read(REG_STATUS, 1)
    scenario.write(REG_STATUS, 2)
    scenario.read(REG_STATUS, 1)
    scenario.write(REG_STATUS, 1)
    scenario.read(REG_STATUS, 0)
    scenario.write(REG_ID, 0x12345678)
    scenario.read(REG_ID, 0xD0DA0100 | queues)
    scenario.write(REG_CONTROL, 0xFFFFFFFF)
    scenario.read(REG_CONTROL, 1)
    scenario.write(REG_CONTROL, 0)
    scenario.read(REG_CONTROL, 0)
    for address, value, mask in ((REG_DST_MAC_LO, 0xDEADBEEF, 0xFFFFFFFF), (REG_DST_MAC_HI, 0xFFFFFFFF, 0xFFFF),
                                 (REG_SRC_MAC_LO, 0x01234567, 0xFFFFFFFF), (REG_SRC_MAC_HI, 0xABCDEF89, 0xFFFF)):
        scenario.write(address, value)
        scenario.read(address, value & mask)
    for queue in range(queues):
        base = REG_STREAM + 16 * queue
        scenario.write(base, 0xFFFF0000 | (0x1357 + queue))
        scenario.write(base + 4, 0xFF000000 | (0x10203 * (queue + 1)))
        scenario.write(base + 8, 0xFFFFFFFF - queue)
        scenario.write(base + 12, 0xFFFFFFFF)
    for queue in range(queues):
        base = REG_STREAM + 16 * queue
        scenario.read(base, 0x80000000 | (0x1357 + queue))
        scenario.read(base + 4, (0x10203 * (queue + 1)) & TIME_MASK)
        scenario.read(base + 8, (0xFFFFFFFF - queue) & TIME_MASK)
        scenario.read(base + 12, 0)
    for index in range(EVENT_COUNTERS):
        scenario.write(REG_COUNTER + 4 * index, 0x01010101 * (index + 1))
    for index in range(EVENT_COUNTERS):
        scenario.read(REG_COUNTER + 4 * index, 0x01010101 * (index + 1))
    for address in (0x00C, 0x020, 0x03C, 0x070, 0x0FC, REG_STREAM + 16 * queues, 0xFFC):
        scenario.write(address, 0xFFFFFFFF)
        scenario.read(address, 0)
    for index in range(EVENT_COUNTERS):
        scenario.write(REG_COUNTER + 4 * index, 0)
    scenario.end_block()

    # Block 1: working configuration
    scenario.config.reset()
    scenario.base_config(symbol_streams(2, 200_000, 10_000), after_reset=False)
    scenario.end_block()

    # Block 2: counter wrap
    scenario.write(REG_COUNTER + 4 * COUNT_SOUTH_ACCEPTED, 0xFFFFFFFF)
    scenario.end_block()
    scenario.good_south(1, 200)

    # Group 2: one-beat frames while a counter is written
    for _ in range(120):
        scenario.good_south(2, 60)

    # Group 3: local traffic after the ring checks
    for index in range(6):
        scenario.section(0x0100 + 0x11 * (index % 2), 7_010_000, 100 + 10 * index, 3)

    # Groups 4 to 11: one-beat frames at line rate while COUNTER 0, 1 or 4 is written
    for group in range(4, 12):
        bad_header = group % 3 == 2
        for _ in range(100):
            data = south_frame_bytes(scenario.rng, 60, ethertype=0x0800 if bad_header else 0xAEFE)
            scenario.south_frame(data, group)

    scenario.exact = {COUNT_SOUTH_HEADER_DROP, COUNT_LOCAL_ACCEPTED, COUNT_LOCAL_REJECTED, COUNT_LOCAL_ERROR,
                      COUNT_LOCAL_SENT, COUNT_WINDOW_DROP}
    return scenario


def port_room(name, queues, seed):
    """Configuration only: the local port runs build their own sections in the bench."""
    scenario = Scenario(name, queues, seed)
    scenario.time_start(2_000_000)
    scenario.base_config({})
    scenario.end_block()
    return scenario


def dividers(queues):
    scenario = Scenario("dividers", queues, 109)
    scenario.time_start(8_000_000)
    streams = symbol_streams(2, 200_000, 10_000)
    scenario.base_config(streams)
    scenario.end_block()
    rng = scenario.rng

    # Groups 1 to 5: a frame and a section after each strobe
    for group in range(1, 6):
        scenario.good_south(group, rng.randint(100, 600))
        scenario.section(streams[0][0], 8_010_000, rng.randint(40, 300), group)

    # Group 6: traffic after the scan bypass, with the configuration written again
    scenario.sequence = [0] * queues
    scenario.good_south(6, rng.randint(100, 600))
    scenario.section(streams[1][0], 8_020_000, rng.randint(40, 300), 6)
    scenario.section(streams[0][0], 8_020_000, rng.randint(40, 300), 6)
    return scenario


def resets(name, queues, seed, rounds):
    """Traffic for the reset runs: one group of frames and sections for each round."""
    scenario = Scenario(name, queues, seed)
    start = 9_000_000
    scenario.time_start(start)
    streams = symbol_streams(4, 300_000, 20_000)
    scenario.base_config(streams)
    scenario.end_block()
    rng = scenario.rng
    for round_index in range(rounds):
        group = 2 * round_index + 1
        scenario.good_south(group, 40 * 64)
        for _ in range(6):
            scenario.good_south(group, rng.randint(60, 1000), idle=rng.randint(0, 4))
        for index in range(8):
            scenario.section(streams[index % 4][0], start + 200_000, rng.randint(100, 1500), group + 1)
    return scenario


PORT_PICK_START = 10_000_000
PORT_PICK_MARK = PORT_PICK_START + 20_000
PORT_PICK_OFFSET = 100_000


def port_pick(queues):
    scenario = Scenario("port_pick", queues, 113)
    scenario.time_start(PORT_PICK_START)
    streams = {queue: (0x0C00 + queue, PORT_PICK_OFFSET, 52_000 if queue == 0 else 10_000) for queue in range(8)}
    scenario.base_config(streams)
    scenario.end_block()
    rng = scenario.rng
    symbol = PORT_PICK_MARK - PORT_PICK_OFFSET

    # Group 1: one long section of queue 7, held in mid-frame at the north port
    scenario.section(0x0C07, symbol + 40_000, 8000, 1)

    # Group 2: a head of queue 0 that turns urgent while 40 heads of queues 1 to 6 pass their window close
    scenario.section(0x0C00, symbol + 60_000, rng.randint(20, 200), 2, rank=1)
    for index in range(40):
        scenario.section(0x0C01 + index % 6, symbol + 2_000 + 50 * index, rng.randint(1, 60), 2, expire=True)

    # Group 3: short cut-through frames that wait behind the urgent head
    for _ in range(8):
        scenario.good_south(3, rng.randint(60, 3 * 64))

    exact_all(scenario)
    return scenario


PORT_EXPIRY_START = 12_000_000
PORT_EXPIRY_ROUNDS = 3
PORT_EXPIRY_ROUND_NS = 20_000


def port_expiry_streams(queues):
    """Every queue at the window offset of port_pick, the queue below the last one with its long margin."""
    return {queue: (0x0C00 + queue, PORT_PICK_OFFSET, 52_000 if queue == queues - 2 else 10_000)
            for queue in range(queues)}


def port_discard(queues):
    scenario = Scenario("port_discard", queues, 116)
    scenario.time_start(PORT_EXPIRY_START)
    streams = port_expiry_streams(queues)
    scenario.base_config(streams)
    scenario.end_block()
    rng = scenario.rng
    held, urgent = queues - 1, queues - 2

    for round_index in range(PORT_EXPIRY_ROUNDS):
        group = 3 * round_index + 1
        symbol = PORT_EXPIRY_START + 10_000 + PORT_EXPIRY_ROUND_NS * round_index - PORT_PICK_OFFSET

        # First group: the long section held in mid-frame
        scenario.section(streams[held][0], symbol + 40_000, 8000, group)

        # Second group: three long sections that pass their window close in the stall, then an urgent one
        for index in range(3):
            scenario.section(streams[urgent][0], symbol + 3_000 + 100 * index, 4000, group + 1, expire=True)
        scenario.section(streams[urgent][0], symbol + 60_000, rng.randint(20, 200), group + 1, rank=1)

        # Third group: short cut-through frames
        for _ in range(8):
            scenario.good_south(group + 2, rng.randint(60, 3 * 64))

    exact_all(scenario)
    return scenario


def port_hidden(queues):
    scenario = Scenario("port_hidden", queues, 117)
    scenario.time_start(PORT_EXPIRY_START)
    streams = port_expiry_streams(queues)
    scenario.base_config(streams)
    scenario.end_block()
    rng = scenario.rng
    held, urgent = queues - 1, queues - 2

    for round_index in range(PORT_EXPIRY_ROUNDS):
        group = 3 * round_index + 1
        symbol = PORT_EXPIRY_START + 10_000 + PORT_EXPIRY_ROUND_NS * round_index - PORT_PICK_OFFSET

        # First group: the long section held in mid-frame
        scenario.section(streams[held][0], symbol + 40_000, 8000, group)

        # Second group: an expired head with an urgent section behind it, and 40 heads of the lower
        # queues that pass their window close
        scenario.section(streams[urgent][0], symbol + 3_000, rng.randint(1, 60), group + 1, expire=True)
        scenario.section(streams[urgent][0], symbol + 60_000, rng.randint(20, 200), group + 1, rank=1)
        for index in range(40):
            scenario.section(streams[index % urgent][0], symbol + 2_000 + 50 * index, rng.randint(1, 60), group + 1,
                             expire=True)

        # Third group: short cut-through frames
        for _ in range(12):
            scenario.good_south(group + 2, rng.randint(60, 3 * 64))

    exact_all(scenario)
    return scenario


def port_late_end(queues):
    scenario = Scenario("port_late_end", queues, 118)
    start = 13_000_000
    scenario.time_start(start)
    streams = symbol_streams(queues, PORT_PICK_OFFSET, 10_000)
    scenario.base_config(streams)
    scenario.end_block()
    rng = scenario.rng

    for round_index in range(12):
        group = 2 * round_index + 1

        # First group: a 13-beat cut-through frame whose last eight beats come 3 to 8 clk_qtr cycles apart
        scenario.south_frame(south_frame_bytes(rng, 13 * 64 - rng.randint(0, 40)), group,
                             beat_idle=[0] * 5 + [rng.randint(2, 7) for _ in range(8)])

        # Second group: four one-beat sections that wait behind it, far from their window close
        for _ in range(4):
            queue = rng.randrange(queues)
            scenario.section(streams[queue][0], start + 400_000 - PORT_PICK_OFFSET, rng.randint(1, 24), group + 1)

    exact_all(scenario)
    return scenario


def port_latency(queues):
    scenario = Scenario("port_latency", queues, 119)
    scenario.time_start(14_000_000)
    scenario.base_config({})
    scenario.end_block()
    rng = scenario.rng

    # Group 1: cut-through frames of 1 to 40 beats, each after 0 to 30 idle clk_qtr cycles
    for _ in range(300):
        scenario.good_south(1, rng.randint(60, 40 * 64), idle=rng.randint(0, 30))

    exact_all(scenario)
    return scenario


def port_pause(queues):
    scenario = Scenario("port_pause", queues, 120)
    start = 15_000_000
    scenario.time_start(start)
    streams = symbol_streams(queues, PORT_PICK_OFFSET, 10_000)
    scenario.base_config(streams)
    scenario.end_block()
    rng = scenario.rng

    for round_index in range(12):
        group = 2 * round_index + 1

        # First group: two cut-through frames of full beats, back to back and without gaps
        first = rng.randint(40, 80)
        second = rng.randint(2, 20)
        scenario.good_south(group, first * MAC_BEAT_BYTES)
        scenario.good_south(group, second * MAC_BEAT_BYTES)

        # Second group: one short section, 60 to 120 clk_in cycles after the first beat. Its idle field
        # counts clk_half cycles, and the delay is cut so that the section has waited 64 clk_in cycles
        # before the frames end.
        delay = rng.randint(30, min(60, 2 * (first + second) - 35))
        queue = rng.randrange(queues)
        scenario.section(streams[queue][0], start + 400_000 - PORT_PICK_OFFSET, rng.randint(1, 24), group + 1,
                         idle=delay)

    exact_all(scenario)
    return scenario


PORT_WALKS_START = 15_500_000
PORT_WALKS_ROUNDS = 4
PORT_WALKS_ROUND_NS = 16_000


def port_walks(queues):
    scenario = Scenario("port_walks", queues, 121)
    scenario.time_start(PORT_WALKS_START)
    streams = symbol_streams(queues, PORT_PICK_OFFSET, 10_000)
    scenario.base_config(streams)
    scenario.end_block()
    rng = scenario.rng

    for round_index in range(PORT_WALKS_ROUNDS):
        group = 2 * round_index + 1
        mark = PORT_WALKS_START + 20_000 + PORT_WALKS_ROUND_NS * round_index

        # First group: an 8-beat cut-through frame that holds the stalled port
        scenario.good_south(group, 8 * MAC_BEAT_BYTES)

        # Second group: three queues, each with a long section that passes its window close in the stall
        # and a short one behind it
        for index, queue in enumerate(rng.sample(range(queues), 3)):
            scenario.section(streams[queue][0], mark + 3_000 + 100 * index - PORT_PICK_OFFSET,
                             rng.randint(6_000, MAX_SECTION_BYTES), group + 1, expire=True)
            scenario.section(streams[queue][0], mark + 60_000 - PORT_PICK_OFFSET, rng.randint(1, 24), group + 1)

    exact_all(scenario)
    return scenario


PORT_DROPPED_START = 16_000_000
SYMBOL_SECTION_BYTES = 7_644


def port_dropped_symbol(queues):
    scenario = Scenario("port_dropped_symbol", queues, 122)
    scenario.time_start(PORT_DROPPED_START)
    streams = symbol_streams(6, PORT_PICK_OFFSET, 10_000)
    scenario.base_config(streams)
    scenario.end_block()
    rng = scenario.rng
    mark = PORT_DROPPED_START + 20_000

    # Group 1: an 8-beat cut-through frame that holds the stalled port
    scenario.good_south(1, 8 * MAC_BEAT_BYTES)

    # Group 2: one symbol of six streams at 273 PRBs, which passes its window close in the stall, and a
    # short section behind it in each queue
    for queue in range(6):
        scenario.section(streams[queue][0], mark + 20_000 - PORT_PICK_OFFSET, SYMBOL_SECTION_BYTES, 2,
                         expire=True)
    for queue in range(6):
        scenario.section(streams[queue][0], mark + 600_000 - PORT_PICK_OFFSET, rng.randint(1, 40), 2)

    # Group 3: the next symbol, which needs the blocks of the dropped one
    for queue in range(6):
        scenario.section(streams[queue][0], mark + 600_000 - PORT_PICK_OFFSET, SYMBOL_SECTION_BYTES, 3)

    exact_all(scenario)
    return scenario


PORT_HANDOVER_START = 14_000_000
PORT_HANDOVER_ROUNDS = 4
PORT_HANDOVER_ROUND_NS = 20_000
PORT_HANDOVER_CLOSE_NS = 12_000
FILL_SECTION_BYTES = 8_064


def port_walk_handover(queues):
    scenario = Scenario("port_walk_handover", queues, 123)
    scenario.time_start(PORT_HANDOVER_START)
    streams = symbol_streams(queues, PORT_PICK_OFFSET, 10_000)
    scenario.base_config(streams)
    scenario.end_block()
    rng = scenario.rng

    for round_index in range(PORT_HANDOVER_ROUNDS):
        group = 2 * round_index + 1
        mark = PORT_HANDOVER_START + 20_000 + PORT_HANDOVER_ROUND_NS * round_index

        # First group: a 16-beat cut-through frame, still running when the long sections pass their close
        scenario.good_south(group, 16 * MAC_BEAT_BYTES)

        # Second group: three queues, each with a long section that passes its window close in the same
        # clk_qtr cycle and two urgent short ones behind it
        for queue in rng.sample(range(queues), 3):
            scenario.section(streams[queue][0], mark + PORT_HANDOVER_CLOSE_NS - PORT_PICK_OFFSET,
                             rng.randint(6_000, MAX_SECTION_BYTES), group + 1, expire=True)
            for index in range(2):
                scenario.section(streams[queue][0], mark + 17_000 + 40 * index - PORT_PICK_OFFSET,
                                 rng.randint(1, 24), group + 1)

    # Last groups: 256 blocks of one queue behind a stalled frame, which fit only if every block is free
    group = 2 * PORT_HANDOVER_ROUNDS + 1
    mark = PORT_HANDOVER_START + 20_000 + PORT_HANDOVER_ROUND_NS * PORT_HANDOVER_ROUNDS
    queue = rng.randrange(queues)
    scenario.good_south(group, 8 * MAC_BEAT_BYTES)
    for _ in range(6):
        scenario.section(streams[queue][0], mark + 100_000 - PORT_PICK_OFFSET, FILL_SECTION_BYTES, group + 1)
    scenario.section(streams[queue][0], mark + 100_000 - PORT_PICK_OFFSET, 4 * 192, group + 1)

    exact_all(scenario)
    return scenario


PORT_OWED_ROUNDS = 6


def port_owed_walk(queues):
    """Configuration and one short cut-through frame for each round: the bench builds the sections of the
    run, with window closes taken from the time at which each round starts."""
    scenario = Scenario("port_owed_walk", queues, 125)
    scenario.time_start(3_000_000)
    scenario.base_config(symbol_streams(queues, PORT_PICK_OFFSET, 10_000))
    scenario.end_block()
    rng = scenario.rng
    for group in range(1, PORT_OWED_ROUNDS + 1):
        scenario.good_south(group, rng.randint(2, 8) * MAC_BEAT_BYTES - rng.randint(0, 40))
    return scenario


def port_reset(queues):
    scenario = Scenario("port_reset", queues, 114)
    scenario.time_start(11_000_000)
    scenario.base_config({})
    scenario.end_block()
    rng = scenario.rng

    # Groups 1 to 32: back-to-back one- and two-beat frames, one group for each core reset
    for group in range(1, 33):
        for index in range(40):
            length = rng.randint(60, 64) if index % 2 == 0 else rng.randint(65, 128)
            scenario.good_south(group, length)
    return scenario


def identity_only(name, queues, seed):
    """Only the identity read, for a run that drives its own traffic."""
    scenario = Scenario(name, queues, seed)
    scenario.time_start(5_000_000)
    scenario.read(REG_ID, 0xD0DA0100 | queues)
    scenario.end_block()
    return scenario


def port_refill(queues):
    """Only the identity read, since the run builds its own sections and configuration."""
    scenario = Scenario("port_refill", queues, 113)
    scenario.time_start(5_000_000)
    scenario.read(REG_ID, 0xD0DA0100 | queues)
    scenario.end_block()
    return scenario


BUILDERS = {
    "workload": workload,
    "cut_through": cut_through,
    "deadlines": deadlines,
    "stalls": stalls,
    "errors": errors,
    "symbol": symbol,
    "one_beat": one_beat,
    "ring": ring,
    "dividers": dividers,
    "resets_alone": lambda queues: resets("resets_alone", queues, 110, 6),
    "resets_together": lambda queues: resets("resets_together", queues, 111, 6),
    "reset_phases": lambda queues: resets("reset_phases", queues, 112, 12),
    "port_pick": port_pick,
    "port_reset": port_reset,
    "port_discard": port_discard,
    "port_hidden": port_hidden,
    "port_late_end": port_late_end,
    "port_latency": port_latency,
    "port_pause": port_pause,
    "port_walks": port_walks,
    "port_dropped_symbol": port_dropped_symbol,
    "port_walk_handover": port_walk_handover,
    "port_refill": port_refill,
    "port_owed_walk": port_owed_walk,
    "ring_reset": lambda queues: identity_only("ring_reset", queues, 115),
    "port_room": lambda queues: port_room("port_room", queues, 113),
    "port_half_reset": lambda queues: port_room("port_half_reset", queues, 114),
}


def generate(folder, queues):
    os.makedirs(folder, exist_ok=True)
    for name, builder in BUILDERS.items():
        scenario = builder(queues)
        scenario.dump(folder)
        print(f"model: {name}: {len(scenario.south)} south frames, {len(scenario.sections)} sections, "
              f"{len(scenario.frames)} north frames")


def check(folder, queues):
    with tempfile.TemporaryDirectory() as fresh:
        generate(fresh, queues)
        names = sorted(name for name in os.listdir(fresh))
        stale = sorted(name for name in os.listdir(folder) if name.endswith(".hex") and name not in names)
        differ = [name for name in names if not os.path.exists(os.path.join(folder, name))
                  or not filecmp.cmp(os.path.join(folder, name), os.path.join(fresh, name), shallow=False)]
    for name in differ:
        print(f"model: {name} differs from a fresh generation")
    for name in stale:
        print(f"model: {name} is not generated any more")
    if differ or stale:
        print("model: VECTORS STALE")
        return 1
    print(f"model: {len(names)} vector files match a fresh generation")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Generate the Deodar-ULS bench vectors.")
    parser.add_argument("--out", default="tests/cases", help="folder for the vector files")
    parser.add_argument("--check", action="store_true", help="compare the folder with a fresh generation")
    parser.add_argument("--queues", type=int, default=8, help="NUM_QUEUES of the design")
    arguments = parser.parse_args()
    if arguments.check:
        return check(arguments.out, arguments.queues)
    generate(arguments.out, arguments.queues)
    return 0


if __name__ == "__main__":
    sys.exit(main())
