#!/usr/bin/env python3

import argparse
import bisect
import heapq
import json
import sys

# SIZES AND CODES
WATCH_CHANNELS = 13
STREAMS = 1024
RING_SLICES = 64
LIVE_CYCLES = 16         # a live register may show any value it held this close to the read
SLICE_GAP_CYCLES = 3     # a slice boundary closer than this to the last one taken is not taken
LINE_RATE_FRAMES = 1489  # frame descriptors in any 2.5 us at line rate

# TIMES IN NANOSECONDS
PERIOD_NS = 0.943        # core clock of the releases
HOLDOFF_NS = 2500
SWEEP_NS = 2500          # latest end of a sweep with the sink ready
EVENT_HELD_NS = 64       # with the sink ready an event leaves its channel within the shortest slice
LINE_RATE_NS = 2500

TYPE_FRAME = 0x00
TYPE_WRITE = 0x01
TYPE_READ = 0x02

CLASSES = {1: "eviction", 2: "sweep"}
CLASS_CODES = {name: code for code, name in CLASSES.items()}
KINDS = {0: "header", 1: "closing", 2: "burst_start", 3: "burst_end", 4: "response"}
KIND_CODES = {name: code for code, name in KINDS.items()}
CAUSES = {"normal": 0, "step_forward": 1, "step_back": 2}

RELEASES = {"1.0": 0x524D4D01, "1.1": 0x524D4D02}   # function and its ID value
RELEASE = "1.0"          # where a case gives none
REG_ID = 0x000
REG_CONTROL = 0x001
REG_STATUS = 0x002
REG_BIN_PERIOD = 0x003
REG_FIRST_BOUNDARY_LOW = 0x004
REG_FIRST_BOUNDARY_HIGH = 0x005
REG_SLICE_SHIFT = 0x006
REG_BIN_INDEX = 0x007
REG_FRAMES_COUNTED = 0x008
REG_IGNORED_FRAMES = 0x009
REG_UNKNOWN_TYPES = 0x00A
REG_DROPPED_WORDS = 0x00B
REG_DROPPED_FRAMES = 0x00C
REG_DROPPED_RESPONSES = 0x00D
REG_DROPPED_EVENTS = 0x00E
REG_LOST_REPORTS = 0x00F
CHANNEL_BASE = 0x100
CHANNEL_STRIDE = 16
CH_MATCH_VALUE = 0
CH_MATCH_MASK = 1
CH_START_THRESHOLD = 2
CH_END_THRESHOLD = 3
CH_CONTROL = 4
CH_WINDOW_SUM = 5
CH_PEAK_SUM = 6
CH_STATUS = 7
SEEN_BIT = 2             # CHANNEL_STATUS.burst_seen from release 1.1 on

BIN_PERIOD_MIN = 10_000
BIN_PERIOD_MAX = 10_000_000
BIN_PERIOD_RESET = 100_000
SLICE_SHIFT_MIN = 6
SLICE_SHIFT_MAX = 16
SLICE_SHIFT_RESET = 10

PLAIN_REGISTERS = {REG_CONTROL: "control", REG_BIN_PERIOD: "bin_period",
                   REG_FIRST_BOUNDARY_LOW: "first_low", REG_FIRST_BOUNDARY_HIGH: "first_high",
                   REG_SLICE_SHIFT: "slice_shift"}
CHANNEL_FIELDS = {CH_MATCH_VALUE: ("match_value", 10), CH_MATCH_MASK: ("match_mask", 10),
                  CH_START_THRESHOLD: ("start_threshold", 22),
                  CH_END_THRESHOLD: ("end_threshold", 22), CH_CONTROL: ("enable", 1)}


class NotModeled(Exception):
    """The stimulus leaves the ground that the model covers."""


def ones(bits):
    return (1 << bits) - 1


def saturate(value, bits):
    return min(value, ones(bits))


def field(value, high, low):
    return (value >> low) & ones(high - low + 1)


def place(value, high, low):
    width = high - low + 1
    if value < 0 or value > ones(width):
        raise ValueError(f"{value} does not fit [{high}:{low}]")
    return value << low


# DESCRIPTORS
def frame_descriptor(stream, length, timestamp):
    return (place(TYPE_FRAME, 63, 56) | place(stream, 55, 46)
            | place(length, 45, 32) | place(timestamp & ones(32), 31, 0))


def config_descriptor(kind, address, tag, data=0):
    return (place(kind, 63, 56) | place(address, 55, 44)
            | place(tag, 43, 32) | place(data, 31, 0))


def decode_descriptor(word):
    kind = field(word, 63, 56)
    if kind == TYPE_FRAME:
        return {"type": "frame", "stream": field(word, 55, 46),
                "length": field(word, 45, 32), "timestamp": field(word, 31, 0)}
    if kind in (TYPE_WRITE, TYPE_READ):
        return {"type": "write" if kind == TYPE_WRITE else "read",
                "address": field(word, 55, 44), "tag": field(word, 43, 32),
                "data": field(word, 31, 0)}
    return {"type": "unknown", "code": kind}


# BEAT ENCODING
def encode_record(record):
    return (place(CLASS_CODES[record["class"]], 63, 62) | place(record["stream"], 61, 52)
            | place(saturate(record["frames"], 23), 51, 29)
            | place(saturate(record["bytes"], 29), 28, 0))


def decode_record(half):
    code = field(half, 63, 62)
    if code not in CLASSES:
        raise ValueError(f"record half {half:016x} has class {code}")
    return {"type": "record", "class": CLASSES[code], "stream": field(half, 61, 52),
            "frames": field(half, 51, 29), "bytes": field(half, 28, 0)}


def encode_rate_beat(first, second=None):
    beat = encode_record(first) << 64
    if second is not None:
        beat |= encode_record(second)
    return beat


def encode_control(message):
    kind = KIND_CODES[message["type"]]
    beat = place(3, 127, 126) | place(kind, 125, 122)
    if kind == 0:
        beat |= (place(message["cause"], 121, 120) | place(message["bin"], 119, 96)
                 | place(message["last_timestamp"], 95, 64) | place(message["tod"], 63, 0))
    elif kind == 1:
        beat |= (place(message["bin"], 119, 96)
                 | place(saturate(message["records"], 16), 95, 80)
                 | place(saturate(message["dropped_words"], 16), 79, 64)
                 | place(saturate(message["dropped_frames"], 32), 63, 32)
                 | place(saturate(message["dropped_bytes"], 32), 31, 0))
    elif kind in (2, 3):
        beat |= (place(message["channel"], 121, 118) | place(message["window"], 117, 96)
                 | place(message["peak"], 95, 74) | place(message["tod"], 63, 0))
    else:
        beat |= (place(message["address"], 119, 108) | place(message["tag"], 107, 96)
                 | place(message["status"], 95, 94) | place(message["data"], 31, 0))
    return beat


def decode_beat(beat):
    """Return the messages of one 128-bit beat, in beat order."""
    if field(beat, 127, 126) != 3:
        first = decode_record(field(beat, 127, 64))
        second = field(beat, 63, 0)
        if second == 0:
            return [first]
        return [first, decode_record(second)]

    kind = field(beat, 125, 122)
    if kind not in KINDS:
        raise ValueError(f"control beat {beat:032x} has kind {kind}")
    name = KINDS[kind]
    if kind == 0:
        message = {"cause": field(beat, 121, 120), "bin": field(beat, 119, 96),
                   "last_timestamp": field(beat, 95, 64), "tod": field(beat, 63, 0)}
        unused = 0
    elif kind == 1:
        message = {"bin": field(beat, 119, 96), "records": field(beat, 95, 80),
                   "dropped_words": field(beat, 79, 64), "dropped_frames": field(beat, 63, 32),
                   "dropped_bytes": field(beat, 31, 0)}
        unused = field(beat, 121, 120)
    elif kind in (2, 3):
        message = {"channel": field(beat, 121, 118), "window": field(beat, 117, 96),
                   "peak": field(beat, 95, 74), "tod": field(beat, 63, 0)}
        unused = field(beat, 73, 64)
    else:
        message = {"address": field(beat, 119, 108), "tag": field(beat, 107, 96),
                   "status": field(beat, 95, 94), "data": field(beat, 31, 0)}
        unused = field(beat, 121, 120) | field(beat, 93, 32)
    if unused:
        raise ValueError(f"control beat {beat:032x} sets unused bits")
    message["type"] = name
    return [message]


def encode_message(message):
    if message["type"] == "record":
        return encode_rate_beat(message)
    return encode_control(message)


# CORE CLOCK
class CoreClock:
    """Windows in core cycles for one core period."""

    def __init__(self, period_ns=PERIOD_NS):
        # Windows are divided in whole picoseconds, so that rounding up or down is exact.
        period_ns = float(period_ns)
        picoseconds = round(period_ns * 1000)
        if picoseconds < 1:
            raise ValueError(f"core period {period_ns} ns is not positive")
        if abs(period_ns * 1000 - picoseconds) > 1e-6:
            raise ValueError(f"core period {period_ns} ns is not a whole number of picoseconds")
        self.period_ns = period_ns
        self.picoseconds = picoseconds
        self.holdoff_cycles = self.covering(HOLDOFF_NS)
        self.sweep_cycles = self.covering(SWEEP_NS)
        self.event_held_cycles = self.covering(EVENT_HELD_NS)
        self.line_rate_cycles = self.inside(LINE_RATE_NS)

    def covering(self, nanoseconds):
        """Fewest cycles that last at least this long."""
        return -(-nanoseconds * 1000 // self.picoseconds)

    def inside(self, nanoseconds):
        """Most cycles that fit in this time."""
        return nanoseconds * 1000 // self.picoseconds


# STIMULUS
def stream_list(streams):
    """A list of streams, or {"first", "count", "step"} for an arithmetic run of them."""
    if isinstance(streams, dict):
        step = streams.get("step", 1)
        return [streams["first"] + i * step for i in range(streams["count"])]
    return streams


class Run:
    """Frame descriptors every `every` cycles in [first, last)."""

    def __init__(self, spec):
        self.first = spec["from"]
        self.last = spec["to"]
        self.every = spec.get("every", 1)
        frame = spec["frame"]
        self.streams = stream_list(frame.get("streams", [frame.get("stream")]))
        self.lengths = frame.get("lengths", [frame.get("length")])
        self.timestamp = frame.get("timestamp", "cycle")
        if None in self.streams or None in self.lengths or self.every < 1:
            raise ValueError(f"run at {self.first} needs streams, lengths and every >= 1")
        self.pattern = max(len(self.streams), len(self.lengths))

    def position(self, cycle):
        return (cycle - self.first) // self.every

    def frame_at(self, cycle):
        index = self.position(cycle)
        stream = self.streams[index % len(self.streams)]
        length = self.lengths[index % len(self.lengths)]
        timestamp = cycle if self.timestamp == "cycle" else self.timestamp
        return stream, length, timestamp & ones(32)

    def cycles_in(self, start, stop):
        """First and count of this run's cycles in [start, stop)."""
        low = max(start, self.first)
        high = min(stop, self.last)
        if low >= high:
            return None, 0
        offset = (-(low - self.first)) % self.every
        first = low + offset
        if first >= high:
            return None, 0
        return first, (high - 1 - first) // self.every + 1

    def words(self):
        for cycle in range(self.first, self.last, self.every):
            yield cycle, frame_descriptor(*self.frame_at(cycle))

    def holds(self, cycle):
        return self.first <= cycle < self.last and (cycle - self.first) % self.every == 0


class Stimulus:
    def __init__(self, spec, period_ns=None, release=None):
        self.clock = CoreClock(spec.get("period_ns", PERIOD_NS) if period_ns is None else period_ns)
        self.release = spec.get("release", RELEASE) if release is None else release
        if self.release not in RELEASES:
            raise ValueError(f"release {self.release} is not one of {', '.join(RELEASES)}")
        self.cycles = spec["cycles"]
        self.segments = sorted((segment["from"], segment["base"], segment.get("num", 1),
                                segment.get("den", 1)) for segment in spec["tod"])
        if not self.segments or self.segments[0][0] != 0:
            raise ValueError("the first time-of-day segment must start at cycle 0")
        sink = spec.get("sink", "ready")
        self.stalls = [] if sink == "ready" else [tuple(stall) for stall in sink["stall"]]

        self.singles = {}
        self.runs = []
        for entry in spec["descriptors"]:
            if "from" in entry:
                self.runs.append(Run(entry))
                continue
            cycle = entry["cycle"]
            if cycle in self.singles:
                raise ValueError(f"two descriptors at cycle {cycle}")
            self.singles[cycle] = self.descriptor_word(entry)
        self.check_collisions()
        self.single_cycles = sorted(self.singles)

    @staticmethod
    def descriptor_word(entry):
        if "frame" in entry:
            frame = entry["frame"]
            timestamp = frame.get("timestamp", entry["cycle"])
            return frame_descriptor(frame["stream"], frame["length"], timestamp)
        if "write" in entry:
            write = entry["write"]
            return config_descriptor(TYPE_WRITE, write["address"], write.get("tag", 0),
                                     write["data"])
        if "read" in entry:
            read = entry["read"]
            return config_descriptor(TYPE_READ, read["address"], read.get("tag", 0),
                                     read.get("data", 0))
        return int(entry["raw"], 0)

    def check_collisions(self):
        for cycle in self.singles:
            for run in self.runs:
                if run.holds(cycle):
                    raise ValueError(f"descriptor at cycle {cycle} collides with a run")
        for i, one in enumerate(self.runs):
            for other in self.runs[i + 1:]:
                first, count = one.cycles_in(other.first, other.last)
                for step in range(min(count, other.every)):
                    if other.holds(first + step * one.every):
                        raise ValueError(f"runs at {one.first} and {other.first} collide")

    def segment_of(self, cycle):
        chosen = self.segments[0]
        for segment in self.segments:
            if segment[0] <= cycle:
                chosen = segment
        return chosen

    def tod(self, cycle):
        start, base, num, den = self.segment_of(cycle)
        return (base + (cycle - start) * num // den) & ones(64)

    def first_reaching(self, cycle, target):
        """First cycle >= cycle in the segment of `cycle` whose time reaches target."""
        start, base, num, den = self.segment_of(cycle)
        if self.tod(cycle) >= target:
            return cycle
        if num == 0:
            return None
        return start + -(-(target - base) * den // num)

    def next_segment(self, cycle):
        for segment in self.segments:
            if segment[0] > cycle:
                return segment[0]
        return None

    def next_single(self, cycle):
        index = bisect.bisect_left(self.single_cycles, cycle)
        return self.single_cycles[index] if index < len(self.single_cycles) else None

    def words(self):
        """Every descriptor word with its cycle, in cycle order."""
        sources = [[(cycle, self.singles[cycle]) for cycle in self.single_cycles]]
        sources.extend(run.words() for run in self.runs)
        return heapq.merge(*sources)

    def above_line_rate(self):
        """True if some 2.5 us of core cycles carry more than 1,489 frame descriptors."""
        for run in self.runs:
            if run.every == 1 and run.cycles_in(0, self.cycles)[1] > LINE_RATE_FRAMES:
                return True
        frames = [cycle for cycle, word in self.words() if field(word, 63, 56) == TYPE_FRAME]
        return any(frames[i + LINE_RATE_FRAMES] - frames[i] < self.clock.line_rate_cycles
                   for i in range(len(frames) - LINE_RATE_FRAMES))


# MODEL STATE
class Report:
    def __init__(self, cycle, cause, bin_index, last_timestamp, tod):
        self.cycle = cycle
        self.header = {"cause": cause, "bin": bin_index, "last_timestamp": last_timestamp,
                       "tod": tod}
        self.records = {}
        self.bank_frames = {}
        self.dropped_words = 0
        self.dropped_frames = 0
        self.dropped_bytes = 0

    def drop(self, frames, count_bytes):
        self.dropped_words += 1
        self.dropped_frames += frames
        self.dropped_bytes += count_bytes

    def closing(self):
        return {"bin": self.header["bin"], "records": saturate(len(self.records), 16),
                "dropped_words": saturate(self.dropped_words, 16),
                "dropped_frames": saturate(self.dropped_frames, 32),
                "dropped_bytes": saturate(self.dropped_bytes, 32)}


class Channel:
    def __init__(self):
        self.match_value = 0
        self.match_mask = 0
        self.start_threshold = 0
        self.end_threshold = 0
        self.enable = 0
        self.accumulator = 0
        self.window = 0
        self.peak = 0
        self.peak_tod = 0
        self.in_burst = False
        self.seen = False
        self.events = []
        self.history = [(None, 0, 0, False, False)]   # cycle, window, peak, in burst, event raised

    def matches(self, stream):
        return ((stream ^ self.match_value) & self.match_mask) == 0


class Model:
    def __init__(self, stimulus):
        self.stimulus = stimulus
        self.clock = stimulus.clock
        self.release = stimulus.release
        self.control = 0
        self.bin_period = BIN_PERIOD_RESET
        self.period_write = (None, BIN_PERIOD_RESET)   # cycle of the last write, period before it
        self.first_low = 0
        self.first_high = 0
        self.slice_shift = SLICE_SHIFT_RESET

        self.armed = False
        self.bin_index = 0
        self.next_boundary = 0
        self.pending_step = None
        self.holdoff_from = 0
        self.boundary_from = 0     # first sample that may take a normal boundary or a forward step
        self.step_back_from = 0    # first sample that may see a step back
        self.last_timestamp = 0
        self.last_bin_cycle = None
        self.last_slice_cycle = None
        self.bin_history = [(None, 0)]
        self.armed_history = [(None, False)]
        self.boundary_cycles = []
        self.live_reads = []

        self.tags = [0] * STREAMS
        self.frames = [0] * STREAMS
        self.bytes = [0] * STREAMS
        self.unswept = {}          # stream -> report, for the class of its record
        self.reports = []
        self.loose_drops = []      # drops seen with no report open

        self.channels = [Channel() for _ in range(WATCH_CHANNELS)]
        self.ring = [[0] * WATCH_CHANNELS for _ in range(RING_SLICES)]
        self.ring_slot = 0

        self.counters = {name: 0 for name in (
            REG_FRAMES_COUNTED, REG_IGNORED_FRAMES, REG_UNKNOWN_TYPES, REG_DROPPED_WORDS,
            REG_DROPPED_FRAMES, REG_DROPPED_RESPONSES, REG_DROPPED_EVENTS, REG_LOST_REPORTS)}
        self.sweep_drops = (0, 0)  # words and frames dropped by the newest sweep
        self.responses = []

    @property
    def count_enable(self):
        return self.control & 1

    @property
    def burst_enable(self):
        return (self.control >> 1) & 1

    def bump(self, register, amount=1):
        self.counters[register] = saturate(self.counters[register] + amount, 32)

    # MAIN LOOP
    def run(self):
        stimulus = self.stimulus
        cycle = 0
        while cycle < stimulus.cycles:
            self.sample(cycle)
            word = stimulus.singles.get(cycle)
            if word is not None:
                self.descriptor(cycle, word)
            else:
                for run in stimulus.runs:
                    if run.holds(cycle):
                        self.frame(cycle, *run.frame_at(cycle))
            following = self.next_event(cycle + 1)
            self.quiet_span(cycle + 1, following)
            cycle = following
        self.resolve_live_reads()
        return self.prediction()

    def next_event(self, cycle):
        """First cycle at or after `cycle` at which the timebase or a lone descriptor acts."""
        stimulus = self.stimulus
        candidates = [stimulus.cycles, stimulus.next_single(cycle), stimulus.next_segment(cycle - 1)]
        if cycle < stimulus.cycles:
            if self.armed and self.pending_step is None:
                due = stimulus.first_reaching(cycle, self.next_boundary)
                if due is not None:
                    candidates.append(max(due, self.holdoff_from + self.clock.holdoff_cycles))
            if self.pending_step is not None:
                candidates.append(max(cycle, self.holdoff_from + self.clock.holdoff_cycles))
            slice_end = ((stimulus.tod(cycle - 1) >> self.slice_shift) + 1) << self.slice_shift
            candidates.append(stimulus.first_reaching(cycle, slice_end))
        return max(cycle, min(c for c in candidates if c is not None))

    def quiet_span(self, start, stop):
        """Run frames of [start, stop), where no boundary of any kind falls."""
        if start >= stop:
            return
        opening = []
        bulk = []
        for run in self.stimulus.runs:
            first, count = run.cycles_in(start, stop)
            if count == 0:
                continue
            single = min(count, run.pattern)
            opening.extend((first + i * run.every, run) for i in range(single))
            if count > single:
                bulk.append((run, first + single * run.every, count - single))
        opening.sort(key=lambda item: item[0])
        for cycle, run in opening:
            self.frame(cycle, *run.frame_at(cycle))
        for run, first, count in bulk:
            self.frame_bulk(run, first, count)
        if bulk and self.count_enable:
            ends = [(first + (count - 1) * run.every, index)
                    for index, (run, first, count) in enumerate(bulk)]
            cycle, index = max(ends)
            if cycle > opening[-1][0]:
                self.last_timestamp = bulk[index][0].frame_at(cycle)[2]

    def frame_bulk(self, run, first, count):
        """Frames that only add to words already of the open bin."""
        per_position = {}
        for position in range(run.pattern):
            cycle = first + position * run.every
            if position >= count:
                break
            repeats = (count - 1 - position) // run.pattern + 1
            stream, length, _ = run.frame_at(cycle)
            per_position[(stream, length)] = per_position.get((stream, length), 0) + repeats

        if self.burst_enable:
            for channel in self.channels:
                if channel.enable:
                    added = sum(length * repeats for (stream, length), repeats in per_position.items()
                                if channel.matches(stream))
                    channel.accumulator = saturate(channel.accumulator + added, 22)

        if not self.count_enable:
            self.bump(REG_IGNORED_FRAMES, count)
            return
        tag = self.bin_index & 0xFF
        for (stream, length), repeats in per_position.items():
            if self.tags[stream] != tag:
                raise AssertionError("bulk frames reached a word of another bin")
            self.frames[stream] = saturate(self.frames[stream] + repeats, 24)
            self.bytes[stream] = saturate(self.bytes[stream] + length * repeats, 32)
        self.counters[REG_FRAMES_COUNTED] = (self.counters[REG_FRAMES_COUNTED] + count) & ones(32)

    # TIMEBASE
    def sample(self, cycle):
        stimulus = self.stimulus
        now = stimulus.tod(cycle)
        previous = stimulus.tod(cycle - 1) if cycle > 0 else None

        # The sample after an arming write takes no boundary and sees no step. The sample after
        # that, like the sample after a boundary, makes no forward-step test.
        if self.armed and cycle >= self.step_back_from:
            settled = cycle >= self.boundary_from
            summed = self.summed_period(cycle)
            step = None
            if previous is not None and now < previous:
                step = "step_back"
            elif settled and now >= self.next_boundary + summed:
                step = "step_forward"
            if step is not None and self.pending_step is None:
                self.pending_step = step

            # Boundaries of either cause wait out the holdoff.
            if cycle - self.holdoff_from >= self.clock.holdoff_cycles:
                if self.pending_step is not None:
                    cause = self.pending_step
                    self.pending_step = None
                    self.next_boundary = now + self.bin_period
                    self.bin_boundary(cycle, cause, now)
                elif now >= self.next_boundary:
                    self.next_boundary += summed
                    self.bin_boundary(cycle, "normal", now)

        if previous is not None and (now >> self.slice_shift) != (previous >> self.slice_shift):
            if self.last_slice_cycle is None or cycle - self.last_slice_cycle >= SLICE_GAP_CYCLES:
                self.slice_boundary(cycle, now)

    def summed_period(self, cycle):
        """Period in next + BIN_PERIOD, which the timebase registers a sample late."""
        written, before = self.period_write
        return before if written is not None and cycle == written + 1 else self.bin_period

    def bin_boundary(self, cycle, cause, now):
        closed = self.bin_index
        report = Report(cycle, CAUSES[cause], closed, self.last_timestamp, now)
        self.reports.append(report)
        self.last_timestamp = 0
        self.bin_index = (closed + 1) & ones(24)
        self.holdoff_from = cycle
        self.boundary_from = cycle + 2
        self.last_bin_cycle = cycle
        self.boundary_cycles.append(cycle)
        self.bin_history.append((cycle, self.bin_index))
        for words, frames, count_bytes in self.loose_drops:
            report.dropped_words += words
            report.dropped_frames += frames
            report.dropped_bytes += count_bytes
        self.loose_drops = []

        # The sweep is taken whole at the boundary. With the sink ready it ends well before
        # the next boundary, and an update that meets a word first gives the same outcome.
        self.unswept = {}
        old_tag = closed & 0xFF
        new_tag = self.bin_index & 0xFF
        dropped_words = 0
        dropped_frames = 0
        for stream in range(STREAMS):
            tag = self.tags[stream]
            frames = self.frames[stream]
            if tag == new_tag:
                continue
            if frames and tag == old_tag:
                report.records[stream] = {"stream": stream,
                                          "frames": saturate(frames, 23),
                                          "bytes": saturate(self.bytes[stream], 29),
                                          "class": ["sweep"]}
                report.bank_frames[stream] = frames
                self.unswept[stream] = report
            elif frames:
                report.drop(frames, self.bytes[stream])
                dropped_words += 1
                dropped_frames += frames
            self.tags[stream] = new_tag
            self.frames[stream] = 0
            self.bytes[stream] = 0
        self.bump(REG_DROPPED_WORDS, dropped_words)
        self.bump(REG_DROPPED_FRAMES, dropped_frames)
        self.sweep_drops = (dropped_words, dropped_frames)

    def slice_boundary(self, cycle, now):
        scale = max(0, self.slice_shift - 10)
        row = self.ring[self.ring_slot]
        active = self.burst_enable
        for number, channel in enumerate(self.channels):
            closed = saturate(channel.accumulator >> scale, 16)
            channel.accumulator &= ones(scale)
            oldest = row[number]
            row[number] = closed
            channel.window = (channel.window + closed - oldest) & ones(22)
            events = len(channel.events)
            if active and channel.enable:
                self.judge(channel, cycle, now)
            channel.history.append((cycle, channel.window, channel.peak, channel.in_burst,
                                    len(channel.events) > events))
        self.ring_slot = (self.ring_slot + 1) % RING_SLICES
        self.last_slice_cycle = cycle

    @staticmethod
    def judge(channel, cycle, now):
        if not channel.in_burst:
            if channel.window >= channel.start_threshold:
                channel.in_burst = True
                channel.seen = True
                channel.peak = channel.window
                channel.peak_tod = now
                channel.events.append({"kind": "start", "window": channel.window,
                                       "peak": channel.window, "tod": now, "cycle": cycle})
            return
        if channel.window > channel.peak:
            channel.peak = channel.window
            channel.peak_tod = now
        if channel.window < channel.end_threshold:
            channel.in_burst = False
            channel.events.append({"kind": "end", "window": channel.window,
                                   "peak": channel.peak, "tod": channel.peak_tod, "cycle": cycle})

    # DESCRIPTORS
    def descriptor(self, cycle, word):
        decoded = decode_descriptor(word)
        if decoded["type"] == "frame":
            self.frame(cycle, decoded["stream"], decoded["length"], decoded["timestamp"])
        elif decoded["type"] == "write":
            self.write(cycle, decoded["address"], decoded["data"])
        elif decoded["type"] == "read":
            self.read(cycle, decoded["address"], decoded["tag"])
        else:
            self.bump(REG_UNKNOWN_TYPES)

    def frame(self, cycle, stream, length, timestamp):
        if self.burst_enable:
            for channel in self.channels:
                if channel.enable and channel.matches(stream):
                    channel.accumulator = saturate(channel.accumulator + length, 22)

        if not self.count_enable:
            self.bump(REG_IGNORED_FRAMES)
            return
        self.counters[REG_FRAMES_COUNTED] = (self.counters[REG_FRAMES_COUNTED] + 1) & ones(32)
        self.last_timestamp = timestamp

        report = self.unswept.pop(stream, None)
        if report is not None and cycle - report.cycle < self.clock.sweep_cycles:
            report.records[stream]["class"] = ["eviction", "sweep"]

        tag = self.bin_index & 0xFF
        old_tag = self.tags[stream]
        frames = self.frames[stream]
        if old_tag == tag:
            self.frames[stream] = saturate(frames + 1, 24)
            self.bytes[stream] = saturate(self.bytes[stream] + length, 32)
            return
        if frames and old_tag == (tag - 1) & 0xFF:
            raise NotModeled(f"cycle {cycle}: stream {stream} evicts bin {old_tag} "
                             "after arming again, and no report of that bin is open")
        if frames:
            self.drop_word(cycle, frames, self.bytes[stream])
        self.tags[stream] = tag
        self.frames[stream] = 1
        self.bytes[stream] = length

    def drop_word(self, cycle, frames, count_bytes):
        if self.in_sweep(cycle):
            raise NotModeled(f"cycle {cycle}: a word dropped during a sweep counts in this "
                             "report or the next, depending on when the closing leaves")
        self.bump(REG_DROPPED_WORDS)
        self.bump(REG_DROPPED_FRAMES, frames)
        self.loose_drops.append((1, frames, count_bytes))

    # REGISTERS
    def channel_of(self, address):
        offset = address - CHANNEL_BASE
        if offset < 0 or offset >= CHANNEL_STRIDE * WATCH_CHANNELS or offset % CHANNEL_STRIDE > 7:
            return None, None
        return self.channels[offset // CHANNEL_STRIDE], offset % CHANNEL_STRIDE

    def write(self, cycle, address, data):
        if address == REG_CONTROL:
            self.control = data & 3
        elif address == REG_BIN_PERIOD:
            self.period_write = (cycle, self.bin_period)
            self.bin_period = min(max(data, BIN_PERIOD_MIN), BIN_PERIOD_MAX)
        elif address == REG_FIRST_BOUNDARY_LOW:
            self.first_low = data
        elif address == REG_FIRST_BOUNDARY_HIGH:
            self.first_high = data
            self.arm(cycle)
        elif address == REG_SLICE_SHIFT:
            self.slice_shift = min(max(data, SLICE_SHIFT_MIN), SLICE_SHIFT_MAX)
        else:
            channel, offset = self.channel_of(address)
            if channel is not None and offset in CHANNEL_FIELDS:
                name, bits = CHANNEL_FIELDS[offset]
                setattr(channel, name, data & ones(bits))

    def arm(self, cycle):
        if self.in_sweep(cycle):
            raise NotModeled(f"cycle {cycle}: arming while a sweep runs is not supported")
        self.last_timestamp = 0
        self.armed = True
        self.bin_index = 0
        self.next_boundary = (self.first_high << 32) | self.first_low
        self.pending_step = None
        self.holdoff_from = cycle
        self.step_back_from = cycle + 2
        self.boundary_from = cycle + 3
        self.armed_history.append((cycle, True))
        self.bin_history.append((cycle, 0))

    def read(self, cycle, address, tag):
        response = {"address": address, "tag": tag, "status": 0, "cycle": cycle}
        self.responses.append(response)
        self.clear_seen(response)
        if self.is_live(address):
            self.live_reads.append(response)
            return
        self.answer(response, self.register_value(cycle, address))

    def clear_seen(self, response):
        """From release 1.1 on, a read of CHANNEL_STATUS takes its channel's flag and clears it."""
        if self.release == "1.0":
            return
        channel, offset = self.channel_of(response["address"])
        if channel is not None and offset == CH_STATUS:
            # This cycle's slice boundary is judged already, so a start at the read's own edge
            # is returned here and one at the next edge goes to the next read, as the set wins
            # over the clear in the RTL. The response keeps the flag for the checker.
            response["burst_seen"] = int(channel.seen)
            channel.seen = False

    @staticmethod
    def answer(response, value):
        if value is None:
            response["status"] = 1
            value = 0
        if isinstance(value, (list, set)):
            values = sorted(set(value))
            if len(values) == 1:
                response["data"] = values[0]
            else:
                response["data_in"] = values
        elif isinstance(value, tuple):
            if value[0] == value[1]:
                response["data"] = value[0]
            else:
                response["data_range"] = list(value)
        else:
            response["data"] = value

    def in_sweep(self, cycle):
        return (self.last_bin_cycle is not None
                and cycle - self.last_bin_cycle <= self.clock.sweep_cycles)

    def register_value(self, cycle, address):
        """Value of a read, a list of allowed values or a (low, high) range."""
        if address == REG_ID:
            return RELEASES[self.release]
        if address in PLAIN_REGISTERS:
            return getattr(self, PLAIN_REGISTERS[address])
        if address in (REG_DROPPED_WORDS, REG_DROPPED_FRAMES):
            value = self.counters[address]
            if self.in_sweep(cycle):
                pending = self.sweep_drops[0 if address == REG_DROPPED_WORDS else 1]
                return (value - pending, value)
            return value
        if address in self.counters:
            return self.counters[address]

        channel, offset = self.channel_of(address)
        if channel is None:
            return None
        return getattr(channel, CHANNEL_FIELDS[offset][0])

    # LIVE VALUES
    def is_live(self, address):
        if address in (REG_STATUS, REG_BIN_INDEX):
            return True
        channel, offset = self.channel_of(address)
        return channel is not None and offset not in CHANNEL_FIELDS

    def resolve_live_reads(self):
        """A live register may show any value it held within LIVE_CYCLES of the read."""
        for response in self.live_reads:
            low = response["cycle"] - LIVE_CYCLES
            high = response["cycle"] + LIVE_CYCLES
            address = response["address"]
            if address == REG_BIN_INDEX:
                values = held_values(self.bin_history, low, high)
            elif address == REG_STATUS:
                armed = held_values(self.armed_history, low, high)
                sweeping = {0}
                window = self.clock.sweep_cycles
                if any(b <= high and low <= b + window for b in self.boundary_cycles):
                    sweeping.add(1)
                values = {1 | running << 1 | int(flag) << 2 for running in sweeping for flag in armed}
            else:
                channel, offset = self.channel_of(address)
                values = self.channel_values(channel, offset, low, high,
                                             self.clock.event_held_cycles)
                seen = response.get("burst_seen", 0) << SEEN_BIT
                values = {value | seen for value in values}
            self.answer(response, values)

    @staticmethod
    def channel_values(channel, offset, low, high, held_cycles):
        if offset == CH_WINDOW_SUM:
            return held_values([(c, window) for c, window, _, _, _ in channel.history], low, high)
        if offset == CH_PEAK_SUM:
            return held_values([(c, peak) for c, _, peak, _, _ in channel.history], low, high)
        bursting = held_values([(c, flag) for c, _, _, flag, _ in channel.history], low, high)
        held = {0}
        if any(raised and c is not None and c <= high and low < c + held_cycles
               for c, _, _, _, raised in channel.history):
            held.add(1)
        return {int(flag) | bit << 1 for flag in bursting for bit in held}

    # OUTPUT
    def exposed(self, start, stop, margin=0):
        """True if [start, stop] meets a stall or the flush that follows it."""
        return any(first - margin <= stop and start <= last + self.clock.sweep_cycles
                   for first, last in self.stimulus.stalls)

    def prediction(self):
        reports = []
        at_risk = []   # (cycle, words, frames, reports) that a stall may drop
        follows_loss = False
        for report in self.reports:
            records = [dict(record, **{"class": sorted(record["class"])})
                       for _, record in sorted(report.records.items())]
            entry = {"header": dict(report.header), "records": records,
                     "closing": report.closing(), "cycle": report.cycle}
            relaxed = self.exposed(report.cycle, report.cycle + self.clock.sweep_cycles)
            if relaxed:
                entry["relaxed"] = True
                for record in records:
                    record["class"] = ["eviction", "sweep"]
                at_risk.append((report.cycle, len(records), sum(report.bank_frames.values()), 1))
            elif follows_loss:
                entry["drops_free"] = True
            follows_loss = relaxed
            reports.append(entry)

        responses = self.mark_optional(self.responses)
        bursts = {str(number): self.mark_optional(channel.events)
                  for number, channel in enumerate(self.channels) if channel.events}
        self.widen_counters(responses, bursts, at_risk)
        return {"reports": reports, "responses": responses, "bursts": bursts,
                "above_line_rate": self.stimulus.above_line_rate(),
                "period_ns": self.clock.period_ns, "release": self.release}

    def mark_optional(self, messages):
        """Copies of responses or events, marked where a stall may drop them."""
        marked = []
        for message in messages:
            message = dict(message)
            if self.exposed(message["cycle"], message["cycle"], LIVE_CYCLES):
                message["optional"] = True
            marked.append(message)
        return marked

    def widen_counters(self, responses, bursts, at_risk):
        """Let reads of the loss counters include whatever a stall may have dropped."""
        optional = [response["cycle"] for response in responses if response.get("optional")]
        events = [event["cycle"] for channel in bursts.values() for event in channel
                  if event.get("optional")]
        for response in responses:
            cycle = response["cycle"]
            risk = [item for item in at_risk if item[0] <= cycle]
            extra = {REG_DROPPED_WORDS: sum(item[1] for item in risk),
                     REG_DROPPED_FRAMES: sum(item[2] for item in risk),
                     REG_LOST_REPORTS: sum(item[3] for item in risk),
                     REG_DROPPED_RESPONSES: sum(1 for c in optional
                                                if c != cycle and c <= cycle + LIVE_CYCLES),
                     REG_DROPPED_EVENTS: sum(1 for c in events if c <= cycle + LIVE_CYCLES)}
            # A stall can hold a sweep or a burst event far longer than usual.
            held_flag = (response["address"] == REG_STATUS and risk) \
                or self.channel_of(response["address"])[1] == CH_STATUS
            if held_flag and response["status"] == 0 and self.exposed(cycle, cycle):
                status = response.pop("data", None)
                values = response.pop("data_in", [status])
                response["data_in"] = sorted({value | bit for value in values for bit in (0, 2)})
                continue
            more = extra.get(response["address"], 0) if response["status"] == 0 else 0
            if not more:
                continue
            if "data" in response:
                low = high = response.pop("data")
            else:
                low, high = response.pop("data_range")
            response["data_range"] = [low, saturate(high + more, 32)]


def held_values(history, low, high):
    """Values of a (cycle, value) history, ordered by cycle, in force at some cycle of
    [low, high]. A cycle of None stands before every other."""
    values = set()
    current = None
    for cycle, value in history:
        if cycle is None or cycle <= low:
            current = value
        elif cycle <= high:
            values.add(value)
    values.add(current)
    return values


def predict(case, period_ns=None, release=None):
    """Prediction of a case, at its own core period and release unless they are given."""
    return Model(Stimulus(case["stimulus"], period_ns, release)).run()


# CHECKING
def allowed(expected_response, value):
    if "data" in expected_response:
        return value == expected_response["data"]
    if "data_in" in expected_response:
        return value in expected_response["data_in"]
    low, high = expected_response["data_range"]
    return low <= value <= high


def split_messages(messages):
    """Sort decoded messages into reports, responses and per-channel burst events."""
    errors = []
    reports = []
    responses = []
    bursts = {}
    open_report = None
    for message in messages:
        kind = message["type"]
        if kind == "header":
            if open_report is not None:
                errors.append(f"header of bin {message['bin']} inside report {open_report['header']['bin']}")
            open_report = {"header": message, "records": [], "closing": None}
            reports.append(open_report)
        elif kind == "record":
            if open_report is None:
                errors.append(f"record of stream {message['stream']} outside any report")
            else:
                open_report["records"].append(message)
        elif kind == "closing":
            if open_report is None or open_report["header"]["bin"] != message["bin"]:
                errors.append(f"closing of bin {message['bin']} with no matching header")
            else:
                open_report["closing"] = message
            open_report = None
        elif kind == "response":
            responses.append(message)
        else:
            bursts.setdefault(str(message["channel"]), []).append(message)
    if open_report is not None:
        errors.append(f"report of bin {open_report['header']['bin']} has no closing beat")
    return reports, responses, bursts, errors


def matches_response(seen, expected):
    return (all(seen[key] == expected[key] for key in ("address", "tag", "status"))
            and allowed(expected, seen["data"]))


def matches_event(seen, expected):
    return (seen["type"] == "burst_" + expected["kind"]
            and all(seen[key] == expected[key] for key in ("window", "peak", "tod")))


def check_in_order(name, seen, expected, matches):
    """Every expected item in order; those marked optional may be missing."""
    errors = []
    position = 0
    for item in expected:
        if position < len(seen) and matches(seen[position], item):
            position += 1
        elif not item.get("optional"):
            shown = seen[position] if position < len(seen) else "nothing"
            errors.append(f"{name}: got {shown}, expected {item}")
            return errors
    for item in seen[position:]:
        errors.append(f"{name}: unexpected {item}")
    return errors


def carried_seen(expected_response):
    """The response as it must read when an earlier read of its CHANNEL_STATUS left no
    response, so that read cleared nothing and its flag comes with this one."""
    if "data" in expected_response:
        values = [expected_response["data"]]
    else:
        values = expected_response["data_in"]
    response = dict(expected_response)
    response.pop("data", None)
    response["data_in"] = sorted({value | 1 << SEEN_BIT for value in values})
    return response


def check_responses(seen, expected):
    """Responses in order, with optional ones allowed to be missing. A missing read of
    CHANNEL_STATUS found the response queue full and cleared nothing, so its flag moves on
    to the next read of that register that is answered."""
    errors = []
    position = 0
    carried = set()   # addresses whose next answered read must show burst_seen
    for item in expected:
        wanted = carried_seen(item) if item["address"] in carried and "burst_seen" in item else item
        if position < len(seen) and matches_response(seen[position], wanted):
            position += 1
            carried.discard(item["address"])
        elif not item.get("optional"):
            shown = seen[position] if position < len(seen) else "nothing"
            errors.append(f"responses: got {shown}, expected {wanted}")
            return errors
        elif item.get("burst_seen"):
            carried.add(item["address"])
    for item in seen[position:]:
        errors.append(f"responses: unexpected {item}")
    return errors


def check_report(seen, expected):
    name = f"report of bin {expected['header']['bin']}"
    errors = []
    header = {key: seen["header"][key] for key in expected["header"]}
    if header != expected["header"]:
        errors.append(f"{name}: header {header}, expected {expected['header']}")

    wanted = {record["stream"]: record for record in expected["records"]}
    streams = set()
    for record in seen["records"]:
        stream = record["stream"]
        target = wanted.get(stream)
        if stream in streams:
            errors.append(f"{name}: stream {stream} reported twice")
        elif target is None:
            errors.append(f"{name}: unexpected record {record}")
        elif (record["frames"], record["bytes"]) != (target["frames"], target["bytes"]) \
                or record["class"] not in target["class"]:
            errors.append(f"{name}: record {record}, expected {target}")
        streams.add(stream)
    if not expected.get("relaxed"):
        for stream in sorted(set(wanted) - streams):
            errors.append(f"{name}: missing record of stream {stream}")

    closing = seen["closing"]
    if closing is None:
        return errors
    if closing["records"] != saturate(len(seen["records"]), 16):
        errors.append(f"{name}: closing counts {closing['records']} records, "
                      f"{len(seen['records'])} were sent")
    keys = ["bin"] if expected.get("relaxed") or expected.get("drops_free") else list(expected["closing"])
    closing = {key: closing[key] for key in keys}
    target = {key: expected["closing"][key] for key in keys}
    if closing != target:
        errors.append(f"{name}: closing {closing}, expected {target}")
    return errors


def check_conservation(group, lost, closed):
    """Records missing from stalled reports must come back as dropped words."""
    sent = sum(len(seen["records"]) + seen["closing"]["dropped_words"]
               for seen, _ in group if seen["closing"] is not None)
    due = sum(len(expected["records"]) + expected["closing"]["dropped_words"]
              for _, expected in group)
    bins = [expected["header"]["bin"] for _, expected in group]
    if not lost and closed and sent != due:
        return [f"reports of bins {bins}: {sent} records and dropped words, expected {due}"]
    if sent > due:
        return [f"reports of bins {bins}: {sent} records and dropped words, at most {due}"]
    return []


def check_messages(prediction, messages):
    """Compare decoded output messages with a prediction, honouring its freedoms."""
    reports, responses, bursts, errors = split_messages(messages)

    position = 0
    group = []
    lost = False
    for expected in prediction["reports"]:
        seen = reports[position] if position < len(reports) else None
        if seen is not None and seen["header"]["bin"] == expected["header"]["bin"]:
            position += 1
            errors.extend(check_report(seen, expected))
            group.append((seen, expected))
        elif expected.get("relaxed"):
            lost = True
        else:
            errors.append(f"report of bin {expected['header']['bin']} is missing")
        if not expected.get("relaxed"):
            if len(group) > 1 or lost:
                errors.extend(check_conservation(group, lost, closed=True))
            group = []
            lost = False
    if group and any(expected.get("relaxed") for _, expected in group):
        errors.extend(check_conservation(group, lost, closed=False))
    for seen in reports[position:]:
        errors.append(f"unexpected report of bin {seen['header']['bin']}")

    errors.extend(check_responses(responses, prediction["responses"]))
    for channel in sorted(set(bursts) | set(prediction["bursts"]), key=int):
        errors.extend(check_in_order(f"channel {channel} events", bursts.get(channel, []),
                                     prediction["bursts"].get(channel, []), matches_event))
    return errors


def check_beats(prediction, beats):
    messages = []
    for number, beat in enumerate(beats):
        try:
            messages.extend(decode_beat(beat))
        except ValueError as error:
            return [f"beat {number}: {error}"]
    return check_messages(prediction, messages)


def example_messages(prediction):
    """One legal message order for a prediction, every freedom taken its first way."""
    timed = []
    for report in prediction["reports"]:
        messages = [dict(report["header"], type="header")]
        messages.extend(dict(record, type="record", **{"class": record["class"][0]})
                        for record in report["records"])
        messages.append(dict(report["closing"], type="closing"))
        timed.append((report["cycle"], 0, messages))
    for response in prediction["responses"]:
        data = response.get("data")
        if data is None:
            data = (response.get("data_in") or response["data_range"])[0]
        message = {"type": "response", "address": response["address"], "tag": response["tag"],
                   "status": response["status"], "data": data}
        timed.append((response["cycle"], 1, [message]))
    for channel, events in prediction["bursts"].items():
        for event in events:
            message = {"type": "burst_" + event["kind"], "channel": int(channel),
                       "window": event["window"], "peak": event["peak"], "tod": event["tod"]}
            timed.append((event["cycle"], 2, [message]))
    timed.sort(key=lambda item: (item[0], item[1]))
    return [message for _, _, messages in timed for message in messages]


def pack_beats(messages):
    """Encode messages, pairing neighbouring records into one beat."""
    beats = []
    waiting = None
    for message in messages:
        if message["type"] == "record" and waiting is None:
            waiting = message
            continue
        if message["type"] == "record":
            beats.append(encode_rate_beat(waiting, message))
            waiting = None
            continue
        if waiting is not None:
            beats.append(encode_rate_beat(waiting))
            waiting = None
        beats.append(encode_message(message))
    if waiting is not None:
        beats.append(encode_rate_beat(waiting))
    return beats


# COMMAND LINE
def main(argv=None):
    parser = argparse.ArgumentParser(description="Teterev-RMM reference model")
    design = argparse.ArgumentParser(add_help=False)
    design.add_argument("--period-ns", type=float,
                        help=f"core clock period in ns, in place of the case's period_ns "
                             f"({PERIOD_NS} where the case gives none)")
    design.add_argument("--release", choices=sorted(RELEASES),
                        help=f"function of this release, in place of the case's release "
                             f"({RELEASE} where the case gives none)")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("predict", parents=[design],
                                  help="print the expected messages of a case")
    command.add_argument("case")
    command = commands.add_parser("check", parents=[design],
                                  help="check a beat dump (one hex beat a line)")
    command.add_argument("case")
    command.add_argument("beats")
    command = commands.add_parser("vectors", parents=[design],
                                  help="print the core period and the descriptors of a case")
    command.add_argument("case")
    arguments = parser.parse_args(argv)

    with open(arguments.case) as handle:
        case = json.load(handle)
    if arguments.command == "vectors":
        stimulus = Stimulus(case["stimulus"], arguments.period_ns, arguments.release)
        print(f"period {stimulus.clock.period_ns}")
        print(f"release {stimulus.release}")
        for start, base, num, den in stimulus.segments:
            print(f"tod {start} {base} {num} {den}")
        for cycle, word in stimulus.words():
            print(f"desc {cycle} {word:016x}")
        return 0

    prediction = predict(case, arguments.period_ns, arguments.release)
    if arguments.command == "predict":
        json.dump(prediction, sys.stdout, indent=1)
        print()
        return 0

    with open(arguments.beats) as handle:
        beats = [int(line.split()[-1], 16) for line in handle if line.strip()]
    errors = check_beats(prediction, beats)
    for error in errors:
        print(error)
    print("PASS" if not errors else f"FAIL ({len(errors)} mismatches)")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
