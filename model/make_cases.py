#!/usr/bin/env python3
"""Generate the testbench cases of sqm_array from the reference model."""

import argparse
import math
import os
import sys
from dataclasses import dataclass

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sqm_model as model  # noqa: E402
from sqm_model import (  # noqa: E402
    LAG_BASE, M32, OP_CORE_RESET, OP_END, OP_READ, OP_READ_ANY, OP_WAIT, OP_WRITE, REG_DUMP_WAIT,
    REG_EPOCH_STATUS, REG_IRQ_ENABLE, REG_LAG_SELECT, REG_RESULTS_STATUS, REG_SLOT_ENABLE, REG_STATUS,
    REG_STROBE_COUNTS, SEGMENT, STATE_BASE, STATUS_STROBE_OVERRUN, STATUS_STROBE_TIMEOUT,
    STATUS_WRITE_REFUSED, UNUSED_BASE,
)

SAMPLE_RATE = 16.368e6
CHIP_RATE = 1.023e6
CARRIER_PER_CHIP = 1540.0
NOISE_SCALE = 2.0
START_CODE_RATE = 1 << 28
PROMPT_OFFSET = 2.0
DISTORTION = 0.8
CORE_RESET_CYCLES = 32

GOLD = {prn: model.gold_code(prn) for prn in range(1, 33)}


@dataclass
class Satellite:
    prn: int
    delay: float
    doppler: float
    doppler_rate: float = 0.0
    carrier_phase: float = 0.0
    cn0: float = 48.0
    falling_delay: float = 0.0

    def code_phase(self, sample):
        seconds = np.asarray(sample, dtype=np.float64) / SAMPLE_RATE
        offset = self.doppler * seconds + 0.5 * self.doppler_rate * seconds ** 2
        return self.delay + CHIP_RATE * seconds + offset / CARRIER_PER_CHIP

    def carrier_cycles(self, sample):
        seconds = np.asarray(sample, dtype=np.float64) / SAMPLE_RATE
        return self.carrier_phase + self.doppler * seconds + 0.5 * self.doppler_rate * seconds ** 2

    def doppler_at(self, sample):
        return self.doppler + self.doppler_rate * sample / SAMPLE_RATE

    def carrier_rate(self, sample):
        return round(self.doppler_at(sample) / SAMPLE_RATE * 2 ** 32) & M32

    def start_words(self, strobe_sample, error=0.0):
        """Host words 0 to 4 that hold at the strobe sample, with the prompt lag on the code."""
        phase = float(self.code_phase(strobe_sample)) + PROMPT_OFFSET + error
        phase %= 1023.0
        chip = int(math.floor(phase))
        fraction = min(int(math.floor((phase - chip) * 2 ** 32)), M32)
        return [self.prn, self.carrier_rate(strobe_sample), fraction, model.generator_word(chip), START_CODE_RATE]


def synthesize(satellites, first, count, seed):
    """Satellites plus unit Gaussian noise, quantized to 4-bit I and Q."""
    generator = np.random.default_rng(seed)
    sample = np.arange(first, first + count, dtype=np.float64)
    total = generator.normal(size=count) + 1j * generator.normal(size=count)
    for satellite in satellites:
        amplitude = math.sqrt(10 ** (satellite.cn0 / 10) * 2 / SAMPLE_RATE)
        phase = satellite.code_phase(sample)
        whole = np.floor(phase)
        index = whole.astype(np.int64) % 1023
        code = 1 - 2 * GOLD[satellite.prn][index]
        if satellite.falling_delay:
            previous = 1 - 2 * GOLD[satellite.prn][(index - 1) % 1023]
            late = (phase - whole) * (SAMPLE_RATE / CHIP_RATE) < satellite.falling_delay
            code = np.where((code < 0) & (previous > 0) & late, 1, code)
        total += amplitude * code * np.exp(2j * np.pi * satellite.carrier_cycles(sample))
    i_part = np.clip(np.floor(NOISE_SCALE * total.real + 0.5), -8, 7).astype(np.int64)
    q_part = np.clip(np.floor(NOISE_SCALE * total.imag + 0.5), -8, 7).astype(np.int64)
    return (((i_part & 0xF) << 4) | (q_part & 0xF)).astype(np.uint8)


class Case:
    def __init__(self, name, lanes, seed, arbitration="fixed"):
        self.name = name
        self.lanes = lanes
        self.arbitration = arbitration
        self.slots = 4 * lanes
        self.seed = seed
        self.random = np.random.default_rng(seed)
        self.satellites = []
        self.strobes = []
        self.script = []
        self.expectations = []
        self.checks = []
        self.base = 0
        self.length = 0
        self.last_wait = -1
        self.pending = []
        self.lag_in_processing = False
        self.lag_latency = model.lag_read_latency(lanes)
        self.lag_probes = []

    # satellites

    def satellite(self, prn, **settings):
        values = dict(delay=float(self.random.uniform(0, 1023)), doppler=float(self.random.uniform(-4000, 4000)),
                      carrier_phase=float(self.random.uniform(0, 1)), cn0=float(self.random.uniform(46, 52)))
        values.update(settings)
        satellite = Satellite(prn, **values)
        self.satellites.append(satellite)
        return satellite

    def pick_prns(self, count):
        return [int(prn) for prn in self.random.permutation(np.arange(1, 33))[:count]]

    # timing

    def sample(self, segment, offset=0):
        return self.base + SEGMENT * segment + offset

    def strobe(self, segment, index):
        sample = self.sample(segment, index)
        self.strobes.append(sample)
        return sample

    def finish(self, segments):
        self.length = self.sample(segments)

    # script

    @property
    def busy(self):
        """The last sample at which the operations since the last WAIT may still land."""
        if not self.pending:
            return self.last_wait + 1
        return self.last_wait + model.OP_FIRST_LATENCY - model.OP_NEXT_LATENCY + sum(self.pending)

    def wait(self, sample, at_least=False):
        if at_least:
            sample = max(sample, int(math.ceil(self.busy)))
        self.script.append((OP_WAIT, sample, 0))
        self.last_wait = sample
        self.pending = []

    def operation(self, kind, argument, data, latency=model.OP_NEXT_LATENCY):
        self.script.append((kind, argument, data))
        self.pending.append(latency)

    def write(self, address, data):
        self.operation(OP_WRITE, address, data & M32)

    def read(self, address, expect=None, what=""):
        if expect is not None:
            self.expectations.append((len(self.script), expect, what or f"READ 0x{address:03x}"))
        self.operation(OP_READ, address, None)

    def read_any(self, address):
        self.operation(OP_READ_ANY, address, 0)

    def select_lags(self, buffer, slot, junk=0):
        """Point LAG_SELECT at a slot's buffer and read it back."""
        value = (buffer << 4) | slot
        self.write(REG_LAG_SELECT, value | (junk & ~0x1F))
        self.read(REG_LAG_SELECT, value, "LAG_SELECT")

    def read_lags(self, lags=range(SEGMENT)):
        for lag in lags:
            for quadrature in (0, 1):
                self.operation(OP_READ, LAG_BASE + 2 * lag + quadrature, None, self.lag_latency)

    def lag_time(self, count=SEGMENT):
        """Samples that the reads of count lags may take."""
        return 2 * count * self.lag_latency + model.OP_FIRST_LATENCY

    def read_context(self, slots, words=range(8, 16)):
        for slot in slots:
            for word in words:
                self.read(STATE_BASE + 16 * slot + word)

    def core_reset(self, cycles=CORE_RESET_CYCLES):
        self.operation(OP_CORE_RESET, cycles, 0)
        self.base = self.last_wait + 1

    def configure(self, slot, satellite, strobe_sample, error=0.0):
        for word, value in enumerate(satellite.start_words(strobe_sample, error)):
            self.write(STATE_BASE + 16 * slot + word, value)

    def check(self, description, test):
        self.checks.append((description, test))

    # output

    def build(self, directory):
        samples = synthesize(self.satellites, 0, self.length, self.seed)
        strobes = sorted(self.strobes)
        result = model.run(self.lanes, samples, strobes, self.script + [(OP_END, 0, 0)],
                           lag_in_processing=self.lag_in_processing, arbitration=self.arbitration)
        problems = [f"op {hazard.op_index}: {hazard.text}" for hazard in result.hazards]

        script = []
        for index, (kind, argument, data) in enumerate(self.script):
            if kind == OP_READ:
                data = result.reads[index]
                if data is None:
                    problems.append(f"op {index}: READ of an undefined word")
                    data = 0
            script.append((kind, argument, data))
        for index, expect, what in self.expectations:
            value = result.reads[index]
            wanted = expect(value) if callable(expect) else value == expect
            if not wanted:
                problems.append(f"{what}: read 0x{value:08x}")
        for description, test in self.checks:
            outcome = test(result)
            if outcome is not True:
                problems.append(f"{description}: {outcome}")
        lag_lines = self.lag_snapshots(samples, strobes, problems) if self.lag_probes else []
        if problems:
            raise SystemExit(f"case {self.name}:\n  " + "\n  ".join(problems))

        folder = os.path.join(directory, self.name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "samples.hex"), "w") as handle:
            handle.write("".join(f"{value:02x}\n" for value in samples))
        with open(os.path.join(folder, "strobes.hex"), "w") as handle:
            handle.write("".join(f"{value:08x}\n" for value in strobes) + "ffffffff\n")
        with open(os.path.join(folder, "script.hex"), "w") as handle:
            for kind, argument, data in script + [(OP_END, 0, 0)]:
                handle.write(f"{kind:02x}{argument & 0xFFFFFF:06x}{data & M32:08x}\n")
        with open(os.path.join(folder, "expected.hex"), "w") as handle:
            for record in result.records:
                handle.write(f"{(record.epoch << 16) | record.slot:08x}\n")
                handle.write("".join(f"{word:08x}\n" for word in record.words))
            handle.write("ffffffff\n")
        if lag_lines:
            with open(os.path.join(folder, "lags.hex"), "w") as handle:
                handle.write("".join(f"{value:08x}\n" for value in lag_lines) + "ffffffff\n")
        return result

    def lag_snapshots(self, samples, strobes, problems):
        """Each probe's header {epoch, slot}, the slot's 128 lag words of buffer epoch mod 2 at the
        end of the epoch, and the same words after the first segment of the next-but-one epoch."""
        block = model.SqmArray(self.lanes, self.arbitration)
        block.load(samples, strobes)
        for kind, argument, data in self.script:
            if kind == OP_CORE_RESET:
                raise SystemExit(f"case {self.name}: lag probes need a script without core resets")
            if kind == OP_WAIT:
                block.advance(argument + 0.5)
            elif kind == OP_WRITE:
                block.write(argument, data)

        # The buffer holds the epoch's final sums up to the window of the probe's segment, and that
        # segment's sums once the window's four passes have run
        lines = []
        for epoch, slot, segment in self.lag_probes:
            lines.append((epoch << 16) | slot)
            for moment in (block.window_time(segment) - 1, block.window_time(segment) + 4 * 64 / 5 + 1):
                block.advance(moment)
                block.write(REG_LAG_SELECT, ((epoch & 1) << 4) | slot)
                words = [block.read(address) for address in range(LAG_BASE, UNUSED_BASE)]
                if None in words:
                    problems.append(f"lag probe of slot {slot} in epoch {epoch}: a lag word is undefined")
                    words = [value or 0 for value in words]
                lines.extend(words)
            final, overwritten = lines[-256:-128], lines[-128:]
            same = sum(a == b for a, b in zip(final, overwritten))
            if same > 8:
                problems.append(f"lag probe of slot {slot} in epoch {epoch}: {same} words survive the overwrite")
        return lines


# record helpers

def headers(result):
    return {(record.epoch, record.slot): record.words[0] for record in result.records}


def partial(header):
    return (header >> 16) & 1


def expect_records(wanted):
    """wanted maps epoch to the set of slots that must have a record, in epoch order."""
    def test(result):
        found = {}
        for record in result.records:
            found.setdefault(record.epoch, set()).add(record.slot)
        if found != wanted:
            return f"records {sorted((e, sorted(s)) for e, s in found.items())}"
        epochs = [record.epoch for record in result.records]
        return True if epochs == sorted(epochs) else "records out of epoch order"
    return test


def expect_partial(slot_first_epoch):
    """Partial exactly in each slot's first epoch."""
    def test(result):
        for (epoch, slot), header in headers(result).items():
            if partial(header) != int(epoch == slot_first_epoch[slot]):
                return f"slot {slot} epoch {epoch} partial flag {partial(header)}"
        return True
    return test


def mask(slots):
    return sum(1 << slot for slot in slots)


def window_waits(lanes, active, arbitration, pointer=0):
    """DUMP_WAIT increments of each lane over one window, and the round-robin pointer after it.

    Every dumping lane offers 16 entries to each bank at once. Fixed priority serves the lanes in
    order, so the lane of rank r waits 16 r clocks. Round-robin serves one entry of each in turn
    from the pointer, so the lane in place i of that order among n lanes waits i + 15 (n - 1).
    """
    totals = [0] * lanes
    for pass_index in range(4):
        dumping = [lane for lane in range(lanes) if (active >> (4 * lane + pass_index)) & 1]
        if arbitration == "fixed":
            for rank, lane in enumerate(dumping):
                totals[lane] += 4 * 16 * rank
            continue
        order = [lane for lane in dumping if lane >= pointer] + [lane for lane in dumping if lane < pointer]
        for place, lane in enumerate(order):
            totals[lane] += 4 * (place + 15 * (len(order) - 1))
        if order:
            pointer = (order[-1] + 1) % lanes
    return totals, pointer


def steady_waits(lanes, active, arbitration, pointer=0):
    """Per-window increments once the round-robin pointer repeats from one window to the next."""
    for _ in range(2 * lanes):
        totals, after = window_waits(lanes, active, arbitration, pointer)
        if after == pointer:
            return totals
        pointer = after
    raise SystemExit(f"the round-robin pointer never settles for slots 0x{active:04x}")


def status_bits(*bits):
    return sum(1 << bit for bit in bits)


# cases

def lag_epoch_length(case):
    """Segments in an epoch whose whole run after the results are valid has room for a slot's 128 lag words."""
    return model.EPOCH_UNIT_SEGMENTS + 2 + math.ceil((case.lag_time() + 2 * model.OP_MARGIN + 24) / SEGMENT)


def workload(lanes, seed):
    case = Case("workload", lanes, seed)
    slots = list(range(case.slots))
    satellites = [case.satellite(prn) for prn in case.pick_prns(case.slots)]
    satellites[2].falling_delay = DISTORTION
    length = lag_epoch_length(case)
    strobes = [case.strobe(20 + length * epoch, 37) for epoch in range(6)]
    processed = model.EPOCH_UNIT_SEGMENTS + 1

    case.wait(case.sample(1))
    for slot in slots:
        case.configure(slot, satellites[slot], strobes[0])
    case.wait(case.sample(12, 20))
    case.write(REG_SLOT_ENABLE, mask(slots))
    case.read(REG_SLOT_ENABLE, mask(slots))

    # every lag of one slot per epoch, read in the next epoch once its results are valid
    for epoch, slot in zip(range(1, 5), [4, 1, 6, 3]):
        case.wait(case.sample(20 + length * epoch + processed, model.OP_MARGIN))
        case.select_lags(epoch & 1, slot)
        case.read_lags()
    case.finish(20 + length * 5 + 16)

    case.check("records", expect_records({epoch: set(slots) for epoch in range(1, 6)}))
    case.check("partial flags", expect_partial({slot: 1 for slot in slots}))
    return case


def slot_start(lanes, seed):
    case = Case("slot_start", lanes, seed)
    length = lag_epoch_length(case)
    changes = [20 + length * epoch for epoch in range(6)] + [20 + length * 5 + 20]
    starts = [(0, changes[0], 0), (5, changes[1], 17), (4 * lanes - 2, changes[2], 40), (3, changes[3], 63)]
    satellites = {slot: case.satellite(prn) for (slot, _, _), prn in zip(starts, case.pick_prns(4))}
    satellites[5].falling_delay = DISTORTION
    strobe_samples = {segment: case.strobe(segment, index) for _, segment, index in starts}
    for segment, index in zip(changes[4:], [5, 21, 9]):
        case.strobe(segment, index)

    # Each slot is set up early in the epoch before its start. The whole first (partial) epoch of
    # every slot is read in the epoch after it, once its results are valid.
    def read_first_epoch(number):
        case.wait(case.sample(changes[number + 1] + model.EPOCH_UNIT_SEGMENTS + 1, model.OP_MARGIN))
        case.select_lags((number + 1) & 1, starts[number][0])
        case.read_lags()

    enabled = []
    for number, (slot, segment, _) in enumerate(starts):
        case.wait(case.sample(1 if number == 0 else changes[number - 1] + 2, 20))
        case.configure(slot, satellites[slot], strobe_samples[segment])
        enabled.append(slot)
        case.write(REG_SLOT_ENABLE, mask(enabled))
        if number >= 2:
            read_first_epoch(number - 2)
    read_first_epoch(2)
    read_first_epoch(3)
    case.finish(changes[-1] + 16)

    first_epoch = {slot: number + 1 for number, (slot, _, _) in enumerate(starts)}
    wanted = {epoch: {slot for slot, first in first_epoch.items() if first <= epoch} for epoch in range(1, 7)}
    case.check("records", expect_records(wanted))
    case.check("partial flags", expect_partial(first_epoch))
    case.check("strobe indices", lambda result: True if [epoch[3] for epoch in result.epochs[:4]] == [0, 17, 40, 63]
               else f"k of the first epochs {[epoch[3] for epoch in result.epochs[:4]]}")
    case.check("loop updates", lambda result: True if all(
        record.words[3] != START_CODE_RATE for record in result.records if not partial(record.words[0]))
        else "a loop rate equals the start rate")
    return case


def reprogram(lanes, seed):
    case = Case("reprogram", lanes, seed)
    moved, toggled, steady = 1, 4, [2, 4 * lanes - 1]
    slots = [moved, toggled] + steady
    prns = case.pick_prns(5)
    satellites = {slot: case.satellite(prn) for slot, prn in zip(slots, prns)}
    replacement = case.satellite(prns[4])
    segments = [20, 52, 84, 116, 148, 180]
    strobes = [case.strobe(segment, index) for segment, index in zip(segments, [11, 30, 0, 45, 7, 22])]

    case.wait(case.sample(1))
    for slot in slots:
        case.configure(slot, satellites[slot], strobes[0])
    case.wait(case.sample(10, 20))
    case.write(REG_SLOT_ENABLE, mask(slots))

    # epoch 2: toggle one slot off and on, then take the other out and try to rewrite it
    case.wait(case.sample(56, 30))
    case.write(REG_SLOT_ENABLE, mask(slots) & ~mask([toggled]))
    case.wait(case.sample(60, 30))
    case.write(REG_SLOT_ENABLE, mask(slots))
    case.wait(case.sample(74, 30))
    case.write(REG_SLOT_ENABLE, mask(slots) & ~mask([moved]))
    prn_word = STATE_BASE + 16 * moved
    case.write(prn_word, replacement.prn)
    case.write(prn_word + 2, 0x1234_5678)
    case.write(STATE_BASE + 16 * toggled + 9, 0)
    case.read(REG_STATUS, status_bits(STATUS_WRITE_REFUSED), "STATUS after refused writes")
    case.read(prn_word, satellites[moved].prn, "PRN word after a refused write")
    case.read(prn_word + 2, lambda value: value != 0x1234_5678, "start code phase after a refused write")
    case.write(REG_STATUS, status_bits(STATUS_WRITE_REFUSED))
    case.read(REG_STATUS, 0, "STATUS after its clear")
    case.read(REG_SLOT_ENABLE, mask(slots) & ~mask([moved]))

    # epoch 3: still in the closed epoch's set, so still refused
    case.wait(case.sample(106, 20))
    case.write(prn_word, replacement.prn)
    case.read(REG_STATUS, status_bits(STATUS_WRITE_REFUSED), "STATUS in the epoch after the disable")
    case.read(prn_word, satellites[moved].prn, "PRN word in the epoch after the disable")
    case.write(REG_STATUS, status_bits(STATUS_WRITE_REFUSED))

    # the state words and high lags of the moved slot's last epoch, which nothing changes while it is off
    case.wait(case.sample(107, 40))
    case.read_context([moved])
    case.select_lags(0, moved, junk=0xFFFF_FF00)
    case.read_lags(range(48, 64))

    # epoch 4: idle, so the new satellite goes in; then the first lags of the toggled slot's restart
    case.wait(case.sample(136, 20))
    case.configure(moved, replacement, strobes[4])
    case.read(prn_word, replacement.prn, "PRN word once idle")
    case.read(REG_STATUS, 0, "STATUS after accepted writes")
    case.write(REG_SLOT_ENABLE, mask(slots))
    case.select_lags(1, toggled)
    case.read_lags(range(20))
    case.finish(196)

    wanted = {1: set(slots), 2: set(slots), 3: {toggled} | set(steady), 4: {toggled} | set(steady), 5: set(slots)}
    case.check("records", expect_records(wanted))

    def flags(result):
        found = headers(result)
        marked = {key for key, header in found.items() if partial(header)}
        wanted_marks = {(1, slot) for slot in slots} | {(3, toggled), (5, moved)}
        if marked != wanted_marks:
            return f"partial flags on {sorted(marked)}"
        if (found[(5, moved)] >> 10) & 0x3F != replacement.prn:
            return "the reprogrammed slot does not report its new PRN"
        return True
    case.check("partial flags and PRN", flags)
    return case


def aiding(lanes, seed):
    case = Case("aiding", lanes, seed)
    first, last, middle = 0, 4 * lanes - 1, 6
    slots = [first, middle, last]
    satellites = {slot: case.satellite(prn) for slot, prn in zip(slots, case.pick_prns(3))}
    satellites[first].doppler_rate = 100e3
    satellites[last].doppler_rate = -60e3
    strobes = [case.strobe(20 + 24 * epoch, 50) for epoch in range(6)]

    case.wait(case.sample(1))
    for slot in slots:
        case.configure(slot, satellites[slot], strobes[0])
    case.wait(case.sample(12, 20))
    case.write(REG_SLOT_ENABLE, mask(slots))

    rates = {slot: satellites[slot].carrier_rate(strobes[0]) for slot in slots}

    # (issue sample, slot, window): the write lands before this slot's prefetch in that window
    plan = []
    for window in list(range(24, 60, 4)) + list(range(76, 136, 4)):
        plan.append((case.sample(window, 37), first, window))
        plan.append((case.sample(window + 2, 12), last, window + 1))
    plan.append((case.sample(45, 0), middle, 44))
    plan.append((case.sample(101, 0), middle, 100))
    burst = case.sample(62, 40)

    def change(sample, slot, window):
        rate = satellites[slot].carrier_rate(case.sample(window + 1, 32))
        if slot == middle:
            rate = (rate + 2 ** 32 * 150 // int(SAMPLE_RATE)) & M32
        case.wait(sample)
        case.write(STATE_BASE + 16 * slot + 1, rate)
        rates[slot] = rate

    for sample, slot, window in sorted(plan):
        if burst is not None and sample > burst:
            # back-to-back rewrites of unchanged words, landing in every clock of the window
            case.wait(burst)
            for count in range(100):
                rewritten = slots[count % 3]
                case.write(STATE_BASE + 16 * rewritten + 1, rates[rewritten])
            burst = None
        change(sample, slot, window)
    case.finish(20 + 24 * 5 + 16)

    case.check("records", expect_records({epoch: set(slots) for epoch in range(1, 6)}))
    return case


def strobe_edges(lanes, seed):
    case = Case("strobe_edges", lanes, seed)
    slots = [1, 4 * lanes - 2]
    satellites = {slot: case.satellite(prn) for slot, prn in zip(slots, case.pick_prns(2))}
    first = case.strobe(20, 0)
    case.strobe(50, 63)
    case.strobe(80, 6)
    case.strobe(80, 45)
    case.strobe(90, 30)
    case.strobe(112, 50)
    case.strobe(143, 0)

    case.wait(case.sample(1))
    for slot in slots:
        case.configure(slot, satellites[slot], first)
    case.wait(case.sample(10, 20))
    case.write(REG_SLOT_ENABLE, mask(slots))

    def epoch_status(k, segments, epoch):
        return (k << 26) | (segments << 14) | epoch

    case.wait(case.sample(30, 30))
    case.read(REG_EPOCH_STATUS, epoch_status(0, 10, 1), "EPOCH_STATUS after a strobe with sample 0")
    case.wait(case.sample(31, 20))
    case.read(REG_STATUS, 0)
    case.read(REG_STROBE_COUNTS, 0)

    # lag words are read only, and the addresses above them unused
    case.wait(case.sample(36, 20))
    case.write(REG_LAG_SELECT, 0x5A5A_5A00 | 0x10 | slots[0])
    case.read(REG_LAG_SELECT, 0x10 | slots[0], "LAG_SELECT after a write with its unused bits set")
    case.write(LAG_BASE + 0x45, 0x0BAD_CAFE)
    case.write(UNUSED_BASE + 0x12, 0x0BAD_CAFE)
    case.read(UNUSED_BASE + 0x12, 0, "unused address above the lag words")
    case.read(REG_STATUS, status_bits(STATUS_WRITE_REFUSED), "STATUS after writes to lag words")
    case.write(REG_STATUS, status_bits(STATUS_WRITE_REFUSED))
    case.read(REG_STATUS, 0, "STATUS after its clear")

    # Lag words fill what is left of each epoch once the bench has read the records
    case.wait(case.sample(72, 30))
    case.read(REG_EPOCH_STATUS, epoch_status(63, 22, 2), "EPOCH_STATUS after a strobe with the 64th sample")
    case.wait(case.sample(73, 20))
    case.read(REG_STATUS, 0)
    case.select_lags(1, slots[0])
    case.read_lags(range(24, 34))

    case.wait(case.sample(100, 30))
    case.read(REG_EPOCH_STATUS, epoch_status(6, 20, 3), "EPOCH_STATUS after two strobes in one segment")
    case.wait(case.sample(101, 20))
    case.read(REG_STATUS, status_bits(STATUS_STROBE_OVERRUN), "STATUS after overruns")
    case.read(REG_STROBE_COUNTS, 2, "STROBE_COUNTS after two overruns")
    case.write(REG_STATUS, status_bits(STATUS_STROBE_OVERRUN))
    case.read(REG_STATUS, 0, "STATUS after its clear")
    case.write(REG_STROBE_COUNTS, 0)
    case.read(REG_STROBE_COUNTS, 0, "STROBE_COUNTS after its clear")
    case.select_lags(0, slots[1])
    case.read_lags(range(40, 56))

    # The second slot stops at the next epoch change, after segments 20 to 142
    case.wait(case.sample(115, 30))
    case.read(REG_EPOCH_STATUS, epoch_status(50, 3, 4))
    case.write(REG_SLOT_ENABLE, mask(slots[:1]))
    case.wait(case.sample(112 + model.EPOCH_UNIT_SEGMENTS + 1, model.OP_MARGIN))
    case.select_lags(1, slots[1])
    case.read_lags(range(0, 56, 2))

    # A bit flipped at every write-back of the code phase cancels over an even number of passes,
    # and no result shows it, so the context of the odd 123rd pass is read back
    case.wait(case.sample(144, 40), at_least=True)
    case.read_context(slots[1:])
    case.finish(158)

    case.check("records", expect_records({1: set(slots), 2: set(slots), 3: set(slots), 4: set(slots)}))
    case.check("epochs", lambda result: True if [(e[1], e[3]) for e in result.epochs] ==
               [(20, 0), (30, 63), (30, 6), (32, 50), (31, 0)] else f"epochs {result.epochs}")
    return case


def timeout(lanes, seed, arbitration="fixed"):
    case = Case("timeout", lanes, seed, arbitration)
    slots = list(range(case.slots))
    strong = 2
    prns = case.pick_prns(case.slots)
    satellites = {slot: case.satellite(prn) for slot, prn in zip(slots, prns)}
    # One satellite at 45 degrees with no Doppler saturates the samples. Its replica carrier
    # turns by one table step per segment from the restart, and stops on the 45-degree step
    # (index 8) when its rate is cleared, so the whole wiped sample lands in I' (70 or -80). Its
    # lags near the prompt then pass 2^21 over the 512 segments, and their powers reach bit 42.
    satellites[strong] = Satellite(prns[strong], delay=float(case.random.uniform(0, 1023)), doppler=0.0,
                                   carrier_phase=0.125, cn0=90.0)
    case.satellites = list(satellites.values())
    first = case.strobe(20, 9)
    case.strobe(582, 25)

    case.wait(case.sample(1))
    for slot in slots:
        case.configure(slot, satellites[slot], first)
    case.write(STATE_BASE + 16 * strong + 1, 1 << 20)
    case.wait(case.sample(10, 20))
    case.write(REG_SLOT_ENABLE, mask(slots))

    # pass 2 of segment 29 is the first to use the cleared rate
    case.wait(case.sample(29, 63))
    case.write(STATE_BASE + 16 * strong + 1, 0)

    # lane 1 waits 64 clocks in every pass, so its count passes 2^16 after 256 segments
    case.wait(case.sample(300, 14))
    case.read(REG_DUMP_WAIT + 1, lambda value: value >= 1 << 16, "DUMP_WAIT[1] after 280 segments")
    case.wait(case.sample(300, 30))
    case.read(REG_EPOCH_STATUS, (9 << 26) | (280 << 14) | 1, "EPOCH_STATUS deep in a long epoch")
    case.wait(case.sample(301, 14))
    lane_zero = steady_waits(lanes, mask(slots), arbitration)[0] * 280
    case.read(REG_DUMP_WAIT, lane_zero, "DUMP_WAIT[0] after 280 segments")
    case.wait(case.sample(533, 30))
    case.read(REG_EPOCH_STATUS, (0 << 26) | (1 << 14) | 2, "EPOCH_STATUS after a timeout")
    case.wait(case.sample(558, 20))
    case.read(REG_STATUS, status_bits(STATUS_STROBE_TIMEOUT), "STATUS after a timeout")
    case.read(REG_STROBE_COUNTS, 1 << 16, "STROBE_COUNTS after a timeout")
    case.write(REG_STATUS, status_bits(STATUS_STROBE_TIMEOUT))
    case.read(REG_STATUS, 0, "STATUS after its clear")
    case.select_lags(1, strong)
    case.read_lags(range(12, 52))
    case.finish(598)

    case.check("records", expect_records({1: set(slots), 2: set(slots)}))

    def power(result):
        largest = max(record.words[1] for record in result.records if record.epoch == 1)
        return True if largest >= 1 << 26 else f"largest prompt power {largest:#x}"
    case.check("prompt power reaches bit 42 of P", power)

    def lag_size(result):
        lag_reads = [index for index, (kind, address, _) in enumerate(case.script)
                     if kind == OP_READ and LAG_BASE <= address < UNUSED_BASE]
        largest = max(abs(model.signed(result.reads[index], 32)) for index in lag_reads)
        return True if largest >= 1 << 21 else f"largest lag sum {largest}"
    case.check("a lag sum passes 2^21", lag_size)

    def flags(result):
        for (epoch, slot), header in headers(result).items():
            timed_out = (header >> 17) & 1
            if timed_out != int(epoch == 1):
                return f"epoch {epoch} timeout flag {timed_out}"
            if epoch == 1 and header & 0x3FF != 512:
                return f"epoch 1 holds {header & 0x3FF} segments"
        return True
    case.check("timeout flag", flags)
    return case


def contention(lanes, seed, arbitration="fixed"):
    case = Case("contention", lanes, seed, arbitration)
    slots = list(range(case.slots))
    dropped = [1, 4 * (lanes - 1) + 2]
    satellites = [case.satellite(prn) for prn in case.pick_prns(case.slots)]
    satellites[4].falling_delay = DISTORTION
    strobes = [case.strobe(20 + 24 * epoch, 13) for epoch in range(6)]

    case.wait(case.sample(1))
    for slot in slots:
        case.configure(slot, satellites[slot], strobes[0])
    case.wait(case.sample(12, 20))
    case.write(REG_SLOT_ENABLE, mask(slots))

    full = steady_waits(lanes, mask(slots), arbitration)
    reduced = steady_waits(lanes, mask(slots) & ~mask(dropped), arbitration)

    # Reads of a count that is rising must still hold their data while reg_ack is high
    case.wait(case.sample(23, 20))
    for _ in range(10):
        case.read_any(REG_DUMP_WAIT + 1)

    # a read at sample 14 of segment m + 1 sees every drain up to window m - 1
    for lane in range(lanes):
        segment = 26 + lane
        case.wait(case.sample(segment + 1, 14))
        case.read(REG_DUMP_WAIT + lane, full[lane] * (segment - 1 - 20 + 1), f"DUMP_WAIT[{lane}] since reset")
    case.wait(case.sample(33, 14))
    case.write(REG_DUMP_WAIT + 1, 0)
    case.wait(case.sample(34, 14))
    case.read(REG_DUMP_WAIT + 1, full[1], "DUMP_WAIT[1] one window after its clear")

    case.wait(case.sample(52, 20))
    case.write(REG_SLOT_ENABLE, mask(slots) & ~mask(dropped))
    for lane in range(lanes):
        case.wait(case.sample(72 + lane + 1, 14))
        case.write(REG_DUMP_WAIT + lane, 0)
    for lane in range(lanes):
        case.wait(case.sample(80 + lane + 1, 14))
        case.read(REG_DUMP_WAIT + lane, reduced[lane] * (80 + lane - 1 - (72 + lane) + 1),
                  f"DUMP_WAIT[{lane}] with two slots off")

    # Lag reads while the epoch unit works on the same buffer wait for it, and get the same words
    # as those read after it
    case.lag_in_processing = True
    case.wait(case.sample(93, 40))
    case.select_lags(1, 0)
    case.read_lags(range(24, 32))
    case.wait(case.sample(111, 10))
    case.read_lags(range(24, 32))
    case.wait(case.sample(116 + model.EPOCH_UNIT_SEGMENTS + 1, model.OP_MARGIN))
    case.select_lags(0, 5)
    case.read_lags(range(56, 64))

    # Nothing runs after epoch 5, so every state word and both buffers hold still from then on.
    # The dropped slot's buffer 0 still holds epoch 2.
    case.write(REG_SLOT_ENABLE, 0)
    case.wait(case.sample(140 + model.EPOCH_UNIT_SEGMENTS + 1, model.OP_MARGIN))
    case.read_context(slots)
    for buffer, slot in [(1, case.slots - 1), (0, dropped[0])]:
        case.select_lags(buffer, slot)
        case.read_lags()
    case.finish(math.ceil((case.busy - case.base) / SEGMENT) + 1)

    wanted = {1: set(slots), 2: set(slots)}
    wanted.update({epoch: set(slots) - set(dropped) for epoch in (3, 4, 5)})
    case.check("records", expect_records(wanted))
    case.check("waits differ by lane", lambda result: True if len(set(full)) == lanes else f"waits {full}")
    return case


def core_reset(lanes, seed):
    case = Case("core_reset", lanes, seed)
    slots = list(range(case.slots))
    satellites = [case.satellite(prn) for prn in case.pick_prns(case.slots)]
    satellites[3].falling_delay = DISTORTION

    def host_words(slot):
        return [STATE_BASE + 16 * slot + word for word in range(5)]

    def configure_all(strobe_sample):
        for slot in slots:
            case.configure(slot, satellites[slot], strobe_sample)

    def after_reset(read_words):
        case.wait(case.sample(0, 20))
        case.read(REG_RESULTS_STATUS, 0, "RESULTS_STATUS after a core reset")
        case.read(REG_SLOT_ENABLE, 0, "SLOT_ENABLE after a core reset")
        case.read(REG_STATUS, 0, "STATUS after a core reset")
        case.read(REG_LAG_SELECT, 0, "LAG_SELECT after a core reset")
        case.write(REG_IRQ_ENABLE, 1)
        for slot in read_words:
            for address in host_words(slot):
                case.read(address, written[address], f"host word 0x{address:03x} after a core reset")

    written = {}

    def remember():
        for kind, address, data in case.script:
            if kind == OP_WRITE and STATE_BASE <= address < STATE_BASE + 0x100 and (address & 0xF) < 5:
                written[address] = data

    # first run: three epochs, reset while the epoch unit works on epoch 2
    strobes = [case.strobe(20, 3), case.strobe(48, 20), case.strobe(88, 50)]
    case.wait(case.sample(1))
    configure_all(strobes[0])
    case.wait(case.sample(12, 20))
    case.write(REG_SLOT_ENABLE, mask(slots))
    case.wait(case.sample(89, 40 if lanes > 2 else 8))
    case.core_reset()
    remember()

    # second run: two epochs with records, reset during a context write-back. The bank words of
    # epoch 2 of the first run, which no drain was writing at the reset, are still there.
    after_reset(slots)
    strobes = [case.strobe(28, 15), case.strobe(52, 33), case.strobe(76, 44)]
    configure_all(strobes[0])
    case.select_lags(0, 0)
    case.read_lags(range(16))
    case.wait(case.sample(22, 20), at_least=True)
    case.write(REG_SLOT_ENABLE, mask(slots))
    case.wait(case.sample(102, 0))
    case.select_lags(0, 4)
    case.read_lags(range(24, 46))
    case.wait(case.sample(114, 35), at_least=True)
    case.core_reset()
    remember()

    # third run, after reading the same lags again
    after_reset([0, 5, case.slots - 1])
    strobes = [case.strobe(24, 60), case.strobe(48, 2), case.strobe(72, 31)]
    configure_all(strobes[0])
    case.select_lags(0, 4)
    case.read_lags(range(24, 44))
    case.wait(case.sample(19, 20), at_least=True)
    case.write(REG_SLOT_ENABLE, mask(slots))
    case.finish(88)

    def records(result):
        found = [(record.epoch, record.slot) for record in result.records]
        wanted = [(epoch, slot) for epoch in (1,) for slot in slots]
        wanted += [(epoch, slot) for epoch in (1, 2) for slot in slots] * 2
        return True if found == wanted else f"records {found}"
    case.check("records", records)
    return case


LATE_EPOCHS = 26
LATE_EPOCH_SEGMENTS = 32


def late_read(lanes, seed):
    """Every slot active for many epochs of equal length, with nothing in the script after the
    enable: the bench itself reads each results half late, while the epoch unit overwrites it with
    the next-but-one epoch, and then reads the new records. An epoch of 32 segments leaves room at
    four lanes for the epoch unit (up to 14 segments) and a whole read of the half after it."""
    case = Case("late_read", lanes, seed)
    slots = list(range(case.slots))
    satellites = [case.satellite(prn) for prn in case.pick_prns(case.slots)]
    satellites[1].falling_delay = DISTORTION
    changes = [20 + LATE_EPOCH_SEGMENTS * epoch for epoch in range(LATE_EPOCHS + 1)]
    strobes = [case.strobe(segment, (13 + 23 * number) % SEGMENT) for number, segment in enumerate(changes)]

    case.wait(case.sample(1))
    for slot in slots:
        case.configure(slot, satellites[slot], strobes[0])
    case.wait(case.sample(12, 20))
    case.write(REG_SLOT_ENABLE, mask(slots))
    case.read(REG_SLOT_ENABLE, mask(slots))
    case.finish(changes[-1] + LATE_EPOCH_SEGMENTS)

    case.check("records", expect_records({epoch: set(slots) for epoch in range(1, LATE_EPOCHS + 1)}))
    case.check("partial flags", expect_partial({slot: 1 for slot in slots}))

    # The bench tells an old word from a new one by its value, and leaves out a word that epochs
    # n and n + 2 share (a small power or mean can repeat); the header always differs by its epoch
    def distinct(result):
        found = {(record.epoch, record.slot): record.words for record in result.records}
        for (epoch, slot), words in found.items():
            old = found.get((epoch - 2, slot))
            if old is not None and sum(a != b for a, b in zip(old, words)) < 5:
                return f"slot {slot}: epochs {epoch - 2} and {epoch} differ in fewer than five words"
        return True
    case.check("old and new records differ", distinct)
    return case


def lag_overwrite(lanes, seed):
    """Every slot active in epochs of one length, with nothing in the script after the enable. The
    bench reads lag words of buffer n of one slot on time, and again in the first window of epoch
    n + 2 once that slot's dumps have overwritten them, and keeps what the host protocol keeps.
    lags.hex gives the model's words for both reads."""
    case = Case("lag_overwrite", lanes, seed)
    slots = list(range(case.slots))
    satellites = [case.satellite(prn) for prn in case.pick_prns(case.slots)]
    satellites[3].falling_delay = DISTORTION
    epochs = case.slots + 2
    changes = [20 + LATE_EPOCH_SEGMENTS * epoch for epoch in range(epochs)]
    strobes = [case.strobe(segment, (29 + 17 * number) % SEGMENT) for number, segment in enumerate(changes)]

    case.wait(case.sample(1))
    for slot in slots:
        case.configure(slot, satellites[slot], strobes[0])
    case.wait(case.sample(12, 20))
    case.write(REG_SLOT_ENABLE, mask(slots))
    case.read(REG_SLOT_ENABLE, mask(slots))
    case.finish(changes[-1] + model.EPOCH_UNIT_SEGMENTS + 2)

    # Epoch n starts at changes[n - 1], and slot n - 1 is probed in buffer n mod 2
    case.lag_probes = [(epoch, epoch - 1, changes[epoch + 1]) for epoch in range(1, case.slots + 1)]
    case.check("records", expect_records({epoch: set(slots) for epoch in range(1, epochs)}))
    return case


CASES = {
    "workload": (workload, 11),
    "slot_start": (slot_start, 12),
    "reprogram": (reprogram, 13),
    "aiding": (aiding, 14),
    "strobe_edges": (strobe_edges, 15),
    "timeout": (timeout, 16),
    "contention": (contention, 17),
    "core_reset": (core_reset, 18),
    "late_read": (late_read, 19),
    "lag_overwrite": (lag_overwrite, 20),
}

# Cases whose reads differ in the eco revision, whose bank arbiters grant round-robin. Each is
# written again under eco/ from the same inputs.
ECO_ARBITRATION = "round_robin"
ECO_CASES = ["contention", "timeout"]


def same_inputs(first, second):
    """True when two case folders differ in nothing but the data that their reads compare."""
    def script(folder):
        with open(os.path.join(folder, "script.hex")) as handle:
            return [line[:8] if int(line[:2], 16) == OP_READ else line for line in handle]

    for name in ("samples.hex", "strobes.hex"):
        with open(os.path.join(first, name)) as one, open(os.path.join(second, name)) as other:
            if one.read() != other.read():
                return False
    return script(first) == script(second)


# delay loop pull-in

def loop_check(lanes, epochs, seed=21, verbose=True):
    """Track four satellites for many 1 ms epochs, two of them from start errors of 0.3 chip.

    Every satellite gets a few hundred Hz of Doppler or more, so its chip edges slide across the
    sample grid; a satellite near zero Doppler locks on one step of the sampled correlation instead.
    """
    case = Case("loop", lanes, seed)
    plans = [(0, 0.3, 0.0, 1250.0), (5, -0.3, 0.0, -2200.0), (2, 0.0, 0.0, -2470.0), (6, 0.0, DISTORTION, 3100.0)]
    satellites = {}
    for (slot, _, distortion, doppler), prn in zip(plans, case.pick_prns(len(plans))):
        satellites[slot] = case.satellite(prn, cn0=45.0, doppler=doppler, falling_delay=distortion)
    samples_per_epoch = 16368
    first = SEGMENT * 20 + 5
    strobes = [first + samples_per_epoch * epoch for epoch in range(epochs + 1)]
    length = strobes[-1] + SEGMENT * 20

    chunk = samples_per_epoch * 8
    samples = np.concatenate([synthesize(list(satellites.values()), start, min(chunk, length - start), seed + start)
                              for start in range(0, length, chunk)])
    block = model.SqmArray(lanes)
    block.load(samples, strobes)
    for slot, error, _, _ in plans:
        for word, value in enumerate(satellites[slot].start_words(first, error)):
            block.write(STATE_BASE + 16 * slot + word, value)
    block.write(REG_SLOT_ENABLE, mask([slot for slot, *_ in plans]))

    # code error of the replica at the end of a segment late in each epoch
    errors = {slot: [] for slot, *_ in plans}
    for epoch in range(1, epochs + 1):
        segment = (strobes[epoch] - 1) // SEGMENT - 1
        block.advance(SEGMENT * (segment + 1) + 52)
        for slot in errors:
            code_phase, generators = (block.state[16 * slot + word] for word in (9, 10))
            replica = (generators >> 20) + code_phase / 2 ** 32
            truth = float(satellites[slot].code_phase(SEGMENT * (segment + 1))) + PROMPT_OFFSET
            errors[slot].append((replica - truth + 511.5) % 1023 - 511.5)
    block.flush()

    series = {slot: [] for slot in errors}
    for record in block.records:
        series[record.slot].append((record.epoch, signed32(record.words[2]), record.words[1], record.words))

    failures = []
    lines = []
    marks = {1, 2, 5, 10, 20, 50, 100, 150, 200, 300, 400, 500, 600, 800, 1000}
    expected_bias = -DISTORTION / 16 / 2
    for slot, error, distortion, doppler in plans:
        rows = series[slot]
        lines.append(f"slot {slot} (PRN {satellites[slot].prn}, {doppler:+.0f} Hz), start error {error:+.2f} chip"
                     + (f", falling edges {distortion} sample late" if distortion else ""))
        lines.append("  epoch   code error (chip)        D    prompt Ps")
        for epoch, d_value, prompt, _ in rows:
            if epoch in marks or epoch == rows[-1][0]:
                lines.append(f"  {epoch:5d}   {errors[slot][epoch - 1]:+16.4f} {d_value:8d} {prompt:12d}")
        head, tail = rows[:10], rows[-100:]
        head_d = np.mean([d for _, d, _, _ in head])
        tail_d = np.mean([d for _, d, _, _ in tail])
        head_power = np.mean([p for _, _, p, _ in head])
        tail_power = np.mean([p for _, _, p, _ in tail])
        tail_error = np.mean([errors[slot][epoch - 1] for epoch, *_ in tail])
        lines.append(f"  epochs 1-10: mean D {head_d:+.0f}, prompt Ps {head_power:.0f}; "
                     f"last 100: mean D {tail_d:+.0f}, prompt Ps {tail_power:.0f}, code error {tail_error:+.4f} chip")
        target = expected_bias if distortion else 0.0
        if abs(tail_error - target) > 0.02:
            failures.append(f"slot {slot} settles {tail_error:+.3f} chip off, {target:+.3f} expected")
        if error:
            if abs(tail_d) > 0.25 * abs(head_d):
                failures.append(f"slot {slot} D does not trend to 0 ({head_d:+.0f} to {tail_d:+.0f})")
            if tail_power < 1.3 * head_power:
                failures.append(f"slot {slot} prompt power does not rise ({head_power:.0f} to {tail_power:.0f})")

    lines.append("edge fits over the last 100 epochs: slope / mean of each edge")
    for slot, _, distortion, _ in plans:
        words = np.array([record[3] for record in series[slot][-100:]], dtype=np.int64)
        rising_slope = np.mean([signed32(value) for value in words[:, 4]])
        falling_slope = np.mean([signed32(value) for value in words[:, 6]])
        lines.append(f"  slot {slot}{' (distorted)' if distortion else '            '}"
                     f"  rising {rising_slope:6.0f} / {np.mean(words[:, 5]):6.0f}"
                     f"   falling {falling_slope:6.0f} / {np.mean(words[:, 7]):6.0f}"
                     f"   falling mean / rising mean {np.mean(words[:, 7]) / np.mean(words[:, 5]):.3f}")
    if verbose:
        print("\n".join(lines))
    return failures


def signed32(value):
    return model.signed(value, 32)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, default=3, choices=[2, 3, 4])
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--only", nargs="*", choices=sorted(CASES))
    parser.add_argument("--loop-check", type=int, metavar="EPOCHS", help="run the delay loop pull-in check instead")
    arguments = parser.parse_args()

    if arguments.loop_check:
        failures = loop_check(arguments.lanes, arguments.loop_check)
        for failure in failures:
            print(f"FAIL {failure}")
        return 1 if failures else 0

    print(f"{'case':14s} {'samples':>8s} {'segments':>8s} {'epochs':>6s} {'records':>7s} {'clocks':>8s}")
    eco_out = os.path.join(arguments.out, "eco")
    for name in arguments.only or CASES:
        build, seed = CASES[name]
        case = build(arguments.lanes, seed)
        result = case.build(arguments.out)
        segments = result.samples // SEGMENT
        print(f"{name:14s} {result.samples:8d} {segments:8d} {len(result.epochs) + 1:6d} "
              f"{len(result.records):7d} {result.clocks:8d}")
        if name in ECO_CASES:
            build(arguments.lanes, seed, ECO_ARBITRATION).build(eco_out)
            if not same_inputs(os.path.join(arguments.out, name), os.path.join(eco_out, name)):
                raise SystemExit(f"case {name}: the eco revision's case has other inputs than the base case")
            print(f"{'eco/' + name:14s} {'same inputs, round-robin arbiters':>41s}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
