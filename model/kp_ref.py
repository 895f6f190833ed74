#!/usr/bin/env python3
# Kingpost-DTE reference model

import argparse
import difflib
import random
import sys
import tempfile
from pathlib import Path

ADDR_MASK = (1 << 64) - 1
PAGE_MASK = (1 << 52) - 1
BITMAP_BITS = 131072
BITMAP_WORDS = 2048
NUM_FUNCS = 16
NUM_TAPS = 4
RECORDS = 1024
QUEUES = 128

# Register addresses
ID = 0x000
CONFIG = 0x004
STATUS = 0x008
HARV_BASE = 0x010
HARV_COUNT = 0x014
HARV_CTRL = 0x018
QUIESCE_CTRL = 0x020
HOLD = 0x024
OVERFLOW = 0x028
MARK_COUNT = 0x030
DROP_COUNT = 0x034
POST_COUNT = 0x038
EVENT_COUNT = 0x03C
WIN_BASE_LO = 0x100
WIN_BASE_HI = 0x104
WIN_PAGES = 0x108
WIN_CTRL = 0x10C
INFLIGHT = 0x200

# Event kinds
ISSUE = 0
COMPLETE = 1
QUEUE = 2
HOLD_ACK = 3

# Script operations, shared with the testbench
OP_END = 0x00
OP_REG_WRITE = 0x01
OP_REG_EXPECT = 0x02
OP_DRAIN = 0x03
OP_WAIT = 0x04
OP_TAP_WRITE = 0x10
OP_POST = 0x11
OP_EVENT = 0x12
OP_HARVEST = 0x20
OP_HARV_WORD = 0x21
OP_HARVEST_START = 0x22
OP_HARVEST_WAIT = 0x23
OP_QUIESCE = 0x30
OP_SNAPSHOT = 0x31
OP_SNAP_BEAT = 0x32
OP_RELEASE = 0x33

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def pages_of(addr, length):
    if length == 0:
        return []
    first = (addr & ADDR_MASK) >> 12
    last = ((addr + length - 1) & ADDR_MASK) >> 12
    count = ((last - first) & PAGE_MASK) + 1
    return [(first + step) & PAGE_MASK for step in range(count)]


def event_word(kind, func, queue=0, record=0, payload=0):
    return (kind << 62) | (func << 58) | (queue << 51) | (record << 41) | (payload & ((1 << 41) - 1))


class Window:
    def __init__(self):
        self.base = 0
        self.pages = 0
        self.offset = 0
        self.enable = False


class Engine:
    """The state that is seen at the ports and registers, one transfer at a time."""

    def __init__(self):
        self.reset_cfg()
        self.reset_core()

    def reset_cfg(self):
        self.windows = [Window() for _ in range(NUM_FUNCS)]
        self.harv_base = 0
        self.harv_count = 0

    def reset_core(self):
        self.bitmap = [0] * BITMAP_WORDS
        self.overflow = 0
        self.marks = 0
        self.drops = 0
        self.posts = 0
        self.events = 0
        self.log = [0] * RECORDS
        self.qstate = [0] * QUEUES
        self.inflight = [0] * NUM_FUNCS
        self.hold = 0
        self.snap_err = False

    # Window lookup
    def bit_index(self, func, page):
        window = self.windows[func]
        distance = (page - window.base) & PAGE_MASK
        if window.enable and distance < window.pages:
            return (window.offset + distance) % BITMAP_BITS
        return None

    def tap_write(self, func, addr, length):
        for page in pages_of(addr, length):
            index = self.bit_index(func, page)
            if index is None:
                self.overflow |= 1 << func
                self.drops = (self.drops + 1) & 0xFFFFFFFF
            else:
                self.bitmap[index >> 6] |= 1 << (index & 63)
                self.marks = (self.marks + 1) & 0xFFFFFFFF

    # Own-page mark as a one-byte write
    def post(self, func, addr):
        self.posts = (self.posts + 1) & 0xFFFFFFFF
        self.tap_write(func, addr, 1)

    def event(self, data):
        kind = data >> 62
        func = (data >> 58) & 15
        queue = (data >> 51) & 127
        record = (data >> 41) & 1023
        payload = data & ((1 << 41) - 1)
        if kind == ISSUE:
            self.log[record] = (1 << 63) | (func << 59) | (queue << 52) | (record << 42) | payload
            self.inflight[func] = (self.inflight[func] + 1) & 0x7FF
        elif kind == COMPLETE:
            self.log[record] = (func << 59) | (queue << 52) | (record << 42) | payload
            self.inflight[func] = (self.inflight[func] - 1) & 0x7FF
        elif kind == QUEUE:
            self.qstate[queue] = (1 << 63) | (func << 59) | (queue << 52) | payload
        self.events = (self.events + 1) & 0xFFFFFFFF

    def harvest(self, base, count):
        words = []
        for step in range(count):
            word = (base + step) % BITMAP_WORDS
            words.append((word, self.bitmap[word]))
            self.bitmap[word] = 0
        return words

    def snapshot(self, func):
        beats = []
        for word in self.qstate:
            if word >> 63 and (word >> 59) & 15 == func:
                beats.append((1, 0, word))
        for word in self.log:
            if word >> 63 and (word >> 59) & 15 == func:
                beats.append((2, 0, word))
        beats.append((3, 1, (func << 59) | len(beats)))
        return beats

    # Registers
    def write_register(self, addr, value, strobe=0xF):
        old = self.read_register(addr)
        mask = sum(0xFF << (8 * lane) for lane in range(4) if strobe >> lane & 1)
        merged = (old & ~mask) | (value & mask)
        if addr == OVERFLOW:
            self.overflow &= ~(value & mask & 0xFFFF)
        elif addr == STATUS and value & mask & (1 << 9):
            self.snap_err = False
        elif addr == HARV_BASE:
            self.harv_base = merged & 0x7FF
        elif addr == HARV_COUNT:
            self.harv_count = merged & 0xFFF
        elif WIN_BASE_LO <= addr < WIN_BASE_LO + 16 * NUM_FUNCS:
            window = self.windows[(addr - WIN_BASE_LO) >> 4]
            field = addr & 0xC
            if field == 0x0:
                window.base = (window.base & ~0xFFFFFFFF) | merged
            elif field == 0x4:
                window.base = (window.base & 0xFFFFFFFF) | ((merged & 0xFFFFF) << 32)
            elif field == 0x8:
                window.pages = merged & 0x3FFFF
            else:
                window.offset = merged & 0x1FFFF
                window.enable = bool(merged >> 31)

    def read_register(self, addr):
        if addr == ID:
            return 0x4B500101
        if addr == STATUS:
            return (int(self.overflow != 0) << 10) | (int(self.snap_err) << 9)
        if addr == HARV_BASE:
            return self.harv_base
        if addr == HARV_COUNT:
            return self.harv_count
        if addr == HOLD:
            return self.hold
        if addr == OVERFLOW:
            return self.overflow
        if addr == MARK_COUNT:
            return self.marks
        if addr == DROP_COUNT:
            return self.drops
        if addr == POST_COUNT:
            return self.posts
        if addr == EVENT_COUNT:
            return self.events
        if WIN_BASE_LO <= addr < WIN_BASE_LO + 16 * NUM_FUNCS:
            window = self.windows[(addr - WIN_BASE_LO) >> 4]
            field = addr & 0xC
            if field == 0x0:
                return window.base & 0xFFFFFFFF
            if field == 0x4:
                return window.base >> 32
            if field == 0x8:
                return window.pages
            return window.offset | (window.enable << 31)
        if INFLIGHT <= addr < INFLIGHT + 4 * NUM_FUNCS:
            return self.inflight[(addr - INFLIGHT) >> 2]
        return 0


class Script:
    """A test case for the bench: stimulus and the results that the model expects."""

    def __init__(self, title):
        self.title = title
        self.engine = Engine()
        self.lines = []

    def op(self, code, arg=0, data=0):
        self.lines.append((code << 120) | ((arg & ((1 << 56) - 1)) << 64) | (data & ADDR_MASK))

    def reg_write(self, addr, value, strobe=0xF):
        self.engine.write_register(addr, value, strobe)
        self.op(OP_REG_WRITE, addr | (strobe << 12), value)

    def reg_expect(self, addr, mask=0xFFFFFFFF):
        self.op(OP_REG_EXPECT, addr | (mask << 16), self.engine.read_register(addr) & mask)

    def window(self, func, base, pages, offset, enable=True):
        step = 16 * func
        self.reg_write(WIN_BASE_LO + step, base & 0xFFFFFFFF)
        self.reg_write(WIN_BASE_HI + step, base >> 32)
        self.reg_write(WIN_PAGES + step, pages)
        self.reg_write(WIN_CTRL + step, (offset & 0x1FFFF) | (int(enable) << 31))

    def tap_write(self, tap, func, addr, length):
        self.engine.tap_write(func, addr, length)
        self.op(OP_TAP_WRITE, tap | (func << 2) | (length << 6), addr)

    def post(self, func, addr):
        self.engine.post(func, addr)
        self.op(OP_POST, func, addr)

    def event(self, data):
        self.engine.event(data)
        self.op(OP_EVENT, 0, data)

    def drain(self, cycles=16):
        self.op(OP_DRAIN, cycles)

    def wait(self, cycles):
        self.op(OP_WAIT, cycles)

    def expect_counters(self):
        for addr in (MARK_COUNT, DROP_COUNT, POST_COUNT, EVENT_COUNT, OVERFLOW):
            self.reg_expect(addr)
        self.reg_expect(STATUS, 1 << 10)
        for func in range(NUM_FUNCS):
            self.reg_expect(INFLIGHT + 4 * func)

    def harvest(self, base, count):
        self.engine.harv_base = base
        self.engine.harv_count = count
        self.op(OP_HARVEST, base | (count << 12))
        for word, value in self.engine.harvest(base, count):
            if value:
                self.op(OP_HARV_WORD, word, value)

    def harvest_start(self, base, count):
        self.engine.harvest(base, count)
        self.op(OP_HARVEST_START, base | (count << 12))

    def harvest_wait(self):
        self.op(OP_HARVEST_WAIT)

    def expect_overflow(self):
        self.reg_expect(OVERFLOW)
        self.reg_expect(STATUS, 1 << 10)

    def quiesce(self, func):
        self.engine.hold |= 1 << func
        self.op(OP_QUIESCE, func)

    def quiesce_ignored(self, func):
        self.engine.snap_err = True
        self.op(OP_REG_WRITE, QUIESCE_CTRL | (0xF << 12), func | (1 << 8))

    def snapshot(self, func):
        self.op(OP_SNAPSHOT, func)
        for user, last, data in self.engine.snapshot(func):
            self.op(OP_SNAP_BEAT, user | (last << 2), data)

    def release(self, func):
        self.engine.hold &= ~(1 << func)
        self.op(OP_RELEASE, func)

    def text(self):
        head = [f"// {self.title}: generated by model/kp_ref.py, do not edit"]
        return "\n".join(head + [f"{line:032x}" for line in self.lines + [OP_END << 120]]) + "\n"


class EventSource:
    """Command events that follow the front end's rules: COMPLETE only for an issued record."""

    def __init__(self, rng):
        self.rng = rng
        self.issued = {}
        self.free = list(range(RECORDS))

    def issue(self, func, queue=None):
        record = self.free.pop(self.rng.randrange(len(self.free)))
        queue = self.rng.randrange(QUEUES) if queue is None else queue
        self.issued[record] = (func, queue)
        return event_word(ISSUE, func, queue, record, self.rng.getrandbits(41))

    def complete(self, avoid=()):
        choices = [record for record, (func, _) in self.issued.items() if func not in avoid]
        if not choices:
            return None
        record = self.rng.choice(sorted(choices))
        func, queue = self.issued.pop(record)
        self.free.append(record)
        return event_word(COMPLETE, func, queue, record, self.rng.getrandbits(41))

    def random(self, avoid=(), engine=None):
        roll = self.rng.random()
        funcs = [func for func in range(NUM_FUNCS) if func not in avoid]
        if roll < 0.45 and self.free:
            return self.issue(self.rng.choice(funcs))
        if roll < 0.8:
            event = self.complete(avoid)
            if event is not None:
                return event
        queue = self.rng.randrange(QUEUES)
        if engine is not None:
            owner = engine.qstate[queue]
            while owner >> 63 and (owner >> 59) & 15 in avoid:
                queue = self.rng.randrange(QUEUES)
                owner = engine.qstate[queue]
        return event_word(QUEUE, self.rng.choice(funcs), queue, 0, self.rng.getrandbits(41))


def window_case():
    script = Script("window and overflow case")
    rng = random.Random(7)
    script.reg_expect(ID)

    # Program windows with their edge cases
    script.window(0, 0x100, 4096, 0)
    script.window(1, PAGE_MASK - 9, 100, 8192)
    script.window(2, 0x55555, 500, BITMAP_BITS - 100)
    script.window(3, 0x2000, 0, 20000)
    script.window(4, 0x3000, 64, 30000, enable=False)
    script.window(5, 0x900, 1024, 2048)
    script.window(6, 0, BITMAP_BITS, 0)
    script.window(7, 0xABCDE12345, 1, 77777)
    script.window(8, 0xFFFFF, 3, 131070)
    script.window(10, 0x100000, 8, 1000)

    # Writes at the edges of each window
    writes = [
        (0, 0x100 << 12, 1), (0, (0x100 << 12) - 1, 2), (0, (0x100 + 4095) << 12, 8191),
        (0, 0x100 << 12, 0), (0, (0x100 << 12) + 4095, 2), (0, 0x180 << 12, 4096),
        (1, (PAGE_MASK - 9) << 12, 1), (1, ADDR_MASK - 100, 300), (1, 0, 8191),
        (1, (89 << 12) + 5, 8000), (1, (PAGE_MASK - 10) << 12, 4097),
        (2, (0x55555 + 99) << 12, 1), (2, (0x55555 + 100) << 12, 4096), (2, (0x55555 + 499) << 12, 8191),
        (3, 0x2000 << 12, 1), (4, 0x3000 << 12, 1), (4, (0x3000 << 12) + 100, 5000),
        (5, 0x900 << 12, 1), (5, (0x900 + 1023) << 12, 1), (5, (0x900 + 1024) << 12, 1),
        (6, 0, 1), (6, (BITMAP_BITS - 1) << 12, 8191), (6, BITMAP_BITS << 12, 1),
        (7, 0xABCDE12345 << 12, 4096), (7, (0xABCDE12345 << 12) - 1, 3),
        (8, 0xFFFFF << 12, 8191), (8, (0xFFFFF + 3) << 12, 1),
        (9, 0, 1), (15, ADDR_MASK, 1),
    ]
    for number, (func, addr, length) in enumerate(writes):
        script.tap_write(number % NUM_TAPS, func, addr, length)

    # Writes whose pages cross a boundary of 2**20 pages, on every tap
    crossing = [
        (10, (0xFFFFF << 12) + 0xF00, 0x200), (10, (0x1FFFFF << 12) + 0xF00, 0x200),
        (10, (0x100007 << 12) + 0x800, 0x1000), (6, (0xFFFFF << 12) + 0x800, 0x1000),
        (6, (0x1FFFFE << 12) + 0xF00, 0x1200),
    ]
    for tap in range(NUM_TAPS):
        for func, addr, length in crossing:
            script.tap_write(tap, func, addr, length)
    script.post(0, (0x100 + 7) << 12)
    script.post(2, (0x55555 + 98) << 12)
    script.post(3, 0x2000 << 12)
    script.post(6, 0xFFFF0 << 12)
    script.drain()
    script.expect_counters()
    script.harvest(0, BITMAP_WORDS)

    # Clear some flags, leave the others
    script.reg_write(OVERFLOW, 0x0018)
    script.expect_overflow()
    script.reg_write(OVERFLOW, 0xFFFF, strobe=0x2)
    script.expect_overflow()

    # Move a window while its function is idle
    script.window(0, 0x7000, 256, 500)
    script.window(5, 0x7000, 256, 500)
    for number in range(64):
        func = 0 if number & 1 else 5
        page = 0x7000 + rng.randrange(300)
        script.tap_write(number % NUM_TAPS, func, (page << 12) | rng.randrange(4096), rng.choice([1, 64, 4096, 6000]))
    script.drain()
    script.expect_counters()
    script.harvest(0, 12)
    script.harvest(2040, 16)
    script.harvest(12, BITMAP_WORDS - 20)
    script.reg_write(OVERFLOW, 0xFFFF)
    script.expect_overflow()

    # Walk one flag at a time through OVERFLOW_ANY, clearing each flag while the next is set
    page = 1 << 30
    for func in range(NUM_FUNCS):
        if script.engine.bit_index(func, page) is not None:
            raise ValueError(f"page {page:#x} is in the window of function {func}")
        script.tap_write(func % NUM_TAPS, func, (page << 12) | (func << 4), 1)
        script.drain()
        script.expect_overflow()
        if func:
            script.reg_write(OVERFLOW, 1 << (func - 1))
            script.expect_overflow()
    script.reg_write(OVERFLOW, 0x7FFF)
    script.expect_overflow()
    script.reg_write(OVERFLOW, 0x8000)
    script.expect_overflow()
    return script


def random_windows(script, rng):
    for func in range(NUM_FUNCS):
        roll = rng.random()
        base = rng.getrandbits(52) if roll < 0.3 else rng.randrange(1 << 20)
        pages = rng.choice([0, 1, 7, 512, 4096, 20000, 65536, BITMAP_BITS, rng.randrange(BITMAP_BITS)])
        offset = rng.randrange(BITMAP_BITS)
        script.window(func, base, pages, offset, enable=rng.random() < 0.85)


def random_page(script, rng, func):
    window = script.engine.windows[func]
    roll = rng.random()
    if roll < 0.75 and window.pages:
        return (window.base + rng.randrange(window.pages)) & PAGE_MASK
    if roll < 0.9:
        return (window.base + window.pages + rng.randrange(4)) & PAGE_MASK
    return (window.base - 1 - rng.randrange(4)) & PAGE_MASK


def random_length(rng):
    roll = rng.random()
    if roll < 0.03:
        return 0
    if roll < 0.7:
        return rng.randrange(1, 4097)
    return rng.randrange(4097, 8192)


def random_case(seed):
    script = Script(f"random traffic, seed {seed}")
    rng = random.Random(seed)
    events = EventSource(rng)
    random_windows(script, rng)

    for phase in range(4):
        held = set()
        quiesced = None
        if phase in (1, 3):
            quiesced = rng.randrange(NUM_FUNCS)
            script.quiesce(quiesced)
            held.add(quiesced)
        for number in range(500):
            func = rng.randrange(NUM_FUNCS)
            addr = (random_page(script, rng, func) << 12) | rng.randrange(4096)
            script.tap_write(rng.randrange(NUM_TAPS), func, addr, random_length(rng))
            if number % 25 == 0:
                post_func = rng.randrange(NUM_FUNCS)
                script.post(post_func, (random_page(script, rng, post_func) << 12) | rng.randrange(4096))
            if number % 4 == 0:
                script.event(events.random(avoid=held, engine=script.engine))
            if quiesced is not None and number == 200:
                script.event(event_word(HOLD_ACK, quiesced))
            if quiesced is not None and number == 300:
                script.snapshot(quiesced)
                script.release(quiesced)
                held.clear()
                quiesced = None
        script.drain()
        script.expect_counters()
        if phase == 3:
            script.harvest(0, BITMAP_WORDS)
        else:
            script.harvest(rng.randrange(BITMAP_WORDS), rng.randrange(1, BITMAP_WORDS + 1))
        flags = rng.getrandbits(16)
        script.reg_write(OVERFLOW, flags)
        script.expect_overflow()
        if phase == 1:
            random_windows(script, rng)
    return script


def quiesce_case():
    script = Script("quiesce and snapshot case")
    rng = random.Random(11)
    events = EventSource(rng)

    # Fill queue state and the inflight log
    for queue in range(0, QUEUES, 3):
        script.event(event_word(QUEUE, queue % 6, queue, 0, rng.getrandbits(41)))
    for number in range(300):
        script.event(events.issue(number % 5))
    for _ in range(80):
        script.event(events.complete())
    script.drain()
    script.expect_counters()

    # Quiesce with commands inflight, and a second START while it waits
    script.quiesce(2)
    script.reg_expect(HOLD)
    script.quiesce_ignored(3)
    script.reg_expect(STATUS, 3 << 9)
    script.reg_write(STATUS, 1 << 9)
    script.reg_expect(STATUS, 3 << 9)
    script.reg_expect(HOLD)
    for _ in range(20):
        event = events.complete(avoid={0, 1, 3, 4})
        if event is not None:
            script.event(event)
    script.event(event_word(HOLD_ACK, 2))
    for _ in range(30):
        script.event(events.random(avoid={2}, engine=script.engine))
    script.snapshot(2)
    script.release(2)
    script.drain()
    script.expect_counters()

    # A hold acknowledge with no quiesce waiting
    script.event(event_word(HOLD_ACK, 4))
    script.drain()
    script.reg_expect(HOLD)

    # A function with nothing inflight, and an issue still in the front end
    script.quiesce(9)
    script.wait(6)
    script.event(events.issue(9, queue=5))
    script.event(event_word(HOLD_ACK, 9))
    script.snapshot(9)
    script.release(9)

    # Two holds at once, the second quiesce started after the first streamed
    script.quiesce(0)
    script.event(event_word(HOLD_ACK, 0))
    script.snapshot(0)
    script.quiesce(4)
    script.reg_expect(HOLD)
    script.event(events.complete(avoid={0, 1, 2, 3}) or event_word(QUEUE, 4, 127, 0, 1))
    script.event(event_word(HOLD_ACK, 4))
    script.snapshot(4)
    script.release(0)
    script.release(4)
    script.reg_expect(HOLD)

    # Quiesce against a harvest that owns the stream
    script.window(0, 0, BITMAP_BITS, 0)
    for number in range(200):
        script.tap_write(number % NUM_TAPS, 0, (number * 9) << 12, 1)
    script.drain()
    script.harvest_start(0, BITMAP_WORDS)
    script.quiesce(1)
    script.event(event_word(HOLD_ACK, 1))
    script.snapshot(1)
    script.harvest_wait()
    script.release(1)
    script.harvest_start(0, 512)
    script.quiesce(3)
    script.event(event_word(HOLD_ACK, 3))
    script.snapshot(3)
    script.harvest_wait()
    script.release(3)
    script.drain()
    script.expect_counters()
    return script


def cases():
    found = {"window.hex": window_case(), "quiesce.hex": quiesce_case()}
    for seed in (1, 2, 3):
        found[f"random_{seed}.hex"] = random_case(seed)
    return {name: script.text() for name, script in found.items()}


def main():
    parser = argparse.ArgumentParser(description="Kingpost-DTE reference model and test cases")
    parser.add_argument("--out", type=Path, default=CASES, help="directory for the case files")
    parser.add_argument("--check", action="store_true", help="compare the committed case files with fresh ones")
    parser.add_argument("--seed", type=int, action="append", default=[], help="write an extra random case")
    options = parser.parse_args()

    texts = cases()
    for seed in options.seed:
        texts[f"random_{seed}.hex"] = random_case(seed).text()

    # Compare with the committed files
    if options.check:
        stale = 0
        for name, text in sorted(texts.items()):
            path = options.out / name
            old = path.read_text() if path.is_file() else ""
            if old != text:
                stale += 1
                print(f"kp_ref: {path} is not current")
                sys.stdout.writelines(list(difflib.unified_diff(old.splitlines(True), text.splitlines(True), str(path), "fresh", n=0))[:10])
            else:
                print(f"kp_ref: {path} is current")
        if stale:
            print(f"kp_ref: {stale} case files differ, run make cases")
            return 1
        return 0

    options.out.mkdir(parents=True, exist_ok=True)
    for name, text in sorted(texts.items()):
        (options.out / name).write_text(text)
        print(f"kp_ref: wrote {options.out / name} ({text.count(chr(10)) - 1} operations)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
