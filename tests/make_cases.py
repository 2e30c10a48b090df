# Test case list

import argparse
import bisect
import copy
import functools
import itertools
import math
import random
import sys
import tempfile
from pathlib import Path

import casegen
from casegen import LANES, SCAN_ORDER, Case, CaseError, check_case
from model.hermippe_model import (BLANK, CHANNEL_BITS, CLEAR_CYCLES, CLEAR_TAIL, CLEAR_WORDS, CORRECTED_BITS,
                                  DAC_BASE, DAC_BITS, DAC_DELAY, DESTINATION, FRAME_SAMPLES, FREEZE, GAP_CYCLES,
                                  GROUP_CHANNELS, GUARD_OFF_THRESHOLD, IDLE, INPUT_BITS, LANE_GROUPS, LINK_RST_N_BIT,
                                  OUTPUT_BITS, PHASES, RESUME, RST_N_BIT, STATE_NAMES, STROBE_BIT, STROBE_DELAY,
                                  SYNC_BYTE, UPDATE_DELAY, HermippeModel, Inputs, crc8, raw_to_x, round_corrected,
                                  store_address, update_direct)

CASES = Path(__file__).resolve().parent / "cases"


def clear_cycles():
    # The edges from R to clear_done of the clear that the model runs now
    return HermippeModel.default_clear_words + CLEAR_TAIL
RESET_CYCLES = 30
FIRST_FRAME = 700
FRAME_RATE_HZ = 30000


def smoke(name="smoke", **level):
    case = Case(name, seed=1, link_phases=2, **level, description="""
        Both resets for 30 cycles, the SRAM clear, then three full frames on all four lanes with gaps of 40
        cycles and the default configuration. Group 10 (lane 1) is strobed with slot 3 before the first frame,
        so that frame is its phase 0 and the next two are BLANK phases 1 and 2. No packets are sent.""")
    case.reset(RESET_CYCLES)
    case.strobe(site=10, slot=3, cycle=580)
    case.advance_to(600)
    case.frame()
    for _ in range(2):
        case.idle(40)
        case.frame()
    case.finish(tail=40)
    return case


def frame_periods(period_ns):
    # Alternate the two whole cycle counts around the frame period of the front end
    cycles = 1e9 / FRAME_RATE_HZ / period_ns
    return math.floor(cycles), math.ceil(cycles)


def workload(name="workload", eco=False, note="This run gives the power activity.", guard_off=False,
             period_ns=casegen.PERIOD_NS):
    short, long = frame_periods(period_ns)
    case = Case(name, seed=2, link_phases=2, eco=eco, guard_off=guard_off, period_ns=period_ns, description=f"""
        Eight full frames on all four lanes at 30 kS/s (frame periods of {short:,} and {long:,} cycles, the lanes in
        step as the front end delivers them). Strobes on groups 5, 8, 13, 19, 22,
        27 and 30 with several slots: between frames, in mid-frame inside a same-group run, at the last sample,
        one cycle after it, at the tracker update edge, inside the boundary sequence, twice on consecutive
        cycles, and during BLANK. Writes land in mid-frame: group 5 step 3 and blank 0, lane 0 gain 7, group 13
        step 1 and blank 1, group 30 step 6, lane 2 gain 15 and the reserved address 0x24; a packet for another
        destination and one with a wrong check byte are dropped. {note}""")
    case.reset(RESET_CYCLES)
    offsets = {0: 0, 1: 0, 2: 0, 3: 0}
    starts = []
    spans = []
    start = FIRST_FRAME
    for frame in range(8):
        starts.append(start)
        start += short if frame % 2 == 0 else long

    # Place the frames
    for frame, start in enumerate(starts):
        case.advance_to(start)
        spans.append(case.frame(offsets=offsets))

    def last(frame, lane):
        return spans[frame][lane][1]

    # Place the strobes
    case.strobe(site=5, slot=1, cycle=starts[0] - 200)
    case.strobe(site=13, slot=2, cycle=starts[0] + 100)
    case.strobe(site=22, slot=3, cycle=starts[1] + 2000)
    case.strobe(site=22, slot=6, cycle=starts[1] + 2001)
    case.strobe(site=13, slot=4, cycle=starts[2] + 50)
    case.strobe(site=30, slot=7, cycle=starts[2] + 3000)
    case.strobe(site=5, slot=1, cycle=starts[3] + offsets[0] + 161)
    case.strobe(site=19, slot=5, cycle=last(4, 2))
    case.strobe(site=8, slot=0, cycle=last(4, 1) + 3)
    case.strobe(site=5, slot=2, cycle=last(5, 0) + 12)
    case.strobe(site=27, slot=0, cycle=last(5, 3) + 1)

    # Send the packets
    case.command(0x05, 0x0003, cycle=starts[0] + 128)
    case.command(0x20, 0x0007, cycle=starts[2] + 128)
    case.command(0x0D, 0x0101, cycle=starts[3] + 128)
    case.command(0x1E, 0x0206, cycle=starts[4] + 128)
    case.command(0x24, 0x0007, cycle=starts[5] + 128)
    case.command(0x22, 0x000F, cycle=starts[5] + 200)
    case.command(0x00, 0x3F07, cycle=starts[6] + 100, destination=0x3D)
    case.command(0x01, 0x3F07, cycle=starts[6] + 180, corrupt=True)

    case.finish(tail=60)
    case.mid_frame_writes = True
    return case


def workload_eco():
    return workload("workload_eco", eco=True, note="""The ECO revision runs the same stimulus, where the write to
        0x24 sets k = 7 in mid-frame, and this run gives its power activity.""")


def workload_meco():
    case = workload("workload_meco", eco=True, guard_off=True, note="""The guard-off level of release 1.2 runs the
        same stimulus, with the guard off until the write to 0x24 sets k = 7 in mid-frame, and this run gives its
        power activity.""")
    case.stimulus_of = "workload_eco"
    return case


def check_same_stimulus(case):
    # The power runs of the two levels must drive the same ports, so that their activities compare
    for file in ("stim.mem", "cmd.mem"):
        if (CASES / case.name / file).read_bytes() != (CASES / case.stimulus_of / file).read_bytes():
            raise CaseError(f"{case.name}: {file} differs from that of {case.stimulus_of}")
    _, own = read_expectations(CASES / case.name)
    _, other = read_expectations(CASES / case.stimulus_of)
    differing = sum(1 for mine, theirs in zip(own[0], other[0]) if mine != theirs)
    print(f"{case.name}: stimulus and commands equal those of {case.stimulus_of}; the first expectations differ "
          f"in {differing} cycle(s)")


def data_word(step=4, blank=2):
    return (blank & 0x3F) << 8 | (step & 7)


def short_frames(case, count, samples=8, period=44):
    spans = []
    for _ in range(count):
        start = case.cursor
        spans.append(case.frame(samples=samples))
        case.advance_to(start + period)
    return spans


def tracker(name="tracker", **level):
    case = Case(name, seed=11, **level, description="""
        Every legal tracker transition on 65 owning frames (four full frames, 59 short frames of eight samples and
        two full frames). Lanes are offset by 0, 1, 3 and 6 cycles. Groups 1, 9 and 17 have B = 0, group 3 has B = 63,
        group 10 has B = 1 and the others keep B = 2; lanes 0 and 1 run gains 15 and 13 so that held servo words
        show in the DAC codes. Strobes fall in the gap before the first frame, in mid-frame, during BLANK (group 2),
        in the middle of group 1's same-group run while it is in RESUME, twice on consecutive cycles (group 11),
        at the last sample of a lane (seen) and one cycle after it (not seen), at the tracker update edge of an
        IDLE group and of a RESUME group, and inside the write-back and load. Group 3 runs BLANK to phase 63 and
        then IDLE, group 17 runs RESUME to phase 63 on a full frame and then IDLE, where its output must be
        s - 2048 again. A last part on frames of twelve samples, the lanes in step, gives every group B = 4 to 7
        and steps 1 to 3 and strobes seven groups in each window between a lane's last sample and its tracker
        update, so that all 32 are found unseen once. After BLANK and two RESUME phases each group is restarted on
        another slot with B changed in bit 0, strobed in the gap so that no update finds it unseen, and then on
        its first slot again, so that every group of every lane reloads distinct templates that it wrote back.""")
    case.reset(RESET_CYCLES)
    offsets = {0: 0, 1: 1, 2: 3, 3: 6}

    # Configure before the first frame
    case.command(0x01, data_word(step=2, blank=0), cycle=160)
    case.command(0x03, data_word(step=3, blank=63), cycle=200)
    case.command(0x09, data_word(step=1, blank=0), cycle=240)
    case.command(0x11, data_word(step=5, blank=0), cycle=280)
    case.command(0x0A, data_word(step=4, blank=1), cycle=320)
    case.command(0x20, 15, cycle=360)
    case.command(0x21, 13, cycle=400)

    # Strobe in the gap
    for cycle, site, slot in ((560, 1, 1), (562, 2, 2), (564, 3, 3), (566, 4, 4), (568, 17, 5), (570, 25, 6)):
        case.strobe(site=site, slot=slot, cycle=cycle)

    # First frame with mid-frame strobes
    first = case.advance_to(FIRST_FRAME)
    spans = [case.frame(offsets=offsets)]
    case.strobe(site=9, slot=6, cycle=first + 100)
    case.strobe(site=10, slot=7, cycle=first + 150)
    case.strobe(site=26, slot=0, cycle=first + 200)

    # Strobe at the update edges and in the write-back
    last = {lane: spans[0][lane][1] for lane in range(LANES)}
    case.strobe(site=6, slot=1, cycle=last[0] + 3)
    case.strobe(site=12, slot=2, cycle=last[1] + 3)
    case.strobe(site=20, slot=3, cycle=last[2] + 3)
    case.strobe(site=7, slot=4, cycle=last[0] + 8)
    case.strobe(site=5, slot=5, cycle=last[0] + 20)
    case.strobe(site=28, slot=6, cycle=last[3] + 12)

    # Second frame: RESUME run, BLANK, consecutive strobes, last-sample strobes
    second = case.advance_to(case.cursor + 60)
    spans.append(case.frame(offsets=offsets))
    case.strobe(site=1, slot=2, cycle=second + 33)
    case.strobe(site=2, slot=3, cycle=second + 120)
    case.strobe(site=11, slot=2, cycle=second + 160)
    case.strobe(site=11, slot=6, cycle=second + 161)
    last = {lane: spans[1][lane][1] for lane in range(LANES)}
    case.strobe(site=21, slot=1, cycle=last[2])
    case.strobe(site=27, slot=4, cycle=last[3] + 1)
    case.strobe(site=9, slot=7, cycle=last[1] + 3)

    run_out_phases(case, offsets)
    case.finish(tail=60)
    return case


def run_out_phases(case, offsets, **reloads):
    # Two more full frames
    for _ in range(2):
        case.advance_to(case.cursor + 60)
        case.frame(offsets=offsets)

    # Run out the phases on short frames
    case.advance_to(case.cursor + 60)
    short_frames(case, 59)

    # Phase 63 and the IDLE frame after it
    for _ in range(2):
        case.advance_to(case.cursor + 60)
        case.frame(offsets=offsets)
    template_sequences(case, **reloads)


def template_level(lane, channel, position, frame):
    group = channel // GROUP_CHANNELS
    sign = 1 if (group + lane) % 2 else -1
    return 2048 + sign * (300 + 60 * group + 25 * lane) + 7 * ((position + frame) % 5) - 14


def level_frame(case, samples, level):
    start = case.cursor
    for lane in range(LANES):
        for position in range(samples):
            channel = SCAN_ORDER[position]
            case.sample(lane, start + position, value=level(lane, channel, position), frame_start=int(position == 0),
                        channel=channel)
    case.advance_to(start + samples)
    return start + samples - 1


def template_sequences(case, samples=12, batch=7):
    first_slot = {group: (3 * group + 1) % 8 for group in range(32)}
    second_slot = {group: (first_slot[group] + 4) % 8 for group in range(32)}
    count = 0

    def frame():
        nonlocal count
        start = case.cursor
        number = count
        last = level_frame(case, samples,
                           lambda lane, channel, position: template_level(lane, channel, position, number))
        count += 1
        case.advance_to(start + 60)
        return last

    def configure(blank):
        cycle = case.advance_to(case.cursor + 60)
        for group in range(32):
            case.command(group, data_word(step=1 + group % 3, blank=blank(group)), cycle=cycle)
            cycle += 40
        case.advance_to(cycle + 40)

    # Set blank lengths 4 to 7 and steps 1 to 3 on every group
    configure(lambda group: 4 + group % 4)

    # Strobe a batch of groups after each frame's last sample, so one tracker update finds them unseen
    for first in range(0, 32, batch):
        last = frame()
        for offset, group in enumerate(range(first, min(first + batch, 32))):
            case.strobe(site=group, slot=first_slot[group], cycle=last + 1 + offset)
    for _ in range(11):
        frame()

    # Restart every group on another slot with blank lengths 5, 4, 7 and 6, then on its first slot
    configure(lambda group: (4 + group % 4) ^ 1)
    for slots in (second_slot, first_slot):
        start = case.cursor
        for group in range(32):
            case.strobe(site=group, slot=slots[group], cycle=start + group)
        case.advance_to(start + 40)
        for _ in range(10):
            frame()


def frames(name="frames", **level):
    case = Case(name, seed=12, **level, description="""
        Frame and burst rules on all four lanes. A burst starts during the SRAM clear and runs past its end, so its
        first samples are ignored and the rest are stray. Groups 0, 8, 16 and 24 (B = 0) and 5, 13, 21 and 29
        (B = 2) are strobed before the first frame so that the phase shows. Frame starts come at positions 1, 2, 3
        and 200 of accepted frames, each followed by a full merged burst; bursts follow accepted frames after gaps
        of 0, 16, 24, 25, 31 and 32 empty cycles, of which only the last is accepted and those of 0 and 16
        start by edge F + 24; a frame loses one valid pulse (255 samples, a short frame) and is followed by
        a normal frame; a frame start arrives in mid-frame (position 128); stray samples follow a frame after its
        256th sample and after its fourth empty cycle.""")
    frame_rules(case, observed=(0, 8, 16, 24), blanked=(5, 13, 21, 29), late_start=200, lost_position=100)
    return case


def frame_rules(case, observed, blanked, late_start, lost_position, burst_samples=FRAME_SAMPLES,
                gaps=(0, 16, 24, 25, 31, 32)):
    case.reset(RESET_CYCLES)
    for index, (group, step) in enumerate(zip(observed, (2, 3, 1, 0))):
        case.command(group, data_word(step=step, blank=0), cycle=160 + 40 * index)
    case.command(0x22, 14, cycle=320)

    # Burst across the end of the clear
    case.advance_to(430)
    case.frame()

    # Strobe before the first frame
    for index, site in enumerate(observed + blanked):
        case.strobe(site=site, slot=index % 8, cycle=case.cursor + 5 + 2 * index)
    case.advance_to(case.cursor + 60)
    case.frame()

    # Frame starts at positions 1, 2, 3 and a late one
    for position in (1, 2, 3, late_start):
        case.advance_to(case.cursor + 40)
        case.frame(samples=position)
        case.frame()

    # Gaps around the rule of 32 empty cycles and the merge window of 24
    case.gap_starts = {}
    for gap in gaps:
        case.advance_to(case.cursor + 40)
        case.frame()
        case.advance_to(case.cursor + gap)
        spans = case.frame(samples=burst_samples)
        case.gap_starts[gap] = {lane: first for lane, (first, _) in spans.items()}

    # A lost valid pulse, then a normal frame
    case.advance_to(case.cursor + 40)
    case.frame(samples=FRAME_SAMPLES - 1, gaps={(lane, lost_position): 1 for lane in range(LANES)})
    case.advance_to(case.cursor + 40)
    case.frame()

    # A start in mid-frame
    case.advance_to(case.cursor + 40)
    case.frame(samples=FRAME_SAMPLES // 2)
    case.frame()

    # Stray samples after the last sample of a frame and after the fourth empty cycle
    for lane in range(LANES):
        case.sample(lane, case.cursor + 2)
        case.sample(lane, case.cursor + 3)
        case.sample(lane, case.cursor + 12)
    case.advance_to(case.cursor + 60)
    case.frame()
    case.finish(tail=60)


def numerics(name="numerics", **level):
    case = Case(name, seed=13, **level, description="""
        Loop and servo arithmetic. Lanes 0 to 2 put their 24 groups into RESUME with B = 0 and steps 0 to 7 (group
        G has step G mod 8), and run full frames whose same-group runs alternate raw samples 0 and 4095, with
        other positions at 0, 1, 2047, 2048, 4094, 4095 or the waveform, so that errors reach the ends of their
        range at every step. Their gains step through 0 to 15 over the frames. Lane 3 keeps its groups IDLE at
        gain 15 and runs short frames of raw 4095 on positions 0 to 3 and raw 0 on positions 4 to 7 until the
        integrators saturate at both ends, and its DAC codes reach 0 and 255.""")
    case.reset(RESET_CYCLES)
    levels = (0, 1, 2047, 2048, 4094, 4095)

    # Configure steps, blank lengths and the first gains
    cycle = 140
    for group in range(24):
        case.command(group, data_word(step=group % 8, blank=0), cycle=cycle)
        cycle += 40
    for lane, gain in ((0, 0), (1, 1), (2, 2), (3, 15)):
        case.command(0x20 + lane, gain, cycle=cycle)
        cycle += 40

    # Strobe the groups of lanes 0 to 2
    case.advance_to(max(cycle, 1400))
    for group in range(24):
        case.strobe(site=group, slot=group % 8, cycle=case.cursor + group)
    case.advance_to(case.cursor + 40)

    # Full frames with extreme samples on lanes 0 to 2
    noise = random.Random(13)
    for frame in range(8):
        start = case.cursor
        for lane in range(3):
            for position in range(FRAME_SAMPLES):
                slot = position % 32
                if slot < 4:
                    value = 4095 if (slot + frame + lane) % 2 else 0
                elif (position + frame) % 5 == 0:
                    value = None
                else:
                    value = noise.choice(levels)
                case.sample(lane, start + position, value=value, frame_start=int(position == 0),
                            channel=SCAN_ORDER[position])
        last = start + FRAME_SAMPLES - 1

        # Step the gains through 0 to 15
        if frame < 5:
            for lane in range(3):
                case.command(0x20 + lane, (3 * (frame + 1) + lane) % 16, cycle=start + 40 + 45 * lane)
        case.advance_to(last + 60)

    # Saturate lane 3 at both ends
    for frame in range(40):
        start = case.cursor
        for position in range(8):
            case.sample(3, start + position, value=4095 if position < 4 else 0, frame_start=int(position == 0),
                        channel=SCAN_ORDER[position])
        case.advance_to(start + 44)
    case.finish(tail=60)
    return case


def config(name="config", **level):
    case = Case(name, seed=14, link_phases=17, **level, description="""
        Configuration writes of steps, blank lengths and gains around frame boundaries, run at 17 link phase
        offsets. Lanes are offset by 0, 1, 3 and 6 cycles. Every write's check byte lies at least 250 ns clear of
        every copy edge at every phase: some land just before a boundary and take effect at it, others land just
        after a copy edge and wait for the next boundary, and some land in mid-frame. Groups 2, 10, 18 and 26 run
        in RESUME so that step changes show, groups 4, 12, 20 and 28 are strobed after blank-length changes, and
        gains change with large values so that the DAC codes move. Every phase must give the same trace, equal to
        the model.""")
    case.reset(RESET_CYCLES)
    offsets = {0: 0, 1: 1, 2: 3, 3: 6}
    case.command(0x02, data_word(step=1, blank=0), cycle=160)
    case.command(0x0A, data_word(step=6, blank=0), cycle=200)
    case.command(0x12, data_word(step=3, blank=0), cycle=240)
    case.command(0x1A, data_word(step=0, blank=0), cycle=280)
    case.command(0x20, 12, cycle=320)
    case.command(0x23, 14, cycle=360)
    for index, site in enumerate((2, 10, 18, 26)):
        case.strobe(site=site, slot=index + 1, cycle=560 + index)

    # Writes around each boundary
    plan = [
        [(0x02, data_word(step=5, blank=0), -48), (0x21, 15, 40), (0x04, data_word(step=4, blank=0), 120)],
        [(0x0A, data_word(step=2, blank=0), -48), (0x0C, data_word(step=4, blank=5), 40), (0x22, 13, 120)],
        [(0x12, data_word(step=7, blank=0), -48), (0x14, data_word(step=4, blank=1), 40), (0x20, 0, 120)],
        [(0x1A, data_word(step=4, blank=0), -48), (0x1C, data_word(step=4, blank=3), 40), (0x23, 9, 120)],
        [(0x02, data_word(step=0, blank=0), -48), (0x21, 5, 40), (0x0A, data_word(step=7, blank=0), 120)],
        [(0x12, data_word(step=2, blank=0), -48), (0x20, 15, 40), (0x22, 11, 120)],
    ]
    case.advance_to(FIRST_FRAME)
    for writes in plan:
        start = case.cursor
        spans = case.frame(offsets=offsets)
        copy_edge = spans[0][1] + 4
        for address, data, offset in writes:
            case.command(address, data, cycle=copy_edge + offset if offset > 0 else copy_edge + offset)
        case.advance_to(max(case.cursor + 40, start + 330))

    # Strobe after the blank-length changes
    for index, site in enumerate((4, 12, 20, 28)):
        case.strobe(site=site, slot=index, cycle=FIRST_FRAME + 330 * (index + 1) + 290)
    for _ in range(3):
        start = case.cursor
        case.frame(offsets=offsets)
        case.advance_to(max(case.cursor + 40, start + 330))
    case.finish(tail=60)
    return case



# Packets at resets

LINK_ENABLE_EDGE = 3
LINK_ENABLE_CHOICES = (2, 3, 4)
CORE_ENABLE_CHOICES = (2, 3, 4, 5)
EDGE_CLEARANCE_NS = 6.0
REGISTER_DEFAULTS = {"step": 4, "blank": 2, "gain": 4}


def first_link_edge_after(time_ns):
    return math.floor(time_ns / casegen.LINK_PERIOD_NS)


def register_fields(address, data):
    if address < 0x20:
        return ("group", address), (data & 7, data >> 8 & 0x3F)
    if address < 0x24:
        return ("lane", address - 0x20), (data & 0xF,)
    return None, None


def model_trace(case, stimulus, writes, model=None):
    model = model or HermippeModel(eco=case.eco, guard_off=case.guard_off)
    by_cycle = {}
    for cycle, address, data in writes:
        by_cycle.setdefault(cycle, []).append((address, data))
    expect = []
    for cycle, word in enumerate(stimulus):
        for address, data in by_cycle.get(cycle, ()):
            model.write(address, data)
        expect.append(model.step(Inputs.from_word(word)).word())
    return expect


class ResetCase(Case):
    """A case whose packets may end next to a reset, modelled from the reset rules of the specification."""

    def __init__(self, *arguments, **keywords):
        super().__init__(*arguments, **keywords)
        self.pinned = set()
        self.either = set()
        self.around = []

    def set_reset(self, start, end, core=True, link=True):
        if core:
            self.core_resets.append((start, end))
        if link:
            self.link_resets.append((start, end))

    def packet_at(self, crc_link_cycle, address, data, destination=DESTINATION, pinned=False, either=False,
                  around=None):
        self.send(crc_link_cycle - 5, casegen.packet_bytes(address, data, destination))
        if pinned:
            self.pinned.add(crc_link_cycle)
        if either:
            self.either.add(crc_link_cycle)
        if around:
            self.around.append((crc_link_cycle, *around))
        return crc_link_cycle

    def check_around(self, stimulus):
        # Find each packet's reset edge again from the rendered resets, at this case's own clock period
        period = self.period_ns
        edges = {}
        for bit in (RST_N_BIT, LINK_RST_N_BIT):
            for start, end in casegen.reset_intervals(stimulus, bit):
                edges[start] = (first_link_edge_after(start * period + period / 2),
                                first_link_edge_after(end * period + period / 2))
        for link_cycle, start, kind, offset in self.around:
            if start not in edges:
                raise CaseError(f"{self.name}: no reset starts at cycle {start} for the packet ending at link cycle "
                                f"{link_cycle}")
            edge = edges[start][kind == "rise"]
            if link_cycle - edge != offset:
                raise CaseError(f"{self.name}: the packet ending at link cycle {link_cycle} lies {link_cycle - edge} "
                                f"link cycle(s) from the {kind} of the reset at cycle {start} (link edge {edge}), "
                                f"not {offset}, at {period} ns")
        if self.around:
            print(f"{self.name}: {len(self.around)} packets end at their planned link cycles around "
                  f"{len({entry[1:3] for entry in self.around})} reset edges at {period} ns")

    def reset_windows(self, stimulus, core_enable, link_enable):
        period = self.period_ns
        windows = []
        for bit, enable in ((RST_N_BIT, core_enable), (LINK_RST_N_BIT, link_enable)):
            for start, end in casegen.reset_intervals(stimulus, bit):
                fall, rise = start * period, end * period

                # Keep both readings of the drive time clear of link edges
                for time_ns in ((fall, rise) if start > 0 else (rise,)):
                    edge = first_link_edge_after(time_ns - EDGE_CLEARANCE_NS)
                    edge_time = casegen.link_edge_time(edge, 0.0)
                    if time_ns - EDGE_CLEARANCE_NS < edge_time < time_ns + period / 2 + EDGE_CLEARANCE_NS:
                        raise CaseError(f"{self.name}: reset edge at {time_ns:.1f} ns lies next to link edge {edge}")
                fall_edge = first_link_edge_after(fall + period / 2)
                enable_edge = first_link_edge_after(rise + period / 2) + enable - 1
                windows.append((bit, fall, fall_edge, enable_edge))
        return windows

    def parse(self, stimulus, core_enable, link_enable):
        windows = self.reset_windows(stimulus, core_enable, link_enable)
        window, count, previous, packets = [], 0, -1, []
        for link_cycle in sorted(self.link_bytes):
            if any(previous < fall_edge <= link_cycle for _, _, fall_edge, _ in windows):
                window, count = [], 0
            previous = link_cycle
            if any(fall_edge <= link_cycle < enable_edge for _, _, fall_edge, enable_edge in windows):
                continue
            window = (window + [self.link_bytes[link_cycle]])[-6:]
            count += 1
            if count >= 6 and window[0] == SYNC_BYTE and window[5] == crc8(window[:5]):
                packets.append((link_cycle, window[1], window[2], window[3] << 8 | window[4]))
                window, count = [], 0

        # Sort the packets by outcome
        outcomes = []
        for link_cycle, destination, address, data in packets:
            crc_time = casegen.link_edge_time(link_cycle, 0.0)
            in_flight = [bit for bit, fall, _, _ in windows if crc_time < fall <= crc_time + casegen.BRIDGE_LATENCY_NS]
            if destination != DESTINATION:
                outcome = "other destination"
            elif RST_N_BIT in in_flight:
                outcome = "cleared by the core reset"
            elif LINK_RST_N_BIT in in_flight:
                outcome = "either"
            else:
                outcome = "applied"
            outcomes.append((link_cycle, address, data, crc_time, outcome))
        return outcomes

    def run_model(self, stimulus, writes):
        model = HermippeModel(eco=self.eco, guard_off=self.guard_off)
        return model, model_trace(self, stimulus, writes, model)

    def build(self):
        period = self.period_ns
        print(f"{self.name}: rendering {self.length or self.finish()} cycles at {period} ns")
        stimulus = self.stimulus()
        casegen.check_link_in_time(self.link_bytes, len(stimulus), period)
        self.check_around(stimulus)
        outcomes = self.parse(stimulus, LINK_ENABLE_EDGE, LINK_ENABLE_EDGE)

        # Check that the outcome does not hang on an unstated enable edge
        def settled(result):
            return {entry for entry in result if entry[0] not in self.pinned}
        for core_enable in CORE_ENABLE_CHOICES:
            for link_enable in LINK_ENABLE_CHOICES:
                other = self.parse(stimulus, core_enable, link_enable)
                if settled(other) != settled(outcomes):
                    raise CaseError(f"{self.name}: the outcome changes with the parser's enable edge "
                                    f"({core_enable} after rst_n, {link_enable} after link_rst_n): "
                                    f"{sorted(settled(other) ^ settled(outcomes))}")

        # Follow the shadow registers and find the writes whose landing the specification leaves open
        shadow = {}
        core_starts = [start for start, _ in casegen.reset_intervals(stimulus, RST_N_BIT)]
        sure, open_writes = [], []
        for link_cycle, address, data, crc_time, outcome in outcomes:
            cycle = casegen.landing_cycle(crc_time, period)
            key, fields = register_fields(address, data)
            last_reset = max([start for start in core_starts if start <= cycle], default=None)
            present = shadow.get(key)
            if present is not None and present[1] is not None and last_reset is not None and present[1] < last_reset:
                present = None
            if outcome == "applied":
                sure.append((cycle, address, data))
                if key is not None:
                    shadow[key] = (fields, cycle)
            elif outcome == "either":
                default = None
                if key is not None and key[0] == "group":
                    default = (REGISTER_DEFAULTS["step"], REGISTER_DEFAULTS["blank"])
                elif key is not None:
                    default = (REGISTER_DEFAULTS["gain"],)
                held = present[0] if present else default
                if key is not None and fields != held:
                    if link_cycle not in self.either:
                        raise CaseError(f"{self.name}: packet ending at link cycle {link_cycle} may land or not and "
                                        f"changes register 0x{address:02X}; mark it either=True")
                    open_writes.append((cycle, address, data))
            print(f"{self.name}:   packet 0x{address:02X} = 0x{data:04X} ending at link cycle {link_cycle} "
                  f"({crc_time:.0f} ns): {outcome}")
        if len(open_writes) > 1:
            raise CaseError(f"{self.name}: {len(open_writes)} writes may land or not, the format holds one")

        # Run the model for each outcome
        self.model_writes = sure + open_writes
        model, expect = self.run_model(stimulus, self.model_writes)
        variants = [expect]
        if open_writes:
            variants.append(self.run_model(stimulus, sure)[1])
            if variants[1] == variants[0]:
                raise CaseError(f"{self.name}: the open write does not show in the trace")

        # Keep every write clear of every copy edge
        copy_times = [casegen.clock_edge_time(edge, period) for edge, _ in model.copy_log]
        for link_cycle, address, data, crc_time, outcome in outcomes:
            if outcome in ("applied", "either"):
                for copy_time in copy_times:
                    if abs(copy_time - crc_time) <= casegen.COPY_MARGIN_NS:
                        raise CaseError(f"{self.name}: write to 0x{address:02X} ending at {crc_time:.1f} ns lies "
                                        f"within {casegen.COPY_MARGIN_NS:.0f} ns of the copy edge at {copy_time:.1f} ns")
        return stimulus, model, variants, outcomes

    def save(self, folder):
        folder = Path(folder)
        stimulus, model, variants, outcomes = self.build()
        folder.mkdir(parents=True, exist_ok=True)
        for stale in folder.glob("expect_alt*.mem"):
            stale.unlink()

        # Write the files
        casegen.write_mem(folder / "stim.mem", casegen.change_lines(stimulus, INPUT_BITS, casegen.STIM_DIGITS))
        casegen.write_mem(folder / "cmd.mem", casegen.command_lines(self.link_bytes))
        for index, expect in enumerate(variants):
            casegen.write_mem(folder / casegen.variant_name(index),
                              casegen.change_lines(expect, OUTPUT_BITS, casegen.EXPECT_DIGITS))
        casegen.write_mem(folder / "transitions.mem", [
            f"{casegen.transition_word(*entry[1:]):0{casegen.TRANSITION_DIGITS}x}" for entry in model.transitions])
        casegen.write_case_text(folder / "case.txt", len(stimulus), self.link_phases, len(variants), self.description,
                                getattr(self, "notes", ""), self.period_ns, self.clear_words)

        # Read the files back
        stored_stimulus, stored = read_expectations(folder)
        if stored_stimulus != stimulus:
            raise CaseError(f"{self.name}: stim.mem does not read back")
        for index, (expect, other) in enumerate(zip(variants, stored)):
            if expect != other:
                raise CaseError(f"{self.name}: {casegen.variant_name(index)} does not read back")
        names = {number: f"{casegen.STATE_NAMES[pair[0]]} to {casegen.STATE_NAMES[pair[1]]}"
                 for pair, number in casegen.LEGAL_TRANSITIONS.items()}
        applied = sum(1 for entry in outcomes if entry[4] == "applied")
        print(f"{self.name}: {len(stimulus)} cycles, {applied} write(s) applied, {len(variants)} expectation(s), "
              f"{len(model.copy_log)} copy edges, bins "
              + ", ".join(f"{number}:{model.bins[number]}" for number in sorted(names)))
        for path in sorted(folder.iterdir()):
            if path.stat().st_size > casegen.MAX_FILE_BYTES:
                raise CaseError(f"{self.name}: {path.name} has {path.stat().st_size} bytes")


def link_cycle_before(cycle, period_ns):
    return first_link_edge_after(cycle * period_ns) - 1


def quiet_cycle(cycle, period_ns):
    """The first cycle from `cycle` on whose edge both drive readings keep clear of link edges."""
    while True:
        time_ns = cycle * period_ns
        edge_time = casegen.link_edge_time(first_link_edge_after(time_ns - EDGE_CLEARANCE_NS), 0.0)
        if not time_ns - EDGE_CLEARANCE_NS < edge_time < time_ns + period_ns / 2 + EDGE_CLEARANCE_NS:
            return cycle
        cycle += 1


def cycle_of_link_edge(link_cycle, period_ns):
    return math.ceil(casegen.link_edge_time(link_cycle, 0.0) / period_ns)


def phantom_address():
    for first in range(256):
        check = crc8([SYNC_BYTE, DESTINATION, first, SYNC_BYTE, DESTINATION])
        second = crc8([SYNC_BYTE, DESTINATION, check, SYNC_BYTE, DESTINATION])
        if first >= 0x25 and check < 0x20 and check % 8 == 0 and check not in (0, 8) and second >= 0x25:
            return first, check, second
    raise CaseError("no address gives a phantom packet on an observed group")


def parser(name="parser", period_ns=casegen.PERIOD_NS, guard_off=False):
    first, phantom, second = phantom_address()
    case = ResetCase(name, seed=15, period_ns=period_ns, eco=guard_off, guard_off=guard_off, description=f"""
        Packet framing. Groups 0 and 8 run in RESUME (B = 0) so that their steps show in short frames of eight
        samples. The link reset alone is released six times so that the parser's first byte is each byte
        position of a packet to group 0 whose data bytes equal the sync and destination codes; each is followed
        back to back by a packet to group 0 and one to group 8 with new steps, which must land exactly once. Then
        the phantom packet: a packet to address 0x{first:02X} with data 0xA53C and check byte 0x{phantom:02X},
        followed by a packet to address 0x{second:02X}, so that the window across the two reads as a valid packet
        to group {phantom} with step 4, which must not land (group {phantom} runs in RESUME at step 1). A packet
        to destination 0x3D and one with a wrong check byte, both to group 0, are dropped.""")
    period = case.period_ns
    case.reset(quiet_cycle(RESET_CYCLES, period))

    # Configure and strobe the observed groups
    case.command(0x00, data_word(step=1, blank=0), cycle=160)
    case.command(0x08, data_word(step=2, blank=0), cycle=200)
    case.command(phantom, data_word(step=1, blank=0), cycle=240)
    for index, site in enumerate((0, 8, phantom)):
        case.strobe(site=site, slot=index + 1, cycle=560 + index)
    case.advance_to(FIRST_FRAME)
    case.frame()
    case.advance_to(case.cursor + 40)
    short_frames(case, 1)

    # Release the link reset at each byte position of a packet with sync and destination codes as data
    steps = [(3, 5), (6, 0), (2, 7), (5, 1), (0, 4), (7, 6)]
    for position, (step_zero, step_eight) in enumerate(steps):
        base = link_cycle_before(case.cursor, period) + 4
        tricky_start = base + 8
        enable_edge = tricky_start + position
        rise_link = enable_edge - LINK_ENABLE_EDGE + 1
        fall_cycle = quiet_cycle(cycle_of_link_edge(base, period) + 1, period)
        rise_cycle = quiet_cycle(cycle_of_link_edge(rise_link - 1, period) + 1, period)
        case.set_reset(fall_cycle, rise_cycle, core=False)
        case.packet_at(tricky_start + 5, 0x00, 0xA53C, pinned=True)
        case.packet_at(tricky_start + 11, 0x00, data_word(step=step_zero, blank=0))
        case.packet_at(tricky_start + 17, 0x08, data_word(step=step_eight, blank=0))
        case.advance_to(cycle_of_link_edge(tricky_start + 17, period) + 50)
        short_frames(case, 1)
        case.advance_to(case.cursor + 10)

    # Phantom packet across two valid packets
    base = link_cycle_before(case.cursor, period) + 2
    case.packet_at(base + 5, first, 0xA53C)
    case.packet_at(base + 11, second, 0x0102)
    case.advance_to(cycle_of_link_edge(base + 11, period) + 50)
    case.frame()

    # Other destination and a wrong check byte
    case.advance_to(case.cursor + 40)
    base = link_cycle_before(case.cursor, period) + 2
    case.packet_at(base + 5, 0x00, data_word(step=7, blank=0), destination=0x3D)
    case.send(base + 6, casegen.packet_bytes(0x00, data_word(step=6, blank=0), corrupt=True))
    case.packet_at(base + 17, 0x08, data_word(step=3, blank=0))
    case.advance_to(cycle_of_link_edge(base + 17, period) + 50)
    case.frame()
    case.advance_to(case.cursor + 40)
    short_frames(case, 1)
    case.finish(tail=60)
    return case



def resets(name="resets", period_ns=casegen.PERIOD_NS, guard_off=False):
    case = ResetCase(name, seed=16, period_ns=period_ns, eco=guard_off, guard_off=guard_off, description="""
        Resets in mid-traffic. Part one resets the link alone 14 times for 600 ns while groups 0 and 8 run in
        RESUME: a packet to group 0 ends in each link cycle from 3 before to 3 after the falling edge, after one
        packet (to group 8) and after two, and a packet to group 8 ends in each link cycle from 3 before to 3 after
        the rising edge; a packet to group 0 follows and must land exactly once. A packet that ends before the
        falling edge may land or be dropped, so those packets write the value the register already holds, except
        the one that ends one link cycle before the first falling edge, which writes a new step: expect.mem has
        it landed and expect_alt.mem has it dropped. Packets that end after the falling edge or near the rising
        edge write new values and must be dropped. Part two does the same with the core reset alone, which clears
        the register file, so nothing written before it may reappear: the packets before it set B = 0 for groups
        0 and 8, those near its rising edge set B = 0 for group 16, and after the SRAM clear groups 0, 8 and 16 are
        strobed and two short frames show whether each is in BLANK or RESUME. Part three resets the link alone for
        100 ns, the core alone for 200 ns and both together for 200 ns in mid-frame; the strobe at edge R and a
        packet whose first byte falls on the third link edge after the rising edge must both take effect. After
        the core reset alone the link half of the bridge takes up to three link edges to leave reset, so that
        packet starts on the fourth edge.""")
    period = case.period_ns
    case.reset(quiet_cycle(RESET_CYCLES, period))
    state = {"zero": 1, "eight": 2}

    def next_step(key):
        state[key] = (state[key] + 3) % 8
        return state[key]

    def reset_around(fall_edge, length_edges, core, link):
        fall_cycle = quiet_cycle(cycle_of_link_edge(fall_edge - 1, period) + 1, period)
        rise_cycle = quiet_cycle(cycle_of_link_edge(fall_edge + length_edges - 1, period) + 1, period)
        if first_link_edge_after(fall_cycle * period + period / 2) != fall_edge:
            raise CaseError(f"{name}: no quiet cycle before link edge {fall_edge}")
        case.set_reset(fall_cycle, rise_cycle, core=core, link=link)
        return fall_cycle, rise_cycle, first_link_edge_after(rise_cycle * period + period / 2)

    def observe_short(count=1):
        case.advance_to(case.cursor + 10)
        short_frames(case, count)

    # Configure, strobe and start the observed groups
    case.command(0x00, data_word(step=1, blank=0), cycle=160)
    case.command(0x08, data_word(step=2, blank=0), cycle=200)
    case.strobe(site=0, slot=1, cycle=560)
    case.strobe(site=8, slot=2, cycle=561)
    case.advance_to(FIRST_FRAME)
    case.frame()
    case.advance_to(case.cursor + 40)
    short_frames(case, 1)

    # Part one: link reset alone
    for offset in range(-3, 4):
        for packets in (1, 2):
            base = link_cycle_before(case.cursor, period) + 2
            fall_edge = base + 14
            if packets == 2:
                case.packet_at(base + 5, 0x08, data_word(step=next_step("eight"), blank=0))
            if offset < 0 and not (offset == -1 and packets == 1):
                data = data_word(step=state["zero"], blank=0)
                either = False
            else:
                data = data_word(step=next_step("zero"), blank=0)
                either = offset < 0
            fall_cycle, _, rise_edge = reset_around(fall_edge, 12, core=False, link=True)
            case.packet_at(fall_edge + offset, 0x00, data, either=either, around=(fall_cycle, "fall", offset))
            case.packet_at(rise_edge + offset, 0x08, data_word(step=(state["eight"] + 5) % 8, blank=0),
                           around=(fall_cycle, "rise", offset))

            # Show the state after the reset, then send one more packet
            case.advance_to(cycle_of_link_edge(rise_edge + offset, period) + 40)
            observe_short()
            after = link_cycle_before(case.cursor, period) + 2
            case.packet_at(after + 5, 0x00, data_word(step=next_step("zero"), blank=0))
            case.advance_to(cycle_of_link_edge(after + 5, period) + 40)
            observe_short()

    # Part two: core reset alone
    for offset in range(-3, 4):
        for packets in (1, 2):
            case.advance_to(case.cursor + 20)
            base = link_cycle_before(case.cursor, period) + 2
            fall_edge = base + 14
            if packets == 2:
                case.packet_at(base + 5, 0x08, data_word(step=3, blank=0))
            fall_cycle, rise_cycle, rise_edge = reset_around(fall_edge, 12, core=True, link=False)
            case.packet_at(fall_edge + offset, 0x00, data_word(step=5, blank=0), around=(fall_cycle, "fall", offset))
            case.packet_at(rise_edge + offset, 0x10, data_word(step=6, blank=0), around=(fall_cycle, "rise", offset))
            release = rise_cycle + 2
            for index, site in enumerate((0, 8, 16)):
                case.strobe(site=site, slot=(offset + index) % 8, cycle=release + index)
            case.advance_to(release + 560)
            short_frames(case, 2)

    # Part three: minimum lengths in mid-frame, with an access right after each release
    case.busy_resets = 2
    for core, link, length_ns in ((False, True, 100.0), (True, False, 200.0), (True, True, 200.0)):
        case.advance_to(case.cursor + 40)
        start = case.cursor
        case.frame()
        fall_cycle = quiet_cycle(start + 100, period)
        rise_cycle = quiet_cycle(fall_cycle + math.ceil(length_ns / period), period)
        case.set_reset(fall_cycle, rise_cycle, core=core, link=link)
        rise_edge = first_link_edge_after(rise_cycle * period + period / 2)
        first_byte = rise_edge + LINK_ENABLE_EDGE - 1 + (1 if core and not link else 0)
        around = (fall_cycle, "rise", first_byte + 5 - rise_edge)
        if core:
            release = rise_cycle + 2
            case.strobe(site=0, slot=5, cycle=release)
            case.packet_at(first_byte + 5, 0x00, data_word(step=2, blank=0), pinned=True, around=around)
            case.advance_to(release + 560)
            short_frames(case, 2)
        else:
            case.packet_at(first_byte + 5, 0x00, data_word(step=next_step("zero"), blank=0), pinned=True,
                           around=around)
            case.advance_to(max(case.cursor, cycle_of_link_edge(first_byte + 5, period) + 50))
            observe_short()
    case.finish(tail=60)
    return case


# Outlier guard of the ECO revision

GUARD_TARGETS = (0, 1, -1, -32752, -32751, 32736, 32735, -32737, -32736, 32721, 32720)
WIDE_PROBES = ((1, -32752), (1, -32767), (1, -32768), (4094, 32736), (4094, 32767), (4094, 32768), (0, -32668),
               (0, -32768), (4095, 32652), (4095, 32768))
ZERO_PROBES = {
    0: ((2048, 0),), 1: ((2048, -1),), -1: ((2048, 1),), -32752: ((1, 0), (0, -16)), -32751: ((1, -1),),
    32736: ((4094, 0), (4095, 16)), 32735: ((4094, 1),), -32737: ((1, -15),), -32736: ((1, -16),),
    32721: ((4094, 15),), 32720: ((4094, 16),),
}
NARROW_PROBES = {
    0: ((2049, 16), (2047, -16), (2048, 0)), 1: ((2047, -17), (2049, 15)), -1: ((2049, 17), (2047, -15)),
    -32752: ((0, -16), (2, 16), (1, 0)), -32751: ((0, -17), (1, -1)), 32736: ((4095, 16), (4093, -16), (4094, 0)),
    32735: ((4095, 17), (4094, 1)), -32737: ((1, -15),), -32736: ((1, -16), (2, 0)), 32721: ((4095, 31), (4094, 15)),
    32720: ((4094, 16), (4093, 0)),
}
GUARD = HermippeModel(eco=True)
GUARD_OFF = HermippeModel(eco=True, guard_off=True)


class GuardLog(HermippeModel):
    def __init__(self, guard_off=False):
        super().__init__(eco=True, guard_off=guard_off)
        self.decisions = []

    def guard_passes(self, sample, difference):
        verdict = super().guard_passes(sample, difference)
        self.decisions.append((sample, difference, self.threshold, verdict))
        return verdict


class GuardProgram:
    def __init__(self, template, step, threshold, guard=GUARD):
        self.template = template
        self.step = step
        self.threshold = threshold
        self.guard = guard
        self.samples = []
        self.probes = []

    def take(self, raw):
        self.guard.threshold = self.threshold
        difference = raw_to_x(raw) - self.template
        passed = self.guard.guard_passes(raw, difference)
        if passed:
            self.template = update_direct(self.template, raw_to_x(raw), self.step)
        self.samples.append(raw)
        return difference, passed

    def probe(self, raw, difference):
        got, passed = self.take(raw)
        if got != difference:
            raise CaseError(f"eco: probe of raw {raw} meets d = {got}, not {difference} (k = {self.threshold})")
        self.probes.append((raw, difference, self.threshold, passed))

    def steer(self, target, length=None):
        # Close in on the target, then search the last few samples, taking exactly length samples in all if given
        low, high = raw_to_x(1), raw_to_x(4094)
        reach = (1 << self.threshold) - 1
        start_count = len(self.samples)
        while abs(self.template - target) > 64:
            ideal = self.template + (target - self.template) * (1 << self.step)
            floor = math.ceil(max(low, self.template - reach) / 16)
            ceiling = math.floor(min(high, self.template + reach) / 16)
            before = self.template
            self.take(min(ceiling, max(floor, round(ideal / 16))) + 2048)
            if self.template == before:
                raise CaseError(f"eco: cannot move the template from {before} toward {target}")
        remaining = None if length is None else length - (len(self.samples) - start_count)
        frontier = {self.template: []}
        for depth in range(9):
            if target in frontier and remaining in (None, depth):
                for raw in frontier[target]:
                    self.take(raw)
                return
            following = {}
            for start, path in frontier.items():
                centre = round((start + (target - start) * (1 << self.step)) / 16)
                for multiple in range(centre - 12, centre + 13):
                    raw = multiple + 2048
                    difference = raw_to_x(raw) - start
                    if not 1 <= raw <= 4094 or abs(difference) > reach:
                        continue
                    after = update_direct(start, raw_to_x(raw), self.step)
                    if abs(after - target) <= 64 and after not in following:
                        following[after] = path + [raw]
            frontier = following
        raise CaseError(f"eco: no path from {self.template} to {target} at step {self.step}")

    def fill(self, count):
        for index in range(count):
            self.take(2048 + (1 if index % 2 else -1) * (100 + 13 * index))


def guard_frame(case, programs):
    start = case.cursor
    for lane in range(LANES):
        taken = [0] * LANE_GROUPS
        for position in range(FRAME_SAMPLES):
            channel = SCAN_ORDER[position]
            local = channel // GROUP_CHANNELS
            samples = programs[lane * LANE_GROUPS + local].samples
            case.sample(lane, start + position, value=samples[taken[local]], frame_start=int(position == 0),
                        channel=channel)
            taken[local] += 1
    case.advance_to(start + FRAME_SAMPLES)
    return start + FRAME_SAMPLES - 1


ECO_DESCRIPTION = """
    Outlier guard of the ECO revision, for the patched RTL only. All 32 groups run with B = 0 and steps 0 to 2,
    and each is strobed before every odd frame, so that every even frame is RESUME phase 1 and reloads the
    template that the previous one wrote back. Frame 2 runs at the reset threshold k = 15 and steers each
    template to a value next to 0 or a rail. Then k = 0, 4 and 15 are written between frames, each landing
    while no sample is in flight. At k = 15 raw 1 and 4094 meet errors of 32767 and 32768 of either sign and
    raw 0 and 4095 meet errors below 2^15; at k = 4 errors of 15 and 16 of either sign meet raw 0, 1, 2, 2047,
    2049, 4093, 4094 and 4095; at k = 0 errors of 0 and 1 of either sign meet raw 0, 1, 2048, 4094 and 4095.
    Other samples of the k = 0 and k = 4 frames lie far from the template, so only the guard keeps it."""

MECO_ECO_DESCRIPTION = """
    The probes of the eco case on the guard-off level, for the RTL of release 1.2 only. All 32 groups run with
    B = 0 and steps 0 to 2, and each is strobed before every odd frame, so that every even frame is RESUME phase 1
    and reloads the template that the previous one wrote back. k = 14 is written with the configuration, and
    frame 2 steers each template at k = 14 to a value next to 0 or a rail. In that frame raw 1 and 4094 meet
    errors of 32767 and 32768 of either sign and raw 0 and 4095 meet errors below 2^15, all of which skip the
    update at k = 14, and every third group also meets d = 2^14, 2^14 - 1, -2^14 or -2^14 + 1. Then k = 0, 4
    and 15 are written between frames, each landing while no sample is in flight. At k = 4 errors of 15 and 16
    of either sign meet raw 0, 1, 2, 2047, 2049, 4093, 4094 and 4095, and at k = 0 errors of 0 and 1 of either
    sign meet raw 0, 1, 2048, 4094 and 4095. At k = 15 the guard is off, and the probes of errors of 2^15 and
    the rails must update the template."""

EDGE_PROBES_14 = ((3072, 16384), (3072, 16383), (1024, -16384), (1024, -16383))


def eco(name="eco", guard_off=False, period_ns=casegen.PERIOD_NS):
    case = Case(name, seed=17, eco=True, guard_off=guard_off, landing="hidden", period_ns=period_ns,
                description=MECO_ECO_DESCRIPTION if guard_off else ECO_DESCRIPTION)
    case.reset(RESET_CYCLES)
    target = {group: GUARD_TARGETS[group % len(GUARD_TARGETS)] for group in range(32)}
    guard = GUARD_OFF if guard_off else GUARD
    steering = 14 if guard_off else 15

    # Step 1 never climbs to the top rail, so that target takes step 0
    step = {group: 0 if target[group] == 32736 else 2 if target[group] in (0, 1, -1) else 1 for group in range(32)}
    stored = {group: 0 for group in range(32)}
    probes = []

    # Configure every group
    cycle = 140
    for group in range(32):
        case.command(group, data_word(step=step[group], blank=0), cycle=cycle)
        cycle += 40

    # Leave the reset threshold before steering, because k = 15 turns the guard off on the new level
    if steering != 15:
        case.command(0x24, steering, cycle=cycle)
        cycle += 40
    case.advance_to(cycle + 40)

    def restart(gap):
        start = case.cursor
        for group in range(32):
            case.strobe(site=group, slot=group % 8, cycle=start + group)
        case.advance_to(start + gap)
        case.frame()
        case.advance_to(case.cursor + 60)

    def resume(threshold, build):
        programs = []
        for group in range(32):
            program = build(group, threshold)
            if len(program.samples) != 32:
                raise CaseError(f"{name}: group {group} has {len(program.samples)} samples, not 32")
            stored[group] = program.template
            probes.extend(program.probes)
            programs.append(program)
        guard_frame(case, programs)
        case.advance_to(case.cursor + 30)

    def set_threshold(value):
        case.command(0x24, value, cycle=case.cursor)
        case.advance_to(case.cursor + 90)

    # Steer every template, with as many other samples ahead as fit
    def wide(group, threshold):
        chosen = []
        if group % 3 == 0:
            chosen.append(WIDE_PROBES[group // 3 % len(WIDE_PROBES)])
        if group % 3 == 2 and steering != 15:
            chosen.append(EDGE_PROBES_14[group // 3 % 4 & (2 if step[group] == 0 else 3)])
        for count in range(32, -1, -1):
            program = GuardProgram(stored[group], step[group], threshold, guard)
            program.fill(count)
            for probe in chosen:
                program.steer(raw_to_x(probe[0]) - probe[1])
                program.probe(*probe)
            try:
                program.steer(target[group], length=32 - len(program.samples))
                return program
            except CaseError:
                continue
        raise CaseError(f"{name}: group {group} cannot reach {target[group]} in one frame")
    restart(40)
    resume(steering, wide)

    # Probe at k = 0 and k = 4
    def narrow(table):
        def build(group, threshold):
            program = GuardProgram(stored[group], step[group], threshold, guard)
            for probe in table[target[group]]:
                program.probe(*probe)
            program.fill(32 - len(program.samples))
            return program
        return build
    for threshold, table in ((0, ZERO_PROBES), (4, NARROW_PROBES)):
        restart(40)
        set_threshold(threshold)
        resume(threshold, narrow(table))

    # Probe again at k = 15 from the templates that k = 4 left
    def final(group, threshold):
        program = GuardProgram(stored[group], step[group], threshold, guard)
        if group % 3 == 1:
            probe = WIDE_PROBES[group // 3 % len(WIDE_PROBES)]
            program.steer(raw_to_x(probe[0]) - probe[1])
            program.probe(*probe)
        program.fill(32 - len(program.samples))
        return program
    restart(40)
    set_threshold(15)
    resume(15, final)
    case.finish(tail=60)
    case.probes = probes
    return case


def meco_eco():
    return eco("meco_eco", guard_off=True)


# Threshold written in mid-frame

LANDING_POSITION = 120
LANDING_PHASES = 6


def threshold_link_cycle(earliest, period_ns, coincident):
    # The first check byte whose earliest landing edge is at or after `earliest`, with or without a launch on a clk edge
    link_cycle = 5
    while True:
        launch = casegen.link_edge_ps(link_cycle + casegen.THRESHOLD_LAUNCH_EDGES, 0.0)
        on_edge = launch % round(period_ns * 1000) == 0
        if casegen.threshold_landings(link_cycle, 0.0, period_ns)[0] >= earliest and on_edge == coincident:
            return link_cycle
        link_cycle += 1


def visit_frame(case, start, value):
    # Lay out one full frame on every lane, counting the visits of each group
    visits = {}
    for lane in range(LANES):
        for position in range(FRAME_SAMPLES):
            channel = SCAN_ORDER[position]
            local = channel // GROUP_CHANNELS
            count = visits.get((lane, local), 0)
            visits[lane, local] = count + 1
            case.sample(lane, start + position, value=value(lane, channel, count), frame_start=int(position == 0),
                        channel=channel)
    case.advance_to(start + FRAME_SAMPLES)


def landing_case(name, seed, before, after, levels, coincident, description):
    case = Case(name, seed=seed, eco=True, link_phases=LANDING_PHASES, landing="shows", description=description)
    case.reset(RESET_CYCLES)
    case.command(casegen.THRESHOLD_ADDRESS, before, cycle=200)

    # Take every group through FREEZE and two BLANK phases (B = 2) on short frames
    for group in range(32):
        case.strobe(site=group, slot=group % 8, cycle=560 + group)
    case.advance_to(FIRST_FRAME)
    short_frames(case, 3)

    # Time the frame so that the landing window of phase 0 falls at its position 120
    earliest = case.cursor + 40 + LANDING_POSITION + 2
    link_cycle = threshold_link_cycle(earliest, case.period_ns, coincident)
    landing = casegen.threshold_landings(link_cycle, 0.0, case.period_ns)[0]
    start = case.advance_to(landing - 2 - LANDING_POSITION)
    case.send(link_cycle - 5, casegen.packet_bytes(casegen.THRESHOLD_ADDRESS, after))

    # Alternate the sign of each group's samples so that every error stays between the two thresholds
    low, high = levels

    def value(lane, channel, count):
        sign = 1 if (count + lane + channel // GROUP_CHANNELS) % 2 == 0 else -1
        return 2048 + sign * (low + (high - low) * ((7 * channel + 5 * lane) % 17) // 16)
    visit_frame(case, start, value)
    case.finish(tail=60)
    case.landing_guard = (before, after, levels)
    return case


def eco_landing():
    return landing_case("eco_landing", seed=18, before=11, after=10, levels=(72, 96), coincident=True, description="""
        Threshold lowered in mid-frame, for the patched RTL only, at six link phases. Every group is strobed and
        runs FREEZE and BLANK phases 1 and 2 on short frames, and the full frame that follows is its RESUME phase 3
        (default step 4). k = 11 is written before the frames and k = 10 in mid-frame, so that its landing window
        falls near position 120. Each group's samples alternate in sign at 72 to 96 codes from mid-scale, so every
        error lies between 2^10 and 2^11 whatever the landing: the k = 11 samples update the template and the
        k = 10 samples do not, and the landing edge decides the one sample in between. At link phase 0 the bridge
        launches the request on a clk edge, which must not count toward the four edges. Each phase must follow
        the model with k landing at the 4th or the 5th clk edge after the launch, and the two traces differ at
        every phase.""")


def eco_raise():
    return landing_case("eco_raise", seed=19, before=12, after=13, levels=(300, 400), coincident=False,
                        description="""
        Threshold raised in mid-frame, for the patched RTL only, at six link phases. The groups are prepared as in
        eco_landing and run their RESUME phase 3 on one full frame. k = 12 is written before the frames and k = 13
        in mid-frame, landing near position 120. Each group's samples alternate in sign at 300 to 400 codes from
        mid-scale, so every error lies between 2^12 and 2^13: no template moves before the landing and every
        sample updates after it. Each phase must follow the model with k landing at the 4th or the 5th clk edge
        after the launch, and the two traces differ at every phase.""")


def replay(model, stimulus, writes, choice=None):
    # Apply each write at its landing, the threshold writes at the given edges or else at their first candidate
    threshold = [write for write in writes if write.packet.address == casegen.THRESHOLD_ADDRESS]
    edges = dict(zip(map(id, threshold), choice or [write.cycle for write in threshold]))
    by_cycle = {}
    for write in writes:
        by_cycle.setdefault(edges.get(id(write), write.cycle), []).append(write.packet)
    for cycle, word in enumerate(stimulus):
        for packet in by_cycle.get(cycle, ()):
            model.write(packet.address, packet.data)
        model.step(Inputs.from_word(word))
    return model


def check_landing_guard(case, result):
    # Every processed sample of the frame must meet an error between the two thresholds in each landing
    before, after = case.landing_guard[:2]
    low, high = sorted((before, after))
    stimulus = case.stimulus()
    for phase_ns, choice in (entry for entries in result.landings for entry in entries):
        model = GuardLog()
        replay(model, stimulus, result.writes, choice)
        outside = [entry for entry in model.decisions if not (1 << low) <= abs(entry[1]) < (1 << high)]
        if outside:
            raise CaseError(f"{case.name}: at link phase {phase_ns:.2f} ns a sample meets d = {outside[0][1]}, "
                            f"not between 2^{low} and 2^{high}")
        if len(model.decisions) != 1024:
            raise CaseError(f"{case.name}: {len(model.decisions)} guarded samples, not 1024")
    print(f"{case.name}: every sample of the frame meets 2^{low} <= |d| < 2^{high} in every landing")


# Directed guard probes

STEER_END = 128
REVEAL_START = 192
REVEAL_THRESHOLD = 9
NEUTRAL_SAMPLES = 12
STATE_THRESHOLD = 8
LOWEST_X, HIGHEST_X = raw_to_x(1), raw_to_x(4094)
GROUP_POSITIONS = [[position for position in range(FRAME_SAMPLES) if SCAN_ORDER[position] // GROUP_CHANNELS == local]
                   for local in range(LANE_GROUPS)]
PROBE_ROLES = ("d = 2^k", "d = 2^k - 1", "d = -2^k", "d = -2^k + 1")


def probe_differences(threshold):
    return (1 << threshold), (1 << threshold) - 1, -(1 << threshold), 1 - (1 << threshold)


def guard_passes(raw, difference, threshold, guard_off=False):
    if guard_off and threshold == GUARD_OFF_THRESHOLD:
        return True
    return raw not in (0, 4095) and abs(difference) < (1 << threshold)


def raw_of(x):
    if x % 16 or not LOWEST_X <= x <= HIGHEST_X:
        return None
    return x // 16 + 2048


def near_raw(template, offset):
    return raw_of(max(LOWEST_X, min(HIGHEST_X, (template // 16 + offset) * 16)))


def shows(first, second):
    # Two templates give different corrected samples for every x exactly when they straddle a rounding step
    return (8 - first) >> 4 != (8 - second) >> 4


class GroupPlan:
    """The samples of one group in one frame, with the template that the model holds and the one it would hold if
    the last probe had gone the other way."""

    def __init__(self, lane, local, step, thresholds, neutral=frozenset(), guard_off=False):
        self.lane = lane
        self.local = local
        self.step = step
        self.thresholds = thresholds
        self.neutral = neutral
        self.guard_off = guard_off
        self.template = 0
        self.other = None
        self.frozen_from = 32
        self.state = "RESUME"
        self.samples = []
        self.probes = []
        self.rail_toggle = lane % 2

    def clone(self):
        twin = GroupPlan(self.lane, self.local, self.step, self.thresholds, self.neutral, self.guard_off)
        twin.__dict__.update({key: list(value) if isinstance(value, list) else value
                              for key, value in self.__dict__.items()})
        return twin

    def full(self):
        return len(self.samples) == 32

    def position(self):
        return GROUP_POSITIONS[self.local][len(self.samples)]

    def threshold(self):
        return self.thresholds(self.position())

    def is_neutral(self):
        return self.position() in self.neutral

    def take(self, raw, role=None):
        threshold = self.threshold()
        x = raw_to_x(raw)
        difference = x - self.template
        frozen = len(self.samples) >= self.frozen_from
        passes = guard_passes(raw, difference, threshold, self.guard_off)

        # Nothing reads the template after a group's last sample of the frame, so that sample probes nothing
        if role is not None and len(self.samples) < 31:
            self.probes.append((len(self.samples), raw, difference, threshold, self.state if frozen else "RESUME",
                                passes, role))
        if not frozen:
            if self.other is not None and guard_passes(raw, x - self.other, threshold, self.guard_off):
                self.other = update_direct(self.other, x, self.step)
            if passes:
                self.template = update_direct(self.template, x, self.step)
        self.samples.append(raw)
        return difference, passes

    def rail(self, role=None):
        self.rail_toggle ^= 1
        return self.take(4095 if self.rail_toggle else 0, role)

    def neutral_rails(self):
        while not self.full() and self.is_neutral():
            self.rail()

    def rails_until(self, end):
        while not self.full() and self.position() < end:
            self.rail()

    def fill_until(self, end, offsets, count=None):
        # Take samples around the template, and rails where k may change
        taken = 0
        while not self.full() and self.position() < end and (count is None or taken < count):
            if self.is_neutral():
                self.rail()
                continue
            self.take(near_raw(self.template, offsets[(len(self.samples) + taken) % len(offsets)]))
            taken += 1

    def slots_before(self, end):
        return [position for position in GROUP_POSITIONS[self.local][len(self.samples):]
                if position < end and position not in self.neutral]


def steer_path(start, target, length, step, threshold, guard_off=False):
    # A path of exactly `length` updating samples from start to target
    frontier = {start: []}
    for depth in range(length):
        following = {}
        remaining = length - depth - 1
        for template, path in frontier.items():
            ideal = template + (target - template) * (1 << step)
            for centre in {round(ideal / 16), round(target / 16), round(template / 16)}:
                for offset in range(-6, 7):
                    raw = raw_of((centre + offset) * 16)
                    if raw is None or not guard_passes(raw, raw_to_x(raw) - template, threshold, guard_off):
                        continue
                    after = update_direct(template, raw_to_x(raw), step)
                    if abs(after - target) <= 64 << remaining and after not in following:
                        following[after] = path + [raw]
        if len(following) > 3000:
            following = dict(sorted(following.items(), key=lambda item: abs(item[0] - target))[:3000])
        frontier = following
    return frontier.get(target)


def steer(plan, target, offsets):
    # Fill the first samples of the steering rounds, then reach the target with the last ones
    slots = len(plan.slots_before(STEER_END))
    for length in range(min(6, slots), slots + 1):
        trial = plan.clone()
        trial.fill_until(STEER_END, offsets, count=slots - length)
        path = steer_path(trial.template, target, length, trial.step, trial.thresholds(0), trial.guard_off)
        if path is None:
            continue
        for raw in path:
            trial.neutral_rails()
            trial.take(raw)
        trial.neutral_rails()
        plan.__dict__.update(trial.__dict__)
        return
    raise CaseError(f"lane {plan.lane} group {plan.local} cannot reach template {target}")


def reveal_path(first, second, step, threshold, depth, guard_off=False):
    # Samples after which the two templates give different corrected samples
    frontier = {(first, second): []}
    span = max(1, (1 << threshold) >> 4)
    offsets = set(range(-8, 9)) | {sign * span + extra for sign in (-1, 1) for extra in range(-2, 3)}
    for level in range(depth + 1):
        following = {}
        for (one, two), path in frontier.items():
            if shows(one, two):
                return path
            if level == depth:
                continue
            for offset in offsets:
                raw = raw_of((min(one, two) // 16 + offset) * 16)
                if raw is None:
                    continue
                x = raw_to_x(raw)
                after = tuple(update_direct(value, x, step) if guard_passes(raw, x - value, threshold, guard_off)
                              else value for value in (one, two))
                if after[0] != after[1] and after not in following:
                    following[after] = path + [raw]
        frontier = following
    return None


def probe_target(difference, lane):
    residue = -difference % 16
    choices = [residue + 16 * count for count in range(-8, 8) if raw_of(residue + 16 * count + difference)]
    return min(choices, key=lambda value: (abs(value - 24 * (lane - 1.5)), value))


def boundary_differences(template, threshold, passes):
    # Errors that the template allows, nearest the threshold first
    limit = 1 << threshold
    edges = (limit - 1, 1 - limit) if passes else (limit, -limit)
    found = set()
    for edge in edges:
        inward = -1 if (edge > 0) == passes else 1
        first = edge + inward * ((inward * -(edge + template)) % 16)
        for count in range(4):
            difference = first + inward * 16 * count
            if (abs(difference) < limit) == passes and raw_of(template + difference) is not None:
                found.add(difference)
    return sorted(found, key=lambda difference: (abs(abs(difference) - limit), difference))


def run_choice(template, threshold, passes, step):
    # Prefer an error whose update, done or wrongly done, shows in the next corrected sample
    choices = boundary_differences(template, threshold, passes)
    moving = [difference for difference in choices if update_direct(template, template + difference, step) != template]
    visible = [difference for difference in moving
               if shows(template, update_direct(template, template + difference, step))]
    return (visible or moving or choices)[0]


def plan_run(template, threshold, order, step):
    moves = 0
    for passes in order:
        if not boundary_differences(template, threshold, passes):
            return -1
        difference = run_choice(template, threshold, passes, step)
        after = update_direct(template, template + difference, step) if passes else template
        moves += after != template
        template = after
    return moves


def role_probe(plan, threshold, offsets):
    if plan.local < 4:
        # One boundary error with rails after it, then samples that show the update or its absence
        difference = probe_differences(threshold)[plan.local]
        target = probe_target(difference, plan.lane)
        steer(plan, target, offsets)
        _, passes = plan.take(raw_of(target + difference), role=PROBE_ROLES[plan.local])
        plan.other = target if passes else update_direct(target, target + difference, plan.step)
        plan.rails_until(REVEAL_START)
        if not shows(plan.template, plan.other):
            path = reveal_path(plan.template, plan.other, plan.step, plan.threshold(),
                               len(plan.slots_before(FRAME_SAMPLES)) - 1, plan.guard_off)
            for raw in path or ():
                plan.take(raw)
        plan.fill_until(FRAME_SAMPLES, offsets)
    elif plan.local < 6 and plan.guard_off and threshold == GUARD_OFF_THRESHOLD:
        # With the guard off, a same-group run of alternating rails, every one an update of 2^15 or more but the first
        steer(plan, 24 * (plan.lane - 1) // 16 * 16, offsets)
        run = GROUP_POSITIONS[plan.local][16 if plan.local == 4 else 20]
        plan.rails_until(run)
        for index in range(4):
            plan.take(4095 if (index + plan.local) % 2 else 0, role="run, rails")
        plan.rails_until(REVEAL_START)
        plan.fill_until(FRAME_SAMPLES, offsets)
    elif plan.local < 6:
        # A same-group run at k, guarded first in group 4 and second in group 5
        order = (False, True, False, True) if plan.local == 4 else (True, False, True, False)
        targets = [value + 16 * count + 24 * (plan.lane - 1.5) // 16 * 16 for value in range(16) for count in
                   range(-3, 3)] + [value - 48 for value in range(16)] + [value + 32 for value in range(16)]
        target = max(targets, key=lambda value: (plan_run(int(value), threshold, order, plan.step), -abs(value)))
        steer(plan, int(target), offsets)
        run = GROUP_POSITIONS[plan.local][16 if plan.local == 4 else 20]
        plan.rails_until(run)
        for passes in order:
            difference = run_choice(plan.template, plan.threshold(), passes, plan.step)
            plan.take(raw_of(plan.template + difference), role="run, updated" if passes else "run, guarded")
        plan.rails_until(REVEAL_START)
        plan.fill_until(FRAME_SAMPLES, offsets)
    else:
        # Hold the template next to a rail, then alternate the rail with updates next to it
        low = plan.local == 6
        rail = 0 if low else 4095
        near = (1, 2) if low else (4094, 4093)
        run = range(192, 196) if low else range(224, 228)
        slots = len(plan.slots_before(STEER_END))
        for index in range(slots - 1):
            plan.neutral_rails()
            plan.take(2048 + (-1 if low else 1) * ramp_level(index, slots, plan.thresholds(0)))
        plan.neutral_rails()
        plan.take(near[0])
        plan.neutral_rails()
        count = 0
        while not plan.full():
            if plan.is_neutral():
                plan.rail()
                continue
            inside = plan.position() in run
            if count % 2 == (0 if low else 1):
                plan.take(rail, role="rail, in a run" if inside else "rail")
            else:
                plan.take(near[count // 2 % 2], role="run, updated" if inside else None)
            count += 1


def ramp_level(index, slots, steering):
    # Below k = 15 the last step to raw 1 or 4094 must stay under 2^k, so the ramp ends 1,300 codes out
    if steering == 15:
        return 50 + 37 * index
    return 50 + 1250 * index // max(1, slots - 2)


def guard_plans(threshold, reveal_threshold, generator, steering=15, guard_off=False):
    sections = [(0, steering), (STEER_END, threshold), (REVEAL_START, reveal_threshold)]
    neutral = set()
    for (_, before), (first, after) in zip(sections, sections[1:]):
        if before != after:
            neutral.update(range(first - NEUTRAL_SAMPLES, first))

    def thresholds(position):
        return [value for first, value in sections if first <= position][-1]

    plans = {}
    for lane in range(LANES):
        for local in range(8):
            plan = GroupPlan(lane, local, 0 if local >= 6 else 1, thresholds, frozenset(neutral), guard_off)
            offsets = [generator.choice((-1, 1)) * generator.randint(2, 40) for _ in range(16)]
            role_probe(plan, threshold, offsets)
            if not plan.full():
                raise CaseError(f"lane {lane} group {local} has {len(plan.samples)} samples")
            plans[lane, local] = plan
    return plans, sections


def queue_write(case, packets, address, data, cycle):
    link_cycle = max(packets["next"], first_link_edge_after(case.clock_time(cycle)) + 5)
    case.send(link_cycle - 5, casegen.packet_bytes(address, data))
    packets["next"] = link_cycle + 6
    return link_cycle


def render_guard_frame(case, plans, sections, packets):
    # Lay the samples out, delaying the stretch before each change of k so that k lands inside it
    switches = [(first, value) for (first, value), (_, before) in zip(sections[1:], sections) if value != before]
    cycles = []
    cycle = case.cursor
    carry = 0
    for position in range(FRAME_SAMPLES):
        if switches and position == switches[0][0] - NEUTRAL_SAMPLES:
            _, value = switches.pop(0)
            link_cycle = packets["next"]
            while casegen.threshold_landings(link_cycle, 0.0, case.period_ns)[0] - 4 < cycle:
                link_cycle += 1
            shift = casegen.threshold_landings(link_cycle, 0.0, case.period_ns)[0] - 4 - cycle
            if shift > 6:
                raise CaseError(f"{case.name}: the write of k = {value} would need a gap of {shift} cycles")
            case.send(link_cycle - 5, casegen.packet_bytes(casegen.THRESHOLD_ADDRESS, value))
            packets["next"] = link_cycle + 6
            cycle += min(shift, 3)
            carry = shift - min(shift, 3)
        elif carry:
            cycle += carry
            carry = 0
        cycles.append(cycle)
        cycle += 1

    # Drive the samples
    taken = {}
    for position, cycle in enumerate(cycles):
        channel = SCAN_ORDER[position]
        local = channel // GROUP_CHANNELS
        for lane in range(LANES):
            index = taken.get((lane, local), 0)
            taken[lane, local] = index + 1
            case.sample(lane, cycle, value=plans[lane, local].samples[index], frame_start=int(position == 0),
                        channel=channel)
    case.advance_to(cycles[-1] + 1)
    return cycles


def write_threshold_between(case, packets, value, last_cycle):
    # Land k after the last sample's P2 and well before the next frame
    link_cycle = packets["next"]
    while casegen.threshold_landings(link_cycle, 0.0, case.period_ns)[0] < last_cycle + 4:
        link_cycle += 1
    case.send(link_cycle - 5, casegen.packet_bytes(casegen.THRESHOLD_ADDRESS, value))
    packets["next"] = link_cycle + 6
    landing = casegen.threshold_landings(link_cycle, 0.0, case.period_ns)[0]
    case.advance_to(max(case.cursor + 40, landing + 16))


def state_group(plan, stage):
    # Alternate guarded errors with unguarded ones that would visibly move a template that may not move
    for index in range(32):
        if index < plan.frozen_from and stage == "FREEZE":
            plan.take(near_raw(plan.template, (5, -7, 9, -3)[index % 4]))
            continue
        guarded = index % 2 == 0
        sign = 1 if index % 4 < 2 else -1
        choices = [difference for difference in boundary_differences(plan.template, STATE_THRESHOLD, not guarded)
                   if (difference > 0) == (sign > 0) and abs(difference) >= 48]
        role = f"{stage}, {'guarded' if guarded else 'unguarded'}"
        plan.take(raw_of(plan.template + choices[index // 4 % len(choices)]), role=role)


def state_frames(case, generator, packets):
    write_threshold_between(case, packets, STATE_THRESHOLD, case.cursor)
    sections = [(0, STATE_THRESHOLD)]

    def thresholds(position):
        return STATE_THRESHOLD

    freeze_index = 12
    for stage in ("FREEZE", "BLANK", "RESUME"):
        plans = {}
        for lane in range(LANES):
            for local in range(8):
                plan = GroupPlan(lane, local, 0 if local >= 6 else 1, thresholds, guard_off=case.guard_off)
                if local == 1:
                    plan.state = stage
                    plan.frozen_from = {"FREEZE": freeze_index, "BLANK": 0, "RESUME": 32}[stage]
                    state_group(plan, stage)
                else:
                    offsets = [generator.choice((-1, 1)) * generator.randint(2, 12) for _ in range(16)]
                    plan.fill_until(FRAME_SAMPLES, offsets)
                plans[lane, local] = plan
        start = case.cursor
        if stage == "FREEZE":
            # Freeze group 1 of every lane from its 13th sample on, and give it B = 1 for the next update
            first_frozen = start + GROUP_POSITIONS[1][freeze_index]
            for lane in range(LANES):
                site = LANE_GROUPS * lane + 1
                case.strobe(site=site, slot=(lane + 3) % 8, cycle=first_frozen - LANES + lane)
                queue_write(case, packets, site, data_word(step=1, blank=1), start + 20)
        cycles = render_guard_frame(case, plans, sections, packets)
        case.guard_frames.append((f"{stage} at k = {STATE_THRESHOLD}", plans, cycles))
        case.advance_to(case.cursor + 60)


SNAPSHOT_CYCLES = 32


def expected_hidden(role, difference, threshold):
    # Step 1 moves a template by at most 2 inside one 16-code step for small positive errors, and same-group runs
    # at small k only allow small updates, so these decisions cannot show in the corrected samples
    if role in PROBE_ROLES:
        return threshold <= 3 and difference > 0
    return role.startswith("run") and threshold <= 5


class ProbeModel(HermippeModel):
    """The model with a log of every processed sample and one guard decision that can be reversed."""

    def __init__(self, guard_off=False):
        super().__init__(eco=True, guard_off=guard_off)
        self.log = {}
        self.reverse = None
        self.current = None

    def loop(self, lane, record, state_before):
        self.current = (lane.index, record.edge)
        forced = None
        if record.processed:
            local = record.channel // GROUP_CHANNELS
            state = state_before[lane.index * LANE_GROUPS + local]
            template = lane.running[local]
            difference = raw_to_x(record.sample) - template
            self.log[self.current] = (record.sample, difference, self.threshold, STATE_NAMES[state])
            if self.current == self.reverse and state != RESUME:
                forced = (local, update_direct(template, raw_to_x(record.sample), record.step))
        super().loop(lane, record, state_before)
        if forced:
            lane.running[forced[0]] = forced[1]

    def guard_passes(self, sample, difference):
        verdict = super().guard_passes(sample, difference)
        return not verdict if self.current == self.reverse else verdict


def check_guard(case, result):
    stimulus = case.stimulus()
    threshold = [write for write in result.writes if write.packet.address == casegen.THRESHOLD_ADDRESS]
    landings = dict(zip(map(id, threshold), [write.cycle for write in threshold]))
    by_cycle = {}
    for write in result.writes:
        by_cycle.setdefault(landings.get(id(write), write.cycle), []).append(write.packet)

    # Run the model once, keeping its state every 32 cycles
    model = ProbeModel(case.guard_off)
    snapshots = {}
    reference = []
    for cycle, word in enumerate(stimulus):
        if cycle % SNAPSHOT_CYCLES == 0:
            snapshots[cycle] = copy.deepcopy(model, {id(model.log): {}})
        for packet in by_cycle.get(cycle, ()):
            model.write(packet.address, packet.data)
        reference.append(model.step(Inputs.from_word(word)).word())

    # Hold every planned decision to the model's d, k and state
    lines = []
    hidden = []
    for label, plans, cycles in case.guard_frames:
        counts = {}
        for (lane, local), plan in sorted(plans.items()):
            for index, raw, difference, threshold_value, state, passes, role in plan.probes:
                edge = cycles[GROUP_POSITIONS[local][index]]
                seen = model.log.get((lane, edge))
                if seen != (raw, difference, threshold_value, state):
                    raise CaseError(f"{case.name}: {label}, lane {lane} group {local} sample {index} ({role}): "
                                    f"the model meets {seen}, the plan (raw, d, k, state) = "
                                    f"{(raw, difference, threshold_value, state)}")

                # Reverse the decision and look for a changed trace
                start = edge // SNAPSHOT_CYCLES * SNAPSHOT_CYCLES
                trial = copy.deepcopy(snapshots[start], {id(snapshots[start].log): {}})
                trial.reverse = (lane, edge)
                changed = False
                for cycle in range(start, min(len(stimulus), cycles[-1] + 12)):
                    for packet in by_cycle.get(cycle, ()):
                        trial.write(packet.address, packet.data)
                    if trial.step(Inputs.from_word(stimulus[cycle])).word() != reference[cycle]:
                        changed = True
                        break
                x = raw_to_x(raw)
                moves = update_direct(x - difference, x, plan.step) != x - difference
                key = (role, "skip" if state == "RESUME" and not passes else "update" if state == "RESUME" else "hold")
                total, shown = counts.get(key, (0, 0))
                counts[key] = (total + 1, shown + changed)
                if not changed and (moves or state != "RESUME"):
                    hidden.append((label, lane, local, role, difference, threshold_value, state))
                    if not expected_hidden(role, difference, threshold_value):
                        raise CaseError(f"{case.name}: {label}, lane {lane} group {local} sample {index} ({role}, "
                                        f"d = {difference}): reversing the decision leaves the trace unchanged")
        summary = "; ".join(f"{role} {verdict} {shown}/{total}" for (role, verdict), (total, shown) in sorted(counts.items()))
        lines.append(f"{case.name}: {label}: decisions shown by the trace: {summary}")
    for line in lines:
        print(line)
    print(f"{case.name}: every planned sample meets the planned d, k and state in the model")
    for label, lane, local, role, difference, threshold_value, state in hidden:
        print(f"{case.name}: not shown: {label}, lane {lane} group {local}, {role}, d = {difference}, {state}")
    return hidden


def check_landing_margin(case, result, shifts=range(-1, 9)):
    # Move every threshold write by the same number of edges and require the same trace
    stimulus = case.stimulus()
    for shift in shifts:
        writes = [(write.cycle + (shift if write.packet.address == casegen.THRESHOLD_ADDRESS else 0), write.packet)
                  for write in result.writes]
        if casegen.run_model(stimulus, sorted(writes, key=lambda entry: entry[0]), True, case.guard_off)[1] != \
                result.expect:
            raise CaseError(f"{case.name}: the trace changes when every k lands {shift} edge(s) after the 4th")
    print(f"{case.name}: the trace holds with k landing {shifts[0]} to {shifts[-1]} edges after the 4th clk edge")


ECO_GUARD_DESCRIPTION = """
    Directed probes of the outlier guard, for the patched RTL only. Groups 0 to 5 of each lane run step 1 and
    groups 6 and 7 step 0, all with B = 0 and in RESUME from the second frame on, so that every frame loads a
    cleared template. Each of 16 frames probes one threshold k = 0 to 15. Its first four rounds run at
    k = 15 and steer the templates, and k is written in mid-frame to land inside a stretch of twelve rail
    samples before round 4. Rounds 4 and 5 run at k, and rounds 6 and 7 at k = 9 for k below 5 and at k
    otherwise, the change again inside a stretch of rails. In round 4 groups 0 to 3 of every lane meet d = 2^k,
    2^k - 1, -2^k and -2^k + 1, followed by rail samples, which never update, and then by samples chosen so
    that the update or its absence shows in the corrected samples. Group 4 runs guarded, updated, guarded,
    updated on four consecutive cycles at k and group 5 the other order. Group 6 holds its template at raw 1
    and meets raw 0, and group 7 holds raw 4094 and meets raw 4095, so that |d| is 16 or 32, far below 2^k from
    k = 9 on; their same-group runs in rounds 6 and 7 alternate the rail with updates. A last part runs three
    frames at k = 8 on group 1 of every lane: strobed in the first, so that its samples from the 13th on are in
    FREEZE, in BLANK phase 1 (B = 1) in the second and in RESUME phase 2 in the third, with guarded and
    unguarded errors in each state. The generator checks that the model meets every planned d, k and state,
    and that reversing each planned guard decision, or updating a FREEZE or BLANK sample, changes the
    trace."""

MECO_GUARD_DESCRIPTION = """
    The directed guard probes of eco_guard on the guard-off level, for the RTL of release 1.2 only. Groups 0 to 5
    of each lane run step 1 and groups 6 and 7 step 0, all with B = 0 and in RESUME from the second frame on, so
    that every frame loads a cleared template. k = 14 is written with the configuration. Each of 16 frames probes
    one threshold k = 0 to 15. For k = 0 to 14 its first four rounds run at k = 14 and steer the templates, and k
    is written in mid-frame to land inside a stretch of twelve rail samples before round 4, which skip the update
    at either value. Rounds 4 and 5 run at k, and rounds 6 and 7 at k = 9 for k below 5 and at k otherwise, the
    change again inside a stretch of rails. In round 4 groups 0 to 3 of every lane meet d = 2^k, 2^k - 1, -2^k
    and -2^k + 1, followed by rail samples, which never update below k = 15, and then by samples chosen so that
    the update or its absence shows in the corrected samples. Group 4 runs guarded, updated, guarded, updated on
    four consecutive cycles at k and group 5 the other order. Group 6 holds its template at raw 1 and meets raw
    0, and group 7 holds raw 4094 and meets raw 4095. k = 15 is written before the last of the 16 frames, which
    runs at k = 15 throughout, so that d = 2^15, 2^15 - 1, -2^15 and -2^15 + 1, the runs and every rail sample
    update the template. A last part runs three frames at k = 8 on group 1 of every lane: strobed in the first,
    so that its samples from the 13th on are in FREEZE, in BLANK phase 1 (B = 1) in the second and in RESUME
    phase 2 in the third, with guarded and unguarded errors in each state. The generator checks that the model
    meets every planned d, k and state, and that reversing each planned guard decision, or updating a FREEZE or
    BLANK sample, changes the trace."""


def eco_guard(name="eco_guard", guard_off=False, period_ns=casegen.PERIOD_NS):
    case = Case(name, seed=20, eco=True, guard_off=guard_off, landing="hidden", period_ns=period_ns,
                description=MECO_GUARD_DESCRIPTION if guard_off else ECO_GUARD_DESCRIPTION)
    generator = random.Random(20)
    case.reset(RESET_CYCLES)
    packets = {"next": 0}
    steering = {threshold: 14 if guard_off and threshold < 15 else 15 for threshold in range(16)}

    # Configure steps and blank lengths, strobe every group and run one frame in FREEZE
    for group in range(32):
        queue_write(case, packets, group, data_word(step=0 if group % 8 >= 6 else 1, blank=0), 140 + 36 * group)
    if steering[0] != 15:
        queue_write(case, packets, casegen.THRESHOLD_ADDRESS, steering[0], 140 + 36 * 32)
    first = max(case.cursor, 140 + 36 * 32, 560)
    for group in range(32):
        case.strobe(site=group, slot=group % 8, cycle=first + group)
    case.advance_to(first + 80)
    short_frames(case, 1)
    case.advance_to(case.cursor + 20)

    # One frame for each threshold
    case.guard_frames = []
    for threshold in range(16):
        reveal = REVEAL_THRESHOLD if threshold < 5 else threshold
        plans, sections = guard_plans(threshold, reveal, generator, steering[threshold], guard_off)
        cycles = render_guard_frame(case, plans, sections, packets)
        case.guard_frames.append((f"k = {threshold}", plans, cycles))
        following = steering.get(threshold + 1, 15)
        if reveal != following:
            write_threshold_between(case, packets, following, cycles[-1])
        else:
            case.advance_to(case.cursor + 40)
    state_frames(case, generator, packets)
    case.finish(tail=60)
    return case


def meco_guard():
    return eco_guard("meco_guard", guard_off=True)


# Guard off at k = 15

RAIL_CHAIN = (2048, 0, 4095, 0, 2047, 4095, 2049, 1, 4094, 0, 2046, 4094, 2048, 4095, 4094, 4095, 0, 1, 0, 4094,
              4095, 1, 2048, 2047, 4095, 0, 2049, 1, 2046, 4094, 1, 0)
EDGE_PROBES_15 = ((4094, 32767), (1, -32769), (4094, 32768), (1, -32767), (1, -32768), (4094, 32769), (0, -32767),
                  (4095, 32769), (0, -32769), (4095, 32767))
OFF_RAMP_POSITIONS = (80, 176)
OFF_PHASES = 3


def off_role(raw, difference):
    if raw in (0, 4095):
        return "k = 15, rail"
    return "k = 15, |d| >= 2^15" if abs(difference) >= 1 << 15 else "k = 15, |d| < 2^15"


def off_plans(generator, name):
    # Step 0 groups take a chain of rails and far samples, so every error is the step between two raw values
    plans = {}
    for lane in range(LANES):
        for local in range(8):
            plan = GroupPlan(lane, local, 0 if local < 4 else 1, lambda position: GUARD_OFF_THRESHOLD,
                             guard_off=True)
            if plan.step == 0:
                shift = 5 * lane + 3 * local
                for raw in RAIL_CHAIN[shift % 32:] + RAIL_CHAIN[:shift % 32]:
                    plan.take(raw, role=off_role(raw, raw_to_x(raw) - plan.template))
            else:
                offsets = [generator.choice((-1, 1)) * generator.randint(2, 40) for _ in range(16)]
                first = (4 * lane + 2 * local) % len(EDGE_PROBES_15)
                for raw, difference in (EDGE_PROBES_15 * 2)[first:first + 4]:
                    target = raw_to_x(raw) - difference
                    path = next((path for length in range(1, 12)
                                 if (path := steer_path(plan.template, target, length, 1, GUARD_OFF_THRESHOLD, True))),
                                None)
                    if path is None or len(plan.samples) + len(path) > 30:
                        raise CaseError(f"{name}: lane {lane} group {local} cannot reach template {target}")
                    for step_raw in path:
                        plan.take(step_raw)
                    plan.take(raw, role=off_role(raw, difference))
                plan.fill_until(FRAME_SAMPLES, offsets)
            plans[lane, local] = plan
    return plans


def meco_probe(name="meco_probe", period_ns=casegen.PERIOD_NS):
    case = Case(name, seed=22, eco=True, guard_off=True, link_phases=OFF_PHASES, landing="shows", period_ns=period_ns,
                description="""
        The guard-off threshold of release 1.2, for its RTL only, at three link phases. Groups 0 to 3 of each
        lane run step 0 and groups 4 to 7 step 1, all with B = 0. Every group is strobed and runs FREEZE on one
        full frame, so that the next two frames are its RESUME phases 1 and 2 and load cleared templates. The
        first of them runs at the reset threshold k = 15. Its step 0 groups take chains of raw 0, 1, 2046 to 2049,
        4094 and 4095, so that rail samples meet errors of -65520 to 65520 and raw 1 and 4094 meet errors of 2^15,
        -2^15, 65488, 65504 and -65504. Its step 1 groups are steered to templates next to 0 and meet d = 2^15 - 1,
        2^15, 2^15 + 1 and their negatives, some of them at the rails. Every one of these samples updates the
        template. d = -65536 cannot occur, because d lies between -65520 and 65520. k = 14 is then written
        between frames, and the second frame is made of rail samples alone, alternating 0 and 4095 in each group.
        k = 15 is written to land near its position 80 and k = 14 near position 176, so that the rails skip the
        update, then update it and then skip it again. At link phase 0 the request for k = 15 is launched on a
        clk edge. Each phase must follow the model with each k landing at the 4th or the 5th clk edge after its
        launch. The generator checks that the model meets every planned d at k = 15 in RESUME, that reversing
        each decision of the first frame changes the trace, that both writes of the second frame land inside it
        at every phase and landing and that the landing edge of each shows in the trace.""")
    generator = random.Random(22)
    case.reset(RESET_CYCLES)
    packets = {"next": 0}

    # Configure steps and blank lengths
    for group in range(32):
        queue_write(case, packets, group, data_word(step=0 if group % 8 < 4 else 1, blank=0), 140 + 36 * group)
    case.advance_to(max(case.cursor, 140 + 36 * 32) + 60)

    # Strobe every group and run phase 0
    start = case.cursor
    for group in range(32):
        case.strobe(site=group, slot=group % 8, cycle=start + group)
    case.advance_to(start + 40)
    case.frame()
    case.advance_to(case.cursor + 60)

    # Probe at the reset threshold, where the guard is off
    plans = off_plans(generator, name)
    cycles = render_guard_frame(case, plans, [(0, GUARD_OFF_THRESHOLD)], packets)
    case.guard_frames = [("k = 15 after reset", plans, cycles)]
    write_threshold_between(case, packets, 14, cycles[-1])

    # Time the frame of rails so that k = 15 and k = 14 land near their positions
    rise, fall = OFF_RAMP_POSITIONS
    rise_link = threshold_link_cycle(case.cursor + 40 + rise + 2, case.period_ns, coincident=True)
    first = case.advance_to(casegen.threshold_landings(rise_link, 0.0, case.period_ns)[0] - 2 - rise)
    fall_link = threshold_link_cycle(first + fall + 2, case.period_ns, coincident=False)
    if rise_link < packets["next"] or fall_link < rise_link + 6:
        raise CaseError(f"{name}: the writes of k = 15 and k = 14 overlap another packet")
    case.send(rise_link - 5, casegen.packet_bytes(casegen.THRESHOLD_ADDRESS, 15))
    case.send(fall_link - 5, casegen.packet_bytes(casegen.THRESHOLD_ADDRESS, 14))
    packets["next"] = fall_link + 6

    # Alternate the rails within each group
    visit_frame(case, first, lambda lane, channel, count: 4095 if (count + lane + channel // GROUP_CHANNELS) % 2 else 0)
    case.rail_frame = (first, first + FRAME_SAMPLES - 1)
    case.finish(tail=60)
    return case


def check_rail_frame(case, result):
    stimulus = case.stimulus()
    first, last = case.rail_frame

    # Follow k through the frame of rails in every landing
    for phase_ns, choice in (entry for entries in result.landings for entry in entries):
        model = replay(ProbeModel(guard_off=True), stimulus, result.writes, choice)
        seen = [(edge, entry) for (lane, edge), entry in sorted(model.log.items(), key=lambda item: item[0][1])
                if first <= edge <= last]
        if len(seen) != 4 * FRAME_SAMPLES or any(entry[0] not in (0, 4095) or entry[3] != "RESUME"
                                                 for _, entry in seen):
            raise CaseError(f"{case.name}: the second frame is not 1,024 rail samples in RESUME at link phase "
                            f"{phase_ns:.2f} ns")
        runs = [key for key, _ in itertools.groupby(entry[2] for _, entry in seen)]
        if runs != [14, 15, 14]:
            raise CaseError(f"{case.name}: k runs {runs} through the second frame at link phase {phase_ns:.2f} ns, "
                            f"not 14, 15, 14")
        if {entry[0] for _, entry in seen if entry[2] == 15} != {0, 4095}:
            raise CaseError(f"{case.name}: raw 0 and 4095 do not both meet k = 15 at link phase {phase_ns:.2f} ns")
    print(f"{case.name}: in every landing the second frame runs its rails at k = 14, 15 and 14 in RESUME")

    # See the landing edge of each write in the trace
    threshold = [write for write in result.writes if write.packet.address == casegen.THRESHOLD_ADDRESS]
    inside = [write for write in threshold if first < write.cycle < last]
    if [write.packet.data for write in inside] != [15, 14]:
        raise CaseError(f"{case.name}: the writes of k = 15 and k = 14 do not land inside the second frame")
    shadowed = [(write.cycle, write.packet) for write in result.writes if write not in threshold]
    for write in inside:
        traces = []
        for edge in write.candidates:
            writes = shadowed + [(edge if other is write else other.cycle, other.packet) for other in threshold]
            traces.append(casegen.run_model(stimulus, sorted(writes, key=lambda entry: entry[0]), True, True)[1])
        if all(trace == traces[0] for trace in traces):
            raise CaseError(f"{case.name}: the landing edge of k = {write.packet.data} leaves no trace")
        print(f"{case.name}: k = {write.packet.data} lands at edge {' or '.join(map(str, write.candidates))} "
              f"(frame {first} to {last}) and each edge gives its own trace")


def check_off_probes(case):
    # The first frame must hold every kind of error that the guard would have skipped at k = 15
    decisions = [(raw, difference, passes) for _, plans, _ in case.guard_frames for plan in plans.values()
                 for _, raw, difference, _, _, passes, _ in plan.probes]
    needs = {
        "raw 0": lambda raw, difference: raw == 0,
        "raw 4095": lambda raw, difference: raw == 4095,
        "d = 2^15 off the rails": lambda raw, difference: difference == 1 << 15 and raw not in (0, 4095),
        "d = -2^15 off the rails": lambda raw, difference: difference == -(1 << 15) and raw not in (0, 4095),
        "d = -2^15 - 1": lambda raw, difference: difference == -(1 << 15) - 1,
        "d = 65520": lambda raw, difference: difference == 65520,
        "d = -65520": lambda raw, difference: difference == -65520,
    }
    for name, test in needs.items():
        if not any(test(raw, difference) for raw, difference, _ in decisions):
            raise CaseError(f"{case.name}: no sample of the first frame meets {name}")
    if not all(passes for _, _, passes in decisions):
        raise CaseError(f"{case.name}: a planned sample of the first frame skips the update")
    print(f"{case.name}: {len(decisions)} planned samples at k = 15 update, among them "
          f"{', '.join(needs)}")


# Clock gating

GATING_GAP = 2000
GAP_MARGIN = 40
QUIET_FRAMES = 4
WALK_SAMPLES = 12
WALK_SITES = ((13, 1), (2, 2), (27, 5), (20, 3))


class StateLog(HermippeModel):
    """The model with the channel, group state, error and step of every processed sample."""

    def __init__(self, eco=False, guard_off=False):
        super().__init__(eco=eco, guard_off=guard_off)
        self.log = {}

    def loop(self, lane, record, state_before):
        if record.processed:
            local = record.channel // GROUP_CHANNELS
            self.log[lane.index, record.edge] = (record.channel, state_before[lane.index * LANE_GROUPS + local],
                                                 raw_to_x(record.sample) - lane.running[local], record.step)
        super().loop(lane, record, state_before)


def gating(name="gating", **level):
    case = Case(name, seed=21, **level, description="""
        Hazards of the clock gates, on all four lanes in step. Groups 13, 2, 27 and 20 (one on each lane, B = 1, 2, 5
        and 3) are each strobed once in a gap and then run 68 frames of twelve samples with no strobe to any site,
        so each walks FREEZE, BLANK and RESUME to IDLE and stays IDLE for four frames. A strobe decode that keeps
        its last bit holds the group in FREEZE instead. Group 6 of every lane (B = 0, steps 1 to 4, gains 9 to 12)
        then runs phase 0 and a RESUME frame whose last sample (channel 223) is its own, followed by 2,000 idle
        cycles and a frame in which it is still in RESUME. A P1 valid or process flag that holds its value through
        the gap would replay that sample into the template, the servo word and the ports. In the gap, writes set
        step 6 for group 14 and gain 15 for lane 2, and group 3 is strobed while every lane is idle. In the next
        frame group 11 is strobed at the first sample and group 19 at the last sample. A core reset alone is then
        asserted for 30 cycles in the gap after one more frame, and after the SRAM clear group 6 of every lane is
        strobed with its earlier slot and runs phase 0 and phase 1 again, which loads a cleared template. The
        generator checks that each walk, the RESUME sample before the gap and the quiet reset are in place, that
        every strobe and write of the gap and the burst edges changes the trace, and that the ECO revision's model
        gives the same trace, so both revisions run this case.""")
    case.reset(RESET_CYCLES)
    plan = {"strobes": {}, "walks": []}

    # Configure the walks, group 6 of every lane with B = 0, and the gains
    cycle = 160
    for site, blank in WALK_SITES:
        case.command(site, data_word(blank=blank), cycle=cycle)
        cycle += 40
    for lane in range(LANES):
        case.command(LANE_GROUPS * lane + 6, data_word(step=lane + 1, blank=0), cycle=cycle)
        case.command(0x20 + lane, 9 + lane, cycle=cycle + 40)
        cycle += 80

    # Walk each group from a single strobe to IDLE with no other strobe
    case.advance_to(FIRST_FRAME)
    for site, _ in WALK_SITES:
        strobe_cycle = case.cursor - 10
        case.strobe(site=site, slot=site % 8, cycle=strobe_cycle)
        plan["walks"].append((site, strobe_cycle))
        short_frames(case, PHASES + QUIET_FRAMES, samples=WALK_SAMPLES)

    # Strobe group 6 of every lane and run its phase 0
    def restart_sixes():
        for lane in range(LANES):
            case.strobe(site=LANE_GROUPS * lane + 6, slot=lane + 2, cycle=case.cursor + 2 * lane)
        case.advance_to(case.cursor + 60)
        case.frame()
        case.advance_to(case.cursor + 60)
    restart_sixes()

    # End a full frame on group 6 in RESUME, then leave every lane idle
    plan["resume_frame"] = case.frame()
    gap_start = case.cursor

    # Write and strobe in the gap
    plan["writes"] = [(0x0E, data_word(step=6, blank=0)), (0x22, 15)]
    for index, (address, data) in enumerate(plan["writes"]):
        case.command(address, data, cycle=gap_start + (index + 1) * GATING_GAP // 4)
    plan["strobes"]["gap"] = gap_start + 3 * GATING_GAP // 4
    case.strobe(site=3, slot=5, cycle=plan["strobes"]["gap"])

    # Strobe at the first and the last sample of a frame
    case.advance_to(gap_start + GATING_GAP)
    spans = case.frame()
    plan["strobes"]["first"] = spans[1][0]
    plan["strobes"]["last"] = spans[2][1]
    case.strobe(site=11, slot=1, cycle=spans[1][0])
    case.strobe(site=19, slot=4, cycle=spans[2][1])
    case.advance_to(case.cursor + 60)
    case.frame()

    # Reset the core alone in the gap, then reload phase 1 of group 6 after the clear
    fall = case.advance_to(case.cursor + 200)
    plan["reset"] = (fall, case.reset(RESET_CYCLES, link=False))
    case.advance_to(case.cursor + 560)
    restart_sixes()
    case.frame()
    case.finish(tail=60)
    case.gating = plan
    return case


def busy_near(case, cycle, before, after):
    return any((lane, other) in case.samples for lane in range(LANES) for other in range(cycle - before, cycle + after))


def check_gating(case, result):
    plan = case.gating
    stimulus = case.stimulus()
    model = replay(StateLog(case.eco, case.guard_off), stimulus, result.writes)
    writes = [(write.cycle, write.packet) for write in result.writes]
    samples = {lane: sorted(cycle for sample_lane, cycle in case.samples if sample_lane == lane) for lane in range(LANES)}
    starts = {lane: sorted(first for start_lane, first in case.frame_starts if start_lane == lane)
              for lane in range(LANES)}

    # Hold the last sample before the long gap to RESUME on every lane
    for lane, (_, last) in plan["resume_frame"].items():
        entry = model.log.get((lane, last))
        if entry is None or entry[1] != RESUME:
            raise CaseError(f"{case.name}: the last sample of lane {lane} before the gap (cycle {last}) is not "
                            f"processed in RESUME")
        channel, _, difference, step = entry
        if round_corrected(difference) == 0 or difference >> step == 0:
            raise CaseError(f"{case.name}: a replay of lane {lane}'s last sample (d = {difference}) would move neither "
                            f"the servo word nor the template")
        resume = samples[lane][bisect.bisect_right(samples[lane], last)]
        if resume - last - 1 < GATING_GAP:
            raise CaseError(f"{case.name}: lane {lane} is idle for {resume - last - 1} cycles after cycle {last}, "
                            f"not {GATING_GAP}")
        shown = [model.log.get((lane, cycle)) for cycle in range(resume, resume + FRAME_SAMPLES)]
        if not any(entry and entry[0] == channel for entry in shown) or \
                not any(entry and entry[1] == RESUME and entry[0] // GROUP_CHANNELS == channel // GROUP_CHANNELS
                        for entry in shown):
            raise CaseError(f"{case.name}: the frame after the gap on lane {lane} does not show channel {channel} and "
                            f"its group in RESUME")
    print(f"{case.name}: every lane ends a frame in RESUME, idles {GATING_GAP} cycles and shows the group and channel "
          f"again")

    # Follow each walk through every state with no other strobe
    if sorted(site // LANE_GROUPS for site, _ in plan["walks"]) != list(range(LANES)):
        raise CaseError(f"{case.name}: the walks do not take one group of every lane")
    strobe_cycles = sorted(case.strobes)
    for site, strobe_cycle in plan["walks"]:
        lane, local = divmod(site, LANE_GROUPS)
        end = next((cycle for cycle in strobe_cycles if cycle > strobe_cycle), len(stimulus))
        states, idle_frames = [], set()
        for cycle in samples[lane]:
            entry = model.log.get((lane, cycle))
            if not strobe_cycle < cycle < end or entry is None or entry[0] // GROUP_CHANNELS != local:
                continue
            if not states or states[-1] != entry[1]:
                states.append(entry[1])
            if entry[1] == IDLE:
                idle_frames.add(bisect.bisect_right(starts[lane], cycle))
        if states != [FREEZE, BLANK, RESUME, IDLE] or len(idle_frames) < QUIET_FRAMES:
            walk = ", ".join(STATE_NAMES[state] for state in states)
            raise CaseError(f"{case.name}: group {site} strobed at cycle {strobe_cycle} walks {walk} with "
                            f"{len(idle_frames)} IDLE frame(s) before the next strobe, not FREEZE, BLANK, RESUME, "
                            f"IDLE with {QUIET_FRAMES}")
        print(f"{case.name}: group {site} walks FREEZE, BLANK, RESUME and IDLE after one strobe and stays IDLE for "
              f"{len(idle_frames)} frames with no strobe")

    # Place the strobes at the burst edges and in the gap, and see each in the trace
    if sorted(plan["strobes"]) != ["first", "gap", "last"]:
        raise CaseError(f"{case.name}: strobes for {', '.join(sorted(plan['strobes']))}, not first, gap and last")
    for role, cycle in plan["strobes"].items():
        lane = case.strobes[cycle][0] // LANE_GROUPS
        placed = {"first": cycle in starts[lane],
                  "last": (lane, cycle) in case.samples and (lane, cycle + 1) not in case.samples,
                  "gap": not busy_near(case, cycle, GAP_MARGIN, GAP_MARGIN)}[role]
        if not placed:
            raise CaseError(f"{case.name}: the {role} strobe at cycle {cycle} is not placed as its role says")
        altered = list(stimulus)
        altered[cycle] &= ~(1 << STROBE_BIT)
        if casegen.run_model(altered, writes, case.eco, case.guard_off)[1] == result.expect:
            raise CaseError(f"{case.name}: the {role} strobe at cycle {cycle} leaves no trace")
    print(f"{case.name}: strobes at a burst's first and last sample and in the gap each change the trace")

    # Land the writes in the gap, and see each in the trace
    if not plan["writes"]:
        raise CaseError(f"{case.name}: no write in the gap")
    for address, data in plan["writes"]:
        landings = [cycle for cycle, packet in writes if (packet.address, packet.data) == (address, data)]
        if len(landings) != 1:
            raise CaseError(f"{case.name}: {len(landings)} writes of 0x{data:04X} to 0x{address:02X} land, not one")
        landing = landings[0]
        if busy_near(case, landing, GAP_MARGIN, GAP_MARGIN):
            raise CaseError(f"{case.name}: the write to 0x{address:02X} lands at cycle {landing}, next to a sample")
        others = [entry for entry in writes if (entry[1].address, entry[1].data) != (address, data)]
        if casegen.run_model(stimulus, others, case.eco, case.guard_off)[1] == result.expect:
            raise CaseError(f"{case.name}: the write to 0x{address:02X} leaves no trace")
    print(f"{case.name}: writes land in the gap at least {GAP_MARGIN} cycles from any sample and each changes the "
          f"trace")

    # Find the core reset in a gap and processed samples after the SRAM clear
    fall, rise = plan["reset"]
    release = min(edge for edge in model.release_log if edge >= rise)
    if any(start < rise and end > fall for start, end in case.link_resets) or \
            busy_near(case, fall, GAP_MARGIN, release + clear_cycles() + GAP_CYCLES - fall):
        raise CaseError(f"{case.name}: the core reset at cycles {fall} to {rise} does not fall in a quiet gap of the "
                        f"core alone")
    processed = min((cycle for _, cycle in model.log if cycle > release), default=None)
    if processed is None:
        raise CaseError(f"{case.name}: no sample is processed after the core reset at cycle {fall}")
    print(f"{case.name}: the core reset at cycles {fall} to {rise} falls in a gap, and samples are processed again "
          f"from cycle {processed}")

    # Hold the ECO revision to the same trace, so that both revisions run this folder
    if casegen.run_model(stimulus, writes, True)[1] != result.expect:
        raise CaseError(f"{case.name}: the ECO revision's model gives another trace")
    print(f"{case.name}: the ECO revision's model gives the same trace")


def read_expectations(folder):
    fields = casegen.read_case_text(folder / "case.txt")
    length = fields["cycles"]
    stimulus = casegen.expand(casegen.read_mem(folder / "stim.mem", casegen.STIM_DIGITS), INPUT_BITS, length,
                              "stim.mem")
    expects = []
    for index in range(fields["expectations"]):
        file = casegen.variant_name(index)
        expects.append(casegen.expand(casegen.read_mem(folder / file, casegen.EXPECT_DIGITS), OUTPUT_BITS, length,
                                      file))
    return stimulus, expects


def port_words(word, lane):
    corrected = word >> CORRECTED_BITS * lane & ((1 << CORRECTED_BITS) - 1)
    dac = word >> DAC_BASE + DAC_BITS * lane & ((1 << DAC_BITS) - 1)
    return corrected, dac


def corrected_valid(corrected):
    return corrected >> CORRECTED_BITS - 1 & 1


def dac_valid(dac):
    return dac >> DAC_BITS - 1 & 1


def dac_channel(dac):
    return dac >> 8 & ((1 << CHANNEL_BITS) - 1)


def check_gap_starts(case, cases=CASES):
    # The DAC port shows whether a burst was processed, so each start's verdict must be visible there
    _, expects = read_expectations(cases / case.name)
    for gap, starts in case.gap_starts.items():
        for lane, start in starts.items():
            for expect in expects:
                processed = bool(dac_valid(port_words(expect[start + DAC_DELAY], lane)[1]))
                if processed != (gap >= GAP_CYCLES):
                    raise CaseError(f"{case.name}: the start after {gap} empty cycles on lane {lane} (cycle {start}) "
                                    f"is {'processed' if processed else 'rejected'}")
    print(f"{case.name}: starts after gaps of {', '.join(map(str, case.gap_starts))} empty cycles are processed "
          f"only from {GAP_CYCLES} on, on every lane")


def check_busy_resets(case, cases=CASES):
    # A core reset must find every port of every lane carrying non-zero values, or its clearing does not show
    stimulus, expects = read_expectations(cases / case.name)
    starts = [start for start, _ in casegen.reset_intervals(stimulus, RST_N_BIT) if start > 0]
    for expect in expects:
        busy = []
        for start in starts:
            ports = [port_words(expect[start - 1], lane) for lane in range(LANES)]
            if all(corrected_valid(corrected) and corrected & 0x3FFF and dac_valid(dac) and dac_channel(dac)
                   and dac & 0xFF for corrected, dac in ports):
                busy.append(start)
        if len(busy) < case.busy_resets:
            raise CaseError(f"{case.name}: {len(busy)} core reset(s) find every port busy, "
                            f"{case.busy_resets} are needed")
    print(f"{case.name}: core resets at cycles {', '.join(map(str, busy))} fall while every port carries an output")


def check_probes(case, result, cases=CASES):
    # Replay the stored stimulus and log every guard decision
    stimulus, _ = read_expectations(cases / case.name)
    model = replay(GuardLog(case.guard_off), stimulus, result.writes)

    # Match the planned probes
    missing = list(case.probes)
    for decision in model.decisions:
        if decision in missing:
            missing.remove(decision)
    if missing:
        raise CaseError(f"{case.name}: {len(missing)} planned probes are not in the model's decisions, first "
                        f"{missing[0]}")
    for threshold in sorted({probe[2] for probe in case.probes}):
        chosen = [probe for probe in case.probes if probe[2] == threshold]
        skipped = sum(1 for probe in chosen if not probe[3])
        print(f"{case.name}: k = {threshold}: {len(chosen)} probes found in the model, {skipped} skip the update")


def check_mid_frame_writes(case, result):
    # Hold every applied write inside a frame of lane 0, more than a link cycle from its first and last samples
    spans = sorted((first, first + FRAME_SAMPLES - 1) for lane, first in case.frame_starts if lane == 0)
    for write in result.writes:
        for edge in write.candidates:
            if not any(first + MID_FRAME_MARGIN <= edge <= last - MID_FRAME_MARGIN for first, last in spans):
                raise CaseError(f"{case.name}: the write of 0x{write.packet.data:04X} to 0x{write.packet.address:02X} "
                                f"lands at cycle {edge}, not in mid-frame at {case.period_ns} ns")
    print(f"{case.name}: {len(result.writes)} writes land in mid-frame at {case.period_ns} ns")


# The 125 MHz grade

PERIOD_125_NS = 8.0
OTHER_PERIOD_NS = casegen.PERIOD_NS
LEVEL_125 = {"period_ns": PERIOD_125_NS, "eco": True, "guard_off": True}
MID_FRAME_MARGIN = 8


def grade_125(case, base=False, probes_k15=False, period_blind=None):
    case.other_period = OTHER_PERIOD_NS
    case.base_trace = base
    case.probes_k15 = probes_k15
    case.period_blind = period_blind
    return case


def workload_125():
    case = workload("workload_125", eco=True, guard_off=True, period_ns=PERIOD_125_NS, note="""The 125 MHz grade
        runs the guard-off function of release 1.2 at a clk period of 8.0 ns, with the guard off until the write to
        0x24 sets k = 7 in mid-frame, and this run gives its power activity.""")
    return grade_125(case)


def base_125(builder, name):
    if builder in (parser, resets):
        case = builder(name, period_ns=PERIOD_125_NS, guard_off=True)
    else:
        case = builder(name, **LEVEL_125)

    # The rails of numerics meet groups in RESUME, which the guard of release 1.1 would skip at k = 15
    return grade_125(case, base=True, probes_k15=builder is numerics, period_blind=BLIND_125.get(name))


# Cases whose traces are the same at 8.5 ns, with the reason that the generator holds them to
BLIND_125 = {
    "smoke_125": "it sends no packet, and its only reset is the first one, which the stimulus counts in clk cycles",
    "frames_125": "its five writes land during the SRAM clear, before the first sample, at either period",
    "eco_125": "each write of k lands 85 to 234 cycles earlier at 8.5 ns, before the first frame or in a frame whose "
               "groups are all in FREEZE, where no template updates and the threshold cannot show",
    "tracker_125": "the writes of its two reconfigurations land up to 450 cycles earlier at 8.5 ns, and those that "
                   "take effect one to five frames early reach groups that are IDLE in those frames, or in RESUME past "
                   "their blank length with the step unchanged",
}

G125_BUILDERS = {
    "workload_125": workload_125,
    "eco_125": lambda: grade_125(eco("eco_125", guard_off=True, period_ns=PERIOD_125_NS), probes_k15=True,
                                 period_blind=BLIND_125["eco_125"]),
    "guard_125": lambda: grade_125(eco_guard("guard_125", guard_off=True, period_ns=PERIOD_125_NS), probes_k15=True),
    "probe_125": lambda: grade_125(meco_probe("probe_125", period_ns=PERIOD_125_NS), probes_k15=True),
}
for base_builder in (smoke, tracker, frames, numerics, config, parser, resets, gating):
    G125_BUILDERS[f"{base_builder.__name__}_125"] = functools.partial(base_125, base_builder,
                                                                      f"{base_builder.__name__}_125")


def phase_traces(result):
    return [{index for index in range(len(result.variants)) if mask >> index & 1} for mask in result.masks]


def judge_traces(result, other):
    # Say whether a run of other's stimulus passes against result's expectations at every link phase
    verdicts = []
    for own, theirs in zip(phase_traces(result), phase_traces(other)):
        accepted = {index for index in theirs if other.variants[index] in [result.variants[mine] for mine in own]}
        verdicts.append("pass" if accepted == theirs else "fail" if not accepted else "either")
    return "fail" if "fail" in verdicts else "pass" if set(verdicts) == {"pass"} else "either"


def check_other_period(case, result):
    stimulus = case.stimulus()
    other = case.other_period
    try:
        replayed = casegen.simulate(stimulus, case.link_bytes, case.link_phases, other, case.eco, case.guard_off)
    except CaseError as error:
        verdict, reason = "open", f"the model does not replay the files at {other} ns ({error})"
    else:
        verdict = judge_traces(result, replayed)
        reason = {"pass": "every trace at that period is one of the expectations",
                  "fail": "no trace at that period matches the expectations at some link phase",
                  "either": "some landings at that period match the expectations"}[verdict]
    if case.period_blind and verdict == "open":
        print(f"{case.name}: said to run the same at {other} ns, because {case.period_blind}; {reason}, so the case "
              f"fault check holds the claim on the testbench")
    elif case.period_blind:
        if verdict != "pass":
            raise CaseError(f"{case.name}: said not to hang on the period, but at {other} ns {reason}")
        print(f"{case.name}: runs the same at {other} ns, because {case.period_blind}")
    elif verdict == "pass":
        raise CaseError(f"{case.name}: the run at {other} ns cannot fail, because {reason}")
    else:
        outcome = "fail" if verdict == "fail" else "be judged by the testbench"
        print(f"{case.name}: the run at {other} ns is expected to {outcome}, because {reason}")


def check_eco_trace(case, result):
    # Probing k = 15 means that release 1.1's guard, which is on at k = 15, gives another trace
    stimulus = case.stimulus()
    other = casegen.simulate(stimulus, case.link_bytes, case.link_phases, case.period_ns, True, False)
    verdict = judge_traces(result, other)
    if verdict != "fail":
        raise CaseError(f"{case.name}: the ECO revision of release 1.1 gives traces that the expectations accept "
                        f"({verdict})")
    print(f"{case.name}: the ECO revision of release 1.1 gives another trace at every landing of some link phase")


def check_base_trace(case, result):
    # The level's k resets to 15, so a case that never sets k below 15 must give the base's traces
    lowering = [(link_cycle, data) for link_cycle, data in threshold_windows(case.link_bytes) if data & 0xF != 15]
    if lowering:
        raise CaseError(f"{case.name}: the window ending at link cycle {lowering[0][0]} writes k = "
                        f"{lowering[0][1] & 0xF}")
    if result is not None:
        base = casegen.simulate(case.stimulus(), case.link_bytes, case.link_phases, case.period_ns)
        if base.variants != result.variants:
            raise CaseError(f"{case.name}: the base's model gives other traces")
        print(f"{case.name}: no window writes 0x24, and the base's model gives the same traces")
    else:
        print(f"{case.name}: no window writes 0x24")


# The low-power level

LEVEL_LP = {"eco": True, "guard_off": True}
SLEEP_TAIL = 400
DEEP_SLEEP = 300
WRITE_LEAD = 60
WRITE_SPACING = 8
WRITE_CLEARANCE = 100
STROBE_AWAKE = 4
FLAGS_FALL = 3
RESET_SLEEP = 100
LINK_RESET_NS = 600.0
LONE_LEAD = 60
LONE_GAPS = ((31, "awake"), (32, "awake"), (33, "falling"), (100, "asleep"))
CLAIM_WORDS = {"asleep": "asleep", "first": "at its first missed edge", "falling": "as its awake flags fall",
               "awake": "awake", "wake": "in the first cycle of a wake"}


def busy_units(stimulus, landings):
    """Whether the core reset is released at each edge of the low-power level, the units that are busy after it, and
    whether a free register holds a sample, a strobe or a write strobe after it."""
    released, synchronizer = [], [0, 0]
    for word in stimulus:
        reset_n = word >> RST_N_BIT & 1
        if not reset_n:
            synchronizer = [0, 0]
        released.append(bool(synchronizer[1]))
        synchronizer = [1, synchronizer[0]] if reset_n else [0, 0]

    # Hold a lane busy through its clear and until its gap count saturates, a strobe until its decode bit clears
    units, start = [{"reset"} for _ in stimulus], [False] * len(stimulus)
    last_sample, release = [None] * LANES, None
    for edge, word in enumerate(stimulus):
        if not released[edge]:
            last_sample, release = [None] * LANES, None
            continue
        release = edge if release is None else release
        inputs = Inputs.from_word(word)
        for lane in range(LANES):
            if inputs.valid[lane]:
                last_sample[lane] = edge
        decoding = edge > 0 and released[edge - 1] and stimulus[edge - 1] >> STROBE_BIT & 1
        writing = edge + 1 in landings
        units[edge] = {f"lane {lane}" for lane, last in enumerate(last_sample)
                       if last is not None and edge <= last + GAP_CYCLES}
        if edge < release + clear_cycles():
            units[edge].add("clear")
        if inputs.strobe or decoding:
            units[edge].add("tracker")
        if writing:
            units[edge].add("register file")
        start[edge] = bool(any(inputs.valid) or inputs.strobe or writing)
    return released, units, start


def sleep_timeline(stimulus, landings):
    """Whether the low-power level's core clock takes each edge, whether a unit is busy after it, and whether a free
    register holds a sample, a strobe or a write strobe after it."""
    released, units, start = busy_units(stimulus, landings)
    busy = [bool(held) for held in units]

    # Open each edge from the awake flags, set at the edge before, and from the start terms
    runs = [edge < 2 or not released[edge] or not released[edge - 1] or busy[edge - 2] or start[edge - 1]
            for edge in range(len(stimulus))]
    return runs, busy, start


def write_landings(case, stimulus):
    # Give each write that reaches the bridge its two landing edges, at every link phase
    # Every write crosses the bridge as a threshold write does, so the threshold's landing edges serve for all.
    period = case.period_ns
    if isinstance(case, ResetCase):
        if case.link_phases != 1:
            raise CaseError(f"{case.name}: a case with packets at resets runs one link phase")
        outcomes = case.parse(stimulus, LINK_ENABLE_EDGE, LINK_ENABLE_EDGE)
        found = [[entry[0] for entry in outcomes if entry[4] in ("applied", "either")]]
        phases = [0.0]
    else:
        resets = casegen.reset_intervals(stimulus, RST_N_BIT) + casegen.reset_intervals(stimulus, LINK_RST_N_BIT)
        phases = casegen.phase_offsets(case.link_phases)
        found = [[packet.link_cycle for packet in casegen.parse_link(case.link_bytes, resets, phase, period)
                  if packet.destination == DESTINATION] for phase in phases]
    return [{link_cycle: casegen.threshold_landings(link_cycle, phase, period) for link_cycle in cycles}
            for phase, cycles in zip(phases, found)]


def timelines(case, stimulus):
    for landings in write_landings(case, stimulus):
        for choice in (0, 1):
            edges = {link_cycle: candidates[choice] for link_cycle, candidates in landings.items()}
            yield edges, sleep_timeline(stimulus, set(edges.values()))


def sleep_state(timeline, edge):
    # Say how the block meets an event taken at this edge, before the event's own start term
    runs, busy, start = timeline
    if busy[edge - 1]:
        return "awake"
    if busy[edge - 2]:
        return "falling"
    if start[edge - 1]:
        return "woken"
    return "first" if runs[edge - 1] else "asleep"


def sleep_edge(case):
    # Render the case so far with an idle tail and find the edge from which its block sleeps at every landing
    events = [case.cursor] + [cycle + 1 for _, cycle in case.samples] + [cycle + 1 for cycle in case.strobes]
    if case.link_bytes:
        last_byte = casegen.link_edge_time(max(case.link_bytes) + 2, casegen.LINK_PERIOD_NS)
        events.append(math.ceil(last_byte / case.period_ns))
    case.length = max(events) + SLEEP_TAIL
    stimulus = case.stimulus()
    case.length = None
    asleep = 0
    for _, (runs, _, _) in timelines(case, stimulus):
        edge = len(runs)
        while not runs[edge - 1]:
            edge -= 1
        asleep = max(asleep, edge)
    if asleep > len(stimulus) - SLEEP_TAIL // 2:
        raise CaseError(f"{case.name}: the block does not fall asleep by cycle {asleep}")
    return asleep


def add_probe(case, kind, key, claim):
    case.sleep_probes.append((kind, key, claim))


def wake_section(case, sites, writes=(), follow=2):
    asleep = sleep_edge(case)
    period = case.period_ns
    case.advance_to(max(case.cursor, asleep))
    text = [f"After that part the block sleeps from edge {asleep:,} on."]

    # Write while the block sleeps, each packet far enough behind the last for the block to sleep again
    crc_cycles = []
    for address, data in writes:
        if crc_cycles:
            crc_cycles.append(crc_cycles[-1] + WRITE_SPACING)
            case.send(crc_cycles[-1] - 5, casegen.packet_bytes(address, data))
        else:
            crc_cycles.append(case.command(address, data, cycle=asleep + WRITE_LEAD))
        add_probe(case, "write", crc_cycles[-1], "asleep")
    named = [f"{register_name(address, data)} near cycle {casegen.threshold_landings(crc, 0.0, period)[0]:,}"
             for (address, data), crc in zip(writes, crc_cycles)]
    if len(named) == 1:
        text.append(f"A write of {named[0]} lands while it sleeps.")
    elif named:
        text.append(f"Writes of {' and of '.join(named)} land in the same gap, each while the block sleeps, the "
                    f"second after the first one's wake has ended.")

    # Strobe alone deep in the sleep, at the first edge that the block misses and as its flags fall
    latest = max((casegen.threshold_landings(crc, casegen.LINK_PERIOD_NS, period)[1] for crc in crc_cycles),
                 default=asleep)
    first = max(asleep + DEEP_SLEEP, latest + WRITE_CLEARANCE)
    strobes = [first, first + STROBE_AWAKE, first + STROBE_AWAKE + FLAGS_FALL]
    for (site, slot), cycle, claim in zip(sites, strobes, ("asleep", "first", "falling")):
        case.strobe(site=site, slot=slot, cycle=cycle)
        add_probe(case, "strobe", cycle, claim)
    groups = [site for site, _ in sites]
    text.append(f"Group {groups[0]} is strobed alone at cycle {strobes[0]:,}, deep in the sleep, group {groups[1]} at "
                f"cycle {strobes[1]:,}, the first edge that the block misses after that wake, and group {groups[2]} "
                f"at cycle {strobes[2]:,}, the edge at which the awake flags fall after the second.")

    # Start every lane as the flags fall after the last strobe, then 33 empty cycles after each frame
    starts = []
    case.advance_to(strobes[-1] + FLAGS_FALL)
    for index in range(follow):
        starts.append(case.cursor)
        case.frame()
        add_probe(case, "sample", starts[-1], "falling")
        case.advance_to(case.cursor + (GAP_CYCLES + 1 if index + 1 < follow else 60))
    case.sleep_follow.extend((site, cycle, starts) for site, cycle in zip(groups, strobes))
    later = " and ".join(f"{cycle:,}" for cycle in starts[1:])
    effect = "writes" if len(writes) > 1 else "write"
    text.append(f"Every lane starts a full frame at cycle {starts[0]:,}, where the flags fall after the last strobe, "
                f"so that only the lanes' start terms open the next edge, and the three groups are in FREEZE in it.")
    text.append(f"{'Each of the next frames starts' if follow > 2 else 'The next frame starts'} 33 empty cycles "
                f"after the last sample, at cycle{'s' if follow > 2 else ''} {later}, again as the flags fall, and "
                f"the groups move on to BLANK or RESUME by their blank lengths"
                f"{f', with the {effect} in effect' if writes else ''}.")
    return " ".join(text)


def register_name(address, data):
    if address < 0x20:
        return f"step {data & 7} and B = {data >> 8 & 0x3F} for group {address}"
    return f"gain {data & 0xF} to lane {address - 0x20}"


def sleep_plan(case):
    case.sleep_probes = []
    case.sleep_follow = []
    return case


def lp_case(case, sections):
    case.description = " ".join([" ".join(case.description.split())] + sections)
    case.finish(tail=60)
    return case


def sleep_resets(case):
    period = case.period_ns
    text = []

    def reset_in_sleep(core, wake):
        asleep = sleep_edge(case)
        fall = quiet_cycle(max(asleep, case.cursor) + RESET_SLEEP, period)
        if wake:
            case.advance_to(fall - 1)
            case.frame()
        length = RESET_CYCLES if core else math.ceil(LINK_RESET_NS / period)
        rise = quiet_cycle(fall + length, period)
        case.set_reset(fall, rise, core=core, link=not core)
        add_probe(case, "core reset" if core else "link reset", fall, "wake" if wake else "asleep")
        case.advance_to(max(case.cursor, rise))
        return asleep, fall, rise

    # Core reset alone while the block sleeps, then a burst across the end of its clear
    asleep, fall, rise = reset_in_sleep(core=True, wake=False)
    release = rise + 2
    case.advance_to(release + CLEAR_CYCLES - FRAME_SAMPLES // 2)
    burst = case.cursor
    case.frame()
    add_probe(case, "clear", release, "clear")
    case.advance_to(case.cursor + 60)
    case.frame()
    text.append(f"Part four lets the block sleep between resets. The core reset alone falls at cycle {fall:,}, while "
                f"the block sleeps from edge {asleep:,}, and rises at cycle {rise:,} (R = {release:,}). A full burst "
                f"from cycle {burst:,} runs across the end of the clear, so its samples up to cycle "
                f"{release + CLEAR_CYCLES - 1:,} are ignored and those from cycle {release + CLEAR_CYCLES:,} on are "
                f"stray, and a frame follows.")

    # Core reset in the first cycle of a wake by a frame start
    asleep, fall, rise = reset_in_sleep(core=True, wake=True)
    case.advance_to(rise + 2 + CLEAR_CYCLES + 40)
    case.frame()
    text.append(f"After the block sleeps again from edge {asleep:,}, every lane starts a frame at cycle {fall - 1:,} "
                f"and the core reset alone falls at cycle {fall:,}, in the first cycle of that wake, so the frame is "
                f"lost; it rises at cycle {rise:,} and a frame follows the clear.")

    # Link reset alone while the block sleeps, then in the first cycle of a wake
    asleep, fall, rise = reset_in_sleep(core=False, wake=False)
    text.append(f"The link reset alone falls at cycle {fall:,}, while the block sleeps from edge {asleep:,}, and "
                f"rises at cycle {rise:,}, which leaves the block asleep.")
    asleep, fall, rise = reset_in_sleep(core=False, wake=True)
    case.advance_to(case.cursor + 60)
    text.append(f"Every lane then starts a frame at cycle {fall - 1:,} and the link reset alone falls at cycle "
                f"{fall:,}, in the first cycle of that wake, and rises at cycle {rise:,}. The frame runs on, and the "
                f"write that follows must land.")
    return " ".join(text)


def spoken(items):
    items = list(items)
    return items[0] if len(items) == 1 else f"{', '.join(items[:-1])} and {items[-1]}"


def lone_lanes(case, lanes=range(LANES), gaps=LONE_GAPS):
    # Run each lane alone from the sleep, then again after each gap, so that only its own gap count judges the gap
    case.lone_frames = []
    text = []
    for lane in lanes:
        asleep = sleep_edge(case)
        case.advance_to(max(case.cursor, asleep + LONE_LEAD))
        placed = [(case.cursor, None)]
        case.frame(lanes=(lane,))
        add_probe(case, "lone", (lane, placed[0][0]), "asleep")
        for gap, claim in gaps:
            case.advance_to(case.cursor + gap)
            placed.append((case.cursor, gap))
            case.frame(lanes=(lane,))
            add_probe(case, "lone", (lane, placed[-1][0]), claim)
        case.lone_frames.append((lane, placed))
        later = spoken(f"{cycle:,}" for cycle, _ in placed[1:])
        text.append(f"Lane {lane} starts a frame alone at cycle {placed[0][0]:,}, after the block sleeps from edge "
                    f"{asleep:,}, and again at cycle{'s' if len(placed) > 2 else ''} {later}.")
    empty = spoken(str(gap) for gap, _ in gaps)
    found = spoken(CLAIM_WORDS[claim] for _, claim in gaps)
    return " ".join(["Each lane then runs full frames alone while the other three are quiescent."] + text + [
        f"The later starts of a lane come after {empty} empty cycles, find the block {found}, and are rejected below "
        f"32 and processed from 32 on. Between two frames of a lane only that lane's gap count holds the block "
        f"awake, so a lane that let the block sleep before its count saturated would reject the frames after 32 "
        f"empty cycles or more."])


class LateClear(HermippeModel):
    """The model with every SRAM clear one edge longer, as when the core clock misses edge R."""

    def ingest(self, lane, edge, inputs):
        if inputs.valid[lane.index] and edge == self.release + self.clear_cycles:
            lane.gap = 0
            return
        super().ingest(lane, edge, inputs)


class StoppedGap(HermippeModel):
    """The model that logs the gap seen at every frame start, and that can hold one lane's gap count below the gap
    rule at its frame starts in a span of edges, as when the lane lets the block sleep before its count saturates."""

    def __init__(self, lane=None, span=(0, -1), eco=False, guard_off=False):
        super().__init__(eco=eco, guard_off=guard_off)
        self.stopped = (lane, span)
        self.gaps = {}

    def ingest(self, lane, edge, inputs):
        number = lane.index
        if inputs.valid[number] and inputs.frame_start[number]:
            stopped, (first, last) = self.stopped
            if number == stopped and first <= edge <= last:
                lane.gap = min(lane.gap, GAP_CYCLES - 1)
            self.gaps[number, edge] = lane.gap
        super().ingest(lane, edge, inputs)


def without(stimulus, edge, **fields):
    altered = list(stimulus)
    inputs = Inputs.from_word(altered[edge])
    for name, value in fields.items():
        setattr(inputs, name, value)
    altered[edge] = inputs.word()
    return altered


def check_sleep(case, result):
    stimulus = case.stimulus()
    period = case.period_ns
    if isinstance(case, ResetCase):
        writes = list(case.model_writes)
    else:
        writes = [(write.cycle, write.packet.address, write.packet.data) for write in result.writes]
    reference = model_trace(case, stimulus, writes)
    if result is not None and reference != result.expect:
        raise CaseError(f"{case.name}: the model replayed from the writes differs from the first expectation")
    lines = list(timelines(case, stimulus))
    words = [Inputs.from_word(word) for word in stimulus]
    print(f"{case.name}: checking {len(case.sleep_probes)} sleep probes at {len(lines)} landings of the writes")
    lone = any(kind == "lone" for kind, _, _ in case.sleep_probes)
    held = [busy_units(stimulus, set(edges.values()))[1] if lone else None for edges, _ in lines]

    def shows(altered_stimulus, altered_writes, what):
        if model_trace(case, altered_stimulus, altered_writes) == reference:
            raise CaseError(f"{case.name}: {what} leaves no trace")

    for kind, key, claim in case.sleep_probes:
        if kind == "clear":
            end = key + clear_cycles()
            last, first = words[end - 1], words[end]
            if not any(last.valid[lane] and first.valid[lane] for lane in range(LANES)):
                raise CaseError(f"{case.name}: no burst runs across the end of the clear at cycle {end} (R = {key})")
            late = model_trace(case, stimulus, writes, LateClear(eco=case.eco, guard_off=case.guard_off))
            if late == reference:
                raise CaseError(f"{case.name}: a clear one edge longer after R = {key} leaves no trace")
            print(f"{case.name}:   a burst runs across the end of the clear at cycle {end:,}, and a "
                  f"clear one edge longer shows")
            continue

        # Find the state at every landing of the writes
        lane, cycle = key if kind == "lone" else (None, key)
        event = f"lone start of lane {lane}" if kind == "lone" else kind
        states = set()
        for (edges, timeline), units in zip(lines, held):
            if kind == "write" and key not in edges:
                raise CaseError(f"{case.name}: no write ends at link cycle {key} at every link phase")
            edge = edges[key] - 1 if kind == "write" else key - 1 if kind.endswith("reset") else cycle
            state = sleep_state(timeline, edge)
            others = {"sample": words[edge].strobe or edge + 1 in edges.values(),
                      "strobe": any(words[edge].valid) or edge + 1 in edges.values(),
                      "write": any(words[edge].valid) or words[edge].strobe or
                               list(edges.values()).count(edge + 1) > 1,
                      "lone": sum(words[edge].valid) > 1 or words[edge].strobe or
                              edge + 1 in edges.values()}.get(kind, False)
            if kind == "lone":
                alone_before(case, words, units, lane, cycle)
            if kind.endswith("reset"):
                bit = RST_N_BIT if kind == "core reset" else LINK_RST_N_BIT
                if stimulus[key] >> bit & 1 or not stimulus[edge] >> bit & 1:
                    raise CaseError(f"{case.name}: the {kind} does not fall at cycle {key}")
                woken = any(words[edge].valid) or words[edge].strobe
                if woken and state in ("asleep", "first"):
                    state = "wake"
                elif timeline[2][edge]:
                    state = "written"
            if others:
                raise CaseError(f"{case.name}: another event meets the {event} at cycle {cycle}")
            states.add(state)
        if states != {claim}:
            raise CaseError(f"{case.name}: the {event} at cycle {cycle} finds the block {', '.join(sorted(states))}, "
                            f"not {claim}")

        # Drop the event and require another trace
        if kind == "sample":
            shows(without(stimulus, key, valid=[0] * LANES), writes, f"the frame start at cycle {key}")
        elif kind == "strobe":
            shows(without(stimulus, key, strobe=0), writes, f"the strobe at cycle {key}")
        elif kind == "write":
            landing = casegen.landing_cycle(casegen.link_edge_time(key, 0.0), period)
            kept = [entry for entry in writes if entry[0] != landing]
            if len(kept) != len(writes) - 1:
                raise CaseError(f"{case.name}: {len(writes) - len(kept)} writes land at cycle {landing}, not one")
            shows(stimulus, kept, f"the write ending at link cycle {key}")
        elif kind == "lone":
            shows(without(stimulus, cycle, valid=[0] * LANES), writes, f"the lone frame start of lane {lane} at cycle "
                  f"{cycle}")
        print(f"{case.name}:   {event} at {'link cycle ' if kind == 'write' else 'cycle '}{cycle:,} finds the block "
              f"{CLAIM_WORDS[claim]}{'' if kind.endswith('reset') else ', and its loss shows'}")

    # Hold each lone lane's gap count below 32 after its first frame and require another trace
    for lane, placed in getattr(case, "lone_frames", ()):
        log = StoppedGap(eco=case.eco, guard_off=case.guard_off)
        model_trace(case, stimulus, writes, log)
        for cycle, gap in placed:
            if (lane, cycle) not in log.gaps:
                raise CaseError(f"{case.name}: lane {lane} has no frame start at cycle {cycle}")
            seen = log.gaps[lane, cycle]
            if seen < GAP_CYCLES if gap is None else seen != gap:
                raise CaseError(f"{case.name}: lane {lane}'s frame start at cycle {cycle} follows {seen} empty "
                                f"cycles, not {'32 or more' if gap is None else gap}")
        if len(placed) < 2:
            raise CaseError(f"{case.name}: lane {lane} runs one frame alone, so no gap of its own is judged")
        stopped = StoppedGap(lane, (placed[1][0], placed[-1][0]), eco=case.eco, guard_off=case.guard_off)
        if model_trace(case, stimulus, writes, stopped) == reference:
            raise CaseError(f"{case.name}: a gap count of lane {lane} that stops below 32 after its lone frame at "
                            f"cycle {placed[0][0]} leaves no trace")
        flipped = [cycle for cycle, gap in placed[1:] if gap >= GAP_CYCLES]
        print(f"{case.name}:   lane {lane} alone: a gap count that stops below 32 rejects {len(flipped)} of its "
              f"frames from cycle {flipped[0]:,} on, and shows")

    # Follow each strobed group through the frames after its strobe
    model = StateLog(case.eco, case.guard_off)
    model_trace(case, stimulus, writes, model)
    for site, cycle, starts in case.sleep_follow:
        lane, local = divmod(site, LANE_GROUPS)
        seen = []
        for start in starts:
            states = {entry[1] for (entry_lane, edge), entry in model.log.items()
                      if entry_lane == lane and start <= edge < start + FRAME_SAMPLES and
                      entry[0] // GROUP_CHANNELS == local}
            seen.append(states)
        if seen[0] != {FREEZE} or any(states not in ({BLANK}, {RESUME}) for states in seen[1:]):
            walk = "; ".join(", ".join(STATE_NAMES[state] for state in sorted(states)) for states in seen)
            raise CaseError(f"{case.name}: group {site} strobed at cycle {cycle} walks {walk} over the frames after "
                            f"it, not FREEZE and then BLANK or RESUME")
        print(f"{case.name}:   group {site} strobed at cycle {cycle:,} walks "
              f"{', '.join(STATE_NAMES[min(states)] for states in seen)}")


def alone_before(case, words, units, lane, cycle):
    # Require the lane alone to hold the block awake over the edges that count its gap before the start
    previous = max((edge for edge in range(cycle) if words[edge].valid[lane]), default=-1)
    for edge in range(max(previous + 1, cycle - GAP_CYCLES - 2), cycle):
        others = units[edge] - {f"lane {lane}"}
        if others:
            raise CaseError(f"{case.name}: lane {lane} is not alone before its start at cycle {cycle}: "
                            f"{', '.join(sorted(others))} busy after edge {edge}")


def workload_lp():
    case = workload("workload_lp", eco=True, guard_off=True, note="""The low-power level runs the stimulus and the
        commands of workload_meco byte for byte, so that its power compares with the metal-only level's, with the
        guard off until the write to 0x24 sets k = 7 in mid-frame. This run gives its power activity and carries no
        sleep probes: the block sleeps in every gap between frames as the workload leaves it.""")
    case.stimulus_of = "workload_meco"
    return case


def eco_lp():
    case = sleep_plan(eco("eco_lp", guard_off=True))
    return lp_case(case, [wake_section(case, ((3, 1), (12, 5), (26, 2)), writes=((3, data_word(step=2, blank=3)),))])


def guard_lp():
    case = sleep_plan(eco_guard("guard_lp", guard_off=True))
    return lp_case(case, [wake_section(case, ((7, 4), (14, 0), (29, 6)), writes=((14, data_word(step=1, blank=2)),))])


def probe_lp():
    case = sleep_plan(meco_probe("probe_lp"))
    return lp_case(case, [wake_section(case, ((1, 3), (18, 2), (30, 5)), writes=((30, data_word(step=1, blank=4)),))])


def smoke_lp():
    case = sleep_plan(smoke("smoke_lp", **LEVEL_LP))
    case.description = case.description.replace("No packets are sent.", "No packets are sent in the whole run.")
    return lp_case(case, [wake_section(case, ((10, 6), (4, 2), (21, 1)))])


def tracker_lp():
    case = sleep_plan(tracker("tracker_lp", **LEVEL_LP))
    return lp_case(case, [wake_section(case, ((2, 5), (19, 3), (28, 7)), writes=((19, data_word(step=3, blank=1)),),
                                       follow=3)])


LP_GAPS = (0, 16, 23, 24, 25, 31, 32, 33)


def frames_lp():
    case = sleep_plan(Case("frames_lp", seed=12, **LEVEL_LP, description=""))
    frame_rules(case, observed=(0, 8, 16, 24), blanked=(5, 13, 21, 29), late_start=200, lost_position=100,
                gaps=LP_GAPS)
    release = RESET_CYCLES + 2
    starts = {gap: case.gap_starts[gap][0] for gap in LP_GAPS}
    add_probe(case, "clear", release, "clear")
    for gap, claim in ((31, "awake"), (32, "awake"), (33, "falling")):
        add_probe(case, "sample", starts[gap], claim)
    case.description = f"""
        Frame and burst rules on all four lanes, with the starts that the sleep of the low-power level can
        disturb. A burst starts during the SRAM clear at cycle 430 and runs past its end, so its samples up to
        cycle {release + CLEAR_CYCLES - 1} are ignored and those from cycle {release + CLEAR_CYCLES} on, where
        clear_done rises (R = {release}), are stray. Groups 0, 8, 16 and 24 (B = 0) and 5, 13, 21 and 29 (B = 2)
        are strobed before the first frame so that the phase shows. Frame starts come at positions 1, 2, 3 and 200
        of accepted frames, each followed by a full merged burst. Bursts follow accepted frames after gaps of
        {", ".join(map(str, LP_GAPS[:-1]))} and {LP_GAPS[-1]} empty cycles. The starts after 0 and 16 come before
        edge F + 24, the one after 23 at F + 24 (cycle {starts[23]:,}), which merges it, and the one after 24 at
        F + 25 (cycle {starts[24]:,}), which gives it a sequence of its own. These and the burst after 31 empty
        cycles break the gap rule and are rejected. The starts after 31 and 32 empty cycles (cycles
        {starts[31]:,} and {starts[32]:,}) find the gap count at 31 and at 32, so the decision to process flips
        between them, and both find the block awake. The start after 33 (cycle {starts[33]:,}) comes at the edge
        at which the awake flags fall, one edge after the gap count saturates, so only the lanes' start terms open
        the next edge. A frame loses one valid pulse (255 samples, a short frame) and is followed by a normal
        frame; a frame start arrives in mid-frame (position 128); stray samples follow a frame after its 256th
        sample and after its fourth empty cycle. The other frames start 40 empty cycles after the last sample,
        while the block sleeps, which it does from the 35th edge after that sample on."""
    return lp_case(case, [lone_lanes(case), wake_section(case, ((0, 2), (13, 7), (24, 4)), writes=((0x20, 11),))])


def numerics_lp():
    case = sleep_plan(numerics("numerics_lp", **LEVEL_LP))
    return lp_case(case, [wake_section(case, ((6, 1), (15, 3), (31, 0)), writes=((6, data_word(step=3, blank=2)),))])


def config_lp():
    case = sleep_plan(config("config_lp", **LEVEL_LP))
    return lp_case(case, [wake_section(case, ((4, 6), (20, 1), (27, 3)), writes=((0x20, 6), (0x23, 1)))])


def parser_lp():
    case = sleep_plan(parser("parser_lp", guard_off=True))
    return lp_case(case, [wake_section(case, ((9, 2), (16, 4), (23, 5)), writes=((0x21, 12),))])


def resets_lp():
    case = sleep_plan(resets("resets_lp", guard_off=True))
    sections = [sleep_resets(case)]
    sections.append(wake_section(case, ((0, 3), (11, 6), (25, 1)), writes=((0, data_word(step=4, blank=0)),)))
    return lp_case(case, sections)


def gating_lp():
    case = sleep_plan(gating("gating_lp", **LEVEL_LP))
    plan = case.gating
    packets = {(packet.address, packet.data): packet.link_cycle
               for packet in casegen.parse_link(case.link_bytes, [], 0.0, case.period_ns)}
    for address, data in plan["writes"]:
        add_probe(case, "write", packets[address, data], "asleep")
    add_probe(case, "strobe", plan["strobes"]["gap"], "asleep")
    add_probe(case, "core reset", plan["reset"][0], "asleep")
    landings = [casegen.threshold_landings(packets[entry], 0.0, case.period_ns)[0] for entry in plan["writes"]]
    text = (f"The low-power level sleeps through the long gap: the writes land near cycles {landings[0]:,} and "
            f"{landings[1]:,}, group 3 is strobed at cycle {plan['strobes']['gap']:,}, and the core reset falls at "
            f"cycle {plan['reset'][0]:,}, each while the block sleeps.")
    return lp_case(case, [text, wake_section(case, ((5, 0), (22, 7), (30, 2)), writes=((0x21, 14),))])


LP_BUILDERS = {
    "workload_lp": workload_lp,
    "eco_lp": eco_lp,
    "guard_lp": guard_lp,
    "probe_lp": probe_lp,
    "smoke_lp": smoke_lp,
    "tracker_lp": tracker_lp,
    "frames_lp": frames_lp,
    "numerics_lp": numerics_lp,
    "config_lp": config_lp,
    "parser_lp": parser_lp,
    "resets_lp": resets_lp,
    "gating_lp": gating_lp,
}


# One-macro derivative

ONE_K_WORDS = 1024

# Each clear grows by 600 cycles, the 512 cycles of the longer clear and 88 more, because 600 cycles of 8.5 ns are
# 102 link cycles exactly and every packet keeps its phase to clk
CLEAR_STRETCH = 600
STRETCH_LINK_CYCLES = 102
STRETCH_SEARCH = 400
QUIET_SAMPLES = 40
QUIET_STROBES = 8
QUIET_LINK_NS = 400.0
STORE_SAMPLES = 12
STORE_GAP = 40
STORE_SLOTS = (1, 6, 3, 0, 5, 2, 7, 4)
STORE_FIRST_PASS = 12
STORE_PROBE_FRAME = 8
STORE_STROBES = ((0, 2, 4), (1, 3, 5), (2, 4, 6), (3, 5, 7), (0, 6, 8), (1, 1, 9))
END_EMPTY_CYCLES = 4
LATE_LOAD_EDGE = 32
LATE_CAPTURE_STEPS = (5, 10)


class Stretch:
    """The cycle map of a case whose clears grow, each from a quiet cycle inside it."""

    def __init__(self, points, period_ns):
        if CLEAR_STRETCH * period_ns != STRETCH_LINK_CYCLES * casegen.LINK_PERIOD_NS:
            raise CaseError(f"a stretch of {CLEAR_STRETCH} cycles at {period_ns} ns is no whole number of link cycles")
        self.points = sorted(points)
        self.times = [casegen.clock_edge_time(point, period_ns) for point in self.points]

    def cycle(self, cycle):
        return cycle + CLEAR_STRETCH * bisect.bisect_right(self.points, cycle)

    def link(self, link_cycle):
        return link_cycle + STRETCH_LINK_CYCLES * bisect.bisect_right(self.times, casegen.link_edge_time(link_cycle, 0.0))


def stretch_points(case):
    # Find a quiet cycle in each clear after whatever its release brings
    period = case.period_ns
    byte_times = [casegen.link_edge_time(link_cycle, 0.0) for link_cycle in case.link_bytes]
    points = []
    for _, rise in sorted(case.core_resets):
        release = rise + 2
        for point in range(release + QUIET_STROBES, release + STRETCH_SEARCH):
            time_ns = casegen.clock_edge_time(point, period)
            if any((lane, cycle) in case.samples for lane in range(LANES)
                   for cycle in range(point - QUIET_SAMPLES, point + QUIET_SAMPLES)) or \
                    any(abs(cycle - point) <= QUIET_STROBES for cycle in case.strobes) or \
                    any(abs(byte - time_ns) <= QUIET_LINK_NS for byte in byte_times):
                continue
            points.append(point)
            break
        else:
            raise CaseError(f"{case.name}: no quiet cycle in the clear after R = {release}")
    return points


def stretch_case(case):
    # Fix every sample's value first, so that the samples keep the values that the low-power case gives them
    stimulus = case.stimulus()
    for (lane, cycle), (frame_start, channel, value) in list(case.samples.items()):
        if value is None:
            case.samples[lane, cycle] = (frame_start, channel, Inputs.from_word(stimulus[cycle]).sample[lane])
    stretch = Stretch(stretch_points(case), case.period_ns)
    at, link = stretch.cycle, stretch.link

    # Move every event, then every cycle that the checks read
    case.samples = {(lane, at(cycle)): entry for (lane, cycle), entry in case.samples.items()}
    case.strobes = {at(cycle): entry for cycle, entry in case.strobes.items()}
    case.core_resets = [(at(start), at(end)) for start, end in case.core_resets]
    case.link_resets = [(at(start), at(end)) for start, end in case.link_resets]
    case.link_bytes = {link(link_cycle): byte for link_cycle, byte in case.link_bytes.items()}
    case.frame_starts = [(lane, at(first)) for lane, first in case.frame_starts]
    case.cursor = at(case.cursor)
    case.length = at(case.length) if case.length is not None else None
    if hasattr(case, "gap_starts"):
        case.gap_starts = {gap: {lane: at(first) for lane, first in starts.items()}
                           for gap, starts in case.gap_starts.items()}
    if hasattr(case, "sleep_probes"):
        case.sleep_probes = [(kind, link(key) if kind == "write" else (key[0], at(key[1])) if kind == "lone" else
                              at(key), claim) for kind, key, claim in case.sleep_probes]
        case.sleep_follow = [(site, at(cycle), [at(start) for start in starts])
                             for site, cycle, starts in case.sleep_follow]
    if hasattr(case, "lone_frames"):
        case.lone_frames = [(lane, [(at(cycle), gap) for cycle, gap in placed]) for lane, placed in case.lone_frames]
    if hasattr(case, "guard_frames"):
        case.guard_frames = [(label, plans, [at(cycle) for cycle in cycles]) for label, plans, cycles in
                             case.guard_frames]
    if hasattr(case, "rail_frame"):
        case.rail_frame = tuple(at(cycle) for cycle in case.rail_frame)
    if hasattr(case, "gating"):
        plan = case.gating
        plan["strobes"] = {role: at(cycle) for role, cycle in plan["strobes"].items()}
        plan["walks"] = [(site, at(cycle)) for site, cycle in plan["walks"]]
        plan["resume_frame"] = {lane: (at(first), at(last)) for lane, (first, last) in plan["resume_frame"].items()}
        plan["reset"] = tuple(at(cycle) for cycle in plan["reset"])
    if isinstance(case, ResetCase):
        case.pinned = {link(link_cycle) for link_cycle in case.pinned}
        case.either = {link(link_cycle) for link_cycle in case.either}
        case.around = [(link(link_cycle), at(start), kind, offset) for link_cycle, start, kind, offset in case.around]
    return stretch


def samples_in_clear(stimulus, words):
    # Edges from R up to clear_done at which any lane offers a sample
    releases = [end + 2 for _, end in casegen.reset_intervals(stimulus, RST_N_BIT)]
    return [edge for release in releases for edge in range(release, min(release + words + CLEAR_TAIL, len(stimulus)))
            if any(Inputs.from_word(stimulus[edge]).valid)]


class StoreLog(HermippeModel):
    """The model with every boundary's write-backs and loads, and the state of each processed sample."""

    def __init__(self, eco=False, guard_off=False):
        super().__init__(eco=eco, guard_off=guard_off)
        self.boundaries = {}
        self.processed = {}

    def clock_edge(self, edge, inputs):
        self.edge = edge
        super().clock_edge(edge, inputs)

    def loop(self, lane, record, state_before):
        if record.processed:
            local = record.channel // GROUP_CHANNELS
            self.processed[lane.index, record.edge] = (local, state_before[lane.index * LANE_GROUPS + local],
                                                       lane.running[local])
        super().loop(lane, record, state_before)

    def boundary_templates(self, lane):
        written = dict(lane.loaded)
        super().boundary_templates(lane)
        groups = self.groups[lane.index * LANE_GROUPS:(lane.index + 1) * LANE_GROUPS]
        self.boundaries[lane.index, self.edge - UPDATE_DELAY] = {
            "written": written, "loaded": dict(lane.loaded), "values": list(lane.running),
            "states": [(group.state, group.slot, group.phase) for group in groups]}


class LateStore(HermippeModel):
    """The model with each boundary's loads captured, or landed in the running templates, later than the tracker
    update, as a store whose capture or loads come late."""

    def __init__(self, capture=UPDATE_DELAY, landing=UPDATE_DELAY, eco=False, guard_off=False):
        super().__init__(eco=eco, guard_off=guard_off)
        self.capture, self.landing = capture, max(capture, landing)
        self.due = {}

    def clock_edge(self, edge, inputs):
        self.edge = edge
        super().clock_edge(edge, inputs)
        for lane in self.lanes:
            step = self.due.pop((lane.index, edge), None)
            if step == "capture":
                self.capture_loads(lane)
            elif step == "landing":
                self.land_loads(lane)

    def boundary_templates(self, lane):
        for local, address in lane.loaded.items():
            lane.store[address] = lane.running[local]
        lane.loaded = {}
        boundary = self.edge - UPDATE_DELAY
        self.due[lane.index, boundary + self.capture] = "capture"
        if self.capture == UPDATE_DELAY:
            self.capture_loads(lane)
            del self.due[lane.index, self.edge]

    def capture_loads(self, lane):
        for local in range(LANE_GROUPS):
            group = self.groups[lane.index * LANE_GROUPS + local]
            if group.state == RESUME:
                lane.loaded[local] = store_address(local, group.slot, group.phase)
        boundary = self.edge - self.capture
        if self.landing == self.capture:
            self.land_loads(lane)
        else:
            self.due[lane.index, boundary + self.landing] = "landing"

    def land_loads(self, lane):
        for local in range(LANE_GROUPS):
            address = lane.loaded.get(local)
            lane.running[local] = lane.store[address] if address is not None else 0


def store_section(case, probe_gap=GAP_CYCLES):
    """Two passes of staggered restarts on every lane, so that each group reloads templates that it wrote back, then
    a frame with all eight groups of each lane in RESUME followed by the next frame at the earliest start, and
    strobes at edges F + 4 to F + 9 of two boundaries."""
    asleep = sleep_edge(case)
    cycle = case.advance_to(max(case.cursor, asleep) + 60)

    # Give every group B = 0 and steps 1 to 3
    for site in range(32):
        case.command(site, data_word(step=1 + site % 3, blank=0), cycle=cycle)
        cycle += 40
    case.advance_to(cycle + 40)

    # Restart group g of every lane before frame g, first to write the templates and then to read them back
    frames = {}
    for first_pass, count in ((True, STORE_FIRST_PASS), (False, STORE_PROBE_FRAME + 3)):
        for index in range(count):
            if index < LANE_GROUPS:
                for lane in range(LANES):
                    case.strobe(site=LANE_GROUPS * lane + index, slot=STORE_SLOTS[index], cycle=case.cursor - 20 + lane)
            start = case.cursor
            spans = case.frame(samples=STORE_SAMPLES)
            if not first_pass:
                frames[index] = (start, spans)
            gap = probe_gap if not first_pass and index == STORE_PROBE_FRAME else STORE_GAP
            case.advance_to(case.cursor + gap)
        case.advance_to(case.cursor + 20)

    # Strobe one RESUME group of a lane at each edge from F + 4 to F + 9
    case.store_strobes = []
    for lane, local, offset in STORE_STROBES:
        index = STORE_PROBE_FRAME + 1 + (offset >= 8)
        boundary = frames[index][1][lane][1] + END_EMPTY_CYCLES
        case.strobe(site=LANE_GROUPS * lane + local, slot=(STORE_SLOTS[local] + 3) % 8, cycle=boundary + offset)
        case.store_strobes.append((LANE_GROUPS * lane + local, boundary + offset, offset))
    case.advance_to(case.cursor + STORE_GAP)
    case.frame(samples=STORE_SAMPLES)
    case.advance_to(case.cursor + STORE_GAP)
    case.frame(samples=STORE_SAMPLES)
    probe_start, probe_spans = frames[STORE_PROBE_FRAME]
    case.store_loads = frames[STORE_PROBE_FRAME + 1][0]
    strobed = ", ".join(f"group {site} at F + {offset}" for site, _, offset in case.store_strobes)
    return (f"A last part runs the template store hard. Every group gets B = 0, and group g of every lane is "
            f"restarted before the g-th of twelve frames of twelve samples on slot {', '.join(map(str, STORE_SLOTS))} "
            f"for g = 0 to 7, and then again on the same slots, so that each reloads templates that it wrote back. "
            f"In the frame from cycle {probe_start:,} all eight groups of every lane run RESUME with phases 8 down to 1, "
            f"so its boundary writes back eight templates and loads eight, and the next frame starts 32 empty cycles "
            f"after its last sample, at cycle {case.store_loads:,}, the earliest start that the gap rule accepts, "
            f"where the first samples need the loaded templates. Strobes for groups in RESUME then fall at the "
            f"boundaries of the next two frames: {strobed}. The strobe at F + 4 takes effect with the tracker "
            f"update and keeps its group from being loaded, and the later ones come after the capture, so the next "
            f"frame shows the loaded templates of groups frozen in it.")


def check_store(case, result):
    stimulus = case.stimulus()
    writes = [(write.cycle, write.packet.address, write.packet.data) for write in result.writes]
    reference = model_trace(case, stimulus, writes)
    if reference != result.expect:
        raise CaseError(f"{case.name}: the model replayed from the writes differs from the first expectation")
    log = StoreLog(case.eco, case.guard_off)
    model_trace(case, stimulus, writes, log)
    words = [Inputs.from_word(word) for word in stimulus]
    level = {"eco": case.eco, "guard_off": case.guard_off}

    # Find eight write-backs and eight loads of distinct slots and phases before the earliest accepted start
    start = case.store_loads
    for lane in range(LANES):
        last = max(edge for edge in range(start) if words[edge].valid[lane])
        boundary = last + END_EMPTY_CYCLES
        entry = log.boundaries.get((lane, boundary))
        if entry is None:
            raise CaseError(f"{case.name}: lane {lane} has no boundary at edge {boundary}")
        states = entry["states"]
        if len(entry["written"]) != LANE_GROUPS or len(entry["loaded"]) != LANE_GROUPS or \
                any(state != RESUME for state, _, _ in states) or \
                len({slot for _, slot, _ in states}) != LANE_GROUPS or \
                len({phase for _, _, phase in states}) != LANE_GROUPS:
            raise CaseError(f"{case.name}: lane {lane}'s boundary at F = {boundary} writes back "
                            f"{len(entry['written'])} and loads {len(entry['loaded'])} groups, not eight of eight "
                            f"distinct slots and phases in RESUME")
        if 0 in entry["values"]:
            raise CaseError(f"{case.name}: lane {lane} loads a zero template at F = {boundary}")
        if any(words[edge].valid[lane] for edge in range(last + 1, start)) or start - last - 1 != GAP_CYCLES:
            raise CaseError(f"{case.name}: lane {lane}'s next frame at cycle {start} does not follow exactly "
                            f"{GAP_CYCLES} empty cycles")
        first = log.processed.get((lane, start))
        if first is None or first[1] != RESUME or first[2] != entry["values"][first[0]]:
            raise CaseError(f"{case.name}: lane {lane}'s first sample at cycle {start} does not run RESUME on its "
                            f"loaded template")
    if model_trace(case, stimulus, writes, LateStore(landing=LATE_LOAD_EDGE, **level)) == reference:
        raise CaseError(f"{case.name}: loads that land at F + {LATE_LOAD_EDGE} leave no trace")
    print(f"{case.name}:   every lane writes back and loads eight templates of distinct slots and phases at "
          f"F = {start - GAP_CYCLES - 1 + END_EMPTY_CYCLES:,}, its next frame starts at F + "
          f"{GAP_CYCLES + 1 - END_EMPTY_CYCLES} on the loaded templates, and loads that land at "
          f"F + {LATE_LOAD_EDGE} show")

    # Hold each strobe to its edge, a RESUME group that it freezes, and a trace of its own
    offsets = set()
    for site, cycle, offset in case.store_strobes:
        lane, local = divmod(site, LANE_GROUPS)
        boundary = cycle - offset
        if (lane, boundary) not in log.boundaries:
            raise CaseError(f"{case.name}: the strobe of group {site} at cycle {cycle} is not at F + {offset}")
        found = [entry for entry in log.transitions if entry[0] == cycle + STROBE_DELAY and entry[1] == site]
        if [entry[2:] for entry in found] != [(RESUME, FREEZE)]:
            raise CaseError(f"{case.name}: the strobe of group {site} at cycle {cycle} does not move it from RESUME "
                            f"to FREEZE")
        loaded = log.boundaries[lane, boundary]["loaded"]
        if (local in loaded) != (offset > 4):
            raise CaseError(f"{case.name}: group {site} strobed at F + {offset} is "
                            f"{'' if local in loaded else 'not '}loaded")
        if offset > 4 and log.boundaries[lane, boundary]["values"][local] == 0:
            raise CaseError(f"{case.name}: group {site} strobed at F + {offset} loads a zero template")
        if model_trace(case, without(stimulus, cycle, strobe=0), writes) == reference:
            raise CaseError(f"{case.name}: the strobe of group {site} at F + {offset} leaves no trace")
        offsets.add(offset)
    if offsets != set(range(4, 10)):
        raise CaseError(f"{case.name}: strobes at F + {sorted(offsets)}, not at F + 4 to F + 9")
    for step in LATE_CAPTURE_STEPS:
        if model_trace(case, stimulus, writes, LateStore(capture=step, **level)) == reference:
            raise CaseError(f"{case.name}: a capture at step {step} leaves no trace")
    print(f"{case.name}:   strobes at F + 4 to F + 9 each freeze a RESUME group and show, and a capture at step "
          f"{' or '.join(map(str, LATE_CAPTURE_STEPS))} shows")


class EarlyClear(HermippeModel):
    """The model with every SRAM clear one edge shorter."""

    def ingest(self, lane, edge, inputs):
        if edge == self.release + self.clear_cycles - 1:
            self.release -= 1
            super().ingest(lane, edge, inputs)
            self.release += 1
            return
        super().ingest(lane, edge, inputs)


def check_clear_ends(case, result):
    # A sample in the last cycle of each probed clear and one at clear_done, both ending the clear at their edges
    stimulus = case.stimulus()
    words = [Inputs.from_word(word) for word in stimulus]
    if isinstance(case, ResetCase):
        writes = list(case.model_writes)
    else:
        writes = [(write.cycle, write.packet.address, write.packet.data) for write in result.writes]
    reference = model_trace(case, stimulus, writes)
    ends = [key + clear_cycles() for kind, key, _ in case.sleep_probes if kind == "clear"]
    if not ends:
        raise CaseError(f"{case.name}: no clear is probed")
    for end in ends:
        if not any(words[end - 1].valid[lane] and words[end].valid[lane] for lane in range(LANES)):
            raise CaseError(f"{case.name}: no lane offers samples at cycles {end - 1} and {end}")
    for model, how in ((LateClear(case.eco, case.guard_off), "longer"),
                       (EarlyClear(case.eco, case.guard_off), "shorter")):
        if model_trace(case, stimulus, writes, model) == reference:
            raise CaseError(f"{case.name}: a clear one edge {how} leaves no trace")
    print(f"{case.name}:   samples in the last cycle of the clear and at clear_done (cycle"
          f"{'s' if len(ends) > 1 else ''} {', '.join(f'{end:,}' for end in ends)}), and a clear one edge longer "
          f"or shorter shows")


def one_k(lp_name, extra=None, clear_probe=False):
    """The derivative's case of a low-power intent: the low-power case with every clear stretched, and the
    expectations of the model at 1,024 words."""
    if CLEAR_WORDS != 512:
        raise CaseError("the derivative's cases are made from the low-power cases at a clear of 512 words")
    case = LP_BUILDERS[lp_name]()
    name = lp_name.replace("_lp", "_1k")
    case.name = name
    case.stretched_from = lp_name
    case.lp_length = case.length
    stretch = stretch_case(case)
    case.stretch = stretch
    case.clear_words = ONE_K_WORDS
    if hasattr(case, "stimulus_of"):
        del case.stimulus_of
    moved = ", ".join(f"{point:,}" for point in stretch.points)
    sections = [f"This is the one-macro derivative's run of the intent of {lp_name}, whose SRAM clear writes "
                f"{ONE_K_WORDS:,} words, so clear_done rises at R + {ONE_K_WORDS + CLEAR_TAIL:,}. It runs the stimulus "
                f"and commands of {lp_name} with {CLEAR_STRETCH} empty cycles added inside each clear (at cycle "
                f"{moved}), the clear's 512 more cycles and 88 that keep the link clock's phase to clk, so every cycle "
                f"named above from there on lies {CLEAR_STRETCH} cycles later for each clear before it."]
    if clear_probe:
        sections.append("Its burst across the end of each clear puts a sample in the last cycle of the clear, the one "
                        "before clear_done is seen, and the next at clear_done, so a clear one edge longer or shorter "
                        "shows.")
    with casegen.clear_of(ONE_K_WORDS):
        if extra:
            case.length = None
            sections.append(extra(case))
            case.finish(tail=60)
        case.clear_probe = clear_probe
        stimulus = case.stimulus()
    in_clear = samples_in_clear(stimulus, ONE_K_WORDS)
    case.lp_compare = not in_clear
    case.description = " ".join([" ".join(case.description.split())] + sections)
    if lp_name == "workload_lp":
        case.description += (f" The first sample of {lp_name}, at cycle {FIRST_FRAME}, falls inside this clear, so the "
                             f"power workload is that of {lp_name} shifted by {CLEAR_STRETCH} cycles.")
    case.notes = ("Low-power comparison: runs on the low-power level's RTL with the locked testbench.\n"
                  if case.lp_compare else
                  f"Low-power comparison: left out, because samples arrive during the derivative's clear (edges R to "
                  f"R + {ONE_K_WORDS + CLEAR_TAIL - 1:,}, first at cycle {in_clear[0]:,}), which the low-power level "
                  f"judges from R + {CLEAR_CYCLES}.\n")
    return case


def check_stretch(case):
    # Hold the run to the low-power case's expectations with the added cycles, where no sample reaches the clear
    folder = CASES / case.name
    lp_stimulus, lp_expects = read_expectations(CASES / case.stretched_from)
    stimulus, expects = read_expectations(folder)
    stretch = case.stretch
    prefix = stretch.cycle(len(lp_stimulus) - 1) + 1

    def stretched(words):
        result = []
        for cycle, word in enumerate(words):
            while len(result) < stretch.cycle(cycle):
                result.append(result[-1])
            result.append(word)
        return result

    def idle_inputs(words):
        result = []
        for cycle, word in enumerate(words):
            while len(result) < stretch.cycle(cycle):
                held = Inputs.from_word(result[-1])
                held.valid, held.frame_start, held.strobe = [0] * LANES, [0] * LANES, 0
                result.append(held.word())
            result.append(word)
        return result

    if idle_inputs(lp_stimulus) != stimulus[:prefix]:
        raise CaseError(f"{case.name}: stim.mem is not the stimulus of {case.stretched_from} with the added cycles")
    lp_clear = samples_in_clear(lp_stimulus, CLEAR_WORDS)
    one_k_clear = set(samples_in_clear(stimulus[:prefix], ONE_K_WORDS))
    moved = [edge for edge in range(len(lp_stimulus)) if any(Inputs.from_word(lp_stimulus[edge]).valid)
             and stretch.cycle(edge) in one_k_clear]
    if len(moved) != len(lp_clear) or len(expects) != len(lp_expects):
        print(f"{case.name}: {len(lp_clear)} samples of {case.stretched_from} fall in its clear and "
              f"{len(moved)} in the derivative's, so the expectations are the model's alone")
        return
    for index, (mine, theirs) in enumerate(zip(expects, lp_expects)):
        if mine[:prefix] != stretched(theirs):
            cycle = next(k for k, (got, want) in enumerate(zip(mine, stretched(theirs))) if got != want)
            raise CaseError(f"{case.name}: {casegen.variant_name(index)} differs from that of {case.stretched_from} "
                            f"with the added cycles at cycle {cycle}")
    print(f"{case.name}: stimulus and {len(expects)} expectation(s) equal those of {case.stretched_from} with "
          f"{CLEAR_STRETCH} cycles added in each of {len(stretch.points)} clear(s), up to cycle {prefix:,}")


def check_lp_statements(names):
    # A case runs on the low-power RTL exactly when no sample reaches the derivative's clear
    for name in names:
        folder = CASES / name
        fields = casegen.read_case_text(folder / "case.txt")
        stimulus, _ = read_expectations(folder)
        in_clear = samples_in_clear(stimulus, fields["clear_words"])
        statement = [line for line in (folder / "case.txt").read_text().splitlines()
                     if line.startswith("Low-power comparison: ")]
        if len(statement) != 1:
            raise CaseError(f"{name}: case.txt has {len(statement)} low-power comparison lines, not one")
        runs = statement[0].startswith("Low-power comparison: runs")
        if runs == bool(in_clear):
            raise CaseError(f"{name}: case.txt says it {'runs' if runs else 'is left out'}, but {len(in_clear)} "
                            f"samples reach the clear")
        print(f"{name}: {'runs on the low-power RTL' if runs else 'left out'}, {len(in_clear)} samples in the "
              f"clear of {fields['clear_words']} words")


ONE_K_BUILDERS = {
    "workload_1k": lambda: one_k("workload_lp"),
    "eco_1k": lambda: one_k("eco_lp"),
    "guard_1k": lambda: one_k("guard_lp"),
    "probe_1k": lambda: one_k("probe_lp"),
    "smoke_1k": lambda: one_k("smoke_lp"),
    "tracker_1k": lambda: one_k("tracker_lp", extra=store_section),
    "frames_1k": lambda: one_k("frames_lp", clear_probe=True),
    "numerics_1k": lambda: one_k("numerics_lp"),
    "config_1k": lambda: one_k("config_lp"),
    "parser_1k": lambda: one_k("parser_lp"),
    "resets_1k": lambda: one_k("resets_lp", clear_probe=True),
    "gating_1k": lambda: one_k("gating_lp"),
}


BUILDERS = {
    "smoke": smoke,
    "workload": workload,
    "tracker": tracker,
    "frames": frames,
    "numerics": numerics,
    "config": config,
    "parser": parser,
    "resets": resets,
    "eco": eco,
    "eco_landing": eco_landing,
    "eco_raise": eco_raise,
    "eco_guard": eco_guard,
    "workload_eco": workload_eco,
    "workload_meco": workload_meco,
    "meco_eco": meco_eco,
    "meco_guard": meco_guard,
    "meco_probe": meco_probe,
    "gating": gating,
    **G125_BUILDERS,
    **LP_BUILDERS,
    **ONE_K_BUILDERS,
}


BASE_CASES = ("smoke", "workload", "tracker", "frames", "numerics", "config", "parser", "resets", "gating")


def threshold_windows(link_bytes):
    # Every window of six bytes that would pass as a write to 0x24, whatever the framing after a reset
    found = []
    for link_cycle in sorted(link_bytes):
        window = [link_bytes.get(link_cycle - offset) for offset in range(5, -1, -1)]
        if None in window or window[0] != SYNC_BYTE or window[5] != crc8(window[:5]):
            continue
        if window[1] == DESTINATION and window[2] == casegen.THRESHOLD_ADDRESS:
            found.append((link_cycle, window[3] << 8 | window[4]))
    return found


def check_base_guard_off(names=BASE_CASES):
    # A base case runs unchanged on the guard-off level only if no write can set k below 15
    kept = []
    for name in names:
        folder = CASES / name
        fields = casegen.read_case_text(folder / "case.txt")
        stimulus, expects = read_expectations(folder)
        entries = casegen.read_mem(folder / "cmd.mem", casegen.CMD_DIGITS)
        link_bytes = {}
        for index, entry in enumerate(entries):
            end = entries[index + 1] >> 10 if index + 1 < len(entries) else (entry >> 10) + 1
            if entry >> 8 & 1:
                link_bytes.update({link_cycle: entry & 0xFF for link_cycle in range(entry >> 10, end)})
        lowering = [(link_cycle, data) for link_cycle, data in threshold_windows(link_bytes) if data & 0xF != 15]
        if lowering:
            print(f"{name}: not for the guard-off level, the write of 0x{lowering[0][1]:04X} to 0x24 ending at link "
                  f"cycle {lowering[0][0]} sets k = {lowering[0][1] & 0xF}")
            continue

        # Rerun the cases that the format can replay, and hold them to the base's own expectations
        try:
            result = casegen.simulate(stimulus, link_bytes, fields["link_phases"], eco=True, guard_off=True)
        except CaseError as error:
            print(f"{name}: no write to 0x24 in any window; the level's model does not replay it ({error})")
        else:
            if result.variants != expects:
                raise CaseError(f"{name}: the guard-off level's model gives other traces than the base's")
            print(f"{name}: no write to 0x24, and the guard-off level's model gives the base's "
                  f"{len(expects)} expectation(s)")
        kept.append(name)
    print(f"base cases for the guard-off level: {', '.join(kept)}")
    return kept


def self_test():
    failures = 0

    def expect_error(name, action, reason):
        nonlocal failures
        failures += not casegen.expect_refusal(name, action, reason)

    def small(name, starts=(700,), **level):
        case = Case(name, seed=3, description="self-test", **level)
        case.reset(RESET_CYCLES)
        for start in starts:
            case.advance_to(start)
            level_frame(case, 20, lambda lane, channel, position: 2048 + 300 * (lane - 2) + position)
        return case

    def built(case, *checks):
        case.finish()
        stimulus, result = case.build()
        for check in checks:
            check(case, result)

    print("self-test of the case list")

    # Refuse a write in the gap of a case that must write in mid-frame
    def gap_write():
        case = small("gap_write", starts=(700, 800))
        case.command(0x20, 7, cycle=760)
        built(case, check_mid_frame_writes)
    expect_error("a write between frames said to land in mid-frame", gap_write, "not in mid-frame")

    # Refuse k written below 15 in a case that claims the base's traces
    def lowered():
        case = grade_125(small("lowered", **LEVEL_125), base=True)
        case.command(casegen.THRESHOLD_ADDRESS, 7, cycle=200)
        built(case, check_base_trace)
    expect_error("a write of k = 7 in a case with the base's traces", lowered, "writes k = 7")

    # Refuse a probe of k = 15 that the guard of release 1.1 passes too
    def quiet_probe():
        case = grade_125(small("quiet_probe", **LEVEL_125), probes_k15=True)
        case.command(0x00, data_word(blank=0), cycle=200)
        case.strobe(site=0, slot=1, cycle=560)
        built(case, check_eco_trace)
    expect_error("samples far from the rails said to probe k = 15", quiet_probe, "expectations accept")

    # Refuse a wrong claim of the period, each way
    def moved_gain(blind):
        case = grade_125(small("moved_gain", starts=(700, 7700, 8200, 8700), **LEVEL_125), period_blind=blind)
        case.command(0x20, 15, cycle=7790)
        built(case, check_other_period)
    expect_error("a gain write that moves a frame at 8.5 ns, said not to hang on the period",
                 lambda: moved_gain("no reason"), "said not to hang on the period")
    expect_error("a case without packets said to hang on the period",
                 lambda: built(grade_125(small("no_packets", **LEVEL_125)), check_other_period), "cannot fail")

    # Refuse the resets case of 8.0 ns judged at 8.5 ns, where its packets miss the reset edges
    def drifted():
        case = resets("resets_drifted", period_ns=PERIOD_125_NS, guard_off=True)
        case.finish(tail=60)
        case.period_ns = OTHER_PERIOD_NS
        case.check_around(case.stimulus())
    expect_error("the resets case of 8.0 ns judged at 8.5 ns", drifted, "link cycle(s) from the fall")

    # Find the sleep of the low-power level at the edges that its rules give
    def first_missed(stimulus, after):
        runs, _, _ = sleep_timeline(stimulus, set())
        return next(edge for edge in range(after, len(runs)) if not runs[edge])
    quiet = small("quiet", starts=())
    quiet.finish(tail=800)
    words = quiet.stimulus()
    release = RESET_CYCLES + 2
    for name, altered, after, want in (
            ("the end of the clear", words, 0, release + CLEAR_CYCLES + 2),
            ("a lone strobe at cycle 600", without(words, 600, strobe=1), 601, 604),
            ("a last sample at cycle 600", without(words, 600, valid=[1] * LANES), 601, 635)):
        got = first_missed(altered, after)
        failures += got != want
        print(f"  {'ok  ' if got == want else 'FAIL'}  the block misses edge {got} first after {name}, "
              f"expected {want}")

    # Refuse a strobe said to meet the first missed edge but placed one edge later
    def late_strobe():
        case = sleep_plan(small("late_strobe", **LEVEL_LP))
        case.strobe(site=2, slot=1, cycle=754 + 1)
        add_probe(case, "strobe", 755, "first")
        case.advance_to(800)
        level_frame(case, 20, lambda lane, channel, position: 2048 + position)
        built(case, check_sleep)
    expect_error("a strobe one edge after the first edge that the block misses", late_strobe, "not first")

    # Refuse a write in the sleep that leaves the register as it was
    def same_gain():
        case = sleep_plan(small("same_gain", **LEVEL_LP))
        add_probe(case, "write", case.command(0x20, REGISTER_DEFAULTS["gain"], cycle=800), "asleep")
        case.advance_to(1100)
        for _ in range(2):
            level_frame(case, 20, lambda lane, channel, position: 2048 + 90 * position)
            case.advance_to(case.cursor + 60)
        built(case, check_sleep)
    expect_error("a write of the reset gain in the sleep", same_gain, "leaves no trace")

    # Refuse a burst said to cross the end of the clear that stops one edge short of it
    def short_burst():
        case = sleep_plan(small("short_burst", starts=(), **LEVEL_LP))
        for cycle in range(release + CLEAR_CYCLES - 20, release + CLEAR_CYCLES):
            case.sample(0, cycle)
        add_probe(case, "clear", release, "clear")
        built(case, check_sleep)
    expect_error("a burst that ends at the last ignored edge of the clear", short_burst, "no burst runs across")

    # Refuse a lone frame with another lane's stray sample in its gap
    def crowded():
        case = sleep_plan(small("crowded", **LEVEL_LP))
        lone_lanes(case, lanes=(1,), gaps=LONE_GAPS[:2])
        case.sample(3, case.lone_frames[0][1][-1][0] - 10)
        built(case, check_sleep)
    expect_error("a stray sample of lane 3 in the gap before a lone frame of lane 1", crowded, "not alone")

    # Refuse a store probe whose next frame comes one cycle after the earliest start
    def late_start():
        case = sleep_plan(small("late_start", starts=(), **LEVEL_LP))
        case.clear_words = ONE_K_WORDS
        case.advance_to(release + ONE_K_WORDS + CLEAR_TAIL)
        with casegen.clear_of(ONE_K_WORDS):
            store_section(case, probe_gap=GAP_CYCLES + 1)
            built(case, check_store)
    expect_error("a frame 33 empty cycles after the store probe's frame", late_start, "exactly 32 empty cycles")

    # Refuse a clear probe whose burst ends in the last cycle of the clear
    def short_clear_burst():
        case = sleep_plan(small("short_clear_burst", starts=(), **LEVEL_LP))
        case.clear_words = ONE_K_WORDS
        end = release + ONE_K_WORDS + CLEAR_TAIL
        for cycle in range(end - 20, end):
            case.sample(0, cycle)
        add_probe(case, "clear", release, "clear")
        with casegen.clear_of(ONE_K_WORDS):
            built(case, check_clear_ends)
    expect_error("a burst that ends in the last cycle of the clear", short_clear_burst, "no lane offers samples")

    # Refuse lone frames whose gaps all fall short of the gap rule
    def short_gaps():
        case = sleep_plan(small("short_gaps", **LEVEL_LP))
        lone_lanes(case, lanes=(2,), gaps=LONE_GAPS[:1])
        built(case, check_sleep)
    expect_error("lone frames of lane 2 after 31 empty cycles only", short_gaps, "leaves no trace")

    print(f"self-test {'FAILED' if failures else 'passed'} ({failures} failures)")
    return failures


def build_case(name, cases=CASES):
    print(f"{name}: building")
    case = BUILDERS[name]()
    with casegen.clear_of(case.clear_words):
        result = case.save(cases / name)
        check_built(case, result, cases)


def check_built(case, result, cases=CASES):
    if not isinstance(case, ResetCase):
        check_case(cases / case.name, eco=case.eco, guard_off=case.guard_off)
    if hasattr(case, "probes"):
        check_probes(case, result, cases)
    if hasattr(case, "landing_guard"):
        check_landing_guard(case, result)
    if hasattr(case, "gap_starts"):
        check_gap_starts(case, cases)
    if hasattr(case, "busy_resets"):
        check_busy_resets(case, cases)
    if hasattr(case, "stimulus_of"):
        check_same_stimulus(case)
    if hasattr(case, "rail_frame"):
        check_off_probes(case)
        check_guard(case, result)
        check_rail_frame(case, result)
    elif hasattr(case, "guard_frames"):
        check_guard(case, result)
        check_landing_margin(case, result)
    if hasattr(case, "gating"):
        check_gating(case, result)
    if hasattr(case, "mid_frame_writes"):
        check_mid_frame_writes(case, result)
    if getattr(case, "base_trace", False):
        check_base_trace(case, result)
    if getattr(case, "probes_k15", False):
        check_eco_trace(case, result)
    if hasattr(case, "other_period") and not isinstance(case, ResetCase):
        check_other_period(case, result)
    if hasattr(case, "sleep_probes"):
        check_sleep(case, result)
    if hasattr(case, "stretched_from"):
        check_stretch(case)
    if getattr(case, "clear_probe", False):
        check_clear_ends(case, result)
    if hasattr(case, "store_strobes"):
        check_store(case, result)


def check_folders(names):
    # Write each case again in a scratch folder and hold every file to the committed one
    failed = []
    with tempfile.TemporaryDirectory() as scratch:
        for name in names:
            print(f"{name}: writing again to compare")
            case = BUILDERS[name]()
            with casegen.clear_of(case.clear_words):
                case.save(Path(scratch) / name)
            committed = CASES / name
            made = Path(scratch) / name
            files = sorted({path.name for path in committed.iterdir()} | {path.name for path in made.iterdir()})
            differing = [file for file in files if not (committed / file).is_file() or not (made / file).is_file()
                         or (committed / file).read_bytes() != (made / file).read_bytes()]
            if differing:
                failed.append(name)
                print(f"{name}: DIFFERS in {', '.join(differing)}")
            else:
                print(f"{name}: all {len(files)} files equal the committed ones")
    if failed:
        raise CaseError(f"{len(failed)} of {len(names)} case(s) differ from the committed folders: {', '.join(failed)}")


def main():
    parser = argparse.ArgumentParser(description="Write the test cases under tests/cases")
    parser.add_argument("names", nargs="*", help=f"cases to write (default: all of {', '.join(BUILDERS)})")
    parser.add_argument("--guard-off-base", action="store_true",
                        help="list the base cases that the guard-off level runs with their own expectations")
    parser.add_argument("--self-test", action="store_true", help="show that the checks of the case list can fail")
    parser.add_argument("--check", action="store_true",
                        help="write the cases again in a scratch folder and compare them with the committed ones")
    parser.add_argument("--lp-compare", action="store_true",
                        help="hold each derivative's case.txt to whether samples reach its clear")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 1 if self_test() else 0
    if arguments.guard_off_base:
        check_base_guard_off()
        return 0
    names = arguments.names or list(BUILDERS)
    unknown = [name for name in names if name not in BUILDERS]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")
    if arguments.lp_compare:
        try:
            check_lp_statements(names)
        except CaseError as error:
            print(f"REFUSED: {error}")
            return 1
        return 0
    if arguments.check:
        try:
            check_folders(names)
        except CaseError as error:
            print(f"REFUSED: {error}")
            return 1
        print(f"checked {len(names)} case(s) against the committed folders")
        return 0
    for name in names:
        try:
            build_case(name)
        except CaseError as error:
            print(f"{name}: REFUSED: {error}")
            return 1
    print(f"wrote {len(names)} case(s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
