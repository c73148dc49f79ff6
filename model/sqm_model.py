#!/usr/bin/env python3
"""Bit-exact reference model of sqm_array, at sample granularity."""

import argparse
import math
import sys
from dataclasses import dataclass, field

import numpy as np

M32 = 0xFFFFFFFF
SEGMENT = 64
CLOCKS_PER_SAMPLE = 5
SHORTEST_EPOCH = 16
LONGEST_EPOCH = 512
EPOCH_UNIT_SEGMENTS = 14

# G2 phase-select taps of IS-GPS-200, by PRN
G2_TAPS = {
    1: (2, 6), 2: (3, 7), 3: (4, 8), 4: (5, 9), 5: (1, 9), 6: (2, 10), 7: (1, 8), 8: (2, 9),
    9: (3, 10), 10: (2, 3), 11: (3, 4), 12: (5, 6), 13: (6, 7), 14: (7, 8), 15: (8, 9),
    16: (9, 10), 17: (1, 4), 18: (2, 5), 19: (3, 6), 20: (4, 7), 21: (5, 8), 22: (6, 9),
    23: (1, 3), 24: (4, 6), 25: (5, 7), 26: (6, 8), 27: (7, 9), 28: (8, 10), 29: (1, 6),
    30: (2, 7), 31: (3, 8), 32: (4, 9),
}


def round_half_up(value):
    return math.floor(value + 0.5)


COS_TABLE = np.array([round_half_up(7 * math.cos(2 * math.pi * n / 64)) for n in range(64)], dtype=np.int64)
SIN_TABLE = np.array([round_half_up(7 * math.sin(2 * math.pi * n / 64)) for n in range(64)], dtype=np.int64)

# register addresses
REG_ID = 0x000
REG_SLOT_ENABLE = 0x001
REG_STATUS = 0x002
REG_IRQ_ENABLE = 0x003
REG_RESULTS_STATUS = 0x004
REG_EPOCH_STATUS = 0x005
REG_STROBE_COUNTS = 0x006
REG_LAG_SELECT = 0x007
REG_DUMP_WAIT = 0x008
STATE_BASE = 0x100
RESULTS_BASE = 0x200
LAG_BASE = 0x300
UNUSED_BASE = 0x380

STATUS_RESULTS_READY = 0
STATUS_STROBE_OVERRUN = 1
STATUS_STROBE_TIMEOUT = 2
STATUS_WRITE_REFUSED = 3
STATUS_SAMPLE_OVERRUN = 4

# script operations
OP_WAIT = 0x01
OP_WRITE = 0x02
OP_READ = 0x03
OP_READ_ANY = 0x04
OP_CORE_RESET = 0x05
OP_REG_RESET = 0x06
OP_END = 0xFF

# host timing, in samples
OP_MARGIN = 24
OP_FIRST_LATENCY = 16
OP_NEXT_LATENCY = 8
BENCH_TRANSFER = 10

# Bank arbitration: fixed priority in the base revision, round-robin in the eco revision
ARBITRATIONS = ("fixed", "round_robin")
ENTRIES_PER_BANK = SEGMENT // 4

# Window clocks from a pass's start (its prefetch) to the end of its write-back and drain, with
# room for the lane pipeline
PASS_SPAN_CLOCKS = 208


def lag_read_latency(num_lanes):
    """Samples that a lag read may take: a transfer, plus the longest run of grants on its bank."""
    busy = 256 if num_lanes == 4 else 16 * num_lanes
    return OP_NEXT_LATENCY + math.ceil((busy + 8) / CLOCKS_PER_SAMPLE)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return -quotient if (numerator < 0) != (denominator < 0) else quotient


def saturate32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


# Gold code generators

def g1_step(state):
    feedback = ((state >> 2) ^ (state >> 9)) & 1
    return ((state << 1) & 0x3FF) | feedback


def g2_step(state):
    feedback = ((state >> 1) ^ (state >> 2) ^ (state >> 5) ^ (state >> 7) ^ (state >> 8) ^ (state >> 9)) & 1
    return ((state << 1) & 0x3FF) | feedback


def code_chip(g1, g2, prn):
    chip = (g1 >> 9) & 1
    taps = G2_TAPS.get(prn)
    if taps is not None:
        chip ^= ((g2 >> (taps[0] - 1)) ^ (g2 >> (taps[1] - 1))) & 1
    return chip


def chip_count_step(count):
    return 0 if count == 1022 else (count + 1) & 0x3FF


def gold_code(prn, length=1023):
    g1 = g2 = 0x3FF
    chips = np.zeros(length, dtype=np.int64)
    for index in range(length):
        chips[index] = code_chip(g1, g2, prn)
        g1 = g1_step(g1)
        g2 = g2_step(g2)
    return chips


def generator_word(chip_count):
    """Chip count, G1 and G2 as word 3 holds them, stepped from all ones at chip 0."""
    g1 = g2 = 0x3FF
    for _ in range(chip_count):
        g1 = g1_step(g1)
        g2 = g2_step(g2)
    return (chip_count << 20) | (g1 << 10) | g2


def split_samples(samples):
    samples = np.asarray(samples, dtype=np.int64)
    i_part = (samples >> 4) & 0xF
    q_part = samples & 0xF
    return np.where(i_part > 7, i_part - 16, i_part), np.where(q_part > 7, q_part - 16, q_part)


# correlator pass

@dataclass
class LaneContext:
    carrier_phase: int
    code_phase: int
    chip_count: int
    g1: int
    g2: int
    history: int

    @classmethod
    def from_words(cls, words):
        generators = words[2]
        return cls(words[0], words[1], (generators >> 20) & 0x3FF, (generators >> 10) & 0x3FF,
                   generators & 0x3FF, words[3] | (words[4] << 32))

    def words(self):
        return [self.carrier_phase, self.code_phase,
                (self.chip_count << 20) | (self.g1 << 10) | self.g2,
                self.history & M32, self.history >> 32]


def history_bits(history):
    """Old history, oldest chip first (bit 63 down to bit 0)."""
    return np.unpackbits(np.frombuffer(history.to_bytes(8, "big"), dtype=np.uint8)).astype(np.int64)


def sign_rows(extended, count):
    # row u holds history bit j of processed sample u, which is extended[64 + u - j]
    windows = np.lib.stride_tricks.sliding_window_view(extended, SEGMENT)
    return windows[1:count + 1, ::-1]


def run_pass(context, i_samples, q_samples, skip, carrier_rate, code_rate, prn):
    """One pass over a segment from sample skip on; returns the new context and the 64 I and Q sums."""
    count = SEGMENT - skip
    i_part = i_samples[skip:]
    q_part = q_samples[skip:]
    index = np.arange(count, dtype=np.int64)

    phase = (context.carrier_phase + index * carrier_rate) & M32
    table_index = phase >> 26
    cosine = COS_TABLE[table_index]
    sine = SIN_TABLE[table_index]
    wiped_i = i_part * cosine + q_part * sine
    wiped_q = q_part * cosine - i_part * sine

    code_sum = context.code_phase + index * code_rate
    steps_before = code_sum >> 32
    total_steps = (context.code_phase + count * code_rate) >> 32
    g1, g2, chip_count = context.g1, context.g2, context.chip_count
    chips = []
    for _ in range(total_steps):
        chips.append(code_chip(g1, g2, prn))
        g1, g2, chip_count = g1_step(g1), g2_step(g2), chip_count_step(chip_count)
    chips.append(code_chip(g1, g2, prn))
    replica = np.array(chips, dtype=np.int64)[steps_before]

    extended = np.concatenate([history_bits(context.history), replica])
    signs = 1 - 2 * sign_rows(extended, count)
    sum_i = wiped_i @ signs
    sum_q = wiped_q @ signs

    oldest_first = extended[count:count + SEGMENT].astype(np.uint8)
    history = int.from_bytes(np.packbits(oldest_first).tobytes(), "big")
    new_context = LaneContext((context.carrier_phase + count * carrier_rate) & M32,
                              (context.code_phase + count * code_rate) & M32,
                              chip_count, g1, g2, history)
    return new_context, sum_i, sum_q


def reference_pass(context, i_samples, q_samples, skip, carrier_rate, code_rate, prn):
    """The same pass, one sample at a time, in the order of the specification's steps."""
    carrier_phase, code_phase = context.carrier_phase, context.code_phase
    chip_count, g1, g2, history = context.chip_count, context.g1, context.g2, context.history
    sum_i = [0] * SEGMENT
    sum_q = [0] * SEGMENT
    for sample in range(skip, SEGMENT):
        i_value, q_value = int(i_samples[sample]), int(q_samples[sample])
        n = carrier_phase >> 26
        cosine, sine = int(COS_TABLE[n]), int(SIN_TABLE[n])
        wiped_i = i_value * cosine + q_value * sine
        wiped_q = q_value * cosine - i_value * sine
        chip = code_chip(g1, g2, prn)
        history = ((history << 1) | chip) & ((1 << 64) - 1)
        for lag in range(SEGMENT):
            if (history >> lag) & 1:
                sum_i[lag] -= wiped_i
                sum_q[lag] -= wiped_q
            else:
                sum_i[lag] += wiped_i
                sum_q[lag] += wiped_q
        carrier_phase = (carrier_phase + carrier_rate) & M32
        code_phase += code_rate
        if code_phase >> 32:
            code_phase &= M32
            g1, g2, chip_count = g1_step(g1), g2_step(g2), chip_count_step(chip_count)
    return LaneContext(carrier_phase, code_phase, chip_count, g1, g2, history), sum_i, sum_q


def round_robin_grant(waiting, pointer, num_lanes):
    """The lowest-numbered waiting lane at or after the pointer, and the pointer after its grant."""
    granted = next((lane for lane in waiting if lane >= pointer), waiting[0])
    return granted, (granted + 1) % num_lanes


def pass_code_rate(loop_rate, carrier_rate):
    return (loop_rate + ((signed(carrier_rate, 32) * 681) >> 20)) & M32


# epoch unit arithmetic

def discriminator(early, late):
    if early + late == 0:
        return 0
    return min(trunc_div((early - late) << 15, early + late), 32767)


def edge_fit(powers):
    slope = trunc_div(sum((2 * k - 7) * powers[k] for k in range(8)), 84)
    return slope, sum(powers) >> 3


def slot_results(sums_i, sums_q, start_rate, filter_state):
    """Power, discriminator, fits and loop update of one slot from its lags 24 to 40."""
    scaled = {lag: (sums_i[lag] ** 2 + sums_q[lag] ** 2) >> 16 for lag in range(24, 41)}
    d_value = discriminator(scaled[24], scaled[40])
    rising = edge_fit([scaled[lag] for lag in range(24, 32)])
    falling = edge_fit([scaled[lag] for lag in range(33, 41)])
    new_filter = saturate32(filter_state + d_value)
    new_rate = (start_rate + (d_value >> 5) + (new_filter >> 12)) & M32
    words = [scaled[32], d_value & M32, new_rate, rising[0] & M32, rising[1], falling[0] & M32, falling[1]]
    return words, new_filter, new_rate


@dataclass
class Record:
    epoch: int
    slot: int
    words: list
    time: float


@dataclass
class EpochJob:
    epoch: int
    half: int
    records: list
    start: float
    earliest: float
    latest: float
    bench_done: float
    events: list = field(default_factory=list)
    reader_end: float = 0.0
    cut: float = math.inf


@dataclass
class Hazard:
    op_index: int
    text: str


@dataclass
class RunResult:
    records: list = field(default_factory=list)
    reads: dict = field(default_factory=dict)
    state_memory: list = field(default_factory=list)
    hazards: list = field(default_factory=list)
    epochs: list = field(default_factory=list)
    samples: int = 0
    clocks: int = 0


class ModelError(Exception):
    pass


class SqmArray:
    """The block: feed it the sample file and strobes, then advance time and apply host operations.

    Times are in samples of the file (sample t is presented at time t). Window m of a core
    starts 0.4 samples after its segment's last sample, and its window clock c lies at
    window start + c / 5.
    """

    def __init__(self, num_lanes=3, arbitration="fixed"):
        if num_lanes not in (2, 3, 4):
            raise ValueError("NUM_LANES is 2, 3 or 4")
        if arbitration not in ARBITRATIONS:
            raise ValueError(f"arbitration is one of {', '.join(ARBITRATIONS)}")
        self.num_lanes = num_lanes
        self.arbitration = arbitration
        self.num_slots = 4 * num_lanes
        self.state = [None] * 256
        self.bank_i = np.zeros((4, 512), dtype=np.int64)
        self.bank_q = np.zeros((4, 512), dtype=np.int64)
        self.bank_defined = np.zeros((4, 512), dtype=bool)
        self.results = [None] * 256
        self.records = []
        self.events = []
        self.epoch_log = []
        self.i_samples = np.zeros(0, dtype=np.int64)
        self.q_samples = np.zeros(0, dtype=np.int64)
        self.strobes = np.zeros(0, dtype=np.int64)
        self.now = -1.0
        self.base = 0
        self.reset_core(0.0, first=True)

    def load(self, samples, strobes):
        self.i_samples, self.q_samples = split_samples(samples)
        self.strobes = np.array(sorted(strobes), dtype=np.int64)

    # core reset

    def reset_core(self, time, first=False):
        if first:
            self.all_jobs = []
            self.dumps = []
        else:
            for job in self.all_jobs:
                job.cut = min(job.cut, time)
            for job in self.jobs:
                job.bench_done = min(job.bench_done, time)
                for event in job.events:
                    event[3] = min(event[3], time)
            for slot in range(16):
                for word in range(8, 16):
                    self.state[16 * slot + word] = None
            # The banks keep their words, except those that a drain may have been writing
            for parity, slot, start, end in self.dumps:
                if start < time + OP_MARGIN and end > time - OP_MARGIN:
                    self.bank_defined[:, (parity << 8) | (slot << 4) | np.arange(16)] = False
            self.dumps = []
            self.base = int(math.floor(time)) + 1
        self.enable = 0
        self.restart_flags = 0
        self.active = 0
        self.restart = 0
        self.active_prev = 0
        self.restart_prev = 0
        self.status = 0
        self.irq_enable = 0
        self.lag_select = 0
        self.overruns = 0
        self.timeouts = 0
        self.wait_log = [[] for _ in range(4)]
        self.wait_cleared = [-math.inf] * 4
        self.grant_pointer = [0] * 4
        self.half_valid = [False, False]
        self.half_epoch = [0, 0]
        self.epoch_number = 0
        self.segment_count = 0
        self.start_index = 0
        self.first_segment = True
        self.next_segment = 0
        self.passes = []
        self.jobs = []

    # time

    def window_time(self, segment):
        return self.base + SEGMENT * segment + SEGMENT - 1 + 0.4

    def advance(self, time):
        while True:
            last_sample = self.base + SEGMENT * self.next_segment + SEGMENT - 1
            window = self.window_time(self.next_segment) if last_sample < len(self.i_samples) else math.inf
            job = self.jobs[0].latest if self.jobs else math.inf
            pending = self.passes[0][0] if self.passes else math.inf
            upcoming = min(window, job, pending)
            if upcoming > time or upcoming == math.inf:
                break
            if window == upcoming:
                self.start_window(self.next_segment, window)
                self.next_segment += 1
            elif pending == upcoming:
                self.run_passes(*self.passes.pop(0))
            else:
                self.finish_job(self.jobs.pop(0))
        self.now = time

    def flush(self):
        self.advance(math.inf)

    # sample buffer and epochs

    def start_window(self, segment, time):
        first_sample = self.base + SEGMENT * segment
        low, high = np.searchsorted(self.strobes, [first_sample, first_sample + SEGMENT])
        strobes = [int(value) - first_sample for value in self.strobes[low:high]]
        for extra in strobes[1:]:
            self.count_overrun()
            self.events.append(["strobe_status", STATUS_STROBE_OVERRUN, first_sample + extra, time])

        change = False
        timeout = False
        start_index = 0
        if strobes:
            if self.segment_count < SHORTEST_EPOCH:
                self.count_overrun()
                self.events.append(["strobe_status", STATUS_STROBE_OVERRUN, time, time])
            else:
                change = True
                start_index = strobes[0]
        elif self.segment_count >= LONGEST_EPOCH:
            change = True
            timeout = True
            self.status |= 1 << STATUS_STROBE_TIMEOUT
            self.timeouts = min(self.timeouts + 1, 0xFFFF)
            self.events.append(["strobe_status", STATUS_STROBE_TIMEOUT, time, time])

        self.events.append(["window", None, time, time])
        if change:
            self.change_epoch(start_index, timeout, time)
        else:
            self.segment_count += 1
            self.first_segment = False

        context = (segment, self.epoch_number & 1, self.first_segment, self.start_index, self.active, self.restart)
        for pass_index in range(4):
            self.passes.append((time + pass_index * 64 / CLOCKS_PER_SAMPLE, pass_index, context))
        self.passes.sort(key=lambda entry: entry[0])

    def count_overrun(self):
        self.status |= 1 << STATUS_STROBE_OVERRUN
        self.overruns = min(self.overruns + 1, 0xFFFF)

    def change_epoch(self, start_index, timeout, time):
        closed = self.epoch_number
        closed_segments = self.segment_count
        self.epoch_number = (closed + 1) & 0x3FFF
        self.segment_count = 1
        self.start_index = start_index
        self.first_segment = True
        self.active_prev, self.restart_prev = self.active, self.restart
        self.active = self.enable
        self.restart = self.enable & self.restart_flags
        self.restart_flags = 0
        self.events.append(["epoch_change", None, time, time])

        # The new epoch's first dumps overwrite the bank buffer of its parity, so that results
        # half is cleared at the change
        self.half_valid[self.epoch_number & 1] = False
        self.events.append(["half_clear", self.epoch_number & 1, time, time])
        self.epoch_log.append((closed, closed_segments, timeout, start_index, time))
        self.epoch_unit(closed, closed_segments, timeout, time)

    # correlator lanes

    def read_state(self, address):
        value = self.state[address]
        if value is None:
            raise ModelError(f"state word 0x{address:02x} is read before it is written")
        return value

    def run_passes(self, time, pass_index, context):
        segment, parity, first_segment, start_index, active, restart = context
        drains = []
        for lane in range(self.num_lanes):
            slot = 4 * lane + pass_index
            if not (active >> slot) & 1:
                continue
            drains.append(lane)
            self.run_slot_pass(slot, segment, parity, first_segment, start_index, (restart >> slot) & 1)
            end = time + PASS_SPAN_CLOCKS / CLOCKS_PER_SAMPLE
            self.events.append(["prefetch", slot, time, time + 63 / CLOCKS_PER_SAMPLE])
            self.events.append(["context", slot, time, end])
            self.events.append(["bank", (parity, slot), time, end])
            self.dumps.append((parity, slot, time, end))
        drain_time = time + 128 / CLOCKS_PER_SAMPLE
        for lane, amount in self.drain_waits(drains).items():
            if amount:
                self.wait_log[lane].append((drain_time, amount))

    def drain_waits(self, lanes):
        """Clocks in which each lane's queues offer an entry that is not granted, over all four banks.

        Every dumping lane offers 16 entries to each bank from the same clock, and each bank
        grants one a clock. Fixed priority drains the lanes in order, so the lane of rank r
        waits 16 r clocks at each bank. Round-robin is followed clock by clock, since its
        pointer carries over from one pass to the next.
        """
        if self.arbitration == "fixed":
            return {lane: 4 * ENTRIES_PER_BANK * rank for rank, lane in enumerate(lanes)}
        waits = dict.fromkeys(lanes, 0)
        for bank in range(4):
            left = dict.fromkeys(lanes, ENTRIES_PER_BANK)
            while left:
                waiting = sorted(left)
                granted, self.grant_pointer[bank] = round_robin_grant(waiting, self.grant_pointer[bank], self.num_lanes)
                for lane in waiting:
                    waits[lane] += lane != granted
                left[granted] -= 1
                if not left[granted]:
                    del left[granted]
        return waits

    def run_slot_pass(self, slot, segment, parity, first_segment, start_index, restarting):
        words = 16 * slot
        prn = self.read_state(words) & 0x3F
        carrier_rate = self.read_state(words + 1)
        if restarting and first_segment:
            start = self.read_state(words + 3)
            context = LaneContext(0, self.read_state(words + 2), (start >> 20) & 0x3FF,
                                  (start >> 10) & 0x3FF, start & 0x3FF, 0)
            skip = start_index
        else:
            context = LaneContext.from_words([self.read_state(words + w) for w in range(8, 13)])
            skip = 0
        loop_rate = self.read_state(words + 4) if restarting else self.read_state(words + 13 + 2 * parity)
        code_rate = pass_code_rate(loop_rate, carrier_rate)

        first_sample = self.base + SEGMENT * segment
        i_samples = self.i_samples[first_sample:first_sample + SEGMENT]
        q_samples = self.q_samples[first_sample:first_sample + SEGMENT]
        context, sum_i, sum_q = run_pass(context, i_samples, q_samples, skip, carrier_rate, code_rate, prn)
        if np.abs(sum_i).max() > 7168 or np.abs(sum_q).max() > 7168:
            raise ModelError("a lag sum exceeds 14 bits")
        for word, value in enumerate(context.words()):
            self.state[words + 8 + word] = value

        for bank in range(4):
            address = (parity << 8) | ((slot << 4) + np.arange(16))
            lags = slice(bank, SEGMENT, 4)
            if first_segment:
                self.bank_i[bank, address] = sum_i[lags]
                self.bank_q[bank, address] = sum_q[lags]
                self.bank_defined[bank, address] = True
            else:
                if not self.bank_defined[bank, address].all():
                    raise ModelError("a bank word is added to before its first dump")
                self.bank_i[bank, address] = wrap32(self.bank_i[bank, address] + sum_i[lags])
                self.bank_q[bank, address] = wrap32(self.bank_q[bank, address] + sum_q[lags])

    # epoch unit

    def epoch_unit(self, closed, closed_segments, timeout, time):
        # Rebuild restarting slots into the loop word of the closed epoch's parity: the slot runs
        # on its start rate in the restart epoch, and the epoch after it reads this word.
        latest = time + EPOCH_UNIT_SEGMENTS * SEGMENT
        for slot in range(self.num_slots):
            if (self.restart >> slot) & 1:
                self.state[16 * slot + 13 + 2 * (closed & 1)] = self.read_state(16 * slot + 4)
                self.state[16 * slot + 14] = 0
                self.events.append(["loop", slot, time, latest])
        if not self.active_prev:
            return

        half = closed & 1
        records = []
        for slot in range(self.num_slots):
            if not (self.active_prev >> slot) & 1:
                continue
            words = 16 * slot
            sums_i = {}
            sums_q = {}
            for lag in range(24, 41):
                address = (half << 8) | (slot << 4) | (lag >> 2)
                if not self.bank_defined[lag & 3, address]:
                    raise ModelError("the epoch unit reads a bank word that was never dumped")
                sums_i[lag] = int(self.bank_i[lag & 3, address])
                sums_q[lag] = int(self.bank_q[lag & 3, address])
            start_rate = self.read_state(words + 4)
            filter_state = signed(self.read_state(words + 14), 32)
            values, new_filter, new_rate = slot_results(sums_i, sums_q, start_rate, filter_state)
            if (self.active >> slot) & 1 and not (self.restart >> slot) & 1:
                self.state[words + 14] = new_filter & M32
                self.state[words + 13 + 2 * half] = new_rate
                self.events.append(["loop", slot, time, latest])
            header = ((closed << 18) | (int(timeout) << 17) | (((self.restart_prev >> slot) & 1) << 16)
                      | ((self.read_state(words) & 0x3F) << 10) | (closed_segments & 0x3FF))
            records.append(Record(closed, slot, [header] + values, 0.0))

        start = time + 128 / CLOCKS_PER_SAMPLE
        earliest = self.earliest_finish(time, len(records))
        bench_done = latest + (8 * len(records) + 3) * BENCH_TRANSFER
        job = EpochJob(closed, half, records, start, earliest, latest, bench_done,
                       [["results", half, start, latest], ["strobe_status", STATUS_RESULTS_READY, start, bench_done],
                        ["epoch_unit", half, time, latest]], bench_done)
        self.jobs.append(job)
        self.all_jobs.append(job)
        self.events.extend(job.events)

    def earliest_finish(self, time, slots):
        """A lower bound on the epoch unit's finish.

        Bank 0 holds five of a slot's lags and serves the epoch unit only in clocks without a grant.
        The drains follow the passes of the new epoch; we allow eight clocks for the lane pipeline.
        """
        dumping = [sum((self.active >> (4 * lane + p)) & 1 for lane in range(self.num_lanes)) for p in range(4)]
        drains = dumping + [0]
        needed = max(1, 5 * slots - 8)
        clock = 128
        free = 0
        block = 0
        while True:
            busy = 16 * drains[block % 5]
            if free + 64 - busy >= needed:
                return time + (clock + busy + needed - free) / CLOCKS_PER_SAMPLE
            free += 64 - busy
            clock += 64
            block += 1

    def finish_job(self, job):
        for record in job.records:
            base = 128 * job.half + 8 * record.slot
            self.results[base:base + 8] = record.words
            record.time = job.latest
            self.records.append(record)
        self.half_valid[job.half] = True
        self.half_epoch[job.half] = job.epoch

    # register port

    def slot_idle(self, slot):
        mask = 1 << slot
        return not (self.enable & mask or self.active & mask or self.active_prev & mask)

    def refuse(self):
        self.status |= 1 << STATUS_WRITE_REFUSED

    def write(self, address, data):
        address &= 0x3FF
        data &= M32
        if address == REG_SLOT_ENABLE:
            enable = data & ((1 << self.num_slots) - 1)
            self.restart_flags |= enable & ~self.enable
            self.enable = enable
        elif address == REG_STATUS:
            self.status &= ~data & 0x1F
        elif address == REG_IRQ_ENABLE:
            self.irq_enable = data & 0x1F
        elif address == REG_LAG_SELECT:
            self.lag_select = data & 0x1F
        elif address == REG_STROBE_COUNTS:
            self.overruns = 0
            self.timeouts = 0
        elif REG_DUMP_WAIT <= address < REG_DUMP_WAIT + self.num_lanes:
            self.wait_cleared[address - REG_DUMP_WAIT] = self.now
        elif STATE_BASE <= address < RESULTS_BASE:
            slot, word = (address - STATE_BASE) >> 4, address & 0xF
            if word == 1 or (word in (0, 2, 3, 4) and self.slot_idle(slot)):
                self.state[address - STATE_BASE] = data
            else:
                self.refuse()
        else:
            self.refuse()

    def dump_wait(self, lane):
        return sum(amount for time, amount in self.wait_log[lane]
                   if self.wait_cleared[lane] < time <= self.now) & M32

    def read(self, address):
        address &= 0x3FF
        if address == REG_ID:
            return (0x5351 << 16) | (0x01 << 8) | self.num_lanes
        if address == REG_SLOT_ENABLE:
            return self.enable
        if address == REG_STATUS:
            return self.status
        if address == REG_IRQ_ENABLE:
            return self.irq_enable
        if address == REG_RESULTS_STATUS:
            return ((int(self.half_valid[1]) << 31) | (self.half_epoch[1] << 16)
                    | (int(self.half_valid[0]) << 15) | self.half_epoch[0])
        if address == REG_EPOCH_STATUS:
            return (self.start_index << 26) | (self.segment_count << 14) | self.epoch_number
        if address == REG_STROBE_COUNTS:
            return (self.timeouts << 16) | self.overruns
        if address == REG_LAG_SELECT:
            return self.lag_select
        if REG_DUMP_WAIT <= address < REG_DUMP_WAIT + self.num_lanes:
            return self.dump_wait(address - REG_DUMP_WAIT)
        if STATE_BASE <= address < RESULTS_BASE:
            return self.state[address - STATE_BASE]
        if RESULTS_BASE <= address < LAG_BASE:
            return self.results[address - RESULTS_BASE]
        if LAG_BASE <= address < UNUSED_BASE:
            return self.lag_word(address)
        return 0

    def lag_word(self, address):
        """The I or Q bank word of a lag of the slot and buffer that LAG_SELECT names."""
        lag, quadrature = (address - LAG_BASE) >> 1, (address - LAG_BASE) & 1
        bank = lag & 3
        word = ((self.lag_select >> 4) << 8) | ((self.lag_select & 0xF) << 4) | (lag >> 2)
        if not self.bank_defined[bank, word]:
            return None
        sums = self.bank_q if quadrature else self.bank_i
        return int(sums[bank, word]) & M32

    def lag_keys(self):
        return (self.lag_select >> 4) & 1, self.lag_select & 0xF


def wrap32(values):
    return ((values + (1 << 31)) & M32) - (1 << 31)


# script driver

def operation_events(kind, address, data, lag_keys=None, lag_in_processing=False):
    """The events whose time decides the outcome of a register operation, as (kind, keys)."""
    if kind == OP_READ_ANY:
        return []
    if LAG_BASE <= address < UNUSED_BASE and kind == OP_READ:
        events = [("bank", {lag_keys})]
        return events if lag_in_processing else events + [("epoch_unit", {lag_keys[0]})]
    if STATE_BASE <= address < RESULTS_BASE and kind == OP_READ and (address & 0xF) >= 8:
        return [("context" if (address & 0xF) < 13 else "loop", {(address - STATE_BASE) >> 4})]
    if address == REG_SLOT_ENABLE:
        return [("epoch_change", None)] if kind == OP_WRITE else []
    if address == REG_STATUS:
        bits = range(5) if kind == OP_READ else [bit for bit in range(5) if (data >> bit) & 1]
        return [("strobe_status", set(bits))]
    if address == REG_STROBE_COUNTS:
        return [("strobe_status", {STATUS_STROBE_OVERRUN, STATUS_STROBE_TIMEOUT})]
    if address == REG_EPOCH_STATUS:
        return [("window", None)]
    if address == REG_RESULTS_STATUS:
        return [("results", None), ("half_clear", None)]
    if RESULTS_BASE <= address < LAG_BASE:
        return [("results", None)]
    if STATE_BASE <= address < RESULTS_BASE and kind == OP_WRITE and (address & 0xF) in (0, 2, 3, 4):
        return [("epoch_change", None)]
    return []


def run(num_lanes, samples, strobes, script, margin=OP_MARGIN, lag_in_processing=False, arbitration="fixed"):
    """Run a case; returns records, the value of every READ and READ_ANY, hazards and the state memory.

    With lag_in_processing, lag reads may meet the epoch unit on the bank's read port; they then
    wait for it, at worst until the epoch unit's deadline. arbitration selects the revision's
    bank arbiters.
    """
    model = SqmArray(num_lanes, arbitration)
    model.load(samples, strobes)
    result = RunResult(samples=len(samples))
    hazards = result.hazards
    landings = []
    port_use = []
    wait_time = -1
    after_wait = 0
    busy_until = -1.0
    life_start = -math.inf
    clocks = CLOCKS_PER_SAMPLE * len(samples)
    lag_latency = lag_read_latency(num_lanes)

    for index, (kind, argument, data) in enumerate(script):
        if kind == OP_END:
            break
        if kind == OP_WAIT:
            if argument < busy_until:
                hazards.append(Hazard(index, f"WAIT {argument} comes before the operations above it can finish ({busy_until:.0f})"))
            if argument <= wait_time:
                hazards.append(Hazard(index, f"WAIT {argument} is not after the previous WAIT"))
            wait_time = argument
            after_wait = 0
            model.advance(argument + 0.5)
            continue

        after_wait += 1
        address = argument & 0x3FF
        low = wait_time
        lag_read = kind in (OP_READ, OP_READ_ANY) and LAG_BASE <= address < UNUSED_BASE
        latency = lag_latency if lag_read else OP_NEXT_LATENCY
        if after_wait == 1:
            high = wait_time + OP_FIRST_LATENCY - OP_NEXT_LATENCY + latency
        else:
            high = busy_until + latency
        if lag_read and lag_in_processing:
            parity = model.lag_keys()[0]
            for job in model.all_jobs:
                if job.half == parity and job.start - margin < high and low < job.latest + margin:
                    high = max(high, job.latest + latency)
        port_use.append((low, high, high - max(busy_until, wait_time)))
        busy_until = high

        if kind == OP_CORE_RESET:
            # The bench must be idle on the port, so the reset falls right after the WAIT's sample.
            if after_wait != 1:
                hazards.append(Hazard(index, "CORE_RESET does not follow its WAIT directly"))
            offset = (wait_time - model.base) % SEGMENT
            if not 8 <= offset <= 56:
                hazards.append(Hazard(index, f"CORE_RESET at sample {offset} of a segment"))
            for job in model.all_jobs:
                delay_reader(job, port_use)
                if job.earliest - margin < wait_time < job.bench_done + margin:
                    hazards.append(Hazard(index, f"CORE_RESET may meet the finish or the read-out of epoch {job.epoch}"))
            clocks += argument + 16
            model.reset_core(wait_time + 0.5)
            life_start = wait_time + 0.5
            busy_until = wait_time + 1
            continue
        if kind == OP_REG_RESET:
            continue

        if REG_DUMP_WAIT <= address < REG_DUMP_WAIT + num_lanes and kind != OP_READ_ANY:
            offset = (wait_time - model.base) % SEGMENT
            if after_wait != 1 or not 13 <= offset <= 16:
                hazards.append(Hazard(index, f"DUMP_WAIT access at sample {offset} of a segment, op {after_wait} after its WAIT"))
        events = operation_events(kind, address, data, model.lag_keys(), lag_in_processing)
        if kind == OP_WRITE and STATE_BASE <= address < RESULTS_BASE and (address & 0xF) == 1:
            if model.state[address - STATE_BASE] != (data & M32):
                events.append(("prefetch", {(address - STATE_BASE) >> 4}))
        for event_kind, keys in events:
            landings.append((index, low, high, event_kind, keys, life_start))

        if kind == OP_WRITE:
            model.write(address, data)
        else:
            value = model.read(address)
            if value is None and kind == OP_READ:
                hazards.append(Hazard(index, f"READ of 0x{address:03x}, which holds no defined value"))
            result.reads[index] = value

    model.flush()
    for job in model.all_jobs:
        delay_reader(job, port_use)

    # an operation after a core reset cannot meet the events that the reset ended
    for index, low, high, event_kind, keys, since in landings:
        for kind, key, start, end in model.events:
            if kind != event_kind or (keys is not None and key not in keys) or end <= since:
                continue
            if start < high + margin - OP_FIRST_LATENCY and end > low - margin:
                hazards.append(Hazard(index, f"lands within {margin} samples of the {kind} event at {start:.1f} to {end:.1f}"))
                break

    result.records = model.records
    result.state_memory = list(model.state)
    result.epochs = model.epoch_log
    result.clocks = clocks
    return result


def delay_reader(job, port_use):
    """The bench reads results only while the script leaves the port free, so script operations
    during a read-out push its end back by their own time."""
    end = job.reader_end
    for low, high, latency in port_use:
        if high > job.start and low < end:
            end += latency
    job.bench_done = min(end, job.cut)
    for event in job.events:
        if event[0] == "strobe_status":
            event[3] = job.bench_done


# self-checks

IS_GPS_200_FIRST_CHIPS = {
    1: 0o1440, 2: 0o1620, 3: 0o1710, 4: 0o1744, 5: 0o1133, 6: 0o1455, 7: 0o1131, 8: 0o1454,
    9: 0o1626, 10: 0o1504, 11: 0o1642, 12: 0o1750, 13: 0o1764, 14: 0o1772, 15: 0o1775, 16: 0o1776,
    17: 0o1156, 18: 0o1467, 19: 0o1633, 20: 0o1715, 21: 0o1746, 22: 0o1763, 23: 0o1063, 24: 0o1706,
    25: 0o1743, 26: 0o1761, 27: 0o1770, 28: 0o1774, 29: 0o1127, 30: 0o1453, 31: 0o1625, 32: 0o1712,
}

COSINE_QUARTER = [7, 7, 7, 7, 6, 6, 6, 5, 5, 4, 4, 3, 3, 2, 1, 1]


def check_gold_codes():
    failures = []
    for prn, octal in IS_GPS_200_FIRST_CHIPS.items():
        chips = gold_code(prn, 10)
        value = int("".join(str(int(chip)) for chip in chips), 2)
        if value != octal:
            failures.append(f"PRN {prn}: first chips {value:04o}, IS-GPS-200 gives {octal:04o}")
        code = gold_code(prn)
        if not np.array_equal(gold_code(prn, 2046)[1023:], code):
            failures.append(f"PRN {prn}: the code does not repeat after 1023 chips")
    state = 0x3FF
    for step in range(1, 1024):
        state = g1_step(state)
        if state == 0x3FF and step != 1023:
            failures.append(f"G1 repeats after {step} steps")
    return failures


def check_table():
    failures = []
    quarter = [int(value) for value in COS_TABLE[:16]]
    if quarter != COSINE_QUARTER:
        failures.append(f"cosine quarter {quarter}")
    for n in range(64):
        exact_cos = 7 * math.cos(2 * math.pi * n / 64)
        exact_sin = 7 * math.sin(2 * math.pi * n / 64)
        for exact in (exact_cos, exact_sin):
            if abs(abs(exact - math.floor(exact)) - 0.5) < 1e-9:
                failures.append(f"entry {n} lies on a tie")
        if COS_TABLE[n] != COS_TABLE[(64 - n) % 64] or COS_TABLE[(32 - n) % 64] != -COS_TABLE[n]:
            failures.append(f"cosine entry {n} breaks the symmetry")
        if SIN_TABLE[n] != COS_TABLE[(n - 16) % 64]:
            failures.append(f"sine entry {n} is not the shifted cosine")
        if max(abs(int(COS_TABLE[n])), abs(int(SIN_TABLE[n]))) > 7:
            failures.append(f"entry {n} exceeds 7")
    return failures


def check_accumulation(trials=40, seed=1):
    failures = []
    generator = np.random.default_rng(seed)
    for trial in range(trials):
        samples = generator.integers(0, 256, SEGMENT)
        i_samples, q_samples = split_samples(samples)
        if trial == 0:
            i_samples[:] = -8
            q_samples[:] = -8
        context = LaneContext(int(generator.integers(0, 1 << 32)), int(generator.integers(0, 1 << 32)),
                              int(generator.integers(0, 1023)), int(generator.integers(1, 1024)),
                              int(generator.integers(1, 1024)), int.from_bytes(generator.bytes(8), "little"))
        skip = int(generator.choice([0, 0, 1, 17, 40, 63]))
        carrier_rate = int(generator.integers(0, 1 << 32))
        code_rate = int(generator.choice([1 << 28, (1 << 28) + 12345, int(generator.integers(0, 1 << 32))]))
        prn = int(generator.choice([1, 5, 17, 32, 0, 40]))
        fast = run_pass(context, i_samples, q_samples, skip, carrier_rate, code_rate, prn)
        slow = reference_pass(context, i_samples, q_samples, skip, carrier_rate, code_rate, prn)
        if fast[0] != slow[0]:
            failures.append(f"pass {trial}: context {fast[0]} against {slow[0]}")
        if list(fast[1]) != slow[1] or list(fast[2]) != slow[2]:
            failures.append(f"pass {trial}: lag sums differ from the per-sample loop")
        if trial == 0 and max(abs(int(value)) for value in fast[1]) != 7168 and skip == 0:
            failures.append("the largest wiped sample does not reach 64 x 112")
    return failures


def check_epoch_arithmetic():
    failures = []
    expected = [
        (discriminator(0, 0), 0),
        (discriminator(5, 0), 32767),
        (discriminator(0, 5), -32768),
        (discriminator(1, 2), -10922),
        (discriminator(2, 1), 10922),
        (edge_fit([0, 0, 0, 0, 0, 0, 0, 100]), (8, 12)),
        (edge_fit([100, 0, 0, 0, 0, 0, 0, 0]), (-8, 12)),
        (edge_fit(list(range(0, 80, 10))), (10, 35)),
        (saturate32((1 << 31) - 1 + 5), (1 << 31) - 1),
        (pass_code_rate(1 << 28, (-1) & M32), (1 << 28) - 1),
        (pass_code_rate(1 << 28, 1 << 20), (1 << 28) + 681),
    ]
    for index, (value, wanted) in enumerate(expected):
        if value != wanted:
            failures.append(f"arithmetic case {index}: {value} instead of {wanted}")
    words, new_filter, new_rate = slot_results({lag: 0 for lag in range(24, 41)}, {lag: 0 for lag in range(24, 41)}, 1 << 28, -100)
    if new_filter != -100 or new_rate != (1 << 28) - 1:
        failures.append(f"loop update of a zero epoch: F {new_filter}, R {new_rate:#x}")
    return failures


def check_epoch_sums():
    """A whole epoch through the model against one long per-sample run from the strobe sample."""
    failures = []
    generator = np.random.default_rng(7)
    segments = SHORTEST_EPOCH + 20
    samples = generator.integers(0, 256, SEGMENT * (segments + 1))
    strobe = SEGMENT * 16 + 29
    model = SqmArray(2)
    model.load(samples, [strobe, SEGMENT * segments + 5])
    slot = 6
    words = {0: 13, 1: 0x0123_4567, 2: 0x8000_0000, 3: generator_word(200), 4: (1 << 28) + 999}
    for word, value in words.items():
        model.write(STATE_BASE + 16 * slot + word, value)
    model.write(REG_SLOT_ENABLE, 1 << slot)
    model.flush()
    if len(model.records) != 1:
        return [f"{len(model.records)} records instead of one"]

    start = words[3]
    context = LaneContext(0, words[2], start >> 20, (start >> 10) & 0x3FF, start & 0x3FF, 0)
    i_samples, q_samples = split_samples(samples)
    code_rate = pass_code_rate(words[4], words[1])
    totals_i = np.zeros(SEGMENT, dtype=np.int64)
    totals_q = np.zeros(SEGMENT, dtype=np.int64)
    for segment in range(16, segments):
        first = SEGMENT * segment
        skip = strobe - first if segment == 16 else 0
        context, sum_i, sum_q = reference_pass(context, i_samples[first:first + SEGMENT],
                                               q_samples[first:first + SEGMENT], skip, words[1], code_rate, words[0])
        totals_i += sum_i
        totals_q += sum_q
    parity = 1
    for lag in range(SEGMENT):
        address = (parity << 8) | (slot << 4) | (lag >> 2)
        if model.bank_i[lag & 3, address] != totals_i[lag] or model.bank_q[lag & 3, address] != totals_q[lag]:
            failures.append(f"bank word of lag {lag} differs from the per-sample run")
            break
    model.write(REG_LAG_SELECT, 0xFFFF_FFE0 | (parity << 4) | slot)
    if model.read(REG_LAG_SELECT) != (parity << 4) | slot:
        failures.append(f"LAG_SELECT reads 0x{model.read(REG_LAG_SELECT):x}")
    lag_words = [model.read(address) for address in range(LAG_BASE, UNUSED_BASE)]
    wanted = [int(value) & M32 for pair in zip(totals_i, totals_q) for value in pair]
    if lag_words != wanted:
        failures.append("lag words read through LAG_SELECT differ from the per-sample run")
    model.write(REG_LAG_SELECT, 0x10 | (slot + 1))
    if model.read(LAG_BASE) is not None:
        failures.append("a lag word of a buffer that was never dumped reads as defined")
    header = model.records[0].words[0]
    if header != (1 << 18) | (1 << 16) | (13 << 10) | (segments - 16):
        failures.append(f"record header {header:#010x}")
    expected_words, _, _ = slot_results({lag: int(totals_i[lag]) for lag in range(24, 41)},
                                        {lag: int(totals_q[lag]) for lag in range(24, 41)}, words[4], 0)
    if model.records[0].words[1:] != expected_words:
        failures.append("record words differ from the epoch arithmetic on the per-sample sums")
    return failures


def check_results_halves():
    """Half n mod 2 is valid with epoch n from its results until the change to epoch n + 2."""
    generator = np.random.default_rng(9)
    samples = generator.integers(0, 256, SEGMENT * 100)
    model = SqmArray(2)
    model.load(samples, [SEGMENT * segment + 5 for segment in (20, 40, 60, 80)])
    slot = 2
    for word, value in enumerate([7, 0, 0, generator_word(11), 1 << 28]):
        model.write(STATE_BASE + 16 * slot + word, value)
    model.write(REG_SLOT_ENABLE, 1 << slot)

    # Epoch e starts at segment 20 e. The slot is disabled in epoch 2, so epoch 3 has no active slot.
    model.advance(SEGMENT * 45)
    model.write(REG_SLOT_ENABLE, 0)
    change = model.window_time(60)
    expected = [(SEGMENT * 55, (1 << 31) | (1 << 16)), (change - 10, (1 << 31) | (1 << 16)),
                (change + 10, 1 << 16), (SEGMENT * 75, (1 << 16) | (1 << 15) | 2), (SEGMENT * 95, (1 << 16) | 2)]
    failures = []
    for time, wanted in expected:
        model.advance(time)
        value = model.read(REG_RESULTS_STATUS)
        if value != wanted:
            failures.append(f"RESULTS_STATUS at sample {time:.1f} reads 0x{value:08x}, expected 0x{wanted:08x}")
    found = [(record.epoch, record.slot) for record in model.records]
    if found != [(1, slot), (2, slot)]:
        failures.append(f"records {found}")
    return failures


def check_hazards():
    """Misplaced host operations must be reported, and the same script with safe timing must pass."""
    generator = np.random.default_rng(3)
    samples = generator.integers(0, 256, SEGMENT * 64)
    strobes = [SEGMENT * 20 + 9, SEGMENT * 40 + 9]
    slot = 1
    setup = [(OP_WAIT, 64, 0)] + [(OP_WRITE, STATE_BASE + 16 * slot + word, value)
                                   for word, value in enumerate([3, 1000, 0, generator_word(5), 1 << 28])]

    def script(enable_at, status_at, wait_at, rate_at, keep_running, lag_at, other_buffer, context_at):
        return setup + [
            (OP_WAIT, enable_at, 0), (OP_WRITE, REG_SLOT_ENABLE, 1 << slot),
            (OP_WAIT, status_at, 0), (OP_READ, REG_EPOCH_STATUS, 0),
            (OP_WAIT, wait_at, 0), (OP_READ, REG_DUMP_WAIT + 1, 0),
            (OP_WAIT, rate_at, 0), (OP_WRITE, STATE_BASE + 16 * slot + 1, 2000),
            (OP_WAIT, SEGMENT * 30, 0), (OP_WRITE, REG_SLOT_ENABLE, int(keep_running) << slot),
            (OP_WAIT, lag_at, 0), (OP_WRITE, REG_LAG_SELECT, 0x10 | slot), (OP_READ, LAG_BASE + 0x41, 0),
            (OP_WRITE, REG_LAG_SELECT, (0 if other_buffer else 0x10) | slot), (OP_READ, LAG_BASE + 0x12, 0),
            (OP_WAIT, context_at, 0), (OP_READ, STATE_BASE + 16 * slot + 12, 0),
            (OP_READ, STATE_BASE + 16 * slot + 13, 0),
            (OP_END, 0, 0)]

    # Slot 1 runs pass 1: its prefetch lies 12 to 25 samples into the next segment. Once it is
    # disabled at the second strobe, its state words and epoch 1's buffer stay as they are.
    safe = run(2, samples, strobes, script(SEGMENT * 12, SEGMENT * 24 + 30, SEGMENT * 25 + 14, SEGMENT * 27 + 50,
                                           False, SEGMENT * 56, False, SEGMENT * 58))
    unsafe = run(2, samples, strobes, script(SEGMENT * 21 - 10, SEGMENT * 24 + 5, SEGMENT * 25 + 30, SEGMENT * 27 + 10,
                                             True, SEGMENT * 44, True, SEGMENT * 45 + 10))
    failures = [f"safe script: op {hazard.op_index}: {hazard.text}" for hazard in safe.hazards]
    flagged = {hazard.op_index for hazard in unsafe.hazards}
    for index, what in [(7, "enable at the strobe's segment end"), (9, "EPOCH_STATUS at a window start"),
                        (11, "DUMP_WAIT during a drain"), (13, "carrier rate inside a prefetch"),
                        (18, "lag read while the epoch unit reads the buffer"),
                        (20, "lag read of the buffer being summed"), (22, "lag history read during its write-back"),
                        (23, "loop rate read while the epoch unit may write it")]:
        if index not in flagged:
            failures.append(f"no hazard for {what}")
    if len(safe.records) != 1:
        failures.append(f"safe script gives {len(safe.records)} records")
    if None in (safe.reads[18], safe.reads[20], safe.reads[22], safe.reads[23]):
        failures.append("a safe lag or state read has no defined value")
    return failures


def check_arbitration():
    """Dump waits of both arbiters on hand-worked passes, and through DUMP_WAIT over whole windows."""
    failures = []
    passes = [
        (3, "fixed", 0, [0, 1, 2], {0: 0, 1: 64, 2: 128}, 0),
        (3, "round_robin", 0, [0, 1, 2], {0: 120, 1: 124, 2: 128}, 0),
        (2, "round_robin", 1, [0, 1], {0: 64, 1: 60}, 1),
        (4, "round_robin", 0, [1, 3], {1: 60, 3: 64}, 0),
        (4, "round_robin", 2, [0, 1, 3], {0: 124, 1: 128, 3: 120}, 2),
        (2, "round_robin", 0, [1], {1: 0}, 0),
    ]
    for index, (lanes, arbitration, pointer, dumping, wanted, pointer_after) in enumerate(passes):
        block = SqmArray(lanes, arbitration)
        block.grant_pointer = [pointer] * 4
        waits = block.drain_waits(dumping)
        if waits != wanted:
            failures.append(f"pass {index}: waits {waits} instead of {wanted}")
        if arbitration == "round_robin" and block.grant_pointer != [pointer_after] * 4:
            failures.append(f"pass {index}: pointers {block.grant_pointer} instead of {pointer_after}")

    # Every slot of two lanes from window 16; a read at sample 14 of segment 30 sees windows 16 to 28
    generator = np.random.default_rng(5)
    samples = generator.integers(0, 256, SEGMENT * 32)
    for arbitration, wanted in [("fixed", [0, 256 * 13]), ("round_robin", [240 * 13, 256 * 13])]:
        block = SqmArray(2, arbitration)
        block.load(samples, [SEGMENT * 16 + 3])
        for slot in range(8):
            for word, value in enumerate([slot + 1, 1000 * slot, 0, generator_word(3 * slot), 1 << 28]):
                block.write(STATE_BASE + 16 * slot + word, value)
        block.write(REG_SLOT_ENABLE, 0xFF)
        block.advance(SEGMENT * 30 + 14)
        counts = [block.read(REG_DUMP_WAIT + lane) for lane in range(2)]
        if counts != wanted:
            failures.append(f"{arbitration}: DUMP_WAIT reads {counts} instead of {wanted}")
    return failures


SELF_CHECKS = [
    ("Gold codes against IS-GPS-200", check_gold_codes),
    ("sine and cosine table", check_table),
    ("pass against the per-sample loop", check_accumulation),
    ("epoch unit arithmetic", check_epoch_arithmetic),
    ("epoch sums against a per-sample run", check_epoch_sums),
    ("results halves across epoch changes", check_results_halves),
    ("timing margins of host operations", check_hazards),
    ("dump waits of both arbiters", check_arbitration),
]


def apply_mutation(name):
    if name == "g2-tap":
        G2_TAPS[5] = (1, 8)
    elif name == "cos-table":
        COS_TABLE[4] = 7
    elif name == "history-offset":
        def shifted_rows(extended, count):
            return np.lib.stride_tricks.sliding_window_view(extended, SEGMENT)[:count, ::-1]
        globals()["sign_rows"] = shifted_rows
    elif name == "lag-order":
        original = SqmArray.lag_word
        SqmArray.lag_word = lambda self, address: original(self, address ^ 1)
    elif name == "discriminator-round":
        def floored(early, late):
            if early + late == 0:
                return 0
            return min(((early - late) << 15) // (early + late), 32767)
        globals()["discriminator"] = floored
    elif name == "half-kept":
        original = SqmArray.change_epoch

        def keeping(self, start_index, timeout, time):
            halves = list(self.half_valid)
            original(self, start_index, timeout, time)
            self.half_valid = halves
        SqmArray.change_epoch = keeping
    elif name == "pointer-hold":
        def holding(waiting, pointer, num_lanes):
            granted = next((lane for lane in waiting if lane >= pointer), waiting[0])
            return granted, granted
        globals()["round_robin_grant"] = holding
    else:
        raise ValueError(f"unknown mutation {name}")


MUTATIONS = ["g2-tap", "cos-table", "history-offset", "discriminator-round", "lag-order", "pointer-hold", "half-kept"]


def self_test(verbose=True):
    failed = 0
    for title, check in SELF_CHECKS:
        failures = check()
        if verbose:
            print(f"{'FAIL' if failures else 'ok  '} {title}")
            for failure in failures[:5]:
                print(f"       {failure}")
        failed += bool(failures)
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="run the self-checks")
    parser.add_argument("--mutate", choices=MUTATIONS, help="break the model first; the self-checks must fail")
    parser.add_argument("--mutation-test", action="store_true", help="every mutation must fail a self-check")
    arguments = parser.parse_args()

    if arguments.mutation_test:
        import subprocess
        missed = []
        for name in MUTATIONS:
            outcome = subprocess.run([sys.executable, __file__, "--self-test", "--mutate", name],
                                     capture_output=True, text=True)
            caught = outcome.returncode != 0
            print(f"{'caught' if caught else 'MISSED'} mutation {name}")
            if not caught:
                missed.append(name)
        return 1 if missed else 0
    if arguments.mutate:
        apply_mutation(arguments.mutate)
        print(f"mutation {arguments.mutate} applied")
    if arguments.self_test:
        return 1 if self_test() else 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
