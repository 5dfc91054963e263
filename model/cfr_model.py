#!/usr/bin/env python3
# ------------------------------------------------------------------
# cfr_model.py : bit-exact cycle model of the cfr macro
# ------------------------------------------------------------------

import math
import sys
from pathlib import Path

# ------------------------------------------------------------------
# Sizes and formats
# ------------------------------------------------------------------

ENGINES        = 3
TAPS           = 64
HALF_WINDOW    = 32
LATENCY        = 53
RESET_DEPTH    = 4
SHORTEST_RESET = RESET_DEPTH + 2
BINS           = 128

GAIN_ONE       = 1 << 15
TAP_MASK       = (1 << 14) - 1
WORD_MASK      = (1 << 28) - 1
MASK32         = (1 << 32) - 1
MASK48         = (1 << 48) - 1
MASK64         = (1 << 64) - 1

AMPLITUDE_RESET = 0xFFFF
POWER_RESET     = 0xFFFE0001
RATIO_RESET     = 0x1000
FLOOR_RESET     = 0x00100000

# Opcodes and packet lengths
WRITE_REG    = 0x1
WRITE_WINDOW = 0x2
READ_REG     = 0x3
READ_HIST    = 0x4
CLEAR_HIST   = 0x5
READ_CLEAR   = 0x6
PACKET_WORDS = {WRITE_REG: 3, WRITE_WINDOW: 3, READ_REG: 1, READ_HIST: 1, CLEAR_HIST: 1}

# Revisions: 0 is release 1.1, 1 adds READ_CLEAR
REVISIONS      = (0, 1)
REVISION_WORDS = {0: PACKET_WORDS, 1: {**PACKET_WORDS, READ_CLEAR: 1}}

# Branch register offsets
CONTROL         = 0x0
AMPLITUDE       = 0x1
RATIO           = 0x2
FLOOR           = 0x3
THRESHOLD_POWER = 0x4
THRESHOLD_AMP   = 0x5
POWER_PRE       = 0x6
POWER_POST      = 0x7
PEAKS           = 0x8
PEAKS_MISSED    = 0x9
SAMPLES_CLIPPED = 0xA
BRANCH_REGISTERS = 11
WRITABLE        = (CONTROL, AMPLITUDE, RATIO, FLOOR)

# Shared registers
IDENT          = 0x20
PACKET_ERRORS  = 0x21
WINDOW_REJECTS = 0x22
READS_DROPPED  = 0x23

# Registers that READ_CLEAR restarts, by address and model field
BRANCH_COUNTS = {PEAKS: "peaks", PEAKS_MISSED: "missed", SAMPLES_CLIPPED: "clipped"}
SHARED_COUNTS = {PACKET_ERRORS: "packet_errors", WINDOW_REJECTS: "window_rejects",
                 READS_DROPPED: "reads_dropped"}

# Update edges after the sample edge n
PEAK_COUNT_DELAY = 13
CLIP_COUNT_DELAY = 52
PRE_METER_DELAY  = 5
POST_METER_DELAY = 57
THRESHOLD_LATCH  = 6
HISTOGRAM_DELAY  = 56
WRITE_DELAY      = 2
RESPONSE_DELAY   = 4
CLAIM_DELAY      = 12
BUSY_END         = 76

# The model follows histogram reads and clears only with the bins at
# rest, not the timing of the interface specification, section 5.2,
# under live counting. It refuses a read or clear within these margins
# of counting and of a sweep.
HISTOGRAM_QUIET  = 64
CLEAR_SWEEP      = 200


class ModelError(Exception):
    pass


# ------------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------------

def seed_entry(index):
    # round(2^17 / sqrt(index + 0.5)) in integers: m is the largest value
    # with (2m - 1)^2 (2 index + 1) <= 2^37, and halves cannot occur.
    return (math.isqrt((1 << 37) // (2 * index + 1)) + 1) // 2


SEED = {index: seed_entry(index) for index in range(16, 64)}


def to_signed(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def sample_power(i, q):
    return i * i + q * q


def reciprocal_sqrt(power):
    exponent = power.bit_length() - 1
    k = exponent >> 1
    normal = power << (30 - 2 * k)
    y0 = SEED[normal >> 26]
    t1 = (y0 * y0) >> 14
    mh = normal >> 14
    t2 = (mh * t1) >> 16
    t3 = 3 * (1 << 16) - t2
    y1 = (y0 * t3) >> 17
    return y1, k


def clip_gain(power, t_pow, t_amp, enabled=True):
    if not enabled or power <= t_pow:
        return GAIN_ONE
    y1, k = reciprocal_sqrt(power)
    return min(GAIN_ONE, (t_amp * y1) >> k)


def window_gain(depth, tap):
    return max(0, GAIN_ONE - ((depth * tap) >> 13))


def sat16(value):
    return max(-32768, min(32767, value))


def apply_gain(value, gain):
    return sat16((value * gain + 16384) >> 15)


BIN_STEPS = (279, 304, 332, 362, 395, 431, 470)


def histogram_bin(power):
    if power < 1 << 15:
        return 0
    exponent = power.bit_length() - 1
    if exponent == 31:
        return BINS - 1
    mantissa = power >> (exponent - 8)
    step = sum(1 for constant in BIN_STEPS if constant <= mantissa)
    return 8 * (exponent - 15) + step


def adapted_pair(total, interval_log, ratio, floor):
    mean = total >> interval_log
    t_pow = min(MASK32, max(floor, (ratio * mean) >> 12))
    return t_pow, math.isqrt(t_pow)


# ------------------------------------------------------------------
# State records
# ------------------------------------------------------------------

class Sample:
    __slots__ = ("accepted", "i", "q", "power", "enable", "adaptive", "shape",
                 "histogram", "pair", "clip", "interval", "out", "gain", "window",
                 "engine")

    def __init__(self, accepted, i, q, control, pair):
        self.accepted  = accepted
        self.i         = i
        self.q         = q
        self.power     = sample_power(i, q)
        self.enable    = bool(control & 1)
        self.adaptive  = bool(control & 2)
        self.shape     = (control >> 2) & 1
        self.histogram = bool(control & 8)
        self.pair      = pair
        self.clip      = clip_gain(self.power, pair[0], pair[1], self.enable)
        self.interval  = None
        self.out       = None
        self.gain      = None
        self.window    = None
        self.engine    = None


class Claim:
    __slots__ = ("edge", "engine", "depth", "taps")

    def __init__(self, edge, engine, depth, taps):
        self.edge   = edge
        self.engine = engine
        self.depth  = depth
        self.taps   = taps


class Adapted:
    __slots__ = ("end", "pair", "adaptive")

    def __init__(self, end, pair, adaptive):
        self.end      = end
        self.pair     = pair
        self.adaptive = adaptive


class Branch:

    def __init__(self, index):
        self.index = index

        # Configuration registers
        self.control   = 0
        self.amplitude = AMPLITUDE_RESET
        self.ratio     = RATIO_RESET
        self.floor     = FLOOR_RESET

        # Threshold pair in use and adaptation
        self.pair          = (POWER_RESET, AMPLITUDE_RESET)
        self.adaptive      = False
        self.mode_change   = -1
        self.previous      = None
        self.apply_at      = {}

        # Counters and meters
        self.peaks      = 0
        self.missed     = 0
        self.clipped    = 0
        self.power_pre  = 0
        self.power_post = 0

        # Pre-limit interval in progress
        self.count         = 0
        self.total         = 0
        self.interval_log  = 8
        self.interval      = 0
        self.post_sums     = {}
        self.interval_ends = []

        # Engines and histogram
        self.claims         = []
        self.last_claim     = [None] * ENGINES
        self.bins           = [0] * BINS
        self.last_count     = -(1 << 30)
        self.read_window    = None
        self.clear_edge     = None

        self.samples = {}

    @property
    def interval_length(self):
        return 1 << self.interval_log


class Response:
    __slots__ = ("start", "words")

    def __init__(self, start, words):
        self.start = start
        self.words = words

    @property
    def last_edge(self):
        # edge at which the last word is on the port
        return self.start + len(self.words)


# ------------------------------------------------------------------
# Macro model
# ------------------------------------------------------------------

class CfrModel:

    def __init__(self, instance, trace=False, preloads=(), revision=0):
        if revision not in REVISIONS:
            raise ModelError("revision %d is not modelled" % revision)
        self.instance = instance & 0xF
        self.revision = revision
        self.packet_words = REVISION_WORDS[revision]
        self.trace = trace
        self.edge = 0
        self.preloads = {}
        for edge, index, word in preloads:
            self.preloads.setdefault(edge, []).append((index, word))
        self.windows = [[None] * TAPS for _ in range(2)]
        self.low_run = 0
        self.release = None
        self.traces = [{}, {}]
        self.reset_edges = []
        self._reset_state()

    # --------------------------------------------------------------
    # Reset
    # --------------------------------------------------------------

    def _reset_state(self):
        self.branches = [Branch(0), Branch(1)]
        self.packet_errors = 0
        self.window_rejects = 0
        self.reads_dropped = 0
        self.parser = "skip"
        self.words = []
        self.response = None
        self.events = {}
        self.pending = {}
        self.outputs = [{}, {}]

    def at(self, edge, action):
        self.events.setdefault(edge, []).append(action)

    # --------------------------------------------------------------
    # One edge
    # --------------------------------------------------------------

    def step(self, row):
        j = self.edge
        self.edge += 1
        rst_n, valid0, i0, q0, valid1, i1, q1, cfg_valid, cfg_data = row
        loads = self.preloads.pop(j, [])
        if loads and (not rst_n or self.release is None or j < self.release):
            raise ModelError("edge %d: SRAM preload in reset or an ignored edge" % j)
        streams = ((valid0, to_signed(i0), to_signed(q0)),
                   (valid1, to_signed(i1), to_signed(q1)))

        # Reset tree
        if not rst_n:
            if self.low_run == 0:
                self._reset_state()
                self.reset_edges.append(j)
            self.low_run += 1
            self.release = None
            self._ignored_edge(j)
            return None, None, None

        if self.release is None:
            if self.low_run == 0:
                raise ModelError("edge %d: the stimulus must start with rst_n low" % j)
            if self.low_run < SHORTEST_RESET:
                raise ModelError("edge %d: reset pulse of %d edges is below %d"
                                 % (j, self.low_run, SHORTEST_RESET))
            self.low_run = 0
            self.release = j + RESET_DEPTH

        if j < self.release:
            # The parser looks at the lane in the last ignored edge.
            if j == self.release - 1:
                self.parser = "skip" if cfg_valid else "idle"
            self._ignored_edge(j)
            return None, None, None

        # Register writes and threshold pairs for this edge
        for branch, field, value in self.pending.pop(j, []):
            setattr(self.branches[branch], field, value)
        for branch in self.branches:
            self._select_pair(branch, j)

        self._parse(j, cfg_valid, cfg_data & 0xFFFF)

        for branch, (valid, i, q) in zip(self.branches, streams):
            self._stream(branch, j, bool(valid), i, q)

        for action in self.events.pop(j, []):
            action()

        for index, word in loads:
            self._preload(j, index, word)

        # Values on the ports at edge j + 1
        tx = [self.outputs[b].pop(j, None) for b in range(2)]
        word = None
        if self.response and self.response.start <= j < self.response.last_edge:
            word = self.response.words[j - self.response.start]
        return tx[0], tx[1], word

    def _ignored_edge(self, j):
        for branch in self.branches:
            branch.samples[j] = Sample(False, 0, 0, 0, branch.pair)
            branch.samples.pop(j - 160, None)

    # --------------------------------------------------------------
    # Threshold pair
    # --------------------------------------------------------------

    def _select_pair(self, branch, j):
        adaptive = bool(branch.control & 2)
        if adaptive != branch.adaptive:
            branch.adaptive = adaptive
            branch.mode_change = j

        result = branch.apply_at.pop(j, None)
        if adaptive:
            if result and result.adaptive and branch.mode_change <= result.end:
                branch.pair = result.pair
        else:
            branch.pair = (branch.amplitude * branch.amplitude, branch.amplitude)

    # --------------------------------------------------------------
    # Sample stream
    # --------------------------------------------------------------

    def _stream(self, branch, j, valid, i, q):
        if not valid:
            i = q = 0
        sample = Sample(valid, i, q, branch.control, branch.pair)
        branch.samples[j] = sample
        branch.samples.pop(j - 160, None)

        if valid:
            self._meter(branch, j, sample)
        self._detect(branch, j - 1)
        self._combine(branch, j - HALF_WINDOW - 1)

    def _meter(self, branch, j, sample):
        if branch.count == 0:
            branch.interval_log = 8 + ((branch.control >> 4) & 0xF)
            branch.interval += 1
            branch.post_sums[branch.interval] = 0
        sample.interval = branch.interval
        branch.total = (branch.total + sample.power) & MASK48
        branch.count += 1
        if branch.count < branch.interval_length:
            return

        total = branch.total
        interval = branch.interval
        interval_log = branch.interval_log
        result = Adapted(j, None, bool(branch.control & 2))

        def latch_pair():
            # RATIO and FLOOR in use for the sample at edge n + 6
            result.pair = adapted_pair(total, interval_log, branch.ratio, branch.floor)
            branch.interval_ends.append((j, interval, interval_log, result.pair))

        def update_pre():
            branch.power_pre = total

        def update_post():
            branch.power_post = branch.post_sums.pop(interval)

        self.at(j + PRE_METER_DELAY, update_pre)
        self.at(j + POST_METER_DELAY, update_post)
        self.at(j + THRESHOLD_LATCH, latch_pair)

        if branch.previous:
            branch.apply_at[j + 1] = branch.previous
        branch.previous = result
        branch.count = 0
        branch.total = 0

    def _detect(self, branch, n):
        sample = branch.samples.get(n)
        if sample is None or not (sample.accepted and sample.enable):
            return
        if sample.power <= sample.pair[0]:
            return
        before = branch.samples.get(n - 1)
        after = branch.samples[n + 1]
        if before is not None and sample.power < before.power:
            return
        if sample.power <= after.power:
            return

        def count_peak():
            branch.peaks = (branch.peaks + 1) & MASK32

        self.at(n + PEAK_COUNT_DELAY, count_peak)

        engine = None
        for candidate in range(ENGINES):
            last = branch.last_claim[candidate]
            if last is None or last <= n - TAPS:
                engine = candidate
                break
        sample.engine = -1 if engine is None else engine
        if engine is None:
            def count_miss():
                branch.missed = (branch.missed + 1) & MASK32
            self.at(n + PEAK_COUNT_DELAY, count_miss)
            return

        words = self.windows[branch.index]
        if None in words:
            raise ModelError("edge %d: branch %d claims an engine before its window is loaded"
                             % (n, branch.index))
        shift = 14 if sample.shape else 0
        taps = [(word >> shift) & TAP_MASK for word in words]
        branch.last_claim[engine] = n
        branch.claims.append(Claim(n, engine, GAIN_ONE - sample.clip, taps))

    def _combine(self, branch, m):
        sample = branch.samples.get(m)
        if sample is None or not sample.accepted:
            return

        # Claims stay listed while their engine can still be busy.
        branch.claims = [c for c in branch.claims if c.edge + BUSY_END >= m]
        if sample.enable:
            smallest = GAIN_ONE
            for claim in branch.claims:
                tap = m - claim.edge + HALF_WINDOW
                if 0 <= tap < TAPS:
                    smallest = min(smallest, window_gain(claim.depth, claim.taps[tap]))
            gain = min(smallest, sample.clip)
            out = (apply_gain(sample.i, gain), apply_gain(sample.q, gain))
            if sample.clip < smallest:
                def count_clip():
                    branch.clipped = (branch.clipped + 1) & MASK32
                self.at(m + CLIP_COUNT_DELAY, count_clip)
        else:
            smallest = gain = GAIN_ONE
            out = (sample.i, sample.q)

        sample.out = out
        sample.gain = gain
        sample.window = smallest
        if self.trace:
            self.traces[branch.index][m] = sample

        power = sample_power(*out)
        branch.post_sums[sample.interval] = (branch.post_sums[sample.interval] + power) & MASK48
        if sample.histogram:
            self.at(m + HISTOGRAM_DELAY, lambda: self._count_bin(branch, power, m))
        self.outputs[branch.index][m + LATENCY] = out

    def _count_bin(self, branch, power, m):
        edge = m + HISTOGRAM_DELAY
        window = branch.read_window
        if window and window[0] <= edge <= window[1]:
            raise ModelError("edge %d: branch %d histogram counts during its readback"
                             % (edge, branch.index))
        if branch.clear_edge is not None and edge <= branch.clear_edge + CLEAR_SWEEP:
            raise ModelError("edge %d: branch %d histogram counts during a clear sweep"
                             % (edge, branch.index))
        index = histogram_bin(power)
        branch.bins[index] = (branch.bins[index] + 1) & MASK64
        branch.last_count = edge

    # --------------------------------------------------------------
    # Configuration lane
    # --------------------------------------------------------------

    def _parse(self, j, valid, data):
        if self.parser == "skip":
            if not valid:
                self.parser = "idle"
            return

        if self.parser == "idle":
            if not valid:
                return
            if data >> 12 != self.instance:
                self.parser = "skip"
            elif (data >> 8) & 0xF not in self.packet_words:
                self._packet_error()
                self.parser = "skip"
            else:
                self.words = [data]
                self.parser = "collect"
            return

        length = self.packet_words[(self.words[0] >> 8) & 0xF]
        if valid:
            self.words.append(data)
            if len(self.words) > length:
                self._packet_error()
                self.parser = "skip"
            return

        self.parser = "idle"
        if len(self.words) != length:
            self._packet_error()
            return
        self._execute(j, self.words)

    def _packet_error(self):
        self.packet_errors = (self.packet_errors + 1) & MASK32

    def _execute(self, end, words):
        header = words[0]
        opcode = (header >> 8) & 0xF
        argument = header & 0xFF

        if opcode == WRITE_REG:
            self._write_register(end, argument, (words[1] << 16) | words[2])
        elif opcode == WRITE_WINDOW:
            word = ((words[1] & 0xFFF) << 16) | words[2]
            self._write_window(end, (argument >> 6) & 1, argument & 0x3F, word)
        elif opcode in (READ_REG, READ_CLEAR):
            if not self._mapped(argument):
                self._packet_error()
            elif self._response_busy(end):
                self.reads_dropped = (self.reads_dropped + 1) & MASK32
            else:
                value = self._read_register(end, argument)
                data = [(value >> shift) & 0xFFFF for shift in (48, 32, 16, 0)]
                self.response = Response(end + RESPONSE_DELAY - 1, [header] + data)
                if opcode == READ_CLEAR:
                    self._clear_count(argument)
        elif opcode == READ_HIST:
            if self._response_busy(end):
                self.reads_dropped = (self.reads_dropped + 1) & MASK32
            else:
                self._read_histogram(end, header)
        elif opcode == CLEAR_HIST:
            self._clear_histogram(end, argument & 1)

    def _write_register(self, end, address, value):
        branch, offset = address >> 4, address & 0xF
        if branch > 1 or offset not in WRITABLE:
            self._packet_error()
            return
        if offset == CONTROL:
            interval = min(8, (value >> 4) & 0xF)
            update = ("control", (value & 0xF) | (interval << 4))
        elif offset == AMPLITUDE:
            update = ("amplitude", value & 0xFFFF)
        elif offset == RATIO:
            update = ("ratio", value & 0xFFFF)
        else:
            update = ("floor", value & MASK32)
        self.pending.setdefault(end + WRITE_DELAY, []).append((branch,) + update)

    def _write_window(self, end, index, tap, word):
        branch = self.branches[index]
        busy = any(c.edge + CLAIM_DELAY <= end <= c.edge + BUSY_END for c in branch.claims)
        enabled = bool(branch.control & 1) or any(
            branch.samples[e].enable for e in range(end - CLAIM_DELAY, end) if e in branch.samples)
        if busy or enabled:
            self.window_rejects = (self.window_rejects + 1) & MASK32
        else:
            self.windows[index][tap] = word & WORD_MASK

    def _response_busy(self, end):
        return self.response is not None and end <= self.response.last_edge

    @staticmethod
    def _mapped(address):
        if address >> 4 in (0, 1):
            return address & 0xF < BRANCH_REGISTERS
        return IDENT <= address <= READS_DROPPED

    def _clear_count(self, address):
        # The clear lands ahead of this edge's events, which therefore
        # count in the restarted register and not in the response.
        if address in SHARED_COUNTS:
            setattr(self, SHARED_COUNTS[address], 0)
        elif address >> 4 in (0, 1) and address & 0xF in BRANCH_COUNTS:
            setattr(self.branches[address >> 4], BRANCH_COUNTS[address & 0xF], 0)

    def _read_register(self, end, address):
        if address == IDENT:
            return (self.revision << 8) | (ENGINES << 4) | self.instance
        if address == PACKET_ERRORS:
            return self.packet_errors
        if address == WINDOW_REJECTS:
            return self.window_rejects
        if address == READS_DROPPED:
            return self.reads_dropped

        branch = self.branches[address >> 4]
        offset = address & 0xF
        pair = branch.samples[end - 1].pair
        return {
            CONTROL:         branch.control,
            AMPLITUDE:       branch.amplitude,
            RATIO:           branch.ratio,
            FLOOR:           branch.floor,
            THRESHOLD_POWER: pair[0],
            THRESHOLD_AMP:   pair[1],
            POWER_PRE:       branch.power_pre,
            POWER_POST:      branch.power_post,
            PEAKS:           branch.peaks,
            PEAKS_MISSED:    branch.missed,
            SAMPLES_CLIPPED: branch.clipped,
        }[offset]

    def _read_histogram(self, end, header):
        branch = self.branches[header & 1]
        if branch.last_count > end - HISTOGRAM_QUIET:
            raise ModelError("edge %d: READ_HIST of branch %d while it counts"
                             % (end, branch.index))
        words = [header]
        for count in branch.bins:
            words += [(count >> shift) & 0xFFFF for shift in (48, 32, 16, 0)]
        self.response = Response(end + RESPONSE_DELAY - 1, words)
        branch.read_window = (end, self.response.last_edge)

    def _preload(self, j, index, word):
        # The SRAM model writes the word into the histogram SRAM of both
        # branches. The count is defined only for a bin at zero and at rest.
        if word & 0xFF or not 0 <= word <= MASK64:
            raise ModelError("edge %d: SRAM preload %x is not a count above the low byte" % (j, word))
        for branch in self.branches:
            window = branch.read_window
            if window and window[0] <= j <= window[1]:
                raise ModelError("edge %d: SRAM preload during a READ_HIST of branch %d"
                                 % (j, branch.index))
            swept = max(self.release, -1 if branch.clear_edge is None else branch.clear_edge)
            if j <= swept + CLEAR_SWEEP:
                raise ModelError("edge %d: SRAM preload of branch %d within a clear sweep"
                                 % (j, branch.index))
            if branch.bins[index] or branch.last_count > j - HISTOGRAM_QUIET:
                raise ModelError("edge %d: SRAM preload of bin %d of branch %d while it counts"
                                 % (j, index, branch.index))
            branch.bins[index] = word

    def _clear_histogram(self, end, index):
        branch = self.branches[index]
        window = branch.read_window
        if window and window[0] <= end <= window[1]:
            raise ModelError("edge %d: CLEAR_HIST during a READ_HIST of branch %d" % (end, index))
        if branch.last_count > end - HISTOGRAM_QUIET:
            raise ModelError("edge %d: CLEAR_HIST of branch %d while it counts" % (end, index))
        branch.bins = [0] * BINS
        branch.clear_edge = end


# ------------------------------------------------------------------
# Case files
# ------------------------------------------------------------------

STIMULUS_WIDTHS = (1, 1, 4, 4, 1, 4, 4, 1, 4)

# meta.hex flags: bit 0 throughput, bits 11:8 revision (0 for release 1.1)
THROUGHPUT_FLAG = 0x1
REVISION_SHIFT  = 8


def revision_of(flags):
    return (flags >> REVISION_SHIFT) & 0xF


def case_flags(throughput, revision):
    return (THROUGHPUT_FLAG if throughput else 0) | (revision << REVISION_SHIFT)


def read_hex(path, fields):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("//"):
        raise ModelError("%s: missing generated-file comment" % path)
    records = []
    for number, line in enumerate(lines[1:], start=2):
        values = line.split()
        if len(values) != fields:
            raise ModelError("%s:%d: %d fields, expected %d" % (path, number, len(values), fields))
        records.append([int(value, 16) for value in values])
    return records


def run(instance, rows, preloads=(), revision=0):
    model = CfrModel(instance, preloads=preloads, revision=revision)
    tx = ([], [])
    words = []
    packets = []
    previous = None
    for edge, row in enumerate(rows):
        out0, out1, word = model.step(row)
        for branch, out in enumerate((out0, out1)):
            if out is not None:
                tx[branch].append((out[0] & 0xFFFF, out[1] & 0xFFFF))
        if word is not None:
            if previous is None:
                packets.append([edge + 1, 0])
            packets[-1][1] += 1
            words.append(word)
        previous = word
    return model, tx, words, packets


def check_case(folder):
    folder = Path(folder)
    meta = read_hex(folder / "meta.hex", 7)[0]
    instance, edges, count0, count1, word_count, packet_count, flags = meta
    rows = read_hex(folder / "stimulus.hex", len(STIMULUS_WIDTHS))
    if len(rows) != edges:
        raise ModelError("%s: %d stimulus lines, meta.hex gives %d" % (folder, len(rows), edges))
    preloads = []
    if (folder / "preload.hex").exists():
        preloads = read_hex(folder / "preload.hex", 3)
    _, tx, words, packets = run(instance, rows, preloads, revision_of(flags))

    expected = (read_hex(folder / "expected_tx0.hex", 2)[:count0],
                read_hex(folder / "expected_tx1.hex", 2)[:count1])
    for branch in range(2):
        if [list(sample) for sample in tx[branch]] != expected[branch]:
            raise ModelError("%s: tx%d samples differ" % (folder, branch))
    if [[word] for word in words] != read_hex(folder / "expected_cfg.hex", 1)[:word_count]:
        raise ModelError("%s: response words differ" % folder)
    if packets != read_hex(folder / "expected_cfg_edges.hex", 2)[:packet_count]:
        raise ModelError("%s: response edges differ" % folder)
    return edges


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: cfr_model.py CASE_FOLDER...")
    for argument in sys.argv[1:]:
        print("%-40s %8d edges match" % (argument, check_case(argument)))
