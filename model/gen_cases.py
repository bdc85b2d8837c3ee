#!/usr/bin/env python3
"""Writes the testbench cases into tests/cases/: python3 model/gen_cases.py [--out FOLDER] [NAME ...]"""

import copy
import os
import random
import sys

from rsi_model import (STASH_ENTRIES, KEY_NULL, KEY_SOURCE, KEY_IP, MISSES, CONTROL, TIME_STEP, TABLE_CMD, TABLE_DATA0,
                       COUNTER_CMD, ECC_INJECT, FRAMES_OUT, ECC_CORRECTED, ECC_UNCORRECTABLE, ID, STATUS, TOP_STATUS,
                       SCRATCH, RESET_EVENTS, TARGET_WAY0, TARGET_WAY1, TARGET_STASH, TARGET_DEST, null_key,
                       source_key, ip_key, hash0, hash1, entry_word, dest_word, hsiao_decode)
from case_writer import (Case, FrameBytes, TOP, OK, ERROR, EITHER, RECORD, CORE_RESET_MIN, APB_RESET_MIN,
                         INIT_END)

COMMAND = "python3 model/gen_cases.py"
CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


# streams

class Streams:
    """The streams of one port: table entries placed through the host, and frame makers."""

    def __init__(self, case, port, first_stream, ids=None):
        self.case = case
        self.port = port
        self.rng = case.rng
        self.next_stream = first_stream
        self.ids = list(ids or [])
        self.makers = []
        self.hits = []
        self.next_dest = 0

    def stream_id(self):
        if self.ids:
            return self.ids.pop(0)
        stream = self.next_stream
        self.next_stream += 1
        return stream

    def free_place(self, key_type, key, prefer):
        model = self.case.ports[self.port]
        order = {TARGET_WAY0: [TARGET_WAY0, TARGET_WAY1, TARGET_STASH],
                 TARGET_WAY1: [TARGET_WAY1, TARGET_WAY0, TARGET_STASH],
                 TARGET_STASH: [TARGET_STASH, TARGET_WAY0, TARGET_WAY1]}[prefer]
        for where in order:
            if where == TARGET_WAY0 and model.way[0][hash0(key_type, key)] == 0:
                return where, None
            if where == TARGET_WAY1 and model.way[1][hash1(key_type, key)] == 0:
                return where, None
            if where == TARGET_STASH and 0 in model.stash:
                return where, model.stash.index(0)
        raise RuntimeError("no free slot")

    def add(self, key_type, key, prefer):
        stream = self.stream_id()
        queue = self.rng.randrange(8)
        where, index = self.free_place(key_type, key, prefer)
        self.case.place(self.port, key_type, key, stream, queue, where, index)
        self.hits.append(stream)
        return stream

    def mac(self):
        return (self.rng.getrandbits(46) << 2) | (self.rng.getrandbits(1) << 1)

    def tags(self, vid, inner=None):
        if vid is None:
            return []
        tags = [(self.rng.choice([0x8100, 0x88A8]), self.rng.randrange(8), vid)]
        if inner is not None:
            tags.append((self.rng.choice([0x8100, 0x88A8]), self.rng.randrange(8), inner))
        return tags

    def ip_stream(self, prefer, vid=None, inner=None, dscp=None):
        dmac = self.mac()
        tag = self.rng.randrange(4096)
        self.case.destination(self.port, self.next_dest, dmac, vid or 0, tag)
        self.next_dest += 1
        address = (self.rng.getrandbits(32), self.rng.getrandbits(32), self.rng.getrandbits(16),
                   self.rng.getrandbits(16), self.rng.randrange(64) if dscp is None else dscp)
        stream = self.add(KEY_IP, ip_key(*address, tag), prefer)

        def make(flags=None):
            ip = {"source": address[0], "destination": address[1], "source_port": address[2],
                  "destination_port": address[3], "dscp": address[4]}
            if flags is not None:
                ip["flags_offset"] = flags
            return FrameBytes(dmac, self.mac(), self.tags(vid, inner), 0x0800, ip, self.rng)
        self.makers.append(make)
        return stream, make, dmac, address

    def null_stream(self, prefer, vid=None, inner=None):
        dmac = self.mac()
        stream = self.add(KEY_NULL, null_key(dmac, vid or 0), prefer)

        def make():
            ethertype = self.rng.choice([0x0800, 0x88F7, 0x22F0, 0x86DD])
            ip = self.random_ip() if ethertype == 0x0800 else None
            return FrameBytes(dmac, self.mac(), self.tags(vid, inner), ethertype, ip, self.rng)
        self.makers.append(make)
        return stream, make, dmac

    def source_stream(self, prefer, vid=None):
        smac = self.mac()
        stream = self.add(KEY_SOURCE, source_key(smac, vid or 0), prefer)

        def make():
            return FrameBytes(self.mac(), smac, self.tags(vid), self.rng.choice([0x88F7, 0x0800]),
                              self.random_ip(), self.rng)
        self.makers.append(make)
        return stream, make, smac

    def random_ip(self):
        return {"source": self.rng.getrandbits(32), "destination": self.rng.getrandbits(32),
                "source_port": self.rng.getrandbits(16), "destination_port": self.rng.getrandbits(16),
                "dscp": self.rng.randrange(64)}

    def miss(self):
        vid = self.rng.choice([None, self.rng.randrange(4096)])
        return FrameBytes(self.mac(), self.mac(), self.tags(vid), 0x0800, self.random_ip(), self.rng)


def standard_streams(case, port, misses=True, ids=None):
    """Two IP, two null and one source stream, placed over both ways and the stash."""
    streams = Streams(case, port, 16 + 40 * port, ids)
    rng = case.rng
    streams.ip_stream(TARGET_WAY0, vid=rng.randrange(1, 4096))
    streams.ip_stream(TARGET_WAY1, vid=None)
    streams.null_stream(TARGET_WAY1, vid=rng.randrange(1, 4096), inner=rng.randrange(4096))
    streams.null_stream(TARGET_STASH, vid=None)
    streams.source_stream(TARGET_WAY0, vid=rng.randrange(4096))
    if misses:
        streams.makers.append(streams.miss)
    return streams


def light_streams(case, port, misses=True):
    """One IP, one null and one source stream, in way 0, way 1 and the stash, for runs whose frames
    only need to hit in every place."""
    streams = Streams(case, port, 16 + 40 * port)
    rng = case.rng
    streams.ip_stream(TARGET_WAY0, vid=rng.randrange(1, 4096))
    streams.null_stream(TARGET_WAY1, vid=rng.randrange(1, 4096), inner=rng.randrange(4096))
    streams.source_stream(TARGET_STASH, vid=rng.randrange(4096))
    if misses:
        streams.makers.append(streams.miss)
    return streams


# traffic

def traffic(case, port_streams, count, spacing=6, start=8, length=None, gaps=None, error_rate=0.0,
            miss_rate=0.05, runs=(1, 1, 2, 3, 4), together=True):
    """Frames on every port of port_streams, every spacing cycles, with runs of one stream."""
    rng = case.rng
    case.order()
    items = []
    end = case.now
    for port, streams in port_streams.items():
        time = case.now + start + (0 if together else rng.randrange(6))
        maker = None
        remaining = 0
        for _ in range(count):
            if remaining == 0:
                if streams.makers[-1] == streams.miss and rng.random() < miss_rate:
                    maker = streams.miss
                else:
                    hit_makers = [m for m in streams.makers if m != streams.miss] or streams.makers
                    maker = rng.choice(hit_makers)
                remaining = rng.choice(runs)
            remaining -= 1
            size = length() if length else 64
            frame_gaps = gaps() if gaps else []
            beats = max(1, (size + 15) // 16)
            frame_gaps = frame_gaps[:beats - 1]
            while case.near_blackout_edge(time):
                time += spacing
            error = 0
            if rng.random() < error_rate:
                error = rng.randrange(beats) + 1
            items.append((time, port, maker(), size, error, frame_gaps))
            last = time + beats - 1 + sum(frame_gaps)
            end = max(end, last)
            time = max(time + spacing, last + 1 + (spacing - 6 if spacing > 6 else 0))
    items.sort(key=lambda item: (item[0], item[1]))
    for time, port, header, size, error, frame_gaps in items:
        case.frame(port, 0, header, size, error_beat=error, gaps=frame_gaps, absolute=time)
    return end


def replace_some(case, port_streams, count, misses=True):
    """After a core reset the tables are empty; refill a few ports and let the others miss."""
    for port in case.rng.sample(range(8), count):
        port_streams[port] = light_streams(case, port, misses)
    case.wait_apb()


def finish(case, port_streams, drops_tracked=False):
    case.quiet()
    for port, streams in sorted(port_streams.items()):
        for stream in streams.hits:
            case.counter_tracked(port, stream)
    for port in range(8):
        case.events(port, clear=False, drops_tracked=drops_tracked)
    case.wait_apb()


def start(case, ports=(0, 7)):
    for port in ports:
        case.apb_read(port, STATUS)
        case.apb_read(port, ID)
    case.apb_write(TOP, RESET_EVENTS, 1)
    case.apb_read(TOP, RESET_EVENTS)
    case.wait_apb()


# runs

def workload(case):
    port_streams = {port: standard_streams(case, port) for port in range(8)}
    case.wait_apb()
    case.measure(True)
    end = traffic(case, port_streams, 500, miss_rate=0.04, error_rate=0.01)
    for poll in range(6):
        case.wait(400)
        case.counter_tracked(poll % 8, port_streams[poll % 8].hits[poll % 5])
    case.wait(end - case.now)
    case.measure(False)
    finish(case, {port: port_streams[port] for port in (0, 3, 4, 7)})


def rc_sweep_op(case, port, value):
    """A host access to be caught by a reset: a write, or a read of a known register."""
    if case.rng.getrandbits(1):
        case.apb_write(port, CONTROL, value, expect=EITHER)
    else:
        case.apb_read(port, TIME_STEP, expect=EITHER)


def registers_after_reset(case, port, stream):
    """Sets a partition's registers away from their reset values, reads the written ones back,
    applies a core reset at its minimum length and reads every register of the partition.  It
    draws nothing from the case's generator."""
    case.quiet()
    # COUNTER_CMD takes the stream and the clear bit; the bench works the counts out from its frames
    case.counter_tracked(port, stream, clear=True)
    written = [(TABLE_DATA0 + position, value)
               for position, value in enumerate((0x89ABCDEF, 0x01234567, 0xFEDCBA98, 0x76543210))]
    # a write of stash entry 1 sets every field of TABLE_CMD non-zero
    written += [(TABLE_CMD, (1 << 12) | (TARGET_STASH << 8) | 1)]
    written += [(CONTROL, 5), (TIME_STEP, 0x2468ACE1), (ECC_INJECT, 0x7152A)]
    for register, value in written:
        case.apb_write(port, register, value)
    for register, _ in written:
        case.apb_read(port, register)
    case.wait_apb()
    case.core_reset(0)
    case.wait_init(port)
    for register in range(ID, ECC_UNCORRECTABLE + 1):
        case.apb_read(port, register)
    case.wait_apb()


def reset_core(case):
    port_streams = {port: light_streams(case, port) for port in range(8)}
    case.wait_apb()

    # mid traffic, frames go on through reset and init
    for round_number in range(2):
        plan_delay = 300 + case.rng.randrange(200)
        plan = case.plan_reset("RC", plan_delay, CORE_RESET_MIN)
        traffic(case, port_streams, 160, error_rate=0.02)
        case.wait(100)
        case.counter_tracked(round_number, port_streams[round_number].hits[0])
        case.fire(plan)
        # frames after init miss and take the miss queue, so the first access leaves CONTROL alone
        case.apb_write(round_number + 2, TABLE_DATA0, 0x600DF00D, expect=RECORD)
        case.emit("AQ", round_number + 2, "%x" % TABLE_DATA0, "600df00d", "0", "ffffffff")
        case.ports[round_number + 2].table_data[0] = 0
        case.apb_write(round_number + 2, TABLE_DATA0, 0)
        case.quiet()
        case.apb_read(TOP, RESET_EVENTS)
        case.apb_write(TOP, RESET_EVENTS, 1)
        case.apb_read(TOP, RESET_EVENTS)
        replace_some(case, port_streams, 2)
        traffic(case, port_streams, 40)
        case.drain()
        for port in range(0, 8, 3):
            case.counter_tracked(port, port_streams[port].hits[case.rng.randrange(len(port_streams[port].hits))])
        case.wait_apb()

    # a core reset returns every register of a partition to its reset value: port 6's writable
    # registers are set away from theirs (ECC_INJECT with every field set, while no update takes
    # the flips), and every register is read after the reset
    registers_after_reset(case, 6, port_streams[6].hits[0])

    # each phase of the handshake, reset at its minimum length
    for delay in range(0, 96, 3):
        port = case.rng.randrange(8)
        case.apb_write(port, TIME_STEP, 1)
        case.wait_apb()
        rc_sweep_op(case, port, case.rng.randrange(8))
        case.core_reset(delay)
        target = case.rng.randrange(8)
        value = case.rng.randrange(1, 8)
        case.apb_write(target, CONTROL, value, expect=RECORD)
        case.emit("AQ", target, "%x" % CONTROL, "%x" % value, "0", "7")
        case.ports[target].control = 0
        case.apb_write(target, CONTROL, 0)
        case.apb_read(TOP, RESET_EVENTS)
        case.apb_write(TOP, RESET_EVENTS, case.rng.getrandbits(32) & ~1)
        case.apb_read(TOP, RESET_EVENTS)
        case.apb_write(TOP, RESET_EVENTS, 1)
        case.wait_apb()

    # a long reset: partitions refuse, the top answers
    case.apb_write(TOP, SCRATCH, 0x5A5A1234)
    case.emit("AD", 12)
    case.apb_write(3, CONTROL, 6, expect=ERROR)
    case.apb_read(3, ID, expect=ERROR, mask=0)
    case.emit("AR", TOP, "%x" % TOP_STATUS, "1", "1", OK, 0)
    case.apb_read(TOP, SCRATCH)
    case.apb_read(TOP, 0)
    case.core_reset(0, 400)
    case.wait_init(3)
    case.apb_read(3, CONTROL)
    case.top_status_idle()
    case.apb_read(TOP, SCRATCH)
    case.wait_apb()

    replace_some(case, port_streams, 2)
    traffic(case, port_streams, 30)
    finish(case, {port: port_streams[port] for port in (1, 6)})


def reset_apb(case):
    port_streams = {port: light_streams(case, port) for port in range(8)}
    case.wait_apb()

    # presetn in each phase of the handshake, with traffic running
    total = 0
    for delay in range(0, 110, 3):
        total += delay + APB_RESET_MIN + 120
    traffic(case, port_streams, total // 6 + 10, error_rate=0.01)
    for delay in range(0, 110, 3):
        old_port = case.rng.randrange(8)
        new_port = (old_port + 1 + case.rng.randrange(7)) % 8
        old_value = case.ports[old_port].table_data[0]
        value = case.rng.getrandbits(32)
        if case.rng.getrandbits(1):
            case.apb_write(old_port, TABLE_DATA0, value, expect=EITHER)
        else:
            case.apb_read(old_port, TABLE_DATA0, expect=EITHER, mask=0)
            value = old_value
        case.apb_reset(delay)
        # a transfer that starts in the reset of the apb side is answered as it ends, while both
        # flops of the ack and busy synchronisers still hold their reset value
        case.emit("AR", TOP, "%x" % TOP_STATUS, "c", "e", OK, 0)
        # frames that miss take CONTROL, so the sweep writes a table data register
        case.apb_write(new_port, TABLE_DATA0 + 1, case.rng.getrandbits(32))
        case.apb_read(new_port, TABLE_DATA0 + 1)
        case.emit("AE", old_port, "%x" % TABLE_DATA0, "%x" % old_value, "%x" % value, "ffffffff")
        case.apb_write(old_port, TABLE_DATA0, case.rng.getrandbits(32))
        case.apb_read(TOP, RESET_EVENTS)
        case.apb_read(TOP, SCRATCH)
        case.apb_write(TOP, SCRATCH, case.rng.getrandbits(32))
        case.wait_apb(sync=False)
    case.quiet()

    # status in the second cycle out of reset
    # a read set up three pclk cycles after presetn is seen high is answered in the first or second
    # cycle after the apb side leaves reset, by where the rise falls in its pclk cycle, and the
    # synchronised ack and busy read high in both, so the release steps through a whole pclk cycle
    for delay in range(9):
        case.apb_reset(delay)
        case.emit("AD", 3)
        case.emit("AR", TOP, "%x" % TOP_STATUS, "c", "e", OK, 0)
        case.wait_apb()

    # presetn while an access waits for the initialiser, then a write at once; the old access
    # starts once the bridge sees the core out of reset, so that the core side really holds it
    for delay in range(40, 330, 18):
        case.core_reset(0)
        port = case.rng.randrange(8)
        value = case.rng.randrange(1, 8)
        case.emit("AD", 3)
        case.apb_write(port, TIME_STEP, 7, expect=EITHER)
        case.apb_reset(delay)
        case.apb_write(port, CONTROL, value, expect=RECORD)
        case.emit("AQ", port, "%x" % CONTROL, "%x" % value, "0", "7")
        case.emit("AE", port, "%x" % TIME_STEP, "1", "7", "ffffffff")
        case.apb_write(port, TIME_STEP, 1)
        case.ports[port].control = 0
        case.apb_write(port, CONTROL, 0)
        case.wait_apb()
    replace_some(case, port_streams, 2)
    traffic(case, port_streams, 30)
    finish(case, {port: port_streams[port] for port in (0, 5)})


def reset_both(case):
    port_streams = {port: light_streams(case, port) for port in range(8)}
    case.wait_apb()
    rng = case.rng
    for round_number in range(12):
        delay = 40 + rng.randrange(120)
        plan = case.plan_reset("RB", delay, CORE_RESET_MIN)
        traffic(case, port_streams, 40, together=False, error_rate=0.05)
        choice = rng.randrange(5)
        target = rng.randrange(8)
        if choice == 0:
            case.emit("AR", target, "%x" % rng.randrange(0x18), "0", "0", EITHER, 0)
        elif choice == 1:
            case.emit("AW", target, "%x" % ID, "%x" % rng.getrandbits(32), EITHER)
        elif choice == 2:
            case.emit("AW", target, "%x" % FRAMES_OUT, "0", EITHER)
        elif choice == 3:
            case.emit("AR", TOP, "%x" % rng.randrange(4), "0", "0", EITHER, 0)
        else:
            case.emit("AW", TOP, "%x" % SCRATCH, "0", EITHER)
        case.wait(delay - 30 if delay > 30 else 0)
        case.fire(plan)
        port = rng.randrange(8)
        case.apb_write(port, TABLE_DATA0 + 3, rng.getrandbits(32))
        case.apb_read(port, TABLE_DATA0 + 3)
        case.apb_read(TOP, SCRATCH)
        case.apb_write(TOP, RESET_EVENTS, 1)
        case.apb_read(TOP, RESET_EVENTS)
        if round_number % 2:
            replace_some(case, port_streams, 1)
        traffic(case, port_streams, 12)
        case.drain()
    finish(case, {port: port_streams[port] for port in (2, 7)})


def short_frames(case):
    port_streams = {port: light_streams(case, port) for port in range(8)}
    case.wait_apb()
    rng = case.rng

    def size():
        return rng.choice([64, 64, 64, rng.randrange(1, 17), rng.randrange(17, 33),
                           rng.randrange(33, 49), rng.randrange(49, 64), rng.randrange(49, 65)])
    traffic(case, port_streams, 300, length=size, runs=(1, 2))
    case.quiet()
    for port in range(8):
        case.events(port, clear=False)

    # longest frames and the length limit, on every port
    for size in (16383, 16384, 16400, 16420, 16369, 1518, 20000):
        for port in range(8):
            case.frame(port, 4, port_streams[port].makers[port % 3](), size)
        case.drain()
    for port in range(8):
        case.counter_exact(port, port_streams[port].hits[port % 3])
    case.quiet()
    injection_sweep(case, 0)
    finish(case, port_streams)


def idle_beats(case):
    port_streams = {}
    rng = case.rng
    for port in range(8):
        streams = Streams(case, port, 16 + 40 * port)
        for tags in range(3):
            vid = None if tags == 0 else rng.randrange(4096)
            inner = None if tags < 2 else rng.randrange(4096)
            streams.ip_stream(rng.choice([TARGET_WAY0, TARGET_WAY1]), vid=vid, inner=inner)
            streams.null_stream(rng.choice([TARGET_WAY0, TARGET_WAY1, TARGET_STASH]), vid=vid, inner=inner)
        streams.makers.append(streams.miss)
        port_streams[port] = streams
    case.wait_apb()

    def gaps():
        return [rng.choice([0, 0, 1, 2, 3, 5]) for _ in range(3)] + [rng.choice([0, 0, 1]) for _ in range(4)]

    def size():
        return rng.choice([64, 64, 80, 100, 128])
    traffic(case, port_streams, 220, gaps=gaps, length=size, together=False)
    case.quiet()
    priority_sweep(case, gaps)
    finish(case, port_streams)


def stash_rounds(entries):
    """Splits entries meant for the stash into rounds that fit it, each entry with its slot."""
    return [list(zip(range(STASH_ENTRIES), entries[first:first + STASH_ENTRIES]))
            for first in range(0, len(entries), STASH_ENTRIES)]


def priority_sweep(case, gaps):
    """On every port, one frame's ip, null and source keys each in both ways and the stash, taken
    out one by one from the winner down.  The null key takes two stash slots, and the lower one must
    win.  Where the stash cannot hold all four entries, they take turns over several rounds."""
    rng = case.rng
    plans = {}
    for port in range(8):
        dmac = (rng.getrandbits(46) << 2) | 2
        smac = (rng.getrandbits(46) << 2) | 2
        vid = rng.randrange(1, 4095)
        address = (rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(16), rng.getrandbits(16),
                   rng.randrange(64))
        tag = rng.getrandbits(12)
        keys = {KEY_IP: ip_key(*address, tag), KEY_NULL: null_key(dmac, vid), KEY_SOURCE: source_key(smac, vid)}
        # the lowest valid slot that matches gives the tag
        slots = sorted(rng.sample(range(8), 3))
        case.destination(port, slots[0], dmac, vid, tag ^ 0x800, valid=0, changed_only=True)
        case.destination(port, slots[1], dmac, vid, tag, changed_only=True)
        case.destination(port, slots[2], dmac, vid, tag ^ 0x001, changed_only=True)
        plans[port] = (dmac, smac, vid, address, keys)

    def probe():
        for port in range(8):
            dmac, smac, vid, address, _ = plans[port]
            ip = {"source": address[0], "destination": address[1], "source_port": address[2],
                  "destination_port": address[3], "dscp": address[4], "flags_offset": 0}
            for tags in ([(0x88A8, 3, vid), (0x8100, 0, rng.getrandbits(12))], [(0x8100, 5, vid)],
                         [(0x8100, 5, vid ^ 1)], [(0x8100, 1, vid), (0x88A8, 1, 3), (0x8100, 1, 4)],
                         [(0x9100, 1, vid)]):
                size = rng.randrange(64, 90)
                case.frame(port, 6, FrameBytes(dmac, smac, tags, 0x0800, ip, rng), size,
                           gaps=gaps()[:(size + 15) // 16 - 1])
        case.drain()

    for stash in stash_rounds([KEY_NULL, KEY_NULL, KEY_SOURCE, KEY_IP]):
        removals = {}
        for port in range(8):
            keys = plans[port][4]
            streams = rng.sample(range(512), 6 + len(stash))
            for slot, key_type in stash:
                word = entry_word(key_type, streams.pop(), rng.randrange(8), keys[key_type])
                case.table_write(port, TARGET_STASH, slot, word, changed_only=True)
            for key_type in (KEY_SOURCE, KEY_NULL, KEY_IP):
                for where, index in ((TARGET_WAY1, hash1(key_type, keys[key_type])),
                                     (TARGET_WAY0, hash0(key_type, keys[key_type]))):
                    word = entry_word(key_type, streams.pop(), rng.randrange(8), keys[key_type])
                    case.table_write(port, where, index, word, changed_only=True)
            removals[port] = []
            for key_type in (KEY_IP, KEY_NULL, KEY_SOURCE):
                removals[port] += [(TARGET_WAY0, hash0(key_type, keys[key_type])),
                                   (TARGET_WAY1, hash1(key_type, keys[key_type]))]
                removals[port] += [(TARGET_STASH, slot) for slot, stashed in stash if stashed == key_type]
        case.wait_apb()

        probe()
        for number in range(len(removals[0])):
            for port in range(8):
                where, index = removals[port][number]
                case.table_write(port, where, index, 0, changed_only=True)
            case.wait_apb()
            probe()

    # entries whose key bits equal a probe of another type, in every stash slot and both ways; the
    # stash entries take turns where the stash is small
    kinds = [(KEY_SOURCE, KEY_NULL), (KEY_IP, KEY_NULL), (KEY_IP, KEY_SOURCE), (KEY_NULL, KEY_SOURCE)]
    stashed = [kinds[number % len(kinds)] for number in range(max(len(kinds), STASH_ENTRIES))]
    wayed = [(TARGET_WAY0, (KEY_IP, KEY_NULL)), (TARGET_WAY1, (KEY_SOURCE, KEY_NULL))]
    for round_number, stash in enumerate(stash_rounds(stashed)):
        places = [(TARGET_STASH, slot, kind) for slot, kind in stash]
        if round_number == 0:
            places += [(where, None, kind) for where, kind in wayed]
        frames = {}
        for port in range(8):
            frames[port] = []
            for where, index, (entry_type, probe_type) in places:
                address = (rng.getrandbits(46) << 2) | 2
                vid = rng.getrandbits(12)
                key = (address << 12) | vid
                word = entry_word(entry_type, rng.randrange(512), rng.randrange(8), key)
                if where == TARGET_WAY0:
                    index = hash0(probe_type, key)
                elif where == TARGET_WAY1:
                    index = hash1(probe_type, key)
                case.table_write(port, where, index, word, changed_only=True)
                other = (rng.getrandbits(46) << 2) | 2
                if probe_type == KEY_NULL:
                    frames[port].append(FrameBytes(address, other, [(0x8100, 2, vid)], 0x88F7, None, rng))
                else:
                    frames[port].append(FrameBytes(other, address, [(0x8100, 2, vid)], 0x88F7, None, rng))
        case.wait_apb()
        for port in range(8):
            for header in frames[port]:
                case.frame(port, 6, header, 64, gaps=gaps()[:3])
        case.drain()


def counter_bypass(case):
    rng = case.rng
    port_streams = {port: standard_streams(case, port, misses=False) for port in (0, 1, 5)}
    case.wait_apb()
    one = port_streams[0]
    target = one.hits[0]

    # back to back frames of one stream under polling
    for spacing in (6, 7, 6, 8):
        single = Streams(case, 0, 0)
        single.makers = [one.makers[0]]
        end = traffic(case, {0: single}, 240, spacing=spacing, length=lambda: rng.choice([64, 64, 65, 72, 96]))
        other = Streams(case, 1, 0)
        other.makers = port_streams[1].makers[:2]
        traffic(case, {1: other}, 200, spacing=6, length=lambda: rng.randrange(64, 128))
        polls = 0
        while case.now < end - 200:
            clear = rng.random() < 0.4
            stream = target if rng.random() < 0.8 else port_streams[1].hits[rng.randrange(2)]
            port = 0 if stream == target else 1
            case.counter_tracked(port, stream, clear)
            case.wait(rng.choice([40, 60, 90, 150, 250]))
            polls += 1
        case.drain()
        case.wait_apb()

    # two streams of one half and of both halves, interleaved
    mixed = Streams(case, 5, 0)
    mixed.makers = port_streams[5].makers[:4]
    end = traffic(case, {5: mixed}, 600, runs=(1, 1, 2))
    while case.now < end - 200:
        case.counter_tracked(5, port_streams[5].hits[rng.randrange(4)], rng.random() < 0.5)
        case.wait(rng.choice([50, 100, 200]))
    case.quiet()
    polling_sweep(case, 6)
    finish(case, port_streams)


def polling_sweep(case, rounds):
    """Host reads and clears of every port, each among back to back frames of the stream read and
    of another stream, so that the command meets updates at every offset on both halves.  The
    counter words of the streams, 0x55 and 0xAA in each half, set every address bit both ways."""
    rng = case.rng
    port_streams = {}
    for port in range(8):
        streams = Streams(case, port, 0, [0x0AA, 0x155, 0x154, 0x0AB, 0x1FF])
        for prefer in (TARGET_WAY0, TARGET_WAY1, TARGET_STASH):
            streams.null_stream(prefer, vid=rng.randrange(4096))
        for prefer in (TARGET_WAY0, TARGET_WAY1):
            streams.source_stream(prefer, vid=rng.randrange(4096))
        port_streams[port] = streams
    case.wait_apb()
    for _ in range(rounds):
        for port in range(8):
            streams = port_streams[port]
            index = rng.randrange(len(streams.hits))
            other = rng.randrange(len(streams.hits))
            case.counter_tracked(port, streams.hits[index], rng.random() < 0.4)
            time = case.now + rng.randrange(12)
            for _ in range(16):
                maker = streams.makers[index if rng.random() < 0.7 else other]
                size = rng.choice([64, 64, 70, 80])
                case.frame(port, 0, maker(), size, absolute=time)
                time += max(rng.choice([6, 6, 6, 7, 8]), (size + 15) // 16)
            case.wait_apb()

    # plain reads cost one access each, and the counts read at the end show any update they lost
    for number in range(2 * rounds):
        for port in range(8):
            streams = port_streams[port]
            index = rng.choice([1, 3, 4] if number % 2 else [0, 2])
            case.apb_write(port, COUNTER_CMD, streams.hits[index])
            time = case.now + rng.randrange(12)
            for _ in range(12):
                case.frame(port, 0, streams.makers[index](), 64, absolute=time)
                time += rng.choice([6, 6, 7])
            case.wait_apb()
    for port in range(8):
        for stream in port_streams[port].hits:
            case.counter_tracked(port, stream)
    case.wait_apb()


def fragments(case):
    rng = case.rng
    port_streams = {}
    flows = []
    for port in range(8):
        streams = Streams(case, port, 16 + 40 * port)
        vid = rng.choice([None, rng.randrange(1, 4096)])
        inner = rng.choice([None, rng.randrange(4096)]) if vid is not None else None
        stream, make, dmac, address = streams.ip_stream(rng.choice([TARGET_WAY0, TARGET_WAY1]), vid, inner)
        if port % 2:
            streams.add(KEY_NULL, null_key(dmac, vid or 0), TARGET_STASH)
        else:
            streams.source_stream(TARGET_WAY1, vid=vid)
        port_streams[port] = streams
        flows.append((make, dmac, vid, inner, address))
    case.wait_apb()

    items = []
    for port in range(8):
        make, dmac, vid, inner, address = flows[port]
        streams = port_streams[port]
        time = case.now + 10
        for datagram in range(40):
            fragmented = rng.random() < 0.6
            if not fragmented:
                pieces = [rng.choice([0x0000, 0x4000])]
            else:
                count = rng.randrange(2, 5)
                offsets = sorted(rng.sample(range(1, 1000), count - 1))
                pieces = [0x2000] + [0x2000 | offset for offset in offsets[:-1]] + [offsets[-1]]
            for flags in pieces:
                if port % 2 == 0:
                    header = make(flags)
                    smac_stream_maker = streams.makers[1]
                    if rng.random() < 0.7:
                        source = smac_stream_maker()
                        header.data[6:12] = source.data[6:12]
                else:
                    header = make(flags)
                size = rng.randrange(64, 200)
                items.append((time, port, header, size))
                time += max(rng.choice([6, 7, 20]), (size + 15) // 16 + 1)
        # protocol, IHL and version variants of the same addresses
        for variant in ({"protocol": 6}, {"version_ihl": 0x46}, {"version_ihl": 0x65}):
            ip = {"source": address[0], "destination": address[1], "source_port": address[2],
                  "destination_port": address[3], "dscp": address[4]}
            ip.update(variant)
            tags = streams.tags(vid, inner)
            items.append((time, port, FrameBytes(dmac, streams.mac(), tags, 0x0800, ip, rng), 64))
            time += 13
            items.append((time, port, make(0x4000), 64))
            time += 13
    items.sort(key=lambda item: (item[0], item[1]))
    for time, port, header, size in items:
        case.frame(port, 0, header, size, absolute=time)
    case.drain()
    for port in range(8):
        for stream in port_streams[port].hits:
            case.counter_exact(port, stream)
    destination_sweep(case)
    finish(case, {})


def init_traffic(case):
    rng = case.rng
    port_streams = {port: light_streams(case, port, misses=False) for port in range(8)}
    case.wait_apb()
    for round_number in range(3):
        port = rng.randrange(8)
        delay = 150 + rng.randrange(100)
        plan = case.plan_reset("RC", delay, CORE_RESET_MIN)
        release = delay + CORE_RESET_MIN
        traffic(case, port_streams, (release + INIT_END + 200) // 6, error_rate=0.02)
        case.fire(plan)
        case.note("host accesses issued during init")
        case.apb_write(port, CONTROL, 0)
        stream = 400 + round_number
        key = null_key(0x0200000000AA + round_number, 7)
        word = entry_word(KEY_NULL, stream, 3, key)
        case.table_write(port, TARGET_WAY0, hash0(KEY_NULL, key), word)
        case.counter_exact(port, 300)
        case.apb_read(port, CONTROL)
        case.table_read(port, TARGET_WAY0, hash0(KEY_NULL, key))
        case.wait_apb()
        replace_some(case, port_streams, 2, misses=False)
        for count in range(6):
            header = FrameBytes(0x0200000000AA + round_number, port_streams[port].mac(), [(0x8100, 1, 7)],
                                0x88F7, None, rng)
            case.frame(port, 3, header, 64 + count)
        case.drain()
        case.counter_exact(port, stream)
        case.wait_apb()
    # frames that straddle the end of init
    plan = case.plan_reset("RC", 20, CORE_RESET_MIN)
    case.fire(plan)
    for port in range(8):
        streams = port_streams[port]
        case.frame(port, INIT_END - 30 - 4 * port, streams.makers[0](), 60 * 16)
    case.wait_init()
    replace_some(case, port_streams, 3)
    traffic(case, port_streams, 40)
    finish(case, port_streams)
    address_sweep(case)


def address_sweep(case):
    """In each half of every port, streams whose counter words differ from one word in exactly one
    address bit, so that a stuck address bit merges two of the counts."""
    rng = case.rng
    centres = {}
    items = []
    for port in range(8):
        model = case.ports[port]
        used = {(word >> 117) & 0x1FF for word in model.way[0] + model.way[1] + model.stash if word}
        base = (rng.getrandbits(38) << 10) | 2
        vid = rng.getrandbits(12)
        number = 0
        centres[port] = []
        for parity in (0, 1):
            centre = rng.choice([word for word in range(256)
                                 if all(2 * (word ^ mask) + parity not in used for mask in [0, 1, 2, 4, 8, 16, 32, 64, 128])])
            centres[port].append(2 * centre + parity)
            for bit in range(-1, 8):
                stream = 2 * (centre ^ (1 << bit if bit >= 0 else 0)) + parity
                dmac = base | (number << 2)
                number += 1
                key = null_key(dmac, vid)
                where = free_way(case, port, KEY_NULL, key)
                index = hash0(KEY_NULL, key) if where == TARGET_WAY0 else hash1(KEY_NULL, key)
                case.table_write(port, where, index, entry_word(KEY_NULL, stream, 5, key), changed_only=True)
                for _ in range(1 + (bit + 1) % 3):
                    items.append((port, FrameBytes(dmac, (rng.getrandbits(46) << 2) | 2, [(0x8100, 3, vid)],
                                                   0x88F7, None, rng)))
    case.wait_apb()
    rng.shuffle(items)
    for port, header in items:
        case.frame(port, 6 + rng.randrange(3), header, rng.randrange(64, 100))
    case.drain()
    for port in range(8):
        for stream in centres[port]:
            case.counter_tracked(port, stream)
    case.wait_apb()


def tables(case):
    rng = case.rng
    port = 6
    streams = Streams(case, port, 100)
    dmac = 0x02AB00001111
    smac = 0x02CD00002222
    vid = 0x123
    address = (0xC0A80001, 0xE0000101, 5000, 6000, 46)

    # every target written and read back
    ways = [(TARGET_WAY0, 0), (TARGET_WAY0, 255), (TARGET_WAY1, 17), (TARGET_WAY1, 255)]
    for target, index in ways + [(TARGET_STASH, slot) for slot in range(STASH_ENTRIES)]:
        word = rng.getrandbits(128)
        case.table_write(port, target, index, word)
        case.table_read(port, target, index)
        case.apb_read(port, TABLE_CMD)
        case.table_write(port, target, index, 0)
    for index in (0, 7):
        case.table_write(port, TARGET_DEST, index, rng.getrandbits(128))
        case.table_read(port, TARGET_DEST, index)
        case.table_write(port, TARGET_DEST, index, 0)

    # indices out of range change neither the tables nor the data registers; the index decode of
    # the stash and the destination table is narrower than the field, so each index aliases a slot
    filled = [(TARGET_STASH, slot) for slot in range(STASH_ENTRIES)] + [(TARGET_DEST, 0), (TARGET_DEST, 7)]
    for target, index in filled:
        case.table_write(port, target, index, rng.getrandbits(128))
    for position in range(4):
        case.apb_write(port, TABLE_DATA0 + position, rng.getrandbits(32))
    for target, index in ((TARGET_STASH, STASH_ENTRIES), (TARGET_STASH, 255), (TARGET_DEST, 8), (TARGET_DEST, 200)):
        case.apb_write(port, TABLE_CMD, (1 << 12) | (target << 8) | index)
        case.apb_write(port, TABLE_CMD, (target << 8) | index)
    for position in range(4):
        case.apb_read(port, TABLE_DATA0 + position)
    for target, index in filled:
        case.table_read(port, target, index)
        case.table_write(port, target, index, 0)
    case.wait_apb()

    # priorities
    tag = 0x5A5
    tagged = [(0x88A8, 3, vid), (0x8100, 0, 77)]

    def frame(tags=tagged, flags=0, destination=dmac, source=smac):
        ip = {"source": address[0], "destination": address[1], "source_port": address[2],
              "destination_port": address[3], "dscp": address[4], "flags_offset": flags}
        return FrameBytes(destination, source, tags, 0x0800, ip, rng)

    def probe(count=2):
        for _ in range(count):
            case.frame(port, 6, frame(), rng.randrange(64, 90))
            case.frame(port, 12, frame(tags=[(0x8100, 5, vid)]), 64)
        case.frame(port, 12, frame(tags=[(0x8100, 5, vid + 1)]), 64)
        case.drain()

    # each key type in both ways and, in turns where the stash is small, in the stash
    keys = {KEY_IP: ip_key(*address, tag), KEY_NULL: null_key(dmac, vid), KEY_SOURCE: source_key(smac, vid)}
    case.destination(port, 2, dmac, vid, tag)
    case.destination(port, 1, dmac, vid, 0x777, valid=0)
    case.destination(port, 5, dmac, vid, 0x0AA)
    number = 200
    for stash in stash_rounds([KEY_SOURCE, KEY_NULL, KEY_IP]):
        slots = {key_type: slot for slot, key_type in stash}
        places = {}
        for key_type in (KEY_SOURCE, KEY_NULL, KEY_IP):
            for where in (TARGET_STASH, TARGET_WAY1, TARGET_WAY0):
                if where == TARGET_STASH and key_type not in slots:
                    continue
                places[(key_type, where)] = case.place(port, key_type, keys[key_type], number, number % 8, where,
                                                       slots.get(key_type))
                number += 1
        case.wait_apb()

        probe()
        for key_type in (KEY_IP, KEY_NULL, KEY_SOURCE):
            for where in (TARGET_WAY0, TARGET_WAY1, TARGET_STASH):
                if (key_type, where) in places:
                    target, index = places[(key_type, where)]
                    case.table_write(port, target, index, 0)
                    case.wait_apb()
                    probe(1)
    case.apb_write(port, CONTROL, 5)
    case.wait_apb()
    probe(1)

    # ip key needs the destination table: dmac, vid and the lowest valid entry
    case.place(port, KEY_IP, ip_key(*address, 0x0AA), 300, 2, TARGET_WAY1)
    case.place(port, KEY_IP, ip_key(*address, 0x0BB), 301, 3, TARGET_WAY0)
    case.place(port, KEY_NULL, null_key(dmac, vid), 302, 4, TARGET_STASH, STASH_ENTRIES - 1)
    case.wait_apb()
    probe(1)
    case.destination(port, 2, dmac, vid, tag, valid=0)
    case.wait_apb()
    probe(1)
    case.destination(port, 4, dmac, vid, 0x0BB)
    case.destination(port, 0, 0x02AB00001112, vid, 0x0AA)
    case.destination(port, 3, dmac, vid + 1, 0x0AA)
    case.wait_apb()
    probe(1)
    case.destination(port, 4, dmac, vid, 0x0BB, valid=0)
    case.destination(port, 5, dmac, vid, 0x0AA, valid=0)
    case.wait_apb()
    probe(1)

    # shared tags lead two destinations to one ip stream
    case.destination(port, 6, dmac, vid, 0x0CC)
    case.destination(port, 7, 0x02AB00003333, 0, 0x0CC)
    case.place(port, KEY_IP, ip_key(*address, 0x0CC), 303, 1, TARGET_WAY0)
    case.wait_apb()
    case.frame(port, 6, frame(), 70)
    case.frame(port, 12, frame(tags=[], destination=0x02AB00003333), 70)
    case.frame(port, 12, frame(tags=[(0x9100, 1, vid)], destination=0x02AB00003333), 70)
    case.frame(port, 12, frame(tags=[(0x8100, 1, vid), (0x8100, 1, 3), (0x8100, 1, 4)]), 70)
    case.drain()

    # different keys on one index
    seen = {}
    colliding = []
    while len(colliding) < 3:
        other = rng.getrandbits(48)
        index = hash0(KEY_NULL, null_key(other, 9))
        seen.setdefault(index, []).append(other)
        if len(seen[index]) == 3:
            colliding = seen[index]
    case.place(port, KEY_NULL, null_key(colliding[0], 9), 310, 1, TARGET_WAY0)
    case.place(port, KEY_NULL, null_key(colliding[1], 9), 311, 2, TARGET_WAY1)
    case.wait_apb()
    for count in range(9):
        case.frame(port, 6, FrameBytes(colliding[count % 3], rng.getrandbits(48), [(0x8100, 2, 9)], 0x88F7, None,
                                       rng), 64)
    case.drain()

    # a key type never matches another type's entry
    case.place(port, KEY_SOURCE, null_key(0x02EE00000001, 0), 320, 6, TARGET_WAY0)
    case.wait_apb()
    case.frame(port, 6, FrameBytes(0x02EE00000001, 0x02EE00000002, [], 0x88F7, None, rng), 64)
    case.drain()

    write = race_sweep(case, port)
    destination_race_sweep(case, port, write)

    # timestamps with another step per port
    for other in range(8):
        case.apb_write(other, TIME_STEP, 3)
    case.wait_apb()
    case.time_increment(3)
    for other in range(8):
        case.time_step(other, 3)
    case.wait(20)
    # frames that miss carry timestamps as well as any
    others = {}
    for other in range(8):
        if other != port:
            others[other] = Streams(case, other, 0)
            others[other].makers = [others[other].miss]
    traffic(case, others, 20)
    case.drain()
    case.apb_write(2, TIME_STEP, 0xFFFFFFF0)
    case.wait_apb()
    case.time_step(2, 0xFFFFFFF0)
    case.wait(20)
    traffic(case, others, 20)
    case.drain()
    for other in range(8):
        case.apb_read(other, TIME_STEP)

    # registers, targets and addresses
    for other in range(8):
        case.apb_read(other, ID)
        case.apb_write(other, ID, 0)
        case.apb_write(other, STATUS, 0)
        case.apb_read(other, ID)
        case.apb_read(other, STATUS)
        for register in (0x017, 0x018, 0x01F, 0x020, 0x100, 0x3FF):
            case.apb_read(other, register)
            case.apb_write(other, register, rng.getrandbits(32))
        for register in (CONTROL, TIME_STEP, TABLE_DATA0 + 2, COUNTER_CMD, ECC_INJECT):
            value = rng.getrandbits(32)
            if register == COUNTER_CMD:
                value = (value & ~0x101FF) | 511
            case.apb_write(other, register, value)
            case.apb_read(other, register)
        case.apb_write(other, ECC_INJECT, 0)
    for target in range(9, 16):
        case.apb_read(target, rng.randrange(1024))
        case.apb_write(target, rng.randrange(1024), rng.getrandbits(32))
    case.apb_read(TOP, 0)
    case.top_status_idle()
    for value in (0xFFFFFFFF, 0, 0x12345678):
        case.apb_write(TOP, SCRATCH, value)
        case.apb_read(TOP, SCRATCH)
    case.apb_read(TOP, RESET_EVENTS)
    for register in (4, 5, 0x3FF):
        case.apb_read(TOP, register)
        case.apb_write(TOP, register, 1)
    case.apb_read(TOP, SCRATCH)
    for other in range(8):
        case.apb_write(other, CONTROL, 0)
        case.apb_write(other, TIME_STEP, 3)
    case.wait_apb()
    for other in range(8):
        case.time_step(other, 3)
    injection_sweep(case, 1)
    finish(case, {port: streams})


def race_sweep(case, port):
    """Table writes that land among the probes of a run of frames of one flow.  A stash slot turns
    between a source, a null and an ip entry, so that a write after the null probe can leave a frame
    with neither entry.  Then one way index turns between the ip and the source entry, under frames
    with idle cycles before beat 2, the only frames whose probes leave a way free between them.  The
    frames carry the mac error flag, so that no outcome is counted."""
    rng = case.rng
    model = case.ports[port]
    while True:
        dmac = (rng.getrandbits(46) << 2) | 2
        smac = (rng.getrandbits(46) << 2) | 2
        vid = rng.randrange(1, 4096)
        tag = rng.getrandbits(12)
        address = (rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(16), rng.getrandbits(16),
                   rng.randrange(64))
        keys = {KEY_NULL: null_key(dmac, vid), KEY_SOURCE: source_key(smac, vid), KEY_IP: ip_key(*address, tag)}
        index = hash0(KEY_IP, keys[KEY_IP])
        if hash0(KEY_SOURCE, keys[KEY_SOURCE]) == index and model.way[0][index] == 0:
            break
    entries = {key_type: entry_word(key_type, rng.randrange(1, 512), rng.randrange(8), key)
               for key_type, key in keys.items()}
    case.destination(port, 0, dmac, vid, tag)

    def header():
        ip = {"source": address[0], "destination": address[1], "source_port": address[2],
              "destination_port": address[3], "dscp": address[4], "flags_offset": 0}
        return FrameBytes(dmac, smac, [(0x8100, rng.randrange(8), vid)], 0x0800, ip, rng)

    write = 0
    stash_turns = [KEY_SOURCE, KEY_NULL, KEY_IP, KEY_NULL, KEY_IP, KEY_NULL, KEY_IP, KEY_SOURCE, KEY_NULL, KEY_IP,
                   KEY_SOURCE]
    for target, index, turns in ((TARGET_STASH, 0, stash_turns), (TARGET_WAY0, index, [KEY_IP] + [KEY_SOURCE, KEY_IP] * 3)):
        way = target != TARGET_STASH
        case.table_write(port, target, index, entries[turns[0]], changed_only=True)
        for key_type in turns[1:]:
            for position in range(4):
                value = (entries[key_type] >> (32 * position)) & 0xFFFFFFFF
                if model.table_data[position] != value:
                    case.apb_write(port, TABLE_DATA0 + position, value)
            case.wait_apb()
            old = case.race_command(port, target, index, write)
            time = case.now + 2
            while time < case.now + 160:
                gaps = rng.choice([[1, 2], [3, 0], [0, 2], [2, 1]] if way else [[0, 0], [1, 0], [0, 3], [2, 1]])
                case.frame(port, 0, header(), 64, error_beat=rng.randrange(1, 5), gaps=gaps, absolute=time,
                           race=(old, write, target))
                time = max(time + 6, case.busy_until[port]) + rng.randrange(2)
            case.quiet()
            write += 1
        case.table_write(port, target, index, 0, changed_only=True)
    case.destination(port, 0, dmac, vid, tag, valid=0, changed_only=True)

    # the outcomes of the race frames decide the miss count, which is cleared unread
    case.apb_write(port, MISSES, 0)
    case.wait_apb()
    return write


def destination_race_sweep(case, port, write):
    """Destination writes that land among a run of ip frames of one destination.  Entry 3 turns
    between two tags, invalid and another vlan, and entry 1 then covers it, so that each write
    changes whether the frames form an ip key or which tag they take.  Idle cycles before beat 2
    move a frame's destination read up to 5 cycles past its null read.  The frames carry the mac
    error flag, so that no outcome is counted, and every outcome hits, so that the miss count
    stays as the model has it."""
    # The sweep draws from a generator of its own and names each frame's last byte count, so that the
    # rest of the run keeps its draws.
    rng = random.Random(3)
    model = case.ports[port]
    while True:
        dmac = (rng.getrandbits(46) << 2) | 2
        vid = rng.randrange(1, 4095)
        tags = rng.sample(range(4096), 2)
        address = (rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(16), rng.getrandbits(16),
                   rng.randrange(64))
        keys = [(KEY_IP, ip_key(*address, tag)) for tag in tags] + [(KEY_NULL, null_key(dmac, vid))]
        try:
            places = [free_way(case, port, key_type, key) for key_type, key in keys]
        except RuntimeError:
            continue
        indices = [hash0(key_type, key) if where == TARGET_WAY0 else hash1(key_type, key)
                   for (key_type, key), where in zip(keys, places)]
        if len(set(zip(places, indices))) == len(keys):
            break
    saved = {index: model.dest[index] for index in (1, 3)}
    streams = rng.sample(range(1, 512), len(keys))
    for (key_type, key), stream, where in zip(keys, streams, places):
        case.place(port, key_type, key, stream, rng.randrange(8), where)
    case.destination(port, 3, dmac, vid, tags[0], changed_only=True)

    def header():
        ip = {"source": address[0], "destination": address[1], "source_port": address[2],
              "destination_port": address[3], "dscp": address[4], "flags_offset": 0}
        return FrameBytes(dmac, (rng.getrandbits(46) << 2) | 2, [(0x8100, rng.randrange(8), vid)], 0x0800, ip,
                          rng)

    turns = [(3, 1, vid, tags[1]), (3, 0, vid, tags[1]), (3, 1, vid, tags[0]), (3, 1, vid + 1, tags[0]),
             (3, 1, vid, tags[1]), (1, 1, vid, tags[0]), (1, 0, vid, tags[0]), (3, 0, vid, tags[1])]
    for index, valid, entry_vid, tag in turns:
        word = dest_word(valid, dmac, entry_vid, tag)
        for position in range(4):
            value = (word >> (32 * position)) & 0xFFFFFFFF
            if model.table_data[position] != value:
                case.apb_write(port, TABLE_DATA0 + position, value)
        case.wait_apb()
        old = case.race_command(port, TARGET_DEST, index, write)
        time = case.now + 2
        while time < case.now + 160:
            gaps = rng.choice([[0, 0], [1, 0], [0, 2], [2, 1], [3, 0], [1, 4]])
            case.frame(port, 0, header(), 64, error_beat=rng.randrange(1, 5), gaps=gaps, last_bytes=16,
                       absolute=time, race=(old, write, TARGET_DEST))
            time = max(time + 6, case.busy_until[port]) + rng.randrange(2)
        case.quiet()
        write += 1

    for index, word in saved.items():
        case.table_write(port, TARGET_DEST, index, word, changed_only=True)
    for where, index in zip(places, indices):
        case.table_write(port, where, index, 0, changed_only=True)
    case.wait_apb()


def ecc(case):
    rng = case.rng
    port = 4
    streams = Streams(case, port, 30)
    makers = []
    for number in range(12):
        stream, make, dmac = streams.null_stream(rng.choice([TARGET_WAY0, TARGET_WAY1]), vid=number + 1)
        makers.append((stream, make))
    case.wait_apb()

    def frames(which, count):
        stream, make = makers[which]
        for _ in range(count):
            case.frame(port, 6, make(), rng.randrange(64, 1500))
        case.drain()

    # counts, read and clear
    for which in range(4):
        frames(which, 3 + which)
        case.counter_exact(port, makers[which][0])
    case.counter_exact(port, makers[1][0], clear=True)
    case.counter_exact(port, makers[1][0])
    frames(1, 2)
    case.counter_exact(port, makers[1][0])
    case.counter_exact(port, 511)
    case.counter_exact(port, 0)

    # single errors in data and check bits, on both counts
    which = 4
    for bit, count in ((0, 0), (37, 0), (55, 0), (56, 0), (63, 0), (5, 1), (50, 1), (60, 1)):
        stream = makers[which][0]
        frames(which, 1)
        case.apb_write(port, ECC_CORRECTED, 0)
        case.apb_write(port, ECC_UNCORRECTABLE, 0)
        case.apb_write(port, ECC_INJECT, (count << 18) | (1 << 16) | bit | (rng.randrange(64) << 8))
        case.apb_read(port, ECC_INJECT)
        frames(which, 1)
        case.apb_read(port, ECC_INJECT)
        case.counter_exact(port, stream)
        case.apb_read(port, ECC_CORRECTED)
        case.apb_read(port, ECC_UNCORRECTABLE)
        # a host read may or may not write the corrected word back, so the event count is not read again
        frames(which, 1)
        case.counter_exact(port, stream)
        which = 4 + (which - 3) % 4

    # double errors poison a count until the host clears it
    case.apb_write(port, ECC_CORRECTED, 0)
    for first, second, count in ((3, 40, 0), (10, 58, 1), (57, 62, 0), (0, 55, 1)):
        stream, make = makers[9]
        frames(9, 2)
        case.apb_write(port, ECC_INJECT, (count << 18) | (3 << 16) | first | (second << 8))
        frames(9, 1)
        case.apb_read(port, ECC_INJECT)
        frames(9, 1)
        case.counter_exact(port, stream)
        frames(9, 2)
        case.counter_exact(port, stream)
        case.apb_read(port, ECC_UNCORRECTABLE)
        case.counter_exact(port, stream, clear=True)
        case.counter_exact(port, stream)
        frames(9, 1)
        case.counter_exact(port, stream)
        case.events(port, clear=False)

    # flips injected into the write back of a poisoned count
    stream = makers[8][0]
    for count in (0, 1):
        frames(8, 2)
        case.apb_write(port, ECC_INJECT, (count << 18) | (3 << 16) | 1 | (30 << 8))
        frames(8, 2)
        case.counter_exact(port, stream)
        for inject in ((1 << 16) | 0, (3 << 16) | 56 | (57 << 8), (1 << 16) | 61, (3 << 16) | 9 | (44 << 8)):
            case.apb_write(port, ECC_INJECT, (count << 18) | inject)
            frames(8, 1)
            word = case.ports[port].octets[stream] if count else case.ports[port].frames[stream]
            # a corrected word is read once only, by the next update
            if hsiao_decode(word)[1] != "corrected":
                case.counter_exact(port, stream)
            frames(8, 1)
            case.counter_exact(port, stream)
        case.counter_exact(port, stream, clear=True)
        case.events(port, clear=False)

    # a host read around the update that writes an injected flip into a poisoned count; the
    # read sees the count before or after that update, and the bypass must give the latter
    stream, make = makers[7]
    loose = [0xFFFFFFFF, 0xFFFFFF, 0xFFFFFFFF, 0xFFFFFF, 0]
    for attempt in range(16):
        count = attempt % 2
        case.apb_write(port, ECC_INJECT, (count << 18) | (3 << 16) | 2 | (33 << 8))
        case.counter_exact(port, stream, clear=True, masks=loose)
        case.apb_write(port, ECC_INJECT, (count << 18) | (1 << 16) | (58 + attempt % 6))
        case.wait_apb()
        before = copy.deepcopy(case.ports[port])
        before.counter_command(stream)
        size = 64 + attempt
        case.frame(port, 0, make(), size, absolute=case.now + 12 + 2 * attempt - (size + 15) // 16)
        after = copy.deepcopy(case.ports[port])
        after.counter_command(stream)
        case.emit("AY", port, stream, 0, *["%x" % value for value in before.result + after.result])
        case.quiet()
    case.counter_exact(port, stream, clear=True, masks=loose)
    case.apb_write(port, ECC_CORRECTED, 0)
    case.apb_write(port, ECC_UNCORRECTABLE, 0)

    # a poisoned count read by the host through the bypass, between back to back updates
    stream, make = makers[11]
    for count in (0, 1):
        case.frame(port, 6, make(), 100)
        case.drain()
        case.apb_write(port, ECC_INJECT, (count << 18) | (3 << 16) | (count * 20 + 4) | (41 << 8))
        case.wait_apb()
        first = case.now + 10
        for index in range(260):
            case.frame(port, 0, make(), 64 + index % 7, absolute=first + 6 * index)
        model = case.ports[port]
        word = model.octets[stream] if count else model.frames[stream]
        data, state = hsiao_decode(word)
        assert state == "uncorrectable"
        if count:
            result = [0, 0, data & 0xFFFFFFFF, data >> 32, 8]
            masks = [0, 0, 0xFFFFFFFF, 0xFFFFFF, 0xF]
        else:
            result = [data & 0xFFFFFFFF, data >> 32, 0, 0, 2]
            masks = [0xFFFFFFFF, 0xFFFFFF, 0, 0, 0xF]
        case.wait(12)
        for _ in range(5):
            case.counter_exact(port, stream, result=result, masks=masks)
            case.wait(rng.choice([250, 300, 330]))
        case.quiet()
        case.counter_exact(port, stream)
        case.counter_exact(port, stream, clear=True)
        case.events(port, clear=False)

    # a clear takes the injected error too
    stream = makers[10][0]
    frames(10, 2)
    case.apb_write(port, ECC_INJECT, (1 << 18) | (3 << 16) | 7 | (9 << 8))
    case.counter_exact(port, stream, clear=True)
    case.counter_exact(port, stream)
    frames(10, 1)
    case.counter_exact(port, stream)
    case.counter_exact(port, stream, clear=True)
    frames(10, 1)
    case.counter_exact(port, stream)

    case.events(port)
    bypass_sweep(case)
    neighbour_sweep(case)
    clear_race(case, 0)
    finish(case, {port: streams})


def free_way(case, port, key_type, key):
    model = case.ports[port]
    if model.way[0][hash0(key_type, key)] == 0:
        return TARGET_WAY0
    if model.way[1][hash1(key_type, key)] == 0:
        return TARGET_WAY1
    raise RuntimeError("no free way")


def destination_sweep(case):
    """Every destination slot and stash slot of every port leads ip frames to their stream, first
    with random addresses, vlans, keys and tags, then with each of them inverted."""
    rng = case.rng
    count = max(5, STASH_ENTRIES + 1)
    plans = {}
    for port in range(8):
        flows = [(rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(16), rng.getrandbits(16),
                  rng.randrange(64), stream, rng.randrange(8)) for stream in rng.sample(range(512), count)]
        slots = [(rng.getrandbits(48), rng.getrandbits(12)) for _ in range(8)]
        plans[port] = (flows, slots, rng.getrandbits(12))
    inverse = (0xFFFFFFFF, 0xFFFFFFFF, 0xFFFF, 0xFFFF, 0x3F, 0x1FF, 7)
    for sweep in (0, 1, 2):
        flip_mac = (1 << 48) - 1 if sweep else 0
        flip_twelve = 0xFFF if sweep else 0

        def flow(port, number):
            values = plans[port][0][number]
            return [value ^ mask for value, mask in zip(values, inverse)] if sweep else list(values)

        # one flow in each stash slot and the others in the ways; the last sweep marks every
        # destination slot invalid, and the frames then form no ip key
        for port in range(8):
            _, slots, tag = plans[port]
            tag ^= flip_twelve
            for number in range(count if sweep < 2 else 0):
                source, destination, source_port, destination_port, dscp, stream, queue = flow(port, number)
                key = ip_key(source, destination, source_port, destination_port, dscp, tag)
                if 1 <= number <= STASH_ENTRIES:
                    case.place(port, KEY_IP, key, stream, queue, TARGET_STASH, number - 1)
                else:
                    case.place(port, KEY_IP, key, stream, queue, free_way(case, port, KEY_IP, key))
            for slot, (dmac, vid) in enumerate(slots):
                case.destination(port, slot, dmac ^ flip_mac, vid ^ flip_twelve, tag, valid=int(sweep < 2),
                                 changed_only=True)
        case.wait_apb()

        # each slot twice or more, with a wrong vlan or address now and then but never in a flow's
        # first frame; every port ends on an ip key, and the next sweep's way write must not wait
        # for probes after it
        items = []
        for port in range(8):
            _, slots, _ = plans[port]
            order = list(range(8)) * max(2, (2 * count + 7) // 8)
            rng.shuffle(order)
            flows = (list(range(count)) * len(order))[:len(order)]
            rng.shuffle(flows)
            time = case.now + 8 + rng.randrange(4)
            for number, slot in enumerate(order):
                dmac, vid = slots[slot]
                dmac ^= flip_mac
                vid ^= flip_twelve
                if flows[number] in flows[:number] and number < len(order) - 1 and rng.random() < 0.15:
                    if rng.getrandbits(1):
                        vid ^= 1 << rng.randrange(12)
                    else:
                        dmac ^= 1 << rng.randrange(48)
                tags = [(rng.choice([0x8100, 0x88A8]), rng.randrange(8), vid)]
                if rng.random() < 0.3:
                    tags.append((rng.choice([0x8100, 0x88A8]), rng.randrange(8), rng.getrandbits(12)))
                source, destination, source_port, destination_port, dscp, _, _ = flow(port, flows[number])
                ip = {"source": source, "destination": destination, "source_port": source_port,
                      "destination_port": destination_port, "dscp": dscp, "flags_offset": rng.choice([0, 0x4000])}
                size = rng.randrange(64, 100)
                items.append((time, port, FrameBytes(dmac, rng.getrandbits(48), tags, 0x0800, ip, rng), size))
                time += max(rng.choice([6, 6, 7, 9]), (size + 15) // 16)
        items.sort(key=lambda item: (item[0], item[1]))
        hits = {port: set() for port in range(8)}
        for time, port, header, size in items:
            outcome = case.frame(port, 0, header, size, absolute=time)
            if outcome is not None and (outcome >> 26) & 1:
                hits[port].add(outcome & 0x1FF)
        case.drain()
        for port in range(8):
            stashed = {flow(port, number)[5] for number in range(1, STASH_ENTRIES + 1)}
            assert sweep == 2 or stashed <= hits[port], (port, sweep, stashed - hits[port])

    # indices out of range, which must leave the stash alone, then two stash slots and three
    # destination slots a port read back
    for port in range(8):
        case.apb_write(port, TABLE_CMD, (1 << 12) | (TARGET_STASH << 8) | STASH_ENTRIES)
        case.apb_write(port, TABLE_CMD, (TARGET_STASH << 8) | rng.randrange(STASH_ENTRIES, 256))
        case.apb_write(port, TABLE_CMD, (1 << 12) | (TARGET_DEST << 8) | rng.randrange(8, 256))
        case.apb_read(port, TABLE_CMD)
        for index in (port % STASH_ENTRIES, (port + STASH_ENTRIES // 2) % STASH_ENTRIES):
            case.table_read(port, TARGET_STASH, index)
            case.apb_read(port, TABLE_CMD)
        for index in (port, (port + 3) % 8, (port + 6) % 8):
            case.table_read(port, TARGET_DEST, index)
            case.apb_read(port, TABLE_CMD)
    case.wait_apb()


def bypass_sweep(case, attempts=2):
    """On every port and both halves, a host read around the update that writes an injected flip
    into a poisoned count, as in the test of port 4, over every offset of the read."""
    rng = case.rng
    loose = [0xFFFFFFFF, 0xFFFFFF, 0xFFFFFFFF, 0xFFFFFF, 0]
    for port in range(8):
        model = case.ports[port]
        used = {(word >> 117) & 0x1FF for word in model.way[0] + model.way[1] + model.stash if word}
        flows = []
        for parity in (0, 1):
            dmac = (rng.getrandbits(46) << 2) | 2
            vid = rng.getrandbits(12)
            key = null_key(dmac, vid)
            stream = 2 * rng.choice([word for word in range(1, 256) if 2 * word + parity not in used]) + parity
            case.place(port, KEY_NULL, key, stream, rng.randrange(8), free_way(case, port, KEY_NULL, key))
            flows.append((stream, dmac, vid))
        for attempt in range(attempts):
            stream, dmac, vid = flows[attempt % 2]
            count = rng.getrandbits(1)
            step = (attempt * 8 + port * 2 + attempt) % 16
            first, second = rng.sample(range(56), 2)
            case.apb_write(port, ECC_INJECT, (count << 18) | (3 << 16) | first | (second << 8))
            case.counter_exact(port, stream, clear=True, masks=loose)
            case.apb_read(port, COUNTER_CMD)
            case.apb_write(port, ECC_INJECT, (count << 18) | (1 << 16) | rng.randrange(56, 64))
            case.wait_apb()
            before = copy.deepcopy(model)
            before.counter_command(stream)
            size = 64 + rng.randrange(16)
            header = FrameBytes(dmac, (rng.getrandbits(46) << 2) | 2, [(0x8100, 1, vid)], 0x88F7, None, rng)
            case.frame(port, 0, header, size, absolute=case.now + 12 + 2 * step - (size + 15) // 16)
            after = copy.deepcopy(model)
            after.counter_command(stream)
            case.emit("AY", port, stream, 0, *["%x" % value for value in before.result + after.result])
            case.quiet()
        for stream, _, _ in flows:
            case.counter_exact(port, stream, clear=True, masks=loose)
        case.apb_write(port, ECC_CORRECTED, 0)
        case.apb_write(port, ECC_UNCORRECTABLE, 0)
    case.wait_apb()


def spare_stream(case, port, parity, taken=()):
    """A stream of the given parity that no entry of the port uses, placed under a new null key."""
    rng = case.rng
    model = case.ports[port]
    used = {(word >> 117) & 0x1FF for word in model.way[0] + model.way[1] + model.stash if word}
    used |= set(taken)
    stream = 2 * rng.choice([word for word in range(1, 256) if 2 * word + parity not in used]) + parity
    dmac = (rng.getrandbits(46) << 2) | 2
    vid = rng.getrandbits(12)
    key = null_key(dmac, vid)
    case.place(port, KEY_NULL, key, stream, rng.randrange(8), free_way(case, port, KEY_NULL, key))

    def make():
        return FrameBytes(dmac, (rng.getrandbits(46) << 2) | 2, [(0x8100, rng.randrange(8), vid)], 0x88F7, None,
                          rng)
    return stream, make


def neighbour_sweep(case):
    """A count poisoned by an update, then a host read and a clear of another stream of the same
    half, whose counts must stay clean.  The ports take the four pairs of count and half in turn."""
    rng = case.rng
    pairs = {}
    for port in range(8):
        parity = port % 2
        poisoned = spare_stream(case, port, parity)
        neighbour = spare_stream(case, port, parity, [poisoned[0]])
        pairs[port] = (poisoned, neighbour)
    case.wait_apb()
    for port in range(8):
        count = 1 - (port >> 1) % 2
        first_bit, second_bit = rng.sample(range(56), 2)
        case.apb_write(port, ECC_INJECT, (count << 18) | (3 << 16) | first_bit | (second_bit << 8))
    case.wait_apb()
    for port in range(8):
        (_, make), _ = pairs[port]
        case.frame(port, 6, make(), rng.randrange(64, 128))
    case.drain()
    for port in range(8):
        (poisoned, _), (neighbour, _) = pairs[port]
        case.counter_exact(port, neighbour)
        case.counter_exact(port, poisoned, clear=True)
    case.wait_apb()


def clear_race(case, port, attempts=16):
    """A host clear of a stream around an update of the same stream, with a single flip injected into
    the frame count.  The first of the two writes takes the flip and the second must not, so the
    count read next is clean whichever came first."""
    rng = case.rng
    streams = [spare_stream(case, port, parity) for parity in (0, 1)]
    case.wait_apb()
    for attempt in range(attempts):
        stream, make = streams[attempt % 2]
        case.apb_write(port, ECC_INJECT, (1 << 16) | rng.randrange(56))
        case.wait_apb()
        model = case.ports[port]
        cleared_first = copy.deepcopy(model)
        cleared_first.counter_command(stream | (1 << 16))
        early_result = cleared_first.result
        size = 64 + rng.randrange(16)

        # the clear reaches the counters some 26 cycles after the bench issues it, so the
        # offsets step the update across that cycle one cycle at a time
        case.frame(port, 0, make(), size, absolute=case.now + 18 + attempt - (size + 15) // 16)
        cleared_first.count(stream, size)
        cleared_last = copy.deepcopy(model)
        cleared_last.counter_command(stream | (1 << 16))
        case.emit("AY", port, stream, 1, *["%x" % value for value in early_result + cleared_last.result])
        case.quiet()

        cleared_first.counter_command(stream | (1 << 16))
        cleared_last.counter_command(stream | (1 << 16))
        case.emit("AY", port, stream, 1, *["%x" % value for value in cleared_first.result + cleared_last.result])
        case.ports[port] = cleared_last


def injection_sweep(case, parity):
    """Injected errors in both counts of a stream of the given parity on every port, one injection
    a frame.  Two check bits poison a count, double flips into it then gather every data bit, a
    check bit flip revives it with all bits set, and after the wrap the counts take single flips: every
    check bit on every port, and the 56 data bits shared out over the ports, so that each data bit
    of each count is flipped on one port.  Four more single flips a count then meet a second update
    through the bypass."""
    rng = case.rng
    streams = {}
    schedules = {}
    for port in range(8):
        model = case.ports[port]
        used = {(word >> 117) & 0x1FF for word in model.way[0] + model.way[1] + model.stash if word}
        stream = 2 * rng.choice([word for word in range(256) if 2 * word + parity not in used]) + parity
        dmac = (rng.getrandbits(46) << 2) | 2
        vid = rng.getrandbits(12)
        key = null_key(dmac, vid)
        case.place(port, KEY_NULL, key, stream, rng.randrange(8), free_way(case, port, KEY_NULL, key))
        streams[port] = (stream, dmac, vid)
        counts = []
        for octets in (0, 1):
            bits = list(range(56))
            rng.shuffle(bits)
            checks = rng.sample(range(56, 64), 2)
            schedule = [(3 << 16) | checks[0] | (checks[1] << 8)]
            schedule += [(3 << 16) | bits[2 * index] | (bits[2 * index + 1] << 8) for index in range(28)]
            schedule.append((1 << 16) | rng.choice([56, 57]))
            single = [(1 << 16) | bit for bit in list(range(port, 56, 8)) + list(range(56, 64))]
            rng.shuffle(single)
            single += [(1 << 16) | bit for bit in rng.sample(range(56), 2) + rng.sample(range(58, 64), 2)]
            counts.append([value | (octets << 18) for value in schedule + single])
        schedules[port] = [value for step in zip(*counts) for value in step]
    case.wait_apb()

    def header(port):
        _, dmac, vid = streams[port]
        return FrameBytes(dmac, (rng.getrandbits(46) << 2) | 2, [(0x8100, rng.randrange(8), vid)],
                          rng.choice([0x88F7, 0x22F0]), None, rng)

    # now and then a second frame of 4 beats right behind the first, whose update then comes 4
    # cycles after the injected one and reads it through the bypass
    def frame(port, pair, single):
        if pair or (not single and rng.random() < 0.3):
            case.frame(port, 2 + port % 2, header(port), 64, gaps=[rng.choice([1, 2]), 1, rng.randrange(2)])
            case.frame(port, 1, header(port), 64)
        else:
            case.frame(port, 2 + port % 2, header(port), rng.randrange(64, 128))

    # the writes of the next round must reach each port after its frame has taken the injection.
    # Each count passes the bypass while poisoned with few data bits set and again with nearly all
    # set, and a host read follows at once, since a later flip of a bit can hide an error in it.
    poisoned = 2
    revived = 2 * 29
    paired = len(schedules[0]) - 8
    for step in range(len(schedules[0]) + 2):
        for port in range(8):
            if step < len(schedules[port]):
                case.apb_write(port, ECC_INJECT, schedules[port][step])
        case.wait_apb(drain=False)
        # A pair's second update takes the sum through the bypass and writes it back clean, so a
        # single flip under a pair is never decoded. The shared single flips therefore get no pair,
        # and the last four of each count always one.
        pair = poisoned <= step < poisoned + 2 or revived - 2 <= step < revived + 2 or paired <= step < paired + 8
        for port in range(8):
            frame(port, pair, revived + 2 <= step < paired)
        case.wait(30)
        if step in (poisoned + 1, revived // 2, revived + 1):
            case.quiet()
            for port in range(8):
                case.counter_exact(port, streams[port][0])
    case.quiet()
    for port in range(8):
        case.counter_exact(port, streams[port][0], clear=True)
        case.apb_read(port, COUNTER_CMD)
        case.counter_exact(port, streams[port][0])
        case.apb_read(port, COUNTER_CMD)
    case.wait_apb()


def drops_aborts(case):
    rng = case.rng
    port_streams = {port: light_streams(case, port) for port in range(8)}
    case.wait_apb()

    # a stalled lane fills the partition fifo, skid buffer and lane register
    case.lanes(0, 1)
    streams = port_streams[1]
    for count in range(14):
        case.frame(1, 6, streams.makers[count % 3](), 64 + count)
    case.wait(case.busy_until[1] - case.now + 30)
    case.lanes(0, 0)
    case.drain()
    case.emit("KD", 1, 14 - 8, 14 - 8)
    case.events(1, drops_tracked=True)
    case.wait_apb()

    # random backpressure on both lanes, all ports; the bench predicts every drop, and some frames
    # must resolve at a full fifo in a cycle in which it offers one to a skid buffer with room
    for mode in (2, 3):
        case.lanes(0, mode)
        case.lanes(1, mode)
        end = traffic(case, port_streams, 120, error_rate=0.03, together=(mode == 2))
        case.wait(end - case.now + 20)
        case.lanes(0, 0)
        case.lanes(1, 0)
        case.drain()
    case.emit("KF", 20)
    for port in range(8):
        case.events(port, clear=False, drops_tracked=True)
    case.wait_apb()

    # periodic stalls that queue descriptors in every port without filling a fifo
    case.lanes(0, 4)
    case.lanes(1, 4)
    end = traffic(case, port_streams, 50, spacing=40, together=False)
    case.wait(end - case.now + 30)
    case.lanes(0, 0)
    case.lanes(1, 0)
    case.drain()

    # aborts, starts too early, stray beats and errors
    for port in range(8):
        streams = port_streams[port]
        make = [streams.makers[index % 3] for index in range(5)]
        case.frame(port, 5, make[0](), 96, eop=False, nbeats=4, last_bytes=16)
        case.frame(port, 2, make[1](), 64)
        case.frame(port, 3, make[2](), 80, eop=False, nbeats=2, last_bytes=16)
        case.frame(port, 6, make[3](), 64)
        case.frame(port, 3, make[4](), 64)
        case.frame(port, 10, make[0](), 64)
        case.junk(port, 4, 3)
        case.frame(port, 6, make[1](), 64, sop=False)
        case.frame(port, 6, make[2](), 64, error_beat=1)
        case.frame(port, 3, make[2](), 64, error_beat=4)
        case.frame(port, 3, make[3](), 40, error_beat=2)
        case.frame(port, 6, streams.miss(), 64, error_beat=3)
        case.frame(port, 6, make[1](), 16, eop=False, nbeats=1, last_bytes=16)
        case.frame(port, 5, make[2](), 64)
        case.frame(port, 6, make[3](), 64, nbeats=1, last_bytes=4)
        case.frame(port, 6, make[4](), 64)
        case.frame(port, 3, make[4](), 64)
        case.frame(port, 10, make[0](), 64)
        case.frame(port, 6, make[1](), 64, eop=False, nbeats=3, last_bytes=16)
        case.frame(port, 4, make[2](), 9, nbeats=1, last_bytes=9)
        case.frame(port, 6, make[3](), 64)

        # a single-beat frame that starts too early ends the open frame, which
        # must not then end normally as a frame of 64 bytes or as a runt
        for beats in (3, 2):
            case.frame(port, 6, make[beats](), 16 * beats, eop=False, nbeats=beats, last_bytes=16)
            case.frame(port, 1 + port % 3, make[4](), 16, nbeats=1, last_bytes=16)
        case.frame(port, 6, make[0](), 64)
    case.drain()
    for port in range(8):
        case.events(port, drops_tracked=True)
    case.wait_apb()

    # miss queue
    for port in range(8):
        case.apb_write(port, CONTROL, port)
    case.wait_apb()
    traffic(case, port_streams, 20, miss_rate=0.5)
    case.drain()
    error_sweep(case, port_streams)
    finish(case, port_streams)


def error_sweep(case, port_streams):
    """Frames with the mac error flag among good frames of the same stream, on the ip, null and
    source streams of every port, first while their entries are in place and then after they are
    emptied.  Each half takes two values of MISS_QUEUE that differ in every bit, and while the
    entries are in place neither value is a stream's queue, so that an error frame which keeps its
    stream's queue, or a good frame which takes the miss queue, shows in every bit."""
    rng = case.rng
    for present in (True, False):
        if not present:
            for port in range(8):
                model = case.ports[port]
                for target, table in ((TARGET_WAY0, model.way[0]), (TARGET_WAY1, model.way[1]),
                                      (TARGET_STASH, model.stash)):
                    for index, word in enumerate(table):
                        if word:
                            case.table_write(port, target, index, 0, changed_only=True)
        queues = {}
        for port in range(8):
            model = case.ports[port]
            taken = {(word >> 114) & 7 for word in model.way[0] + model.way[1] + model.stash if word}
            queues[port] = rng.choice([value for value in range(8) if not {value, value ^ 7} & taken])
        for round_number in range(2):
            for port in range(8):
                case.apb_write(port, CONTROL, queues[port] ^ (7 * round_number))
            case.wait_apb()
            # each frame starts 6 cycles after the one before, or in the cycle after its last beat
            for port in range(8):
                previous = 4
                for maker in port_streams[port].makers[:3]:
                    for error in (0, 1, 0, 1, 1, 0):
                        size = rng.choice([64, 64, 64, 80, 100])
                        beats = (size + 15) // 16
                        case.frame(port, max(1, 7 - previous), maker(), size,
                                   error_beat=rng.randrange(1, beats + 1) if error else 0)
                        previous = beats
            case.drain()


def runts_after_long(case):
    rng = case.rng

    # a runt is the first frame of every port after power-up
    for port in range(8):
        header = FrameBytes((rng.getrandbits(46) << 2) | 2, (rng.getrandbits(46) << 2) | 2, rng=rng)
        size = 1 + 5 * port % 16
        case.frame(port, 4 + port, header, size, nbeats=1, last_bytes=size)
    case.drain()
    for port in range(8):
        case.events(port, clear=False)
    case.wait_apb()

    port_streams = {port: light_streams(case, port, misses=False) for port in range(8)}
    case.wait_apb()
    long_sweep(case, port_streams)
    for port in range(8):
        for stream in port_streams[port].hits:
            case.counter_exact(port, stream)
        case.events(port, clear=False)
    case.wait_apb()

    # a core reset between a long frame and the runt after it
    for port in range(8):
        case.frame(port, 6, port_streams[port].makers[port % 3](), 16369 + 2 * port)
    case.drain()
    case.core_reset()
    case.wait_init()
    for port in range(8):
        header = port_streams[port].makers[port % 3]()
        case.frame(port, 3 + port, header, 16 - port, nbeats=1, last_bytes=16 - port)
    case.drain()
    port_streams = {port: light_streams(case, port, misses=False) for port in range(8)}
    case.wait_apb()
    long_sweep(case, port_streams, rounds=1)
    for port in range(8):
        for stream in port_streams[port].hits:
            case.counter_exact(port, stream)
    finish(case, {})


def long_sweep(case, port_streams, rounds=2):
    """On every port, frames of 1,024 beats or more, ending at 16,384 bytes, at 16,369 to 16,383,
    beyond the length limit, or cut off by the start beat of the runt behind them.  Each is followed,
    after a gap of 1 to 60 cycles, by a one-beat runt of the same stream and then by two 64-byte
    frames of it.  Over the ports the runts take every byte count from 1 to 16 in each round, the
    16 at times given as 0, 17 or 31."""
    rng = case.rng
    gaps = [1, 2, 3, 5, 6, 7, 17, 60]
    for port in range(8):
        makers = port_streams[port].makers
        for index in range(4 * rounds):
            make = makers[(port + index) % len(makers)]
            kind = index % 4
            if kind == 0:
                case.frame(port, 6, make(), 16384)
            elif kind == 1:
                case.frame(port, 6, make(), 16369 + rng.randrange(15))
            elif kind == 2:
                case.frame(port, 6, make(), rng.choice([16385, 16400, 20000]))
            else:
                beats = rng.choice([1024, 1025, 1100])
                case.frame(port, 6, make(), 16 * beats, eop=False, nbeats=beats, last_bytes=16)
            size = (2 * port + index) % 16 + 1
            last_bytes = rng.choice([16, 0, 17, 31]) if size == 16 else size
            case.frame(port, gaps[(port + 3 * index) % len(gaps)], make(), size, nbeats=1, last_bytes=last_bytes)
            case.frame(port, 6, make(), 64)
            case.frame(port, 6, make(), 64)
    case.drain()


def inject_race(case):
    """An ECC_INJECT write that meets the update which takes the flips it replaces.  While flip A
    waits on bit 22 of the frame count, the write sets a double flip, and a frame of one stream
    steps across it one cycle an attempt on ports 0 and 7.  A second frame of the stream then
    updates it after the write is done, so that the write first leaves the count poisoned at the
    first update, the update first corrects bit 22 and poisons the count at the second, and a
    write whose flips were lost leaves it clean.  The write reaches port 0 some 27 cycles and port
    7 some 33 cycles after the bench issues it, and the update takes the flips 8 or 9 cycles after
    the frame's last beat, so the offsets pass the meeting by 6 cycles or more on either side."""
    rng = case.rng
    held = (1 << 16) | 22
    racing = (3 << 16) | 34 | (35 << 8)
    ports = (0, 7)
    flows = {port: [spare_stream(case, port, parity) for parity in (0, 1)] for port in ports}
    case.wait_apb()
    case.emit("KY", 0)
    for port in ports:
        for offset in range(10, 32):
            stream, make = flows[port][offset % 2]
            case.apb_write(port, ECC_INJECT, held)
            case.wait_apb()
            update_first = copy.deepcopy(case.ports[port])
            header = make()
            case.apb_write(port, ECC_INJECT, racing)
            case.frame(port, 0, header, 64, absolute=case.now + offset)
            update_first.frame(header.data, 64, False)
            update_first.write(ECC_INJECT, racing)
            case.quiet()

            header = make()
            size = 64 + rng.randrange(16)
            case.frame(port, 6, header, size)
            update_first.frame(header.data, size, False)
            case.drain()
            write_first = case.ports[port]
            write_first.counter_command(stream)
            update_first.counter_command(stream)
            case.emit("AY", port, stream, 0, *["%x" % value for value in write_first.result + update_first.result])
            case.apb_read(port, ECC_INJECT)

            # the clear leaves the count zero in either order, and the event counts that differ are
            # cleared after the sweep
            case.apb_write(port, COUNTER_CMD, stream | (1 << 16))
        case.wait_apb()

        # a sweep that no longer crosses the meeting sees one order only
        case.emit("KY", 3)
        case.apb_write(port, ECC_CORRECTED, 0)
        case.apb_write(port, ECC_UNCORRECTABLE, 0)
        for stream, _ in flows[port]:
            case.counter_exact(port, stream)
    finish(case, {})


RUNS = {
    "workload": (workload, 1),
    "reset_core": (reset_core, 2),
    "reset_apb": (reset_apb, 3),
    "reset_both": (reset_both, 4),
    "short_frames": (short_frames, 5),
    "idle_beats": (idle_beats, 6),
    "counter_bypass": (counter_bypass, 7),
    "fragments": (fragments, 8),
    "init_traffic": (init_traffic, 9),
    "tables": (tables, 10),
    "ecc": (ecc, 11),
    "drops_aborts": (drops_aborts, 12),
    "runts_after_long": (runts_after_long, 13),
    "inject_race": (inject_race, 14),
}


def main(arguments):
    folder = CASES
    if arguments[:1] == ["--out"]:
        folder = arguments[1]
        arguments = arguments[2:]
    os.makedirs(folder, exist_ok=True)
    for name in arguments or sorted(RUNS):
        function, seed = RUNS[name]
        case = Case(name, seed, COMMAND)
        start(case, range(8) if name == "workload" else (0, 7))
        function(case)
        case.write(os.path.join(folder, name + ".txt"))
        print("%s: %d lines, %d descriptors" % (name, len(case.lines), case.descriptors))


if __name__ == "__main__":
    main(sys.argv[1:])
