#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_cases.py   Writes the testbench scenario files from the model
# ---------------------------------------------------------------------------

import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.cte_model import (CteModel, divide, leading_zeros, READ_STATE,  # noqa: E402
                             READ_STATUS, SET_GAIN, SET_MAP, SET_REPORT, SET_SHIFT,
                             SET_WINDOW, TYPE_LEAF_REPORT)
from model.tables import RECIP  # noqa: E402

CASES = ROOT / "tests" / "cases"
POOL_FILE = CASES / "snapshot_pool.hex"

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

# ---------------------------------------------------------------------------
# Script line format (160 bits: op, 24-bit argument, 128-bit data)
# ---------------------------------------------------------------------------

# op    argument                                data
# 00    watchdog in cycles
# 01    [3:0] index, [8] timed close, [9] sync, record
#       [10] last close of a burst
# 02    idle cycles on rec_
# 03    [4:0] tuser, [5] tlast                  snapshot beat
# 04    idle cycles on snap_
# 05    [0] tlast, [1] stamp                    command word
# 06    idle cycles on cmd_
# 07    [15:0] count, [19:16] first index       shape and state of RecordSource
# 08    [4:0] tuser, [15:8] beats               pool packet number
# 10    cycles
# 11    streams (1 rec, 2 snap, 4 cmd)
# 12    [2:0] outputs (1 acks, 2 corrections,
#       4 reports), [23:8] cycle limit
# 20    [0] tlast, [1] counter 4 word,          acknowledgment word
#       [2] counter 0 at execution, [23:8] limit
# 21    [3:0] leaf, [4] timed, [5] burst end    {freq, clock}
# 22    [3:0] leaf, [4] droppable               {word 2, word 1}
# 30    [3:0] rpt_tready mode, [23:8] count or period
# 40    [0] after the sync record
# 41    [15:0] hold cycles, [18:16] streams with a beat waiting
# 50    least number of dropped reports
# 60    figures to print

OP_HEADER        = 0x00
OP_REC           = 0x01
OP_REC_IDLE      = 0x02
OP_SNAP          = 0x03
OP_SNAP_IDLE     = 0x04
OP_CMD           = 0x05
OP_CMD_IDLE      = 0x06
OP_REC_RANDOM    = 0x07
OP_SNAP_POOL     = 0x08
OP_WAIT_CYCLES   = 0x10
OP_WAIT_SENT     = 0x11
OP_WAIT_DONE     = 0x12
OP_EXP_ACK       = 0x20
OP_EXP_CORR      = 0x21
OP_EXP_REPORT    = 0x22
OP_RPT_MODE      = 0x30
OP_RESET_ASSERT  = 0x40
OP_RESET_RELEASE = 0x41
OP_CHECK_DROPS   = 0x50
OP_FIGURES       = 0x60
OP_END           = 0xFF

STREAM_REC  = 1
STREAM_SNAP = 2
STREAM_CMD  = 4
STREAM_ALL  = STREAM_REC | STREAM_SNAP | STREAM_CMD

DONE_ACKS        = 1
DONE_CORRECTIONS = 2
DONE_REPORTS     = 4
DONE_ALL         = DONE_ACKS | DONE_CORRECTIONS | DONE_REPORTS

RPT_READY   = 0
RPT_LOW     = 1
RPT_PATTERN = 2
RPT_RANDOM  = 3
RPT_TAKE    = 4
RPT_SLOW    = 5

FIGURE_RECORD_RATE     = 1
FIGURE_SNAPSHOT_CYCLES = 2
FIGURE_LATENCY         = 4
FIGURE_BURST           = 8

# Estimates used only to order model calls between streams. A set is given
# the LANES = 2 time, so the k guard also holds at that size.
SET_CYCLES      = 512
DATAPATH_START  = 4
DATAPATH_FINISH = 40
CLEAR_CYCLES    = 260
RESET_LATENCY   = 4
ACK_ESTIMATE    = 30
READ_CYCLES     = 8
GUARD_MARGIN    = 200

# Memory sizes of the bench, in lines
SCRIPT_DEPTH = 16384
POOL_DEPTH   = 8192

# Addresses that no update ever writes
UNUSED_ADDRESSES = [8 * block + quantity for block in range(32) for quantity in range(4, 8)]


# ---------------------------------------------------------------------------
# Packing helpers
# ---------------------------------------------------------------------------

def pack_record(phase, timing, error, signal):
    return ((signal & MASK32) << 96 | (error & MASK32) << 64
            | (timing & MASK32) << 32 | (phase & MASK32))


def pack_tap(real, imaginary):
    return (imaginary & MASK16) << 16 | (real & MASK16)


def clip16(value):
    return max(-32768, min(32767, int(round(value))))


def packet_beats(taps):
    """taps[f][k] = (I, Q) for filter f (xx, xy, yx, yy) and tap k."""
    beats = []
    for beat in range(16):
        matrix = beat // 4
        data = 0
        for lane in range(4):
            real, imaginary = taps[matrix][4 * (beat % 4) + lane]
            data |= pack_tap(real, imaginary) << (32 * lane)
        beats.append(data)
    return beats


def zero_taps():
    return [[(0, 0)] * 16 for _ in range(4)]


class Pool:
    """Snapshot packets shared by all runs, read by the bench from one file."""

    def __init__(self):
        self.packets = []
        self.lookup = {}

    def index(self, beats):
        key = tuple(beats[:16])
        if key not in self.lookup:
            self.lookup[key] = len(self.packets)
            self.packets.append(key)
        return self.lookup[key]

    def write(self):
        if 16 * len(self.packets) > POOL_DEPTH:
            raise ValueError(f"{len(self.packets)} snapshot packets do not fit the bench")
        with open(POOL_FILE, "w") as handle:
            handle.write("// generated by tests/gen_cases.py, snapshot packets of all runs\n")
            for packet in self.packets:
                for beat in packet:
                    handle.write(f"{beat:032x}\n")


POOL = Pool()


def to_signed32(value):
    value &= MASK32
    return value - (1 << 32) if value >> 31 else value


def xorshift(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


def pack_shape(shape, state):
    phase_shift, timing_shift, error_shift, signal_shift, floor, step = shape
    return ((step & MASK32) << 96 | (floor & MASK32) << 64 | signal_shift << 56
            | error_shift << 48 | timing_shift << 40 | phase_shift << 32 | state)


class RecordSource:
    """Pseudo-random records that the bench can make itself from a state and a shape.

    phase  = step * (s - 8) + (r1 >>> phase_shift)
    timing = (step * (8 - s) >>> 2) + (r2 >>> timing_shift)
    error  = r3 >> error_shift
    signal = floor + (r4 >> signal_shift)
    with r1..r4 four steps of a 32-bit xorshift generator and 32-bit wrapping.
    """

    def __init__(self, seed, step=0, phase_shift=9, timing_shift=11, error_shift=5,
                 signal_shift=2, floor=0x10000000):
        self.state = (seed & MASK32) or 1
        self.shape = (phase_shift, timing_shift, error_shift, signal_shift, floor & MASK32,
                      step & MASK32)

    def __call__(self, number, subcarrier):
        before = self.state
        draws = []
        for _ in range(4):
            self.state = xorshift(self.state)
            draws.append(self.state)
        phase_shift, timing_shift, error_shift, signal_shift, floor, step = self.shape
        step = to_signed32(step)
        phase = step * (subcarrier - 8) + (to_signed32(draws[0]) >> phase_shift)
        timing = (to_signed32(step * (8 - subcarrier)) >> 2) + (to_signed32(draws[1]) >> timing_shift)
        error = draws[2] >> error_shift
        signal = floor + (draws[3] >> signal_shift)
        return (to_signed32(phase), to_signed32(timing), error & MASK32, signal & MASK32,
                (before, self.state, self.shape))


# ---------------------------------------------------------------------------
# Command words
# ---------------------------------------------------------------------------

def header(opcode, tag, operands):
    return (opcode & 0xFF) << 56 | (tag & 0xFF) << 48 | (operands & ((1 << 48) - 1))


class Tags:
    def __init__(self):
        self.next = 0x11

    def take(self):
        tag = self.next
        self.next = (self.next + 37) & 0xFF
        return tag


def map_words(tag, leaves, enable, unused=0):
    word1 = 0
    for subcarrier, leaf in enumerate(leaves):
        word1 |= (leaf & 0xF) << (4 * subcarrier)
    return [header(SET_MAP, tag, (unused << 16) | (enable & 0xFFFF)), word1]


def window_words(tag, leaf, log2w, unused=0):
    return [header(SET_WINDOW, tag, (unused >> 4) << 12 | (log2w & 0xF) << 8 | (unused & 0xF) << 4
                   | (leaf & 0xF))]


def shift_words(tag, leaf, shift, unused=0):
    return [header(SET_SHIFT, tag, (unused >> 4) << 13 | (shift & 0x1F) << 8 | (unused & 0xF) << 4
                   | (leaf & 0xF))]


def gain_words(tag, leaf, gain_freq, gain_clock, unused=0):
    return [header(SET_GAIN, tag, (gain_clock & MASK16) << 32 | (gain_freq & MASK16) << 16
                   | (unused & 0xFFF) << 4 | (leaf & 0xF))]


def report_words(tag, mask, unused=0):
    return [header(SET_REPORT, tag, (unused << 16) | (mask & 0xFFFF))]


def state_words(tag, address, unused=0):
    return [header(READ_STATE, tag, (unused << 8) | (address & 0xFF))]


def status_words(tag, index, unused=0):
    return [header(READ_STATUS, tag, (unused << 4) | (index & 0xF))]


# ---------------------------------------------------------------------------
# Scenario writer
# ---------------------------------------------------------------------------

class Item:
    def __init__(self, sequence, stream, time):
        self.sequence = sequence
        self.stream = stream
        self.time = time
        self.lines = []
        self.call = None
        self.kind = None
        self.flags = {}
        self.acks = []
        self.corrections = []
        self.reports = []


class Case:
    """Builds one run: stimulus lines for the bench and the model's answers.

    Stimulus is buffered until the next line at which the bench waits. The
    buffered transfers of all streams are then given to the model in the
    order of their estimated cycle, and the expected outputs follow them.
    """

    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.model = CteModel()
        self.tags = Tags()
        self.lines = []
        self.items = []
        self.sequence = 0
        self.now = 0
        self.clock = {STREAM_REC: 0, STREAM_SNAP: 0, STREAM_CMD: 0}

        self.timed = False
        self.burst = False
        self.expect_corrections = True
        self.expect_reports = True
        self.droppable = False

        self.filling = 0
        self.set_open = False
        self.buffer_free = [0, 0]
        self.datapath_free = 0
        self.clear_done = 0
        self.set_windows = []
        self.shift_changes = []
        self.shift_vector = self._shift_vector()

        self.reset_hold = 0

    # -----------------------------------------------------------------------
    # Lines
    # -----------------------------------------------------------------------

    def emit(self, op, argument=0, data=0):
        self.lines.append((op, argument, data))

    def _item(self, stream):
        time = max(self.clock[stream], self.now)
        item = Item(self.sequence, stream, time)
        self.sequence += 1
        self.items.append(item)
        return item

    # -----------------------------------------------------------------------
    # Records
    # -----------------------------------------------------------------------

    def record(self, index, phase, timing, error, signal, draw=None, model=True, sync=False):
        item = self._item(STREAM_REC)
        item.kind = "record"
        item.index = index
        item.data = pack_record(phase, timing, error, signal)
        item.draw = draw
        item.sync = sync
        item.flags = dict(corr=self.expect_corrections, report=self.expect_reports,
                          drop=self.droppable, timed=self.timed, burst=self.burst)
        if model:
            item.call = (index, phase, timing, error, signal)
        self.clock[STREAM_REC] = item.time + 1
        return item

    def record_idle(self, cycles):
        item = self._item(STREAM_REC)
        item.kind = "idle"
        item.lines.append((OP_REC_IDLE, cycles, 0))
        self.clock[STREAM_REC] = item.time + cycles

    def rounds(self, count, source, idle=None):
        """count rounds of 16 records; source(round, subcarrier) gives the four fields."""
        for number in range(count):
            for subcarrier in range(16):
                if idle and (number, subcarrier) in idle:
                    self.record_idle(idle[(number, subcarrier)])
                values = source(number, subcarrier)
                self.record(subcarrier, *values[:4], draw=values[4] if len(values) > 4 else None)

    # -----------------------------------------------------------------------
    # Snapshots
    # -----------------------------------------------------------------------

    def packet(self, subcarrier, last, beats, length=16, stray_user=False, gaps=None, model=True):
        """One snapshot packet. length beats are sent, tlast on the final one.
        Beats past the sixteenth repeat the packet from its first beat."""
        item = self._item(STREAM_SNAP)
        item.kind = "packet"
        start = item.time
        if not self.set_open:
            start = max(start, self.buffer_free[self.filling])
            self.set_open = True
        item.time = start
        sent = [beats[beat % 16] for beat in range(length)]
        time = start + length
        user = (subcarrier & 0xF) | (0x10 if last else 0)
        if not stray_user and not gaps:
            item.lines.append((OP_SNAP_POOL, length << 8 | user, POOL.index(beats)))
        else:
            time = start
            for beat, data in enumerate(sent):
                beat_user = self.random.randrange(32) if (beat > 0 and stray_user) else user
                tlast = 1 if beat == length - 1 else 0
                item.lines.append((OP_SNAP, tlast << 5 | beat_user, data))
                time += 1
                if gaps and beat in gaps:
                    item.lines.append((OP_SNAP_IDLE, gaps[beat], 0))
                    time += gaps[beat]
        item.time = time - 1
        self.clock[STREAM_SNAP] = time
        if model:
            item.call = (subcarrier, last, sent)
        if last:
            self._close_set(item.time)

    def _close_set(self, close):
        start = max(close + DATAPATH_START, self.datapath_free, self.clear_done)
        release = start + SET_CYCLES + DATAPATH_FINISH
        self.buffer_free[self.filling] = release
        self.datapath_free = release
        self.set_windows.append((close, release))
        self.filling ^= 1
        self.set_open = False

    def snapshot_set(self, taps_of, last_subcarrier=15, order=None, **options):
        order = list(range(16)) if order is None else order
        for subcarrier in order:
            self.packet(subcarrier, subcarrier == last_subcarrier,
                        packet_beats(taps_of(subcarrier)), **options)

    # -----------------------------------------------------------------------
    # Commands
    # -----------------------------------------------------------------------

    def command(self, words, gaps=None, ack_words=None, special=False, model=True, neutral=False,
                tlast=True, execute=None, limit=None):
        """One command packet. neutral marks a packet whose answer and effect do not
        depend on where it lands among records and snapshots. execute places a
        packet whose landing the scenario fixes with idle cycles: the model takes
        it that many cycles after its last word. limit checks the counter word of
        a READ_STATUS of counter 0 against the records accepted by the last word."""
        item = self._item(STREAM_CMD)
        item.kind = "command"
        item.special = special
        item.ack_words = ack_words
        item.neutral = neutral or execute is not None
        item.limit = limit
        time = item.time
        for position, word in enumerate(words):
            last = 1 if (tlast and position == len(words) - 1) else 0
            stamp = 2 if (last and limit is not None) else 0
            item.lines.append((OP_CMD, last | stamp, word & MASK64))
            time += 1
            if gaps and position in gaps:
                item.lines.append((OP_CMD_IDLE, gaps[position], 0))
                time += gaps[position]
        item.time = time - 1 + (execute or 0)
        self.clock[STREAM_CMD] = time
        if model:
            item.call = list(words)

    def command_idle(self, cycles):
        item = self._item(STREAM_CMD)
        item.kind = "idle"
        item.lines.append((OP_CMD_IDLE, cycles, 0))
        self.clock[STREAM_CMD] = item.time + cycles

    # -----------------------------------------------------------------------
    # Model calls and expected outputs
    # -----------------------------------------------------------------------

    def _shift_vector(self):
        active = self.model.active
        return tuple(active.shift[active.map_leaf[s]] for s in range(16))

    def flush(self):
        if not self.items:
            return
        busy = any(item.call is not None and item.kind in ("record", "packet")
                   for item in self.items)
        model = self.model
        for item in sorted(self.items, key=lambda it: (it.time, it.sequence)):
            if item.call is None:
                continue
            corrections = len(model.corrections)
            reports = len(model.reports)
            if item.kind == "record":
                model.record(*item.call)
                if item.index == 15:
                    vector = self._shift_vector()
                    if vector != self.shift_vector:
                        self.shift_changes.append(item.time)
                        self.shift_vector = vector
            elif item.kind == "packet":
                model.snapshot_packet(*item.call)
            elif item.kind == "command":
                pending = vars(model.pending.copy())
                item.acks = model.command(item.call)
                opcode = (item.call[0] >> 56) & 0xFF
                changed = vars(model.pending.copy()) != pending
                if busy and not item.neutral and (changed or opcode in (READ_STATE, READ_STATUS)):
                    if item.acks[0] >> 56 != 0xA1:
                        raise ValueError(f"{self.name}: command {item.call[0]:016x} depends on timing")
            item.corrections = model.corrections[corrections:]
            item.reports = model.reports[reports:]

        expectations = []
        burst = []
        for item in self.items + [None]:
            plain = (item is not None and item.kind == "record" and item.draw is not None
                     and not item.sync and not (item.corrections and item.flags["timed"])
                     and not self._burst_end(item))
            if burst and not (plain and item.draw[0] == burst[-1].draw[1]
                              and item.draw[2] == burst[-1].draw[2]
                              and item.index == (burst[-1].index + 1) % 16 and len(burst) < 0xFFFF):
                self.emit(OP_REC_RANDOM, len(burst) | burst[0].index << 16,
                          pack_shape(burst[0].draw[2], burst[0].draw[0]))
                burst = []
            if item is None:
                break
            if plain:
                burst.append(item)
            elif item.kind == "record":
                mark = 1 if (item.corrections and item.flags["timed"]) else 0
                argument = (item.index | mark << 8 | (1 << 9 if item.sync else 0)
                            | (1 << 10 if self._burst_end(item) else 0))
                self.emit(OP_REC, argument, item.data)
            else:
                for line in item.lines:
                    self.emit(*line)
        for item in sorted(self.items, key=lambda it: (it.time, it.sequence)):
            if item.kind == "command" and item.call is not None:
                count = len(item.acks) if item.ack_words is None else item.ack_words
                for position, word in enumerate(item.acks[:count]):
                    tlast = 1 if position == len(item.acks) - 1 else 0
                    special = 1 if (item.special and position == 1) else 0
                    executed = 1 if (item.limit is not None and position == 1) else 0
                    limit = item.limit if executed else 0
                    expectations.append((OP_EXP_ACK, tlast | special << 1 | executed << 2
                                         | limit << 8, word))
            if item.kind == "record":
                if item.flags["corr"]:
                    for number, (leaf, freq, clock) in enumerate(item.corrections):
                        timed = 1 if item.flags["timed"] else 0
                        burst = 1 if (self._burst_end(item)
                                      and number == len(item.corrections) - 1) else 0
                        expectations.append((OP_EXP_CORR, leaf | timed << 4 | burst << 5,
                                             (freq & MASK32) << 32 | (clock & MASK32)))
                if item.flags["report"]:
                    for leaf, words in item.reports:
                        if words[0] != (TYPE_LEAF_REPORT << 56 | leaf):
                            raise ValueError("unexpected leaf report header from the model")
                        drop = 1 if item.flags["drop"] else 0
                        expectations.append((OP_EXP_REPORT, leaf | drop << 4,
                                             words[2] << 64 | words[1]))
        for line in expectations:
            self.emit(*line)
        self.items = []

    @staticmethod
    def _burst_end(item):
        """The index-15 record that closes the last leaf of a round in which
        every one of the 16 single-subcarrier leaves closes."""
        return (item.kind == "record" and item.flags.get("burst") and item.index == 15
                and bool(item.corrections))

    def check_guard(self):
        for close, release in self.set_windows:
            for time in self.shift_changes:
                if close - GUARD_MARGIN <= time <= release + GUARD_MARGIN:
                    raise ValueError(f"{self.name}: filter shift of a subcarrier changes at "
                                     f"about cycle {time}, while the set closed at {close} "
                                     f"is processed")

    # -----------------------------------------------------------------------
    # Waiting lines
    # -----------------------------------------------------------------------

    def wait_sent(self, streams=STREAM_ALL):
        self.flush()
        self.emit(OP_WAIT_SENT, streams)
        for stream in (STREAM_REC, STREAM_SNAP, STREAM_CMD):
            if streams & stream:
                self.now = max(self.now, self.clock[stream])

    def wait_done(self, what=DONE_ALL, limit=0):
        self.flush()
        self.emit(OP_WAIT_DONE, what | limit << 8)
        self.now += ACK_ESTIMATE

    def wait_cycles(self, cycles):
        self.flush()
        self.emit(OP_WAIT_CYCLES, cycles)
        self.now += cycles

    def configure(self, packets, gaps=None):
        """Send configuration while records are paused and wait for every acknowledgment."""
        self.wait_sent(STREAM_REC | STREAM_CMD)
        for words in packets:
            self.command(words, gaps=gaps)
        self.wait_sent(STREAM_CMD)
        self.wait_done(DONE_ACKS)

    def quiet(self, cycles=600):
        self.wait_sent(STREAM_ALL)
        self.wait_cycles(cycles)
        self.wait_done(DONE_ALL)

    def read_back(self, addresses=range(256), counters=range(7), special=()):
        self.quiet()
        for address in addresses:
            self.command(state_words(self.tags.take(), address, self.random.randrange(1 << 40)))
        for index in counters:
            self.command(status_words(self.tags.take(), index, self.random.randrange(1 << 44)),
                         special=index in special)
        self.wait_sent(STREAM_CMD)
        self.now += READ_CYCLES * (len(addresses) + len(counters))
        self.wait_done(DONE_ACKS)

    def rpt_mode(self, mode, count=0):
        self.flush()
        self.emit(OP_RPT_MODE, mode | count << 8)

    # -----------------------------------------------------------------------
    # Reset
    # -----------------------------------------------------------------------

    def reset_assert(self, hold=6, sync=False):
        self.flush()
        self.check_guard()
        self.emit(OP_RESET_ASSERT, 1 if sync else 0)
        self.model.reset()
        start = max(self.now, self.clock[STREAM_REC] if sync else self.now)
        self.now = start + RESET_LATENCY + hold + RESET_LATENCY
        for stream in self.clock:
            self.clock[stream] = self.now
        self.clear_done = self.now + CLEAR_CYCLES
        self.filling = 0
        self.set_open = False
        self.buffer_free = [self.now, self.now]
        self.datapath_free = self.clear_done
        self.set_windows = []
        self.shift_changes = []
        self.shift_vector = self._shift_vector()
        self.expect_corrections = True
        self.expect_reports = True
        self.droppable = False
        self.reset_hold = hold

    def reset_release(self):
        first = 0
        seen = set()
        for item in self.items:
            if item.stream in seen:
                continue
            seen.add(item.stream)
            if item.kind != "idle":
                first |= item.stream
        self.flush()
        self.emit(OP_RESET_RELEASE, self.reset_hold | first << 16)

    # -----------------------------------------------------------------------
    # Output
    # -----------------------------------------------------------------------

    def finish(self, figures=0, minimum_drops=None):
        self.quiet(300)
        if minimum_drops is not None:
            self.emit(OP_CHECK_DROPS, minimum_drops)
        if figures:
            self.emit(OP_FIGURES, figures)
        self.emit(OP_END)
        self.check_guard()

    def write(self):
        if len(self.lines) + 1 > SCRIPT_DEPTH:
            raise ValueError(f"{self.name}: {len(self.lines)} lines do not fit the bench")
        watchdog = min((1 << 24) - 1, 2 * self.now + 20000)
        path = CASES / f"{self.name}.hex"
        with open(path, "w") as handle:
            handle.write(f"// generated by tests/gen_cases.py, run {self.name}\n")
            handle.write(f"{OP_HEADER:02x}{watchdog:06x}{0:032x}\n")
            for op, argument, data in self.lines:
                handle.write(f"{op:02x}{argument & 0xFFFFFF:06x}{data & ((1 << 128) - 1):032x}\n")
        return path


# ---------------------------------------------------------------------------
# Stimulus sources
# ---------------------------------------------------------------------------

def channel_taps(rng):
    """A butterfly close to a real fibre channel: a main tap, decaying side taps, weak cross terms."""
    centre = rng.randint(5, 10)
    skew = rng.randint(-2, 2)
    amplitude = rng.uniform(9000, 22000)
    taps = []
    for matrix in range(4):
        direct = matrix in (0, 3)
        middle = centre + (skew if matrix == 3 else 0) + (rng.randint(-1, 1) if not direct else 0)
        level = amplitude if direct else amplitude * rng.uniform(0.04, 0.25)
        row = []
        for tap in range(16):
            distance = abs(tap - middle)
            size = level * (0.38 ** distance) + rng.uniform(0, 120)
            angle = rng.uniform(0, 2 * math.pi)
            row.append((clip16(size * math.cos(angle)), clip16(size * math.sin(angle))))
        taps.append(row)
    return taps


CHANNELS = [channel_taps(random.Random(9000 + number)) for number in range(160)]


def pool_taps(rng):
    return CHANNELS[rng.randrange(len(CHANNELS))]


def channel_set(rng):
    sets = [pool_taps(rng) for _ in range(16)]
    return lambda subcarrier: sets[subcarrier]


def identity_taps(position, value=20000):
    taps = zero_taps()
    taps[0][position] = (value, 0)
    taps[3][position] = (value, 0)
    return taps


def swapped_taps(position, value=20000):
    taps = zero_taps()
    taps[1][position] = (0, value)
    taps[2][position] = (0, -value)
    return taps


def single_column_taps(rng):
    taps = zero_taps()
    taps[0] = [(rng.randint(-30000, 30000), rng.randint(-30000, 30000)) for _ in range(16)]
    return taps


def dead_column_taps(rng, column, faint=False):
    """One column of the butterfly (0 is xx and yx, 1 is xy and yy) rounds to no
    energy, either all zero or faint, and the other column carries a channel."""
    taps = [list(row) for row in pool_taps(rng)]
    for matrix in (column, column + 2):
        if faint:
            taps[matrix] = [(rng.randint(-8, 7), rng.randint(-8, 7)) for _ in range(16)]
        else:
            taps[matrix] = [(0, 0)] * 16
    return taps


def tiny_taps(rng):
    """Every tap rounds to zero, so the subcarrier has no energy at all."""
    return [[(rng.randint(-8, 7), rng.randint(-8, 7)) for _ in range(16)] for _ in range(4)]


def extreme_taps(rng):
    """Full-scale taps that saturate the rounding, and the most negative code."""
    values = (32767, -32768, 32760, -32761, 32751)
    return [[(rng.choice(values), rng.choice(values)) for _ in range(16)] for _ in range(4)]


def spread_taps(rng):
    """Energy at both ends of the tap range, the widest profile."""
    taps = zero_taps()
    for matrix in range(4):
        taps[matrix][0] = (rng.randint(15000, 30000), rng.randint(-3000, 3000))
        taps[matrix][15] = (rng.randint(15000, 30000), rng.randint(-3000, 3000))
    return taps


def narrow_taps(seed):
    """A main tap with a faint neighbour whose rounded central moment comes out
    below zero, so the clamp before the square root matters."""
    rng = random.Random(seed)
    while True:
        taps = zero_taps()
        position = rng.randrange(1, 15)
        neighbour = position + rng.choice((-1, 1))
        for matrix in range(4):
            taps[matrix][position] = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
            size = rng.choice((16, 32, 64, 200))
            taps[matrix][neighbour] = (rng.randint(-size, size), rng.randint(-size, size))
        energy, first, second = CteModel.tap_moments(packet_beats(taps))
        total = sum(energy)
        if energy[0] + energy[2] and energy[1] + energy[3]:
            mean = divide(16 * sum(first), total)
            if divide(256 * sum(second), total) < mean * mean:
                return taps


def centroid_borrows(numerator, denominator):
    """The normalizer forms a centroid from the product (N << lz) * RECIP and
    keeps bits 49 to 42. With bits 41 to 26 clear, a partial-product bit lost
    at 2^26 or above borrows into the centroid. The search also asks for a set
    bit at 2^26 in the row of Booth digit 6, which needs that digit at +M and
    multiplicand bit 14 set."""
    shift = leading_zeros(denominator)
    multiplicand = numerator << shift
    multiplier = RECIP[((denominator << shift) >> 23) & 0xFF]
    return (((multiplier >> 11) & 7) in (1, 2) and (multiplicand >> 14) & 1
            and (multiplicand * multiplier >> 26) & 0xFFFF == 0)


def borrow_taps(column, position, fixed, fixed_position):
    """One column (0 is xx and yx, 1 is xy and yy) holds a fixed tap and one
    tap whose amplitude is scanned until its centroid product borrows, and
    the other column carries a plain tap."""
    taps = zero_taps()
    taps[column + 2][fixed_position] = (16 * fixed[0], 16 * fixed[1])
    taps[1 - column][7] = (9000, 3000)
    fixed_energy = fixed[0] ** 2 + fixed[1] ** 2
    for real in range(1, 2048):
        for imaginary in range(2048):
            energy = real * real + imaginary * imaginary
            if centroid_borrows(position * energy + fixed_position * fixed_energy,
                                energy + fixed_energy):
                taps[column][position] = (16 * real, 16 * imaginary)
                return taps
    raise ValueError("no borrowing centroid for these taps")


def leaves_of(mapping):
    return [mapping.get(s, 0) for s in range(16)]


def enable_of(mapping):
    return sum(1 << s for s in mapping)


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

def start(case, hold=6):
    case.reset_assert(hold=hold)
    case.reset_release()


def one_leaf_then_sixteen(case, source, windows, sets_one, sets_sixteen):
    """Every leaf at w = 5 with reports on. The map puts all 16 subcarriers on
    leaf 0 for the given number of windows, then each subcarrier on a leaf of
    its own for as many, while snapshot sets run."""
    rng = case.random
    tags = case.tags

    # One leaf over all subcarriers
    gains = [(rng.randint(0x2000, 0x6000), rng.randint(-0x6000, 0x6000)) for _ in range(16)]
    packets = [map_words(tags.take(), [0] * 16, 0xFFFF)]
    for leaf in range(16):
        packets.append(window_words(tags.take(), leaf, 5))
        packets.append(shift_words(tags.take(), leaf, 3))
        packets.append(gain_words(tags.take(), leaf, *gains[leaf]))
    packets.append(report_words(tags.take(), 0xFFFF))
    case.configure(packets)

    case.rounds(1 + windows * 32, source)
    for _ in range(sets_one):
        case.snapshot_set(channel_set(rng))

    # Sixteen single-subcarrier leaves, snapshots keep running
    case.configure([map_words(tags.take(), list(range(16)), 0xFFFF)])
    case.rounds(1 + windows * 32, source)
    for _ in range(sets_sixteen):
        case.snapshot_set(channel_set(rng))


def run_workload():
    case = Case("workload", 101)
    start(case)
    one_leaf_then_sixteen(case, RecordSource(0x1234567, step=0x21000), windows=3, sets_one=7,
                          sets_sixteen=5)
    case.read_back()
    case.finish(figures=FIGURE_RECORD_RATE | FIGURE_SNAPSHOT_CYCLES)
    return case


def run_leaves():
    case = Case("leaves", 808)
    start(case)
    one_leaf_then_sixteen(case, RecordSource(0x5EAF00D, step=-0x34000, phase_shift=8), windows=2,
                          sets_one=2, sets_sixteen=2)
    case.read_back()
    case.finish()
    return case


def run_latency():
    case = Case("latency", 202)
    rng = case.random
    tags = case.tags
    start(case)

    mapping = {1: 5, 6: 5, 7: 5, 12: 5}
    case.configure([
        map_words(tags.take(), leaves_of(mapping), enable_of(mapping)),
        window_words(tags.take(), 5, 5),
        shift_words(tags.take(), 5, 2),
        gain_words(tags.take(), 5, 0x5A00, -0x3100),
        report_words(tags.take(), 1 << 5),
    ])

    # Gaps move each close to another point of the snapshot cadence
    idle = {(40, 3): 3, (75, 9): 7, (110, 0): 11, (140, 14): 5}
    case.timed = True
    case.rounds(1 + 5 * 32, RecordSource(0xBEEF), idle=idle)
    for _ in range(11):
        case.snapshot_set(channel_set(rng))
    case.timed = False

    # Sixteen single-subcarrier leaves close in one round while snapshot sets
    # run back to back. Gaps move the bursts over the subcarrier cadence.
    case.quiet(1100)
    case.configure([map_words(tags.take(), list(range(16)), 0xFFFF)])
    idle = {(32, 0): 5, (64, 0): 11, (96, 0): 8, (128, 0): 6}
    case.burst = True
    case.rounds(1 + 4 * 32, RecordSource(0xC6C6), idle=idle)
    for _ in range(5):
        case.snapshot_set(channel_set(rng))
    case.burst = False

    case.read_back(addresses=[128 + 8 * 5 + q for q in range(8)] + list(range(0, 128, 3)))
    case.finish(figures=FIGURE_LATENCY | FIGURE_BURST)
    return case


def run_commands():
    case = Case("commands", 303)
    rng = case.random
    tags = case.tags
    start(case)

    def random_bits(bits):
        return rng.randrange(1 << bits)

    # State after reset reads back zero
    case.read_back(addresses=[0, 1, 4, 127, 128, 131, 200, 255])

    # Every opcode with legal operands, unused operand bits set
    mapping = {s: 3 for s in range(6)}
    mapping.update({s: (s * 7 + 3) % 16 for s in range(6, 16) if s != 9})
    leaves = leaves_of(mapping)
    leaves[9] = 2
    packets = [map_words(tags.take(), leaves, enable_of(mapping), random_bits(32))]
    for leaf in range(16):
        packets.append(window_words(tags.take(), leaf, 5 + (leaf % 2), random_bits(36)))
    for leaf in range(16):
        packets.append(shift_words(tags.take(), leaf, (leaf * 5) % 16, random_bits(35)))
    gains = {3: (0x7FFF, -0x8000), 0: (-0x8000, 0x7FFF), 13: (0x4000, 0x4000), 4: (0, 0x2000),
             7: (-0x4000, 0x1234), 11: (0x0001, -0x0001)}
    for leaf in range(16):
        gain = gains.get(leaf, (rng.randint(-0x8000, 0x7FFF), rng.randint(-0x8000, 0x7FFF)))
        packets.append(gain_words(tags.take(), leaf, *gain, random_bits(12)))
    packets.append(report_words(tags.take(), 0xA5CB, random_bits(32)))
    for log2w in range(5, 13):
        packets.append(window_words(tags.take(), 4, log2w))
    packets.append(window_words(tags.take(), 4, 5))
    for shift in (0, 15):
        packets.append(shift_words(tags.take(), 9, shift))
    packets.append(shift_words(tags.take(), 3, 0))
    case.configure(packets, gaps={0: 2})

    # Rejected packets: unknown opcode, wrong length, operand out of range
    bad = []
    for opcode in (0x00, 0x08, 0x7F, 0xFF, 0xA0):
        bad.append(([header(opcode, tags.take(), random_bits(48))], None))
    bad.append(([header(0x09, tags.take(), 0), random_bits(64), random_bits(64)], {1: 3}))
    bad.append(([header(0x00, tags.take(), 0), random_bits(64)], None))
    bad.append(([map_words(tags.take(), [15] * 16, 0xFFFF)[0]], None))
    bad.append((map_words(tags.take(), [15] * 16, 0xFFFF) + [random_bits(64)], {0: 1, 1: 4}))
    bad.append((window_words(tags.take(), 2, 12) + [random_bits(64)], None))
    bad.append((window_words(tags.take(), 2, 13) + [random_bits(64)], None))
    bad.append((shift_words(tags.take(), 3, 1) + [0, 0], {2: 2}))
    bad.append((gain_words(tags.take(), 3, 0x100, 0x100) * 2, None))
    bad.append((report_words(tags.take(), 0xFFFF) + [0], None))
    bad.append((state_words(tags.take(), 3) + [0], None))
    bad.append((status_words(tags.take(), 1) * 4, {0: 1, 2: 5}))
    for log2w in (0, 4, 13, 15):
        bad.append((window_words(tags.take(), 1, log2w, random_bits(40)), None))
    for shift in (16, 17, 31):
        bad.append((shift_words(tags.take(), 3, shift, random_bits(39)), None))
    for index in (7, 8, 15):
        bad.append((status_words(tags.take(), index), None))
    rng.shuffle(bad)
    case.wait_sent(STREAM_REC | STREAM_CMD)
    for words, gaps in bad:
        case.command(words, gaps=gaps)
        if rng.random() < 0.4:
            case.command_idle(rng.randint(1, 4))
    case.wait_sent(STREAM_CMD)
    case.wait_done(DONE_ACKS)

    # Status after the packets above, with indices out of range
    case.read_back(addresses=[5, 128 + 8 * 2 + 4], counters=range(16))

    # Records show that only accepted packets took effect. Leaf 3 holds six
    # subcarriers at full scale, so its means, its filter and its gains saturate.
    others = RecordSource(0xC0FFEE, step=-0x80000, signal_shift=1, floor=0x20000000)

    def source(number, subcarrier):
        if subcarrier < 6:
            extreme = 0x7FFFFFFF if number <= 64 else -0x80000000
            return extreme, -extreme - 1, 0xFFFFFFFF, 0x90000000
        if subcarrier == 6:
            return 1000, -1000, 0x90000000, (0x90000000, 0x40000000)[number % 2]
        return others(number, subcarrier)
    case.rounds(1 + 2 * 64, source)
    sets = random.Random(31)
    for number in range(3):
        taps = channel_set(sets)
        special = {2: zero_taps(), 8: tiny_taps(sets), 11: identity_taps(7)}
        order = [s for s in range(16) if s != 13 or number != 1]

        def taps_of(subcarrier, taps=taps, special=special):
            return special.get(subcarrier, taps(subcarrier))
        case.snapshot_set(taps_of, order=order)

    # Packets whose answer does not depend on timing, while records run
    for address in rng.sample(UNUSED_ADDRESSES, 12):
        case.command(state_words(tags.take(), address, random_bits(40)), neutral=True)
        case.command_idle(rng.randint(1, 30))
    case.command(status_words(tags.take(), 5, random_bits(44)), neutral=True)
    case.command(window_words(tags.take(), 6, 14), neutral=True)
    case.command(status_words(tags.take(), 5), neutral=True)

    case.read_back()
    case.finish()
    return case


# Maps of the back-to-back case, subcarrier to leaf, and the leaf fields of
# disabled subcarriers. Over the two maps leaves 1 and 7 keep their set, 2, 5
# and 6 change with the first map only, 4 and 9 with the second only, 3
# changes and is restored, and 8 changes twice.
MAP_START  = ({0: 1, 1: 1, 2: 2, 3: 2, 4: 3, 5: 3, 6: 4, 7: 4, 8: 5, 9: 5, 10: 6, 11: 6,
               12: 7, 13: 7}, {14: 9, 15: 9})
MAP_FIRST  = ({0: 1, 1: 1, 2: 2, 3: 8, 4: 3, 5: 3, 14: 3, 6: 4, 7: 4, 8: 5, 9: 6, 10: 6,
               11: 6, 12: 7, 13: 7}, {15: 10})
MAP_SECOND = ({0: 1, 1: 1, 2: 2, 3: 8, 15: 8, 4: 3, 5: 3, 6: 4, 7: 9, 8: 5, 9: 6, 10: 6,
               11: 6, 12: 7, 13: 7}, {14: 3})

# SET_MAP timing from its last word: the first executes after its scan, and
# the second, whose last word waits for the command register, one scan later
MAP_EXECUTE        = 20
MAP_SECOND_EXECUTE = 35


def map_packet(tags, layout):
    enabled, disabled = layout
    leaves = leaves_of(enabled)
    for subcarrier, leaf in disabled.items():
        leaves[subcarrier] = leaf
    return map_words(tags.take(), leaves, enable_of(enabled))


def back_to_back_maps(case):
    """Two SET_MAP packets back to back while records run. The model copies
    each map at the first round boundary after it executes, so a leaf restarts
    at a copy only when its set differs between the active map and the map
    copied there."""
    tags = case.tags
    source = RecordSource(0xB2B, step=-0x52000, phase_shift=8)

    def start_map():
        case.configure([map_packet(tags, MAP_START)]
                       + [window_words(tags.take(), leaf, 5) for leaf in range(16)])
        case.rounds(1 + 9, source)
        case.wait_sent(STREAM_ALL)

    # The first map executes in mid-round and the boundary after it falls in
    # the scan of the second
    start_map()
    case.rounds(4 + 40, source)
    case.command_idle(2)
    case.command(map_packet(tags, MAP_FIRST), execute=MAP_EXECUTE)
    case.command(map_packet(tags, MAP_SECOND), execute=MAP_SECOND_EXECUTE)
    case.wait_sent(STREAM_ALL)
    case.wait_done()

    # A boundary between the first map and the second, then no record while
    # the second is scanned, so it is copied at the boundary after
    start_map()
    case.rounds(2, source)
    case.record_idle(40)
    case.rounds(40, source)
    case.command_idle(4)
    case.command(map_packet(tags, MAP_FIRST), execute=MAP_EXECUTE)
    case.command_idle(27)
    case.command(map_packet(tags, MAP_SECOND), execute=MAP_EXECUTE)
    case.wait_sent(STREAM_ALL)
    case.wait_done()

    # Both maps before one boundary, where the active map meets the second
    start_map()
    case.wait_sent(STREAM_REC)
    case.command(map_packet(tags, MAP_FIRST))
    case.command(map_packet(tags, MAP_SECOND))
    case.wait_sent(STREAM_CMD)
    case.wait_done(DONE_ACKS)
    case.rounds(1 + 40, source)
    case.wait_done()


def run_reconfig():
    case = Case("reconfig", 404)
    rng = case.random
    tags = case.tags
    start(case)

    # A window closes on the boundary that changes it
    case.configure([
        map_words(tags.take(), [0] * 16, 0xFFFF),
        window_words(tags.take(), 0, 5),
        shift_words(tags.take(), 0, 1),
        report_words(tags.take(), 0x0001),
    ])

    steady = RecordSource(0x5EED, step=1000, phase_shift=31, timing_shift=31, error_shift=20,
                            signal_shift=31, floor=0x90000000)

    case.rounds(1 + 31, steady)
    case.configure([window_words(tags.take(), 0, 6)])
    case.rounds(1 + 64, steady)

    # k and gains change in mid-window, then the map changes on a closing boundary
    case.rounds(20, steady)
    case.configure([gain_words(tags.take(), 0, 0x2000, 0x6000), shift_words(tags.take(), 0, 3)])
    case.rounds(43, steady)
    case.configure([map_words(tags.take(), [0] * 8 + [1] * 8, 0xFFFF),
                    window_words(tags.take(), 1, 5)])
    case.rounds(1 + 32, steady)

    # Sixteen leaves close in one round; k and gains change on that boundary
    source = RecordSource(0xA11CE, step=0x3F0000, phase_shift=6, timing_shift=8)
    packets = [map_words(tags.take(), list(range(16)), 0xFFFF)]
    packets += [window_words(tags.take(), leaf, 5) for leaf in range(16)]
    packets += [shift_words(tags.take(), leaf, leaf % 5) for leaf in range(16)]
    packets.append(report_words(tags.take(), 0xFFFF))
    case.configure(packets)
    case.rounds(1 + 31, source)
    packets = [shift_words(tags.take(), leaf, leaf % 5 + 7) for leaf in range(16)]
    packets += [gain_words(tags.take(), leaf, -0x4000 + 0x300 * leaf, 0x7FFF - 0x500 * leaf)
                for leaf in range(16)]
    case.configure(packets)
    case.rounds(32, source)
    packets = [window_words(tags.take(), leaf, 5 + leaf % 2) for leaf in range(16)]
    case.configure(packets)
    case.rounds(1 + 64, source)

    # Interleaved map: consecutive records of one leaf, A B A, and 15 to 0 of one leaf
    interleaved = {0: 7, 15: 7, 1: 2, 3: 2, 5: 2, 2: 9, 4: 9, 6: 4, 7: 4, 8: 4,
                   9: 11, 10: 0, 12: 0, 14: 0, 11: 13, 13: 13}
    packets = [map_words(tags.take(), leaves_of(interleaved), enable_of(interleaved))]
    packets += [window_words(tags.take(), leaf, 5) for leaf in (7, 2, 9, 4, 11, 0, 13)]
    packets += [gain_words(tags.take(), leaf, 0x4000, 0x4000) for leaf in range(16)]
    case.configure(packets)
    gaps = {(5, 3): 1, (9, 15): 2, (17, 0): 1, (30, 8): 4}
    case.rounds(1 + 64, source, idle=gaps)

    # Mid-window changes: a subcarrier moves, a window shrinks, the set of 7 changes at 15 to 0
    moved = dict(interleaved)
    moved[5] = 9
    moved[1] = 7
    case.rounds(13, source)
    case.configure([map_words(tags.take(), leaves_of(moved), enable_of(moved)),
                    window_words(tags.take(), 4, 6)])
    case.rounds(1 + 64 + 7, source)
    case.configure([shift_words(tags.take(), 13, 0), gain_words(tags.take(), 13, 0x7FFF, -0x8000),
                    window_words(tags.take(), 11, 5)])
    case.rounds(1 + 40, source)

    # Map rewrites. A leaf restarts only when its set of enabled subcarriers
    # changes, so an equal set must keep its sums and round count.
    grouped = {2: 5, 3: 5, 12: 5, 4: 6, 13: 6, 7: 8, 14: 8, 9: 10, 10: 10,
               0: 1, 5: 1, 6: 1, 8: 1, 11: 3, 15: 3}
    leaves = sorted(set(grouped.values()))
    case.configure([map_words(tags.take(), leaves_of(grouped), enable_of(grouped))]
                   + [window_words(tags.take(), leaf, 5) for leaf in leaves])
    case.rounds(1 + 12, source)

    # The same map again, with only the leaf field of disabled subcarrier 1 changed
    rewritten = leaves_of(grouped)
    rewritten[1] = 9
    case.configure([map_words(tags.take(), rewritten, enable_of(grouped))])
    case.rounds(1 + 30, source)

    # Subcarrier 4 disabled, so leaf 6 keeps only 13 and restarts
    shrunk = dict(grouped)
    del shrunk[4]
    case.configure([map_words(tags.take(), leaves_of(shrunk), enable_of(shrunk))])
    case.rounds(1 + 20, source)

    # A different map and then the active one again before the boundary
    case.configure([map_words(tags.take(), [(s * 5) % 16 for s in range(16)], 0xFFFF),
                    map_words(tags.take(), leaves_of(shrunk), enable_of(shrunk))])
    case.rounds(1 + 20, source)

    # Subcarrier 7 moves from leaf 8 to leaf 10, so both restart
    relocated = dict(shrunk)
    relocated[7] = 10
    case.configure([map_words(tags.take(), leaves_of(relocated), enable_of(relocated))])
    case.rounds(1 + 44, source)

    back_to_back_maps(case)

    # Subcarrier updates take k through the map field, also for disabled subcarriers
    case.configure([map_words(tags.take(), [(s * 3) % 16 for s in range(16)], 0x00FF)])
    case.rounds(1, source)
    case.quiet(100)
    case.snapshot_set(channel_set(rng))
    case.read_back()
    case.finish()
    return case


# rpt_tready is high one cycle in this many under the slow sink
SLOW_PERIOD = 128

# Reports stop at 11 free queue words and a command needs 8, so reports alone
# leave at most 120 of the 128 words taken and the first command executes at
# once. Its acknowledgment takes one word more, so the READ_STATUS behind it
# waits for at most one word to leave at the slow sink, plus the execution
# delay of both commands.
SLOW_COMMAND_LIMIT = SLOW_PERIOD + 16

# The queue then empties at the full rate, at worst a word every two cycles
# while reads and writes take turns
DRAIN_LIMIT = 2 * 133 + 100


def closing_rounds(case):
    """Rounds up to and including the next one in which the leaves close,
    all of them being at w = 5 and restarted together."""
    return 32 - case.model.rounds[0]


def slow_sink(case, source):
    """Sixteen leaves report at w = 5 while rpt_tready is high one cycle in 128
    and acknowledgments already fill most of the queue. A SET_REPORT that stops
    the reports and a READ_STATUS sent after a burst must execute before the
    next one, and the reports that find no room are dropped and counted."""
    tags = case.tags
    case.quiet()
    case.rpt_mode(RPT_SLOW, SLOW_PERIOD)
    case.droppable = True
    for _ in range(90):
        case.command(report_words(tags.take(), 0xFFFF), neutral=True)
    case.wait_sent(STREAM_CMD)
    case.wait_cycles(40)

    # The commands come 240 cycles after the closing round, once its reports
    # are out of the filter unit, and more than 200 cycles before the next.
    # Records keep arriving well past the limit, so counter 0 measures the wait.
    closing = closing_rounds(case)
    case.rounds(closing + 32 + 2, source)
    case.command_idle(16 * closing + 240)
    case.command(report_words(tags.take(), 0), execute=4)
    case.command(status_words(tags.take(), 0), execute=6, limit=SLOW_COMMAND_LIMIT)
    case.wait_sent(STREAM_ALL)
    case.rpt_mode(RPT_READY)
    case.wait_done(DONE_ALL, limit=DRAIN_LIMIT)
    case.droppable = False


def read_state_in_burst(case, source):
    """A READ_STATE executes as 16 leaves close, so its read waits behind the
    leaf words on the filter port while the reports of the burst meet a queue
    that acknowledgments have nearly filled with rpt_tready held low."""
    tags = case.tags
    rng = case.random
    case.configure([report_words(tags.take(), 0xFFFF)])
    case.snapshot_set(channel_set(rng))
    case.quiet()
    written = [address for address in range(128) if case.model.state[address]]

    # The drain holds 5 words, so the queue holds 111, 115 and 118 words when
    # the READ_STATE executes
    for fill in (116, 120, 123):
        case.rpt_mode(RPT_LOW)
        case.droppable = True
        for _ in range(fill):
            case.command(report_words(tags.take(), 0xFFFF), neutral=True)
        case.wait_sent(STREAM_CMD)
        case.wait_cycles(40)
        closing = closing_rounds(case)
        case.rounds(closing, source)
        case.command_idle(16 * (closing - 1) + 6)
        case.command(state_words(tags.take(), rng.choice(written)), neutral=True)
        case.wait_sent(STREAM_ALL)
        case.wait_cycles(300)
        case.rpt_mode(RPT_READY)
        case.wait_done(DONE_ALL, limit=DRAIN_LIMIT)
        case.droppable = False


# A READ_STATUS taken behind the command register and the other skid entry
# waits for three acknowledgments of two words. Acknowledgment writes and
# drain reads take turns on the queue port, so each word is written within
# two cycles, and each command adds two cycles of its own.
STATUS_TURN_LIMIT = 3 * (2 * 2 + 2)


def status_behind_drain(case):
    """READ_STATUS packets back to back while the drain reads a queue of
    acknowledgments at the full rate. No leaf is enabled yet, so no report
    word takes the port, and a drain that kept the port for itself would
    hold every acknowledgment until its reads pause."""
    tags = case.tags
    case.rpt_mode(RPT_LOW)
    for _ in range(100):
        case.command(report_words(tags.take(), 0), neutral=True)
    case.wait_sent(STREAM_CMD)
    case.wait_cycles(40)

    case.rpt_mode(RPT_READY)
    case.rounds(12, RecordSource(0xD7A1))
    for _ in range(12):
        case.command(status_words(tags.take(), 0), execute=6, limit=STATUS_TURN_LIMIT)
    case.wait_sent(STREAM_ALL)
    case.wait_done(DONE_ACKS)


def run_reports():
    case = Case("reports", 505)
    rng = case.random
    tags = case.tags
    start(case)

    status_behind_drain(case)

    case.configure([map_words(tags.take(), list(range(16)), 0xFFFF),
                    report_words(tags.take(), 0xFFFF)]
                   + [shift_words(tags.take(), leaf, 2) for leaf in range(16)])
    source = RecordSource(0x7E57, step=-0x120000, phase_shift=7)

    def neutral_reads(count, spacing):
        for _ in range(count):
            case.command(state_words(tags.take(), rng.choice(UNUSED_ADDRESSES)), neutral=True)
            if spacing:
                case.command_idle(rng.randint(0, spacing) + 1)

    # Stall pattern 1,1,0,1,0,0 with reports and acknowledgments mixed
    case.rpt_mode(RPT_PATTERN)
    case.rounds(1 + 32, source)
    neutral_reads(60, 6)
    case.wait_sent(STREAM_REC)

    # Consecutive beats
    case.rpt_mode(RPT_READY)
    case.rounds(32, source)
    neutral_reads(40, 0)
    case.wait_sent(STREAM_REC)

    # Random stalls
    case.rpt_mode(RPT_RANDOM)
    case.rounds(32, source)
    neutral_reads(50, 3)
    case.wait_sent(STREAM_REC | STREAM_CMD)
    case.wait_done(DONE_ALL)

    # Held low: acknowledgments fill the queue and stall the command port,
    # then leaf reports find it full
    case.rpt_mode(RPT_LOW)
    case.droppable = True
    neutral_reads(90, 0)
    case.rounds(2 * 32, source)
    case.wait_sent(STREAM_REC)
    case.wait_cycles(50)
    case.rpt_mode(RPT_PATTERN)
    case.wait_sent(STREAM_CMD)
    case.wait_cycles(400)
    case.rpt_mode(RPT_READY)
    case.wait_done(DONE_ACKS | DONE_CORRECTIONS)

    # Held low again after one-word acknowledgments, so that leaf reports
    # meet every fill level of the queue modulo three
    for count in (92, 93, 94):
        case.rpt_mode(RPT_LOW)
        for _ in range(count):
            case.command(report_words(tags.take(), 0xFFFF), neutral=True)
        case.wait_sent(STREAM_CMD)
        case.rounds(32, source)
        case.wait_sent(STREAM_REC)
        case.wait_cycles(300)
        case.rpt_mode(RPT_READY)
        case.wait_cycles(300)
        case.wait_done(DONE_ACKS | DONE_CORRECTIONS)
    case.droppable = False

    slow_sink(case, source)
    read_state_in_burst(case, source)

    # The drop count appears in counter 4
    case.rounds(32, source)
    case.read_back(addresses=range(128, 256), counters=range(7), special=(4,))
    case.finish(minimum_drops=1)
    return case


def run_snapshots():
    case = Case("snapshots", 606)
    rng = case.random
    tags = case.tags

    # Short first set right after reset, its updates meet the end of the clear
    case.reset_assert(hold=4)
    taps = channel_set(rng)
    case.snapshot_set(taps, last_subcarrier=3, order=[0, 1, 2, 3])
    case.reset_release()
    case.read_back(addresses=list(range(0, 40)), counters=(1, 2, 3))

    # k of a subcarrier follows the map field of its leaf, enabled or not
    case.configure([map_words(tags.take(), [(5 * s + 1) % 16 for s in range(16)], 0)]
                   + [shift_words(tags.take(), leaf, leaf) for leaf in range(16)])
    case.rounds(1, RecordSource(0x51))
    case.wait_sent(STREAM_REC)
    case.wait_cycles(40)

    # Full sets back to back, buffer A then B
    case.snapshot_set(channel_set(rng))
    case.snapshot_set(channel_set(rng), order=list(range(15, -1, -1)), last_subcarrier=0)

    # Second use of each buffer with packets missing
    case.snapshot_set(channel_set(rng), order=[s for s in range(16) if s not in (2, 7)])
    case.snapshot_set(channel_set(rng), order=[s for s in range(16) if s not in (2, 9)],
                      stray_user=True)
    case.read_back(addresses=range(128), counters=(1, 2, 3))

    # Short, long and repeated packets. Subcarrier 10 goes ahead of the long
    # packet of 9 and subcarrier 0 ahead of the long last packet, so a wrap shows.
    sources = channel_set(rng)
    beats = {s: packet_beats(sources(s)) for s in range(16)}
    for subcarrier in [0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 9, 11, 12, 13, 14]:
        if subcarrier == 5:
            case.packet(5, False, beats[5], length=10)
        elif subcarrier == 9:
            case.packet(9, False, beats[9], length=20)
        elif subcarrier == 3:
            case.packet(3, False, beats[3], length=4)
            case.packet(3, False, beats[3], gaps={7: 3})
        elif subcarrier == 12:
            case.packet(12, False, beats[12])
            case.packet(12, False, beats[12], length=15)
        else:
            case.packet(subcarrier, False, beats[subcarrier], stray_user=True)
    case.packet(15, True, beats[15], length=23)

    # A short last packet closes the set
    sources = channel_set(rng)
    for subcarrier in range(14):
        case.packet(subcarrier, False, packet_beats(sources(subcarrier)), gaps={3: 1, 15: 2})
    case.packet(14, True, packet_beats(sources(14)), length=12)

    # Zero energy, identity, swapped, one column, saturating, spread and
    # borrowing butterflies
    sources = channel_set(rng)
    special = {0: zero_taps(), 1: identity_taps(0), 2: identity_taps(15), 3: identity_taps(6, 32767),
               4: swapped_taps(4), 5: single_column_taps(rng), 6: tiny_taps(rng),
               7: extreme_taps(rng), 8: spread_taps(rng), 9: identity_taps(9, -32768)}
    swapped_column = zero_taps()
    swapped_column[1][3] = (12000, 0)
    swapped_column[3][5] = (9000, 4000)
    special[10] = swapped_column
    special[11] = narrow_taps(1)
    special[12] = narrow_taps(2)
    special[13] = borrow_taps(0, 6, (-500, 1200), 11)
    special[14] = borrow_taps(1, 12, (-1500, 200), 2)
    case.snapshot_set(lambda s: special.get(s, sources(s)))
    case.snapshot_set(lambda s: special.get(15 - s, sources(s)))
    case.read_back(addresses=range(128), counters=(1, 2, 3))

    # Sets with no usable subcarrier push counter 3 past 128
    dead = [zero_taps(), tiny_taps(rng)]
    dead += [dead_column_taps(rng, column, faint) for column in (0, 1) for faint in (False, True)
             for _ in range(3)]
    for number in range(9):
        order = rng.sample(range(16), 16)
        case.snapshot_set(lambda s, number=number: dead[(s + 5 * number) % len(dead)],
                          order=order, last_subcarrier=order[-1])
    case.read_back(addresses=range(128), counters=(1, 2, 3))

    # Back-to-back sets at full rate, ingest waits for a free buffer
    for _ in range(4):
        case.snapshot_set(channel_set(rng))
    case.read_back(addresses=range(256))
    case.finish()
    return case


def run_reset():
    case = Case("reset", 707)
    rng = case.random
    tags = case.tags
    start(case)

    # Leaf 6 closes every 32 rounds on subcarrier 15, the others never close here
    mapping = {0: 3, 1: 3, 2: 3, 3: 3, 4: 8, 5: 8, 6: 12, 7: 12, 8: 12, 9: 12, 10: 1,
               14: 6, 15: 6}
    config = [map_words(tags.take(), leaves_of(mapping), enable_of(mapping)),
              report_words(tags.take(), (1 << 6) | (1 << 12)),
              gain_words(tags.take(), 6, 0x3000, -0x5000)]
    config += [window_words(tags.take(), leaf, 7) for leaf in (1, 3, 8, 12)]
    case.configure(config)
    source = RecordSource(0xD00D, step=0x8000)

    # One window completes normally
    case.rounds(1 + 32, source)
    for _ in range(2):
        case.snapshot_set(channel_set(rng))
    case.quiet(100)

    # Second window: an acknowledgment half sent, queued words behind it, a
    # long command packet, snapshot packets and a correction all in flight
    case.rpt_mode(RPT_LOW)
    case.expect_reports = False
    case.command(status_words(tags.take(), 0), ack_words=1, neutral=True)
    case.command(state_words(tags.take(), 130), ack_words=0, neutral=True)
    case.command(status_words(tags.take(), 5), ack_words=0, neutral=True)
    long_packet = [header(SET_WINDOW, tags.take(), 0x0507)] + [rng.randrange(1 << 64)
                                                                for _ in range(79)]
    case.command(long_packet, gaps={position: 9 for position in range(80)}, model=False,
                 tlast=False)
    case.rounds(31, source)
    case.snapshot_set(channel_set(rng))
    case.snapshot_set(channel_set(rng))
    for subcarrier in range(8):
        case.packet(subcarrier, False, packet_beats(pool_taps(rng)), model=False)
    case.wait_cycles(60)
    case.rpt_mode(RPT_TAKE, 1)
    case.expect_corrections = False
    for subcarrier in range(16):
        case.record(subcarrier, *source(31, subcarrier), sync=subcarrier == 15)
    for subcarrier in range(8):
        case.record(subcarrier, *source(0, subcarrier), model=False)
    case.reset_assert(hold=6, sync=True)

    # A beat waits on every port for the first cycle after the reset
    case.rpt_mode(RPT_READY)
    case.command(status_words(tags.take(), 5), neutral=True)
    case.rounds(1, source)
    case.snapshot_set(channel_set(rng), last_subcarrier=5, order=[0, 1, 2, 3, 4, 5])
    case.reset_release()
    case.configure([map_words(tags.take(), [2] * 16, 0x0FF0), report_words(tags.take(), 0x0004)])
    case.rounds(1 + 32 + 5, source)
    case.snapshot_set(channel_set(rng), order=[s for s in range(16) if s != 9])

    # Reset in mid-window with records still arriving
    case.wait_sent(STREAM_REC)
    case.rounds(3, source)
    case.reset_assert(hold=3)
    case.command(status_words(tags.take(), 5), neutral=True)
    case.record(0, *source(0, 0))
    case.packet(7, True, packet_beats(pool_taps(rng)))
    case.reset_release()

    # Reset while the filter state is being cleared
    case.wait_cycles(90)
    case.reset_assert(hold=2)
    case.command(report_words(tags.take(), 0), neutral=True)
    case.rounds(1, source)
    case.snapshot_set(channel_set(rng), last_subcarrier=4, order=[4])
    case.reset_release()
    case.configure([map_words(tags.take(), [6] * 16, 0xF00F)])
    case.rounds(1 + 32, source)
    case.read_back()

    # Reset with a set in the datapath, then records and no command at all
    case.snapshot_set(channel_set(rng))
    case.snapshot_set(channel_set(rng), order=list(range(12)), last_subcarrier=11)
    case.wait_sent(STREAM_SNAP)
    case.wait_cycles(20)
    case.reset_assert(hold=5)
    case.record(0, *source(0, 0))
    case.packet(0, False, packet_beats(pool_taps(rng)))
    case.reset_release()
    case.rounds(2 * 32 + 8, source)
    for _ in range(3):
        case.snapshot_set(channel_set(rng))
    case.read_back()
    case.finish()
    return case


RUNS = {
    "workload": run_workload,
    "latency": run_latency,
    "commands": run_commands,
    "reconfig": run_reconfig,
    "reports": run_reports,
    "snapshots": run_snapshots,
    "reset": run_reset,
    "leaves": run_leaves,
}


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    for name, run in RUNS.items():
        case = run()
        path = case.write()
        corrections = sum(1 for op, _, _ in case.lines if op == OP_EXP_CORR)
        reports = sum(1 for op, _, _ in case.lines if op == OP_EXP_REPORT)
        acks = sum(1 for op, _, _ in case.lines if op == OP_EXP_ACK)
        print(f"{path.relative_to(ROOT)}: {len(case.lines)} lines, {corrections} corrections, "
              f"{reports} reports, {acks} acknowledgment words, about {case.now} cycles")


    POOL.write()
    print(f"{POOL_FILE.relative_to(ROOT)}: {len(POOL.packets)} packets")


if __name__ == "__main__":
    main()
