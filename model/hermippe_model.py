# Hermippe-ASE reference model

import argparse
import os
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.append(str(Path(__file__).resolve().parent))

import scan_order

# Select the two-lane derivative with HERMIPPE_LANES=2 before the first import
LANES = int(os.environ.get("HERMIPPE_LANES", "4"))
if LANES not in scan_order.LANE_CHANNELS:
    raise SystemExit(f"HERMIPPE_LANES must be one of {sorted(scan_order.LANE_CHANNELS)}, not {LANES}")
GROUPS = 32
LANE_CHANNELS = scan_order.LANE_CHANNELS[LANES]
GROUP_CHANNELS = 32
LANE_GROUPS = LANE_CHANNELS // GROUP_CHANNELS
FRAME_SAMPLES = LANE_CHANNELS
CHANNEL_BITS = (LANE_CHANNELS - 1).bit_length()
SLOTS = 8
PHASES = 64

GAP_CYCLES = 32
END_EMPTY_CYCLES = 4
MERGE_WINDOW = 24
COPY_DELAY = 5
UPDATE_DELAY = 6
STROBE_DELAY = 2
P2_DELAY = 2
CORRECTED_DELAY = 5
DAC_DELAY = 6

# Select the clear of the one-macro derivative with HERMIPPE_CLEAR_WORDS=1024; clear_done follows the last word by 8
CLEAR_WORDS = int(os.environ.get("HERMIPPE_CLEAR_WORDS", "512"))
if CLEAR_WORDS not in (512, 1024):
    raise SystemExit(f"HERMIPPE_CLEAR_WORDS must be 512 or 1024, not {CLEAR_WORDS}")
CLEAR_TAIL = 8
CLEAR_CYCLES = CLEAR_WORDS + CLEAR_TAIL

RESET_STEP = 4
RESET_BLANK = 2
RESET_GAIN = 4
RESET_THRESHOLD = 15
GUARD_OFF_THRESHOLD = 15

IDLE, FREEZE, BLANK, RESUME = 0, 1, 2, 3
STATE_NAMES = ("IDLE", "FREEZE", "BLANK", "RESUME")

LEGAL_TRANSITIONS = {
    (IDLE, IDLE): 1,
    (IDLE, FREEZE): 2,
    (FREEZE, FREEZE): 3,
    (FREEZE, BLANK): 4,
    (FREEZE, RESUME): 5,
    (BLANK, BLANK): 6,
    (BLANK, RESUME): 7,
    (BLANK, IDLE): 8,
    (BLANK, FREEZE): 9,
    (RESUME, RESUME): 10,
    (RESUME, IDLE): 11,
    (RESUME, FREEZE): 12,
}

# Port word packing
LANE_INPUT_BITS = 14
CONTROL_BASE = LANE_INPUT_BITS * LANES
STROBE_BIT = CONTROL_BASE
SITE_BIT = CONTROL_BASE + 1
SLOT_BIT = CONTROL_BASE + 6
RST_N_BIT = CONTROL_BASE + 9
LINK_RST_N_BIT = CONTROL_BASE + 10
SCAN_EN_BIT = CONTROL_BASE + 11
INPUT_BITS = CONTROL_BASE + 12
CORRECTED_BITS = 17
DAC_BITS = 9 + CHANNEL_BITS
DAC_BASE = CORRECTED_BITS * LANES
OUTPUT_BITS = DAC_BASE + DAC_BITS * LANES

SYNC_BYTE = 0xA5
DESTINATION = 0x3C
CRC_POLYNOMIAL = 0x07


class ModelError(Exception):
    pass


# Arithmetic

def crc8(data):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ CRC_POLYNOMIAL) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def scan_position(position):
    return scan_order.scan_position(position, LANES)


SCAN_ORDER = scan_order.scan_order(LANES)


def raw_to_x(sample):
    return (sample - 2048) * 16


def update_direct(template, x, step):
    return template + ((x - template) >> step)


def update_reassociated(template, x, step):
    mask = (1 << step) - 1
    borrow = 1 if (x & mask) < (template & mask) else 0
    return template - (template >> step) + (x >> step) - borrow


def round_corrected(difference):
    return (difference + 8) >> 4


def servo_update(word, corrected, gain):
    return max(-(1 << 31), min((1 << 31) - 1, word + corrected * (1 << gain)))


def dac_code(word):
    return ((word >> 24) & 0xFF) ^ 0x80


# Port values

@dataclass
class Inputs:
    sample: list = field(default_factory=lambda: [0] * LANES)
    frame_start: list = field(default_factory=lambda: [0] * LANES)
    valid: list = field(default_factory=lambda: [0] * LANES)
    strobe: int = 0
    site: int = 0
    slot: int = 0
    rst_n: int = 1
    link_rst_n: int = 1
    scan_en: int = 0

    def word(self):
        value = 0
        for lane in range(LANES):
            lane_bits = (self.sample[lane] & 0xFFF) | (self.frame_start[lane] & 1) << 12 | (self.valid[lane] & 1) << 13
            value |= lane_bits << (14 * lane)
        value |= (self.strobe & 1) << STROBE_BIT | (self.site & 0x1F) << SITE_BIT | (self.slot & 7) << SLOT_BIT
        value |= (self.rst_n & 1) << RST_N_BIT | (self.link_rst_n & 1) << LINK_RST_N_BIT
        return value | (self.scan_en & 1) << SCAN_EN_BIT

    @classmethod
    def from_word(cls, value):
        inputs = cls()
        for lane in range(LANES):
            lane_bits = value >> (14 * lane)
            inputs.sample[lane] = lane_bits & 0xFFF
            inputs.frame_start[lane] = lane_bits >> 12 & 1
            inputs.valid[lane] = lane_bits >> 13 & 1
        inputs.strobe = value >> STROBE_BIT & 1
        inputs.site = value >> SITE_BIT & 0x1F
        inputs.slot = value >> SLOT_BIT & 7
        inputs.rst_n = value >> RST_N_BIT & 1
        inputs.link_rst_n = value >> LINK_RST_N_BIT & 1
        inputs.scan_en = value >> SCAN_EN_BIT & 1
        return inputs


@dataclass
class Outputs:
    corrected_sample: list = field(default_factory=lambda: [0] * LANES)
    corrected_blank: list = field(default_factory=lambda: [0] * LANES)
    corrected_frame_start: list = field(default_factory=lambda: [0] * LANES)
    corrected_valid: list = field(default_factory=lambda: [0] * LANES)
    dac_code: list = field(default_factory=lambda: [0] * LANES)
    dac_channel: list = field(default_factory=lambda: [0] * LANES)
    dac_valid: list = field(default_factory=lambda: [0] * LANES)

    def word(self):
        value = 0
        for lane in range(LANES):
            corrected = (self.corrected_sample[lane] & 0x3FFF) | self.corrected_blank[lane] << 14
            corrected |= self.corrected_frame_start[lane] << 15 | self.corrected_valid[lane] << 16
            dac = self.dac_code[lane] | self.dac_channel[lane] << 8 | self.dac_valid[lane] << (8 + CHANNEL_BITS)
            value |= corrected << (CORRECTED_BITS * lane) | dac << (DAC_BASE + DAC_BITS * lane)
        return value

    def copy(self):
        return Outputs(*(list(values) for values in (
            self.corrected_sample, self.corrected_blank, self.corrected_frame_start, self.corrected_valid,
            self.dac_code, self.dac_channel, self.dac_valid)))


# Core state

@dataclass
class Group:
    state: int = IDLE
    phase: int = 0
    slot: int = 0
    new_slot: int = 0
    seen: int = 0


@dataclass
class SampleRecord:
    edge: int
    sample: int
    frame_start: int
    processed: bool
    owning: bool
    channel: int = 0
    step: int = 0
    gain: int = 0


@dataclass
class Burst:
    start: int
    owning: bool
    accepted: bool
    count: int = 0
    empty: int = 0


class Lane:
    def __init__(self, index):
        self.index = index
        self.running = [0] * LANE_GROUPS
        self.store = [0] * (LANE_GROUPS * SLOTS * PHASES)
        self.servo = [0] * LANE_CHANNELS
        self.shadow_step = [RESET_STEP] * LANE_GROUPS
        self.shadow_blank = [RESET_BLANK] * LANE_GROUPS
        self.shadow_gain = RESET_GAIN
        self.active_step = [RESET_STEP] * LANE_GROUPS
        self.active_blank = [RESET_BLANK] * LANE_GROUPS
        self.active_gain = RESET_GAIN
        self.gap = 0
        self.burst = None
        self.last_owning_end = None
        self.copy_edges = set()
        self.update_edges = set()
        self.loaded = {}
        self.in_flight = {}
        self.corrected_due = {}
        self.dac_due = {}


def store_address(group, slot, phase):
    return (group * SLOTS + slot) * PHASES + phase


class HermippeModel:
    default_clear_words = CLEAR_WORDS

    def __init__(self, eco=False, guard_off=False, clear_words=None):
        self.eco = eco
        self.guard_off = guard_off
        self.clear_words = clear_words or HermippeModel.default_clear_words
        self.clear_cycles = self.clear_words + CLEAR_TAIL
        self.cycle = 0
        self.synchronizer = [0, 0]
        self.transitions = []
        self.edge_transitions = []
        self.bins = [0] * (len(LEGAL_TRANSITIONS) + 1)
        self.copy_log = []
        self.update_log = []
        self.release_log = []
        self.update_checks = 0
        self.pending_writes = []
        self.clear_state()

    def clear_state(self):
        self.lanes = [Lane(index) for index in range(LANES)]
        self.groups = [Group() for _ in range(GROUPS)]
        self.threshold = RESET_THRESHOLD
        self.strobe_due = {}
        self.release = None
        self.outputs = Outputs()

    def write(self, address, data):
        self.pending_writes.append((address & 0xFF, data & 0xFFFF))

    def step(self, inputs):
        edge = self.cycle
        if not inputs.rst_n:
            self.synchronizer = [0, 0]
        if self.synchronizer[1] or inputs.scan_en:
            if self.release is None:
                self.release = edge
                self.release_log.append(edge)
            self.clock_edge(edge, inputs)
        else:
            self.clear_state()
        self.pending_writes = []
        self.synchronizer = [1, self.synchronizer[0]] if inputs.rst_n else [0, 0]
        self.cycle += 1
        return self.outputs.copy()

    def clock_edge(self, edge, inputs):
        state_before = [group.state for group in self.groups]
        seen_lanes = []

        # Load the output ports
        outputs = self.outputs
        for lane in self.lanes:
            number = lane.index
            outputs.corrected_valid[number] = 0
            outputs.corrected_frame_start[number] = 0
            outputs.dac_valid[number] = 0
            corrected = lane.corrected_due.pop(edge, None)
            if corrected is not None:
                value, blank, frame_start = corrected
                outputs.corrected_sample[number] = value
                outputs.corrected_blank[number] = blank
                outputs.corrected_frame_start[number] = frame_start
                outputs.corrected_valid[number] = 1
            dac = lane.dac_due.pop(edge, None)
            if dac is not None:
                outputs.dac_code[number], outputs.dac_channel[number] = dac
                outputs.dac_valid[number] = 1

        # Run the loop for samples in P2
        for lane in self.lanes:
            record = lane.in_flight.pop(edge - P2_DELAY - 1, None)
            if record is None:
                continue
            self.loop(lane, record, state_before)
            if record.owning:
                seen_lanes.append(lane.index)

        # Advance the tracker
        strobe = self.strobe_due.pop(edge, None)
        strobe_site = strobe[0] if strobe else None
        updating = [lane for lane in self.lanes if edge in lane.update_edges]
        for lane in updating:
            lane.update_edges.discard(edge)
            self.update_log.append((edge, lane.index))
            for local in range(LANE_GROUPS):
                number = lane.index * LANE_GROUPS + local
                if number != strobe_site:
                    self.advance_group(edge, number, lane.active_blank[local])
        if strobe:
            site, slot = strobe
            group = self.groups[site]
            self.record_transition(edge, site, group.state, FREEZE)
            group.state, group.phase, group.new_slot, group.seen = FREEZE, 0, slot, 0
        for lane_number in seen_lanes:
            for number in range(lane_number * LANE_GROUPS, (lane_number + 1) * LANE_GROUPS):
                if state_before[number] == FREEZE and number != strobe_site:
                    self.groups[number].seen = 1

        # Write back and load templates
        for lane in updating:
            self.boundary_templates(lane)
        self.transitions.extend(sorted(self.edge_transitions, key=lambda entry: entry[1]))
        self.edge_transitions = []

        # Copy the shadow configuration
        for lane in self.lanes:
            if edge in lane.copy_edges:
                lane.copy_edges.discard(edge)
                self.copy_log.append((edge, lane.index))
                lane.active_step = list(lane.shadow_step)
                lane.active_blank = list(lane.shadow_blank)
                lane.active_gain = lane.shadow_gain

        # Apply register writes
        for address, data in self.pending_writes:
            self.register_write(address, data)

        # Sample the ADC ports
        for lane in self.lanes:
            self.ingest(lane, edge, inputs)

        # Sample the stimulator port
        if inputs.strobe:
            self.strobe_due[edge + STROBE_DELAY] = (inputs.site, inputs.slot)

    def register_write(self, address, data):
        if address < GROUPS:
            lane = self.lanes[address // LANE_GROUPS]
            lane.shadow_step[address % LANE_GROUPS] = data & 7
            lane.shadow_blank[address % LANE_GROUPS] = data >> 8 & 0x3F
        elif address < 0x20 + LANES:
            self.lanes[address - 0x20].shadow_gain = data & 0xF
        elif address == 0x24 and self.eco:
            self.threshold = data & 0xF

    def ingest(self, lane, edge, inputs):
        number = lane.index
        if not inputs.valid[number]:
            lane.gap += 1
            burst = lane.burst
            if burst is not None:
                burst.empty += 1
                if burst.empty == END_EMPTY_CYCLES:
                    self.end_burst(lane, edge)
            return

        # Ignore samples during the SRAM clear
        sample = inputs.sample[number]
        frame_start = inputs.frame_start[number]
        gap = lane.gap
        lane.gap = 0
        if edge < self.release + self.clear_cycles:
            return

        # Classify against the burst rules
        if frame_start:
            if lane.burst is not None:
                self.end_burst(lane, edge)
            owning = lane.last_owning_end is None or edge > lane.last_owning_end + MERGE_WINDOW
            accepted = gap >= GAP_CYCLES
            if accepted and not owning:
                raise ModelError(f"lane {number}: accepted burst at edge {edge} without a sequence")
            lane.burst = Burst(start=edge, owning=owning, accepted=accepted)
        burst = lane.burst
        if burst is None:
            lane.in_flight[edge] = SampleRecord(edge, sample, frame_start, processed=False, owning=False)
            return
        position = burst.count
        burst.count += 1
        burst.empty = 0
        lane.in_flight[edge] = SampleRecord(
            edge, sample, frame_start, processed=burst.accepted, owning=burst.owning,
            channel=SCAN_ORDER[position], step=lane.active_step[SCAN_ORDER[position] // GROUP_CHANNELS],
            gain=lane.active_gain)
        if burst.count == FRAME_SAMPLES:
            self.end_burst(lane, edge)

    def end_burst(self, lane, edge):
        if lane.burst.owning:
            lane.last_owning_end = edge
            lane.copy_edges.add(edge + COPY_DELAY)
            lane.update_edges.add(edge + UPDATE_DELAY)
        lane.burst = None

    def loop(self, lane, record, state_before):
        if not record.processed:
            lane.corrected_due[record.edge + CORRECTED_DELAY] = (
                (record.sample - 2048) & 0x3FFF, 1, record.frame_start)
            return

        # Form d and the corrected sample
        local = record.channel // GROUP_CHANNELS
        state = state_before[lane.index * LANE_GROUPS + local]
        template = lane.running[local]
        x = raw_to_x(record.sample)
        difference = x - template
        corrected = round_corrected(difference)
        blank = 1 if state in (FREEZE, BLANK) else 0

        # Update the running template
        if state == RESUME and self.guard_passes(record.sample, difference):
            direct = update_direct(template, x, record.step)
            reassociated = update_reassociated(template, x, record.step)
            if direct != reassociated:
                raise ModelError(f"update forms differ: t={template} x={x} k={record.step}")
            self.update_checks += 1
            lane.running[local] = direct

        # Update the servo word
        word = lane.servo[record.channel]
        if not blank:
            word = servo_update(word, corrected, record.gain)
            lane.servo[record.channel] = word

        lane.corrected_due[record.edge + CORRECTED_DELAY] = (corrected & 0x3FFF, blank, record.frame_start)
        lane.dac_due[record.edge + DAC_DELAY] = (dac_code(word), record.channel)

    def guard_passes(self, sample, difference):
        if not self.eco or self.guard_off and self.threshold == GUARD_OFF_THRESHOLD:
            return True
        return sample not in (0, 4095) and abs(difference) < (1 << self.threshold)

    def advance_group(self, edge, number, blank_length):
        group = self.groups[number]
        before, phase = group.state, group.phase
        if before == IDLE:
            after, phase = IDLE, 0
        elif before == FREEZE:
            if not group.seen:
                after, phase = FREEZE, 0
            else:
                after, phase = (BLANK if blank_length >= 1 else RESUME), 1
                group.slot = group.new_slot
        elif before == BLANK:
            if phase == PHASES - 1:
                after, phase = IDLE, 0
            elif phase + 1 <= blank_length:
                after, phase = BLANK, phase + 1
            else:
                after, phase = RESUME, phase + 1
        elif phase == PHASES - 1:
            after, phase = IDLE, 0
        else:
            after, phase = RESUME, phase + 1
        self.record_transition(edge, number, before, after)
        group.state, group.phase = after, phase

    def boundary_templates(self, lane):
        for local, address in lane.loaded.items():
            lane.store[address] = lane.running[local]
        lane.loaded = {}
        for local in range(LANE_GROUPS):
            group = self.groups[lane.index * LANE_GROUPS + local]
            if group.state == RESUME:
                address = store_address(local, group.slot, group.phase)
                lane.loaded[local] = address
                lane.running[local] = lane.store[address]
            else:
                lane.running[local] = 0

    def record_transition(self, edge, number, before, after):
        bin_number = LEGAL_TRANSITIONS.get((before, after))
        if bin_number is None:
            raise ModelError(f"illegal transition {STATE_NAMES[before]} to {STATE_NAMES[after]} "
                             f"of group {number} at edge {edge}")
        self.bins[bin_number] += 1
        self.edge_transitions.append((edge, number, before, after))


# Self-test

FIRST_ROUND = {
    4: [
        (0, 0), (0, 1), (0, 2), (0, 3), (1, 0), (2, 0), (3, 0), (4, 0),
        (5, 0), (6, 0), (7, 0), (1, 1), (2, 1), (3, 1), (4, 1), (5, 1),
        (6, 1), (7, 1), (1, 2), (2, 2), (3, 2), (4, 2), (5, 2), (6, 2),
        (7, 2), (1, 3), (2, 3), (3, 3), (4, 3), (5, 3), (6, 3), (7, 3),
    ],
    2: [
        (0, 0), (0, 1), (1, 0), (2, 0), (3, 0), (4, 0), (5, 0), (6, 0),
        (7, 0), (8, 0), (9, 0), (10, 0), (11, 0), (12, 0), (13, 0), (14, 0),
        (15, 0), (1, 1), (2, 1), (3, 1), (4, 1), (5, 1), (6, 1), (7, 1),
        (8, 1), (9, 1), (10, 1), (11, 1), (12, 1), (13, 1), (14, 1), (15, 1),
    ],
}

# Bit of the last lane's DAC valid flag, and the last position of each frame with its channel
PACKING = {4: (68, 135, 255, 223), 2: (40, 69, 511, 479)}

UPDATE_CASES = [
    (0, 16, 4, 1),
    (100, -50, 2, 62),
    (3, 1, 2, 2),
    (-32768, 32752, 0, 32752),
    (-32768, 32752, 7, -32768 + 511),
    (5, -7, 3, 3),
]


def edge_trace(model, steps):
    trace = []
    for inputs in steps:
        trace.append(model.step(inputs))
    return trace


def latency_scenario():
    model = HermippeModel()
    steps = [Inputs(rst_n=0, link_rst_n=0) for _ in range(4)]
    release = len(steps) + 2
    first = release + model.clear_cycles + 40
    steps += [Inputs() for _ in range(first - len(steps))]
    sample = Inputs()
    sample.valid[1], sample.frame_start[1], sample.sample[1] = 1, 1, 2048 + 100
    steps += [sample] + [Inputs() for _ in range(10)]
    trace = edge_trace(model, steps)
    corrected = next(k for k, outputs in enumerate(trace) if outputs.corrected_valid[1])
    dac = next(k for k, outputs in enumerate(trace) if outputs.dac_valid[1])
    return model.release, corrected - first, dac - first, trace[dac].dac_code[1], trace[corrected].corrected_sample[1]


def clear_end_scenario(clear_words):
    # Offer one sample in the last cycle of the clear and one at the edge at which clear_done is seen
    model = HermippeModel(clear_words=clear_words)
    steps = [Inputs(rst_n=0, link_rst_n=0) for _ in range(4)]
    end = len(steps) + 2 + model.clear_cycles
    steps += [Inputs() for _ in range(end - 1 - len(steps))]
    for _ in range(2):
        sample = Inputs()
        sample.valid[0], sample.sample[0] = 1, 2048 + 7
        steps.append(sample)
    steps += [Inputs() for _ in range(10)]
    trace = edge_trace(model, steps)
    return end, [k for k, outputs in enumerate(trace) if outputs.corrected_valid[0]]


def self_test(broken):
    failures = 0

    def check(name, got, want):
        nonlocal failures
        if got == want:
            print(f"  ok    {name}")
        else:
            failures += 1
            print(f"  FAIL  {name}: got {got!r}, expected {want!r}")

    print("self-test of the reference model")

    # Check the CRC example
    check("CRC of A5 3C 00 02 04", crc8([0xA5, 0x3C, 0x00, 0x02, 0x04]), 0x68 if broken else 0x69)

    # Check the scan order
    print(f"  lanes {LANES}, {LANE_GROUPS} groups a lane, {FRAME_SAMPLES}-sample frames")
    input_bits, dac_valid_bit, last_position, last_channel = PACKING[LANES]
    check("scan order, first round", [scan_position(p) for p in range(32)], FIRST_ROUND[LANES])
    check("scan order, last position", (last_position, SCAN_ORDER[last_position]), (FRAME_SAMPLES - 1, last_channel))
    check("scan order covers every channel once", sorted(SCAN_ORDER), list(range(LANE_CHANNELS)))

    # Check the update rule by hand values
    for template, x, step, expected in UPDATE_CASES:
        check(f"update t={template} x={x} k={step}", update_direct(template, x, step), expected)
        check(f"reassociated t={template} x={x} k={step}", update_reassociated(template, x, step), expected)

    # Compare both update forms over random values
    generator = random.Random(7)
    mismatches = 0
    for _ in range(200000):
        template = generator.randint(-32768, 32752)
        x = generator.randint(-2048, 2047) * 16
        step = generator.randint(0, 7)
        if update_direct(template, x, step) != update_reassociated(template, x, step):
            mismatches += 1
    check("update forms agree on 200,000 random values", mismatches, 0)

    # Check rounding and the servo
    check("corrected sample at d = 65520", round_corrected(65520), 4095)
    check("corrected sample at d = -65520", round_corrected(-65520), -4095)
    check("DAC code of a cleared word", dac_code(0), 128)
    check("servo saturates high", servo_update((1 << 31) - 10, 4095, 15), (1 << 31) - 1)
    check("servo saturates low", servo_update(-(1 << 31) + 10, -4095, 15), -(1 << 31))

    # Check latencies on one sample
    release, corrected_latency, dac_latency, code, value = latency_scenario()
    check("release edge after 4 reset cycles", release, 6)
    check("corrected-sample latency", corrected_latency, CORRECTED_DELAY)
    check("DAC latency", dac_latency, DAC_DELAY)
    check("corrected value of an IDLE sample", value, 100)

    # Check the end of the clear at both macro depths
    for words in (512, 1024):
        end, outputs = clear_end_scenario(words)
        check(f"clear of {words} words: first judged edge R + {end - 6}, one output", (end - 6, outputs),
              (words + CLEAR_TAIL, [end + CORRECTED_DELAY]))
    check("DAC code after c = 100, gain 4", code, dac_code(100 * 16))

    # Check the guard of each revision at the rails and at |d| = 2^k
    for eco, guard_off, threshold, want in ((True, False, 15, [False, False, False, True]),
                                            (True, True, 15, [True, True, True, True]),
                                            (True, True, 14, [False, False, False, True]),
                                            (False, False, 0, [True, True, True, True])):
        model = HermippeModel(eco=eco, guard_off=guard_off)
        model.threshold = threshold
        got = [model.guard_passes(sample, difference) for sample, difference in
               ((0, 0), (4095, 0), (2048, -(1 << threshold)), (2048, (1 << threshold) - 1))]
        check(f"guard, eco={eco} guard_off={guard_off} k={threshold}", got, want)

    # Check that an illegal transition is refused
    try:
        HermippeModel().record_transition(0, 3, IDLE, BLANK)
        refused = False
    except ModelError:
        refused = True
    check("IDLE to BLANK is refused", refused, True)

    # Check a port word round trip
    inputs = Inputs(sample=[1, 4095, 2048, 7][:LANES], frame_start=[1, 0, 0, 1][:LANES], valid=[1, 1, 0, 1][:LANES],
                    strobe=1, site=31, slot=5, rst_n=1, link_rst_n=0, scan_en=0)
    check("stimulus word round trip", Inputs.from_word(inputs.word()), inputs)
    check("stimulus word width", Inputs(scan_en=1).word().bit_length(), input_bits)

    # Check the last lane's DAC record at its place in the output word
    outputs = Outputs()
    outputs.dac_valid[LANES - 1] = 1
    outputs.dac_channel[LANES - 1] = LANE_CHANNELS - 1
    check("DAC valid flag of the last lane", outputs.word().bit_length() - 1, dac_valid_bit)
    check("DAC channel of the last lane", outputs.word() >> (dac_valid_bit - CHANNEL_BITS) & (LANE_CHANNELS - 1),
          LANE_CHANNELS - 1)

    print(f"self-test {'FAILED' if failures else 'passed'} ({failures} failures)")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Hermippe-ASE reference model")
    parser.add_argument("--self-test", action="store_true", help="check hand-computed values")
    parser.add_argument("--broken", action="store_true", help="use one wrong expectation to show a failure")
    arguments = parser.parse_args()
    if not arguments.self_test:
        parser.print_help()
        return 2
    return 1 if self_test(arguments.broken) else 0


if __name__ == "__main__":
    sys.exit(main())
