#!/usr/bin/env python3
# Baguio-PC reference model

import math
from dataclasses import dataclass, replace

import numpy as np

TAPS = 64

DEFAULT_CODE_A = 0x474847B7B8B747B7
DEFAULT_CODE_B = 0xB8B7B848B8B747B7

BIST_NOT_RUN = 0
BIST_RUNNING = 1
BIST_PASSED = 2
BIST_FAILED = 3

NS = 1_000
US = 1_000_000

# Core latencies in ps that only order events in time. The specification bounds
# each one by 1 us, so the generator keeps every decision further than that
# from them and no result depends on their exact value.
TAG_LATENCY_PS = 500_000
LANDING_LATENCY_PS = 500_000
BIST_CYCLES = 20_600
CORE_PERIOD_PS = 8_333

# BIST takes about 20,600 cycles. Allow 3 us either way, which covers the
# landing and drain latencies but not a March element run twice.
BIST_SPREAD_PS = 3_000_000

# In scan test the ADC writes a pair at every core edge, three times as fast as
# a sweep reads them, so a sweep can take three core cycles per sample and lag
# the writes by a full FIFO.
TEST_READ_STRIDE = 3
FIFO_WORDS = 16

# Bins a cut bearing may lose from its pipeline before the cut reaches the pins
CUT_SLACK_BINS = 24

# A sweep reads one word every three core cycles and starts with 8 or 9 words
# in the FIFO. It may gain or lose up to 3 words against this rate without a
# fault, as the specification derives the depth. A loss of 10 words always
# empties the FIFO and a gain of 8 always overflows it. Sweeps in between are
# not planned.
READ_PERIOD_PS = 3 * CORE_PERIOD_PS
FIFO_SAFE_WORDS = 3
FIFO_EMPTY_WORDS = 10
FIFO_FULL_WORDS = 8


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def frame_width(taps=TAPS):
    return 112 + 2 * taps


# Configuration and ring frame

@dataclass(frozen=True)
class Config:
    code_length: int = 64
    correlator_shift: int = 4
    dc_shift: int = 10
    loop_shift: int = 16
    bin_count: int = 2048
    pair_count: int = 3
    dsp_shift: int = 4
    dsp_select: int = 0
    code_a: int = DEFAULT_CODE_A
    code_b: int = DEFAULT_CODE_B

    def length(self, taps=TAPS):
        if self.code_length == 0 or self.code_length > taps:
            return taps
        return self.code_length

    def bins(self):
        return min(max(self.bin_count, 16), 2048)

    def pairs(self):
        return self.pair_count + 1

    def samples(self, taps=TAPS):
        return self.bins() + taps - 1


FRAME_FIELDS = (
    ("write", 0, 1),
    ("restart", 1, 1),
    ("bist_start", 2, 1),
    ("code_length", 4, 7),
    ("correlator_shift", 11, 3),
    ("dc_shift", 14, 4),
    ("loop_shift", 18, 5),
    ("bin_count", 23, 12),
    ("pair_count", 35, 2),
    ("dsp_shift", 37, 3),
    ("dsp_select", 40, 1),
)

CONFIG_FIELDS = [name for name, _, _ in FRAME_FIELDS[3:]]


def field_mask(lsb, width):
    return ((1 << width) - 1) << lsb


def status_lsb(taps=TAPS):
    return 48 + 2 * taps


def pack_frame(config, taps=TAPS, write=0, restart=0, bist_start=0, status=0):
    values = {"write": write, "restart": restart, "bist_start": bist_start}
    frame = 0
    for name, lsb, width in FRAME_FIELDS:
        value = values[name] if name in values else getattr(config, name)
        assert 0 <= value < (1 << width), (name, value)
        frame |= value << lsb
    code_mask = (1 << taps) - 1
    frame |= (config.code_a & code_mask) << 48
    frame |= (config.code_b & code_mask) << (48 + taps)
    frame |= (status & ((1 << 64) - 1)) << status_lsb(taps)
    return frame


# Status word

STATUS_FIELDS = (
    ("loaded", 0, 1),
    ("refused", 1, 1),
    ("bist_state", 2, 2),
    ("bist_fail", 4, 8),
    ("fifo_error", 12, 1),
    ("in_bearing", 13, 1),
    ("pair", 14, 2),
    ("sweeps", 16, 16),
    ("aborted", 32, 16),
    ("dropped", 48, 16),
)


def pack_status(**fields):
    word = 0
    for name, lsb, width in STATUS_FIELDS:
        word |= (fields.get(name, 0) & ((1 << width) - 1)) << lsb
    return word


def unpack_status(word):
    return {name: (word >> lsb) & ((1 << width) - 1) for name, lsb, width in STATUS_FIELDS}


# Golay codes

def golay_pair(length):
    """Return a complementary pair as lists of +1/-1 chips, for 10 or 26 times 2^a."""
    kernels = {
        1: ([1], [1]),
        10: ([1, 1, -1, 1, -1, 1, -1, -1, 1, 1],
             [1, 1, -1, 1, 1, 1, 1, 1, -1, -1]),
        26: ([1, 1, 1, 1, -1, 1, 1, -1, -1, 1, -1, 1, -1, 1, -1, -1, 1, -1, 1, 1, 1, -1, -1, 1, 1, 1],
             [1, 1, 1, 1, -1, 1, 1, -1, -1, 1, -1, 1, 1, 1, 1, 1, -1, 1, -1, -1, -1, 1, 1, -1, -1, -1]),
    }
    if length in kernels:
        return kernels[length]
    if length % 2:
        raise ValueError(f"no binary Golay pair of length {length} here")
    half_a, half_b = golay_pair(length // 2)
    return half_a + half_b, half_a + [-c for c in half_b]


def chips_to_code(chips):
    return sum(1 << j for j, c in enumerate(chips) if c > 0)


def code_to_chips(code, length):
    return np.array([1 if (code >> j) & 1 else -1 for j in range(length)], dtype=np.int64)


# Data path

QUARTER_WAVE = [math.floor(32767 * math.sin(2 * math.pi * (a + 0.5) / 1024) + 0.5) for a in range(256)]


def sin_cos(phase):
    quadrant = (phase >> 14) & 3
    address = (phase >> 6) & 255
    direct = QUARTER_WAVE[address]
    mirror = QUARTER_WAVE[255 - address]
    if quadrant == 0:
        return direct, mirror
    if quadrant == 1:
        return mirror, -direct
    if quadrant == 2:
        return -direct, -mirror
    return -mirror, direct


def dc_remove(samples, mean, shift):
    """Return the offset-free samples and the running mean after them."""
    if shift == 0:
        return np.array(samples, dtype=np.int64), mean
    out = np.empty(len(samples), dtype=np.int64)
    for t, x in enumerate(samples.tolist()):
        out[t] = x - (mean >> 16)
        mean = mean + (((x << 16) - mean) >> shift)
        assert -(1 << 31) <= mean < (1 << 31)
    return out, mean


def correlate(y, code, length, shift, bins):
    chips = code_to_chips(code, length)
    total = np.zeros(bins, dtype=np.int64)
    for j in range(length):
        total += chips[j] * y[j:j + bins]
    assert np.all(np.abs(total) < (1 << 21))
    if shift:
        total = (total + (1 << (shift - 1))) >> shift
    return np.clip(total, -32768, 32767)


def track(a_i, a_q, b_i, b_q, start_phase, loop_shift):
    """Doppler loop over one B pulse.

    Returns the phase applied to every bin, the rotated A, the steps and the
    phase reached at the end of the pulse.
    """
    bins = len(a_i)
    phase = [0] * bins
    rot_i = [0] * bins
    rot_q = [0] * bins
    step = [0] * bins
    a_i = a_i.tolist()
    a_q = a_q.tolist()
    b_i = b_i.tolist()
    b_q = b_q.tolist()
    for n in range(bins):
        if n < 3:
            p = start_phase
        else:
            p = (phase[n - 1] + step[n - 3]) & 0xFFFF
        phase[n] = p
        s, c = sin_cos(p)
        ri = (a_i[n] * c - a_q[n] * s + (1 << 14)) >> 15
        rq = (a_i[n] * s + a_q[n] * c + (1 << 14)) >> 15
        error = b_q[n] * ri - b_i[n] * rq
        step[n] = saturate(error >> loop_shift, 12)
        rot_i[n] = ri
        rot_q[n] = rq
    end_phase = (start_phase + sum(step)) & 0xFFFF
    return (np.array(phase, dtype=np.int64), np.array(rot_i, dtype=np.int64),
            np.array(rot_q, dtype=np.int64), np.array(step, dtype=np.int64), end_phase)


def magnitude(z_i, z_q):
    large = np.maximum(np.abs(z_i), np.abs(z_q))
    small = np.minimum(np.abs(z_i), np.abs(z_q))
    return large + (small >> 2) + (small >> 3)


def display_words(integrated, phase, config):
    if config.dsp_select:
        return [int(p) for p in phase]
    return [int(min(s >> config.dsp_shift, 65535)) for s in integrated]


class Bearing:
    """Data path state of one bearing, pulse by pulse."""

    def __init__(self, config, taps=TAPS):
        self.config = config
        self.taps = taps
        self.mean_i = 0
        self.mean_q = 0
        self.history_i = None
        self.history_q = None
        self.integrated = None
        self.start_phase = 0
        self.last_phase = None

    def pulse(self, samples_i, samples_q, is_b, pair):
        cfg = self.config
        bins = cfg.bins()
        length = cfg.length(self.taps)
        y_i, self.mean_i = dc_remove(samples_i, self.mean_i, cfg.dc_shift)
        y_q, self.mean_q = dc_remove(samples_q, self.mean_q, cfg.dc_shift)
        code = cfg.code_b if is_b else cfg.code_a
        r_i = correlate(y_i, code, length, cfg.correlator_shift, bins)
        r_q = correlate(y_q, code, length, cfg.correlator_shift, bins)
        if not is_b:
            self.history_i = r_i
            self.history_q = r_q
            return None
        phase, rot_i, rot_q, _, end_phase = track(self.history_i, self.history_q, r_i, r_q,
                                                  self.start_phase, cfg.loop_shift)
        self.start_phase = end_phase
        self.last_phase = phase
        amount = magnitude(rot_i + r_i, rot_q + r_q)
        self.integrated = amount if pair == 0 else self.integrated + amount
        assert np.all(self.integrated < (1 << 20))
        if pair == cfg.pairs() - 1:
            return display_words(self.integrated, phase, cfg)
        return None


def run_bearing(pulses, config, taps=TAPS):
    """Convenience for self-checks: pulses is a list of (I, Q) sample arrays, A first."""
    bearing = Bearing(config, taps)
    words = None
    for index, (samples_i, samples_q) in enumerate(pulses):
        words = bearing.pulse(samples_i, samples_q, index % 2 == 1, index // 2)
    return words, bearing


# Pulse and bearing behaviour at the pins

@dataclass
class Expected:
    """One bearing as the display port should show it."""
    words: list
    min_words: int
    max_words: int
    deadline_sample: int
    start_sample: int
    flags: int = 0
    cut: bool = False
    took_copy: bool = True
    fault: bool = False


class Timebase:
    """Rising edges of adc_clk, at a period that can change from a given sample on."""

    def __init__(self, adc_period_ps, first_edge_ps):
        self.period = adc_period_ps
        self.first = first_edge_ps
        self.segments = [(0, first_edge_ps, adc_period_ps)]

    def change(self, index, period_ps):
        start, time_ps, period = self.segments[-1]
        if index <= start:
            raise ValueError(f"ADC period change at sample {index} is not after sample {start}")
        self.segments.append((index, time_ps + (index - start) * period, period_ps))

    def segment(self, index):
        chosen = self.segments[0]
        for entry in self.segments[1:]:
            if entry[0] > index:
                break
            chosen = entry
        return chosen

    def period_at(self, index):
        return self.segment(index)[2]

    def edge(self, index):
        start, time_ps, period = self.segment(index)
        return time_ps + (index - start) * period

    def index_at(self, time_ps):
        """Last sample whose rising edge is at or before time_ps."""
        chosen = self.segments[0]
        for entry in self.segments[1:]:
            if entry[1] > time_ps:
                break
            chosen = entry
        start, first, period = chosen
        return start + (time_ps - first) // period


class Sweep:
    def __init__(self, tag, samples, is_b, pair, last):
        self.tag = tag
        self.samples = samples
        self.is_b = is_b
        self.pair = pair
        self.last = last
        self.stopped = False
        self.entry = None
        self.fifo_fault = False
        self.fault_from = None
        self.unsafe_from = None
        self.care_index = None

    @property
    def final(self):
        return self.tag + self.samples - 1


class AmbiguousPlan(Exception):
    """Two events are too close for the pins to decide their order."""


class Chip:
    """Baguio-PC seen from its pins, driven by events in time order."""

    def __init__(self, timebase, adc_i, adc_q, taps=TAPS, test_mode=False):
        self.taps = taps
        self.test_mode = test_mode
        self.timebase = timebase
        self.adc_i = adc_i
        self.adc_q = adc_q
        self.expected = []
        self.status_log = [(0, 0)]
        self.fuzzy = []
        self.dont_care = []
        self.holding = None
        self.refused = 0
        self.landings = []
        self.now = 0
        self.last_landing = (-10 * US, False)
        self.last_sweep_edge = -10 * US
        self.last_bearing_start = -10 * US
        self.took_copy = True
        self.reset_core()

    # State

    def reset_core(self):
        self.flag_a = True
        self.bearing = None
        self.in_bearing = False
        self.pair = 0
        self.next_pair = 0
        self.next_is_b = False
        self.pending = Config()
        self.active = Config()
        self.sweep = None
        self.sweeps = 0
        self.aborted = 0
        self.dropped = 0
        self.loaded = 0
        self.fifo_error = 0
        self.bist_state = BIST_NOT_RUN
        self.bist_fail = 0
        self.bist_pending = False
        self.bist_end_ps = None
        self.core_in_reset = False

    def status(self):
        return pack_status(loaded=self.loaded, refused=self.refused, bist_state=self.bist_state,
                           bist_fail=self.bist_fail, fifo_error=self.fifo_error,
                           in_bearing=int(self.in_bearing), pair=self.pair,
                           sweeps=self.sweeps, aborted=self.aborted, dropped=self.dropped)

    def log_status(self, time_ps):
        word = self.status()
        if self.status_log[-1][1] != word:
            self.status_log.append((time_ps, word))

    def status_at(self, time_ps):
        word = self.status_log[0][1]
        for when, value in self.status_log:
            if when > time_ps:
                break
            word = value
        return word

    def state_key(self):
        """What decides the future, for merging branches of the generator."""
        key = [self.flag_a, self.in_bearing, self.pair, self.next_pair, self.next_is_b, self.pending,
               self.sweeps, self.aborted, self.dropped, self.loaded, self.fifo_error,
               self.bist_state, self.bist_pending, self.refused, self.core_in_reset,
               tuple(item[0] for item in self.landings)]
        if self.in_bearing:
            key.append(id(self.bearing))
        if self.sweep is not None:
            key.append((self.sweep.tag, id(self.sweep)))
        return tuple(key)

    # Guards

    def near(self, first, second, window=1 * US):
        return abs(first - second) < window

    def check_landing(self, time_ps, command):
        if self.near(time_ps, self.last_bearing_start) or \
                (command and self.near(time_ps, self.last_sweep_edge)):
            raise AmbiguousPlan(f"configuration lands at {time_ps} ps next to a sweep edge")
        self.last_landing = (time_ps, command)

    def check_sweep_edge(self, time_ps, bearing_start):
        when, command = self.last_landing
        if self.near(time_ps, when) and (command or bearing_start):
            raise AmbiguousPlan(f"sweep edge at {time_ps} ps next to a configuration landing")
        self.last_sweep_edge = time_ps
        if bearing_start:
            self.last_bearing_start = time_ps

    # Timed internal events

    def advance(self, time_ps):
        while True:
            candidates = []
            if self.sweep is not None:
                end = self.timebase.edge(self.sweep.final) + TAG_LATENCY_PS
                candidates.append((end, 0))
            if self.landings:
                candidates.append((self.landings[0][0], 1))
            if self.bist_state == BIST_RUNNING and self.bist_end_ps is not None:
                candidates.append((self.bist_end_ps, 2))
            candidates = [c for c in candidates if c[0] <= time_ps]
            if not candidates:
                break
            when, kind = min(candidates)
            self.now = when
            if kind == 0:
                self.check_sweep_edge(when, False)
                self.finish_sweep(when)
            elif kind == 1:
                _, config, restart, bist_start = self.landings.pop(0)
                self.land(when, config, restart, bist_start)
            else:
                self.bist_state = BIST_PASSED
                self.bist_end_ps = None
            self.log_status(when)
        self.now = max(self.now, time_ps)

    def finish_sweep(self, time_ps):
        sweep = self.sweep
        self.sweep = None
        if sweep.fifo_fault:
            self.fifo_error = 1
        if sweep.is_b and sweep.last:
            self.in_bearing = False
            self.bearing = None
        if self.bist_pending:
            self.bist_pending = False
            self.start_bist(time_ps)

    def start_bist(self, time_ps):
        self.abandon_bearing()
        self.bist_state = BIST_RUNNING
        self.bist_fail = 0
        self.bist_end_ps = time_ps + BIST_CYCLES * CORE_PERIOD_PS
        self.fuzzy.append((self.bist_end_ps - BIST_SPREAD_PS, self.bist_end_ps + BIST_SPREAD_PS))

    def abandon_bearing(self):
        self.in_bearing = False
        self.bearing = None
        self.next_is_b = False

    def cut_sweep(self, max_sample, min_sample, deadline_sample):
        """Stop the running sweep, trimming its display output if it had any."""
        sweep = self.sweep
        self.sweep = None

        # Keep the FIFO fault of a sweep cut after it, and refuse a cut that may come before or after it
        if sweep.fifo_fault:
            if min_sample >= sweep.fault_from:
                self.fifo_error = 1
                low, high, bits = self.dont_care[sweep.care_index]
                cut_ps = self.timebase.edge(max_sample) + TAG_LATENCY_PS + 1 * US
                self.dont_care[sweep.care_index] = (low, min(high, cut_ps), bits)
            elif max_sample >= sweep.unsafe_from:
                raise AmbiguousPlan(f"sweep at sample {sweep.tag} is cut while a FIFO fault may be coming")
        if sweep.entry is not None:
            entry = sweep.entry
            done_max = max_sample - sweep.tag - self.taps + 2
            done_min = min_sample - sweep.tag - self.taps + 2 - CUT_SLACK_BINS
            entry.max_words = min(max(done_max, 0), len(entry.words))
            entry.min_words = min(max(done_min, 0), entry.max_words)
            entry.deadline_sample = deadline_sample
            entry.cut = True

    def in_bist_window(self, time_ps):
        return any(low <= time_ps <= high for low, high in self.fuzzy)

    # Pin events

    def core_reset_assert(self, time_ps):
        self.advance(time_ps)
        for entry in self.expected:
            if not entry.cut:
                finish = self.timebase.edge(entry.deadline_sample) + 1 * US
                if self.timebase.edge(entry.start_sample) < time_ps < finish + 200 * NS:
                    if self.sweep is None or self.sweep.entry is not entry:
                        raise AmbiguousPlan(f"core reset at {time_ps} ps while a bearing drains")
        if self.sweep is not None:
            index = self.timebase.index_at(time_ps)
            self.cut_sweep(index, self.timebase.index_at(time_ps - 1 * US), index)
        self.landings = []
        self.fuzzy = [(low, high) for low, high in self.fuzzy if high < time_ps]
        self.reset_core()
        self.core_in_reset = True
        self.log_status(time_ps)

    def core_reset_release(self, time_ps):
        self.advance(time_ps)
        self.core_in_reset = False

    def ring_reset_assert(self, time_ps):
        """Returns True when a configuration copy is in flight."""
        self.advance(time_ps)
        self.refused = 0
        self.log_status(time_ps)
        return bool(self.landings)

    def ring_reset_release(self, time_ps):
        self.advance(time_ps)

    def drop_landings(self):
        self.landings = []

    def ring_load(self, time_ps, accepted, config=None, restart=0, bist_start=0):
        """A write reaching the ring's holding register, or refused by it."""
        self.advance(time_ps)
        if accepted:
            self.holding = config
            self.refused = 0
            self.landings.append((time_ps + LANDING_LATENCY_PS, config, restart, bist_start))
        else:
            self.refused = 1
        self.log_status(time_ps)

    def land(self, time_ps, config, restart, bist_start):
        self.check_landing(time_ps, bool(restart or bist_start))
        if self.in_bist_window(time_ps) and (restart or bist_start):
            raise AmbiguousPlan(f"command lands at {time_ps} ps while BIST may be ending")
        self.pending = config
        self.loaded = 1
        if restart:
            if self.sweep is not None:
                low = self.timebase.index_at(time_ps - LANDING_LATENCY_PS - 1 * US)
                high = self.timebase.index_at(time_ps + LANDING_LATENCY_PS)
                self.cut_sweep(high, low, high)
            self.abandon_bearing()
            self.flag_a = True
        if bist_start and self.bist_state != BIST_RUNNING and not self.bist_pending:
            if self.sweep is not None:
                # Whether the bearing counts as in progress until the sweep ends is left open
                self.bist_pending = True
                end = self.timebase.edge(self.sweep.final) + TAG_LATENCY_PS
                self.dont_care.append((time_ps - LANDING_LATENCY_PS, end + 1 * US,
                                       field_mask(13, 1)))
            else:
                self.start_bist(time_ps)

    def trigger(self, tag, accepted=True):
        """A trigger whose sample 0 is ADC sample tag."""
        time_ps = self.timebase.edge(tag) + TAG_LATENCY_PS
        self.advance(time_ps)
        if not accepted or self.core_in_reset:
            return "ignored"
        if self.in_bist_window(time_ps):
            raise AmbiguousPlan(f"trigger at sample {tag} while BIST may be ending")
        was_a = self.flag_a
        self.flag_a = not self.flag_a
        outcome = self.handle_trigger(tag, time_ps, was_a)
        self.log_status(time_ps)
        return outcome

    def trigger_meets_command(self, tag, accepted, command_first):
        """A trigger and a command landing so close together that either can act first."""
        time_ps = self.timebase.edge(tag) + TAG_LATENCY_PS
        racing = [item for item in self.landings if self.near(item[0], time_ps)]
        if len(racing) != 1 or not (racing[0][2] or racing[0][3]):
            raise AmbiguousPlan(f"trigger at sample {tag} meets no single command")
        self.landings.remove(racing[0])
        self.advance(time_ps)
        _, config, restart, bist_start = racing[0]

        # Let the two act in the chosen order without the guards that keep them apart
        self.last_landing = (-10 * US, False)
        self.last_sweep_edge = -10 * US
        self.last_bearing_start = -10 * US
        if command_first:
            self.land(time_ps, config, restart, bist_start)
            self.last_landing = (-10 * US, False)
            outcome = self.trigger(tag, accepted)
        else:
            outcome = self.trigger(tag, accepted)
            self.last_sweep_edge = -10 * US
            self.last_bearing_start = -10 * US
            self.land(time_ps, config, restart, bist_start)
            self.last_sweep_edge = time_ps
        self.log_status(time_ps)
        return outcome

    def trigger_meets_prefill_restart(self, tag, accepted):
        """A trigger whose sweep a restart stops in its prefill, before sample 0 is read."""
        time_ps = self.timebase.edge(tag) + TAG_LATENCY_PS
        racing = [item for item in self.landings if self.near(item[0], time_ps)]
        if len(racing) != 1 or not racing[0][2]:
            raise AmbiguousPlan(f"trigger at sample {tag} meets no single restart")
        self.landings.remove(racing[0])
        self.advance(time_ps)
        _, config, restart, bist_start = racing[0]
        self.last_landing = (-10 * US, False)
        self.last_sweep_edge = -10 * US
        self.last_bearing_start = -10 * US
        outcome = self.trigger(tag, accepted)
        if outcome != "sweep" or self.sweep.entry is not None:
            raise AmbiguousPlan(f"trigger at sample {tag} must start a sweep without display output")

        # Stop the sweep before it reads a sample
        self.sweep = None
        self.last_sweep_edge = -10 * US
        self.last_bearing_start = -10 * US
        self.land(time_ps, config, restart, bist_start)
        self.last_landing = (-10 * US, False)

        # Take the trigger again, since it still waits at the FIFO head
        outcome = self.trigger(tag, accepted)
        self.log_status(time_ps)
        return outcome

    def handle_trigger(self, tag, time_ps, was_a):
        if self.bist_state == BIST_RUNNING:
            self.dropped = (self.dropped + 1) & 0xFFFF
            return "dropped"
        if self.sweep is not None and tag <= self.sweep.final:
            self.aborted = (self.aborted + 1) & 0xFFFF
            self.cut_sweep(tag - 1, tag - 1, tag)
            self.abandon_bearing()
            if self.bist_pending:
                self.bist_pending = False
                self.start_bist(time_ps)
            return "aborted"
        bearing_start = False
        if not self.in_bearing:
            if not was_a:
                self.dropped = (self.dropped + 1) & 0xFFFF
                return "dropped"
            self.active = self.pending
            self.bearing = Bearing(self.active, self.taps)
            self.in_bearing = True
            self.next_is_b = False
            self.next_pair = 0
            bearing_start = True
        self.check_sweep_edge(time_ps, bearing_start)
        self.start_sweep(tag)
        return "sweep"

    def judge_fifo(self, sweep):
        """Mark a sweep whose ADC clock is far enough off to empty or overflow the FIFO."""
        loss = 0.0
        gain = 0.0
        start = self.timebase.edge(sweep.tag)
        for offset in range(1, sweep.samples):
            index = sweep.tag + offset
            drift = (self.timebase.edge(index) - start - offset * READ_PERIOD_PS) / self.timebase.period_at(index)
            loss = max(loss, drift)
            gain = max(gain, -drift)
            if sweep.unsafe_from is None and (loss > FIFO_SAFE_WORDS or gain > FIFO_SAFE_WORDS):
                sweep.unsafe_from = index
            if sweep.fault_from is None and (loss >= FIFO_EMPTY_WORDS or gain >= FIFO_FULL_WORDS):
                sweep.fault_from = index
        if loss >= FIFO_EMPTY_WORDS or gain >= FIFO_FULL_WORDS:
            sweep.fifo_fault = True
        elif loss > FIFO_SAFE_WORDS or gain > FIFO_SAFE_WORDS:
            raise AmbiguousPlan(f"sweep at sample {sweep.tag} may or may not meet a FIFO fault")
        if sweep.fifo_fault:
            # Samples dropped on an overflow move the end of the sweep later
            extra = int(math.ceil(gain))
            sweep.samples += extra
            end = self.timebase.edge(sweep.final) + TAG_LATENCY_PS
            sweep.care_index = len(self.dont_care)
            self.dont_care.append((start, end + 1 * US, field_mask(12, 1)))

    def start_sweep(self, tag):
        cfg = self.active
        count = cfg.samples(self.taps)
        is_b = self.next_is_b
        pair = self.next_pair
        last = pair == cfg.pairs() - 1
        sweep = Sweep(tag, count, is_b, pair, last)
        if not self.test_mode:
            self.judge_fifo(sweep)
        if self.test_mode:
            # Stretch the sweep over the samples written while it reads, and
            # flag the overflow that this rate mismatch always causes
            sweep.samples = TEST_READ_STRIDE * count + FIFO_WORDS
            self.fifo_error = 1
        self.sweeps = (self.sweeps + 1) & 0xFFFF
        self.pair = pair
        samples_i = self.adc_i[tag:tag + count]
        samples_q = self.adc_q[tag:tag + count]
        assert len(samples_i) == count, "ADC stream too short for a sweep"
        if sweep.fifo_fault:
            self.bearing.fifo_fault = True
        words = self.bearing.pulse(samples_i, samples_q, is_b, pair)
        if words is not None:
            # A FIFO fault leaves the values of the bearing's words undefined, but not their number
            entry = Expected(words=words, min_words=len(words), max_words=len(words),
                             deadline_sample=sweep.final, start_sample=tag, took_copy=self.took_copy,
                             fault=getattr(self.bearing, "fifo_fault", False))
            sweep.entry = entry
            self.expected.append(entry)
        self.sweep = sweep
        if is_b:
            self.next_is_b = False
            self.next_pair = pair + 1
        else:
            self.next_is_b = True


# Self-checks

def _self_check():
    rng = np.random.default_rng(5)

    # Check the Golay pairs
    for length in (1, 2, 10, 16, 26, 40, 52, 64, 80):
        a, b = golay_pair(length)
        auto = np.correlate(a, a, "full") + np.correlate(b, b, "full")
        peak = len(a) - 1
        assert auto[peak] == 2 * length and np.count_nonzero(auto) == 1, length
    assert chips_to_code(golay_pair(64)[0]) != 0
    default_a = code_to_chips(DEFAULT_CODE_A, 64)
    default_b = code_to_chips(DEFAULT_CODE_B, 64)
    auto = np.correlate(default_a, default_a, "full") + np.correlate(default_b, default_b, "full")
    assert auto[63] == 128 and np.count_nonzero(auto) == 1
    print("model: Golay pairs complementary")

    # Check the table against the quadrant rules
    for phase in range(0, 65536, 97):
        s, c = sin_cos(phase)
        angle = 2 * math.pi * ((phase >> 6) + 0.5) / 1024
        assert abs(s - 32767 * math.sin(angle)) < 1.01 and abs(c - 32767 * math.cos(angle)) < 1.01
    print("model: sine and cosine table follows the quadrant rules")

    # Check sidelobe cancellation with no Doppler
    config = Config(dc_shift=0, correlator_shift=0, loop_shift=31, bin_count=64, pair_count=0)
    taps = TAPS
    count = config.samples(taps)
    scene = np.zeros(count + 64, dtype=np.int64)
    scene[20] = 100
    echo_a = np.convolve(scene, default_a)[:count]
    echo_b = np.convolve(scene, default_b)[:count]
    zero = np.zeros(count, dtype=np.int64)
    words, bearing = run_bearing([(echo_a, zero), (echo_b, zero)], replace(config, dsp_shift=0), taps)
    sidelobe_a = int(np.max(np.abs(np.delete(bearing.history_i, 20))))
    residue = max(words[:20] + words[21:])
    # The table has no exact zero (Q[0] is 101), so a few counts of A leak into Q
    assert words[20] == 12807 and residue <= 8 and sidelobe_a >= 400, (words[20], residue, sidelobe_a)
    print(f"model: sidelobes cancel from {sidelobe_a} to {residue}")

    # Check that the loop tracks a known phase offset
    angle = 0.9
    scene = (rng.normal(0, 1, 2048 + 200) + 1j * rng.normal(0, 1, 2048 + 200)) * 300
    config = Config(dc_shift=0, correlator_shift=4, loop_shift=16, bin_count=2048, pair_count=1, dsp_select=1)
    count = config.samples(taps)
    echo_a = np.convolve(scene, default_a)[:count]
    echo_b = np.convolve(scene * np.exp(1j * angle), default_b)[:count]
    pulses = []
    for echo in (echo_a, echo_b, echo_a * np.exp(2j * angle), echo_b * np.exp(2j * angle)):
        pulses.append((np.round(echo.real).astype(np.int64), np.round(echo.imag).astype(np.int64)))
    words, bearing = run_bearing(pulses, config, taps)
    target = int(round(angle / (2 * math.pi) * 65536)) & 0xFFFF
    late = np.array(words[1024:], dtype=np.int64)
    error = ((late - target + 32768) % 65536) - 32768
    assert np.all(np.abs(error) < 800), (target, late[:8])
    print(f"model: loop holds {target} within {int(np.max(np.abs(error)))} over the far half")

    # Check a phase ramp along range is followed
    ramp = np.linspace(0.2, 1.4, len(scene))
    echo_b = np.convolve(scene * np.exp(1j * ramp), default_b)[:count]
    pulses = [pulses[0], (np.round(echo_b.real).astype(np.int64), np.round(echo_b.imag).astype(np.int64))]
    words, _ = run_bearing(pulses, replace(config, pair_count=0), taps)
    truth = np.round(ramp[:2048] / (2 * math.pi) * 65536).astype(np.int64)
    error = ((np.array(words[512:]) - truth[512:] + 32768) % 65536) - 32768
    lag = int(np.median(error))
    # A first-order loop follows a ramp with a constant lag
    assert abs(lag) < 3000 and np.all(np.abs(error - lag) < 800), (lag, int(np.max(np.abs(error - lag))))
    print(f"model: loop follows a ramp with a steady lag of {lag}")

    # Check the DC removal settles on a constant offset
    constant = np.full(4000, 1234, dtype=np.int64)
    y, mean = dc_remove(constant, 0, 6)
    assert abs(int(y[-1])) <= 1 and (mean >> 16) in (1233, 1234)
    print("model: DC removal settles")

    # Check the frame layout
    frame = pack_frame(Config(), TAPS, write=1)
    assert frame & 1 and (frame >> 23) & 0xFFF == 2048 and frame.bit_length() <= frame_width(TAPS)
    assert (frame >> 48) & ((1 << 64) - 1) == DEFAULT_CODE_A
    print("model: all self-checks passed")


if __name__ == "__main__":
    _self_check()
