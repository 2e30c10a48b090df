# Two-lane test case list

import argparse
import filecmp
import os
import random
import re
import sys
import tempfile
from pathlib import Path

# Select the two-lane model before the case generator imports it
os.environ["HERMIPPE_LANES"] = "2"
sys.path.insert(0, str(Path(__file__).resolve().parent))

import casegen
import make_cases
from casegen import LANES, SCAN_ORDER, Case, CaseError, check_case
from make_cases import dac_valid, data_word, port_words, read_expectations, short_frames
from model.hermippe_model import (CLEAR_CYCLES, DAC_BASE, DAC_BITS, FRAME_SAMPLES, GROUP_CHANNELS, LANE_GROUPS,
                                  PHASES, Inputs)

if LANES != 2:
    raise SystemExit(f"the model was imported with {LANES} lanes before this script could select two")

CASES = Path(__file__).resolve().parent / "cases_2lane"
LEVEL = {"eco": True, "guard_off": True}
RESET_CYCLES = 30
FIRST_FRAME = 700
LAST_CHANNEL = SCAN_ORDER[-1]
LAST_GROUP = LAST_CHANNEL // GROUP_CHANNELS


# Cases

def smoke():
    case = Case("smoke", seed=1, link_phases=2, **LEVEL, description="""
        Both resets for 30 cycles, the SRAM clear, then three full frames of 512 samples on both lanes with gaps
        of 40 cycles and the default configuration. Group 20 (lane 1, local group 4) is strobed with slot 3 before
        the first frame, so that frame is its phase 0 and the next two are BLANK phases 1 and 2. No packets are
        sent.""")
    case.reset(RESET_CYCLES)
    case.strobe(site=20, slot=3, cycle=580)
    case.advance_to(600)
    case.frame()
    for _ in range(2):
        case.idle(40)
        case.frame()
    case.finish(tail=40)
    return case


def workload():
    short, long = make_cases.frame_periods(casegen.PERIOD_NS)
    case = Case("workload", seed=2, link_phases=2, **LEVEL, description=f"""
        Eight full frames of 512 samples on both lanes at 30 kS/s (frame periods of {short:,} and {long:,} cycles,
        the lanes in step). Strobes on groups 5, 8, 15, 16, 19, 22, 27 and 31, among them the last group of lane 0
        and the first of lane 1 on consecutive cycles, fall between frames, in mid-frame inside group 5's
        same-group run, at the last sample, one cycle after it, at the tracker update edge, inside the boundary
        sequence, twice on consecutive cycles for one group and during BLANK. Writes land in mid-frame: group 5
        step 3 and blank 0, lane 0 gain 7, group 21 step 1 and blank 1, group 31 step 6, k = 7, the reserved
        address 0x22 and lane 1 gain 15. A packet for another destination and one with a wrong check byte are
        dropped. The guard is off until k = 7 lands, and this run gives the power activity.""")
    case.reset(RESET_CYCLES)
    starts = []
    start = FIRST_FRAME
    for frame in range(8):
        starts.append(start)
        start += short if frame % 2 == 0 else long

    # Place the frames
    spans = []
    for start in starts:
        case.advance_to(start)
        spans.append(case.frame())

    def last(frame, lane):
        return spans[frame][lane][1]

    # Place the strobes
    case.strobe(site=5, slot=1, cycle=starts[0] - 200)
    case.strobe(site=16, slot=2, cycle=starts[0] + 100)
    case.strobe(site=22, slot=3, cycle=starts[1] + 2000)
    case.strobe(site=22, slot=6, cycle=starts[1] + 2001)
    case.strobe(site=15, slot=4, cycle=starts[2] + 50)
    case.strobe(site=16, slot=5, cycle=starts[2] + 51)
    case.strobe(site=31, slot=7, cycle=starts[2] + 3000)
    case.strobe(site=5, slot=1, cycle=starts[3] + 5 * GROUP_CHANNELS)
    case.strobe(site=19, slot=5, cycle=last(4, 1))
    case.strobe(site=8, slot=0, cycle=last(4, 0) + 4)
    case.strobe(site=15, slot=2, cycle=last(5, 0) + 12)
    case.strobe(site=27, slot=0, cycle=last(5, 1) + 1)
    case.strobe(site=31, slot=6, cycle=last(6, 1) + 3)

    # Send the packets
    case.command(0x05, data_word(step=3, blank=0), cycle=starts[0] + 128)
    case.command(0x20, 7, cycle=starts[2] + 128)
    case.command(0x15, data_word(step=1, blank=1), cycle=starts[3] + 128)
    case.command(0x1F, data_word(step=6, blank=2), cycle=starts[4] + 128)
    case.command(casegen.THRESHOLD_ADDRESS, 7, cycle=starts[5] + 128)
    case.command(0x22, 0x000F, cycle=starts[5] + 300)
    case.command(0x21, 0x000F, cycle=starts[6] + 128)
    case.command(0x00, 0x3F07, cycle=starts[6] + 300, destination=0x3D)
    case.command(0x01, 0x3F07, cycle=starts[7] + 128, corrupt=True)
    case.finish(tail=60)
    case.mid_frame_writes = True
    case.reserved_writes = True
    return case


def tracker():
    case = Case("tracker", seed=11, **LEVEL, description="""
        Every legal tracker transition on groups of both lanes, on 65 owning frames (four full frames, 59 short
        frames of eight samples and two full frames). Lane 1 runs one cycle behind lane 0. Groups 1 and 17 have
        B = 0, groups 3 and 19 have B = 63, group 26 has B = 1 and the others keep B = 2, and the lanes run gains
        15 and 13
        so that held servo words show in the DAC codes. Strobes fall in the gap before the first frame, in
        mid-frame, during BLANK (groups 2 and 18), inside group 1's same-group run while it is in RESUME, twice on
        consecutive cycles (group 27), at the last sample of a lane (seen) and one cycle after it (not seen), at
        the tracker update edge of an IDLE group and of a RESUME group, and inside the write-back and load.
        Groups 3 and 19 run BLANK to phase 63 and then IDLE, and group 17 runs RESUME to phase 63 and then IDLE. A last
        part on frames of 20 samples, which visit all 16 groups of a lane, gives every group B = 4 to 7 and steps
        1 to 3 and strobes groups after a lane's last sample, so that all 32 are found unseen once. After BLANK
        and two RESUME phases each group is restarted on another slot with B changed in bit 0 and then on its
        first slot again, so that every group of both lanes reloads templates that it wrote back.""")
    case.reset(RESET_CYCLES)
    offsets = {0: 0, 1: 1}

    # Configure before the first frame
    for index, (address, data) in enumerate(((0x01, data_word(step=2, blank=0)), (0x03, data_word(step=3, blank=63)),
                                             (0x11, data_word(step=5, blank=0)), (0x13, data_word(step=2, blank=63)),
                                             (0x1A, data_word(step=4, blank=1)), (0x20, 15), (0x21, 13))):
        case.command(address, data, cycle=160 + 40 * index)

    # Strobe in the gap
    gap_strobes = ((560, 1, 1), (562, 2, 2), (564, 3, 3), (566, 18, 4), (568, 17, 5), (570, 25, 6), (572, 19, 7))
    for cycle, site, slot in gap_strobes:
        case.strobe(site=site, slot=slot, cycle=cycle)

    # First frame with mid-frame strobes
    first = case.advance_to(FIRST_FRAME)
    spans = [case.frame(offsets=offsets)]
    case.strobe(site=9, slot=6, cycle=first + 100)
    case.strobe(site=26, slot=7, cycle=first + 150)
    case.strobe(site=30, slot=0, cycle=first + 200)

    # Strobe at the update edges and in the write-back
    last = {lane: spans[0][lane][1] for lane in range(LANES)}
    case.strobe(site=6, slot=1, cycle=last[0] + 4)
    case.strobe(site=20, slot=2, cycle=last[1] + 4)
    case.strobe(site=7, slot=4, cycle=last[0] + 8)
    case.strobe(site=5, slot=5, cycle=last[0] + 20)
    case.strobe(site=28, slot=6, cycle=last[1] + 12)

    # Second frame: RESUME run, BLANK, consecutive strobes, last-sample strobes
    second = case.advance_to(case.cursor + 60)
    spans.append(case.frame(offsets=offsets))
    case.strobe(site=1, slot=2, cycle=second + GROUP_CHANNELS)
    case.strobe(site=2, slot=3, cycle=second + 120)
    case.strobe(site=18, slot=5, cycle=second + 130)
    case.strobe(site=27, slot=2, cycle=second + 160)
    case.strobe(site=27, slot=6, cycle=second + 161)
    last = {lane: spans[1][lane][1] for lane in range(LANES)}
    case.strobe(site=12, slot=4, cycle=last[0])
    case.strobe(site=21, slot=1, cycle=last[1] + 1)
    case.strobe(site=9, slot=7, cycle=last[0] + 3)

    make_cases.run_out_phases(case, offsets, samples=20, batch=4)
    case.finish(tail=60)
    case.every_bin = True
    return case


def frames():
    case = Case("frames", seed=12, **LEVEL, description="""
        Frame and burst rules on both lanes. A burst starts during the SRAM clear and runs past its end, so its
        first samples are ignored and the rest are stray. Groups 0, 15, 16 and 31 (B = 0) and 5, 10, 21 and 26
        (B = 2) are strobed before the first frame so that the phase shows. Frame starts come at positions 1, 2,
        3 and 400 of accepted frames, each followed by a full merged burst. Bursts of twelve samples follow full
        frames, which end at their 512th sample, after gaps of 0, 16, 24, 25, 31 and 32 empty cycles, of which
        only the last is accepted and those of 0 and 16 start by edge F + 24. A frame loses one valid pulse (511
        samples, a short frame) and is followed by a normal frame, a frame start arrives in mid-frame (position
        256), and stray samples follow a frame after its 512th sample and after its fourth empty cycle. The
        reserved address 0x22 is written during the clear.""")
    make_cases.frame_rules(case, observed=(0, 15, 16, 31), blanked=(5, 10, 21, 26), late_start=400,
                           lost_position=200, burst_samples=12)
    return case


def numerics():
    case = Case("numerics", seed=13, **LEVEL, description="""
        Loop and servo arithmetic. Lane 0 puts its 16 groups into RESUME with B = 0 and steps 0 to 7 (group G has
        step G mod 8) and runs full frames whose same-group runs alternate raw samples 0 and 4095, with other
        positions at 0, 1, 2047, 2048, 4094, 4095 or the waveform, so that errors reach the ends of their range at
        every step and the rails meet k = 15, which leaves the guard off. Its gain steps through 0, 3, 6, 9, 12,
        15, 2 and 5 over the eight frames. Lane 1 keeps its groups IDLE at gain 15 and runs short frames of raw
        4095 on positions 0 to 3 and raw 0 on positions 4 to 7 until the servo words saturate at both ends, and
        its DAC codes reach 0 and 255.""")
    case.reset(RESET_CYCLES)
    levels = (0, 1, 2047, 2048, 4094, 4095)
    gains = (0, 3, 6, 9, 12, 15, 2, 5)

    # Configure steps, blank lengths and the first gains
    cycle = 140
    for group in range(LANE_GROUPS):
        case.command(group, data_word(step=group % 8, blank=0), cycle=cycle)
        cycle += 40
    for lane, gain in ((0, gains[0]), (1, 15)):
        case.command(0x20 + lane, gain, cycle=cycle)
        cycle += 40

    # Strobe the groups of lane 0
    case.advance_to(max(cycle, 1000))
    for group in range(LANE_GROUPS):
        case.strobe(site=group, slot=group % 8, cycle=case.cursor + group)
    case.advance_to(case.cursor + 40)

    # Full frames with extreme samples on lane 0
    noise = random.Random(13)
    for frame in range(len(gains)):
        start = case.cursor
        for position in range(FRAME_SAMPLES):
            if position % GROUP_CHANNELS < 2:
                value = 4095 if (position + frame) % 2 else 0
            elif (position + frame) % 5 == 0:
                value = None
            else:
                value = noise.choice(levels)
            case.sample(0, start + position, value=value, frame_start=int(position == 0),
                        channel=SCAN_ORDER[position])

        # Step the gain for the next frame
        if frame + 1 < len(gains):
            case.command(0x20, gains[frame + 1], cycle=start + 200)
        case.advance_to(start + FRAME_SAMPLES + 60)

    # Saturate lane 1 at both ends
    for frame in range(40):
        start = case.cursor
        for position in range(8):
            case.sample(1, start + position, value=4095 if position < 4 else 0, frame_start=int(position == 0),
                        channel=SCAN_ORDER[position])
        case.advance_to(start + 44)
    case.finish(tail=60)
    case.dac_extremes = True
    return case


def config():
    case = Case("config", seed=14, link_phases=17, landing="hidden", **LEVEL, description="""
        Configuration writes of steps, blank lengths and gains around frame boundaries, run at 17 link phase
        offsets. Lane 1 runs three cycles behind lane 0. Every write's check byte lies at least 250 ns clear of
        every copy edge at every phase: some land just before a boundary and take effect at it, others land just
        after a copy edge and wait for the next boundary, and some land in mid-frame. Groups 2 and 18 run in
        RESUME so that step changes show, groups 4 and 20 are strobed after blank-length changes, and the gains
        change with large values so that the DAC codes move. The reserved addresses 0x22 and 0x23, where lane 2
        and 3 gains sat on four lanes, are written with values that would show as a gain of either lane, and k is
        written to 12 between frames and to 15 at the end. Every phase must give the same trace, equal to the
        model.""")
    case.reset(RESET_CYCLES)
    offsets = {0: 0, 1: 3}
    case.command(0x02, data_word(step=1, blank=0), cycle=160)
    case.command(0x12, data_word(step=6, blank=0), cycle=200)
    case.command(0x20, 12, cycle=240)
    case.command(0x23, 14, cycle=280)
    for index, site in enumerate((2, 18)):
        case.strobe(site=site, slot=index + 1, cycle=560 + index)

    # Writes around each boundary
    plan = [
        [(0x02, data_word(step=5, blank=0), -48), (0x21, 15, 40), (0x04, data_word(step=4, blank=0), 200)],
        [(0x12, data_word(step=2, blank=0), -48), (0x14, data_word(step=4, blank=5), 40), (0x22, 15, 200)],
        [(0x02, data_word(step=7, blank=0), -48), (0x04, data_word(step=4, blank=1), 40), (0x20, 0, 200)],
        [(0x12, data_word(step=0, blank=0), -48), (0x21, 5, 40), (0x23, 15, 200)],
    ]
    case.advance_to(FIRST_FRAME)
    for writes in plan:
        spans = case.frame(offsets=offsets)
        copy_edge = spans[0][1] + 4
        for address, data, offset in writes:
            case.command(address, data, cycle=copy_edge + offset)
        case.advance_to(case.cursor + 40)

    # Write k between frames, then strobe after the blank-length changes
    case.command(casegen.THRESHOLD_ADDRESS, 12, cycle=case.cursor + 60)
    case.advance_to(case.cursor + 200)
    for index, site in enumerate((4, 20)):
        case.strobe(site=site, slot=index + 3, cycle=case.cursor - 20 + index)
    for _ in range(2):
        case.frame(offsets=offsets)
        case.advance_to(case.cursor + 40)
    case.command(casegen.THRESHOLD_ADDRESS, 15, cycle=case.cursor + 20)
    case.advance_to(case.cursor + 200)
    case.finish(tail=60)
    case.reserved_writes = True
    return case


# Packets at resets

def parser():
    return make_cases.parser("parser", guard_off=True)


def resets():
    case = make_cases.resets("resets", guard_off=True)
    period = case.period_ns
    case.description += """ Part four asserts the core reset alone twice more: 200 cycles into the SRAM clear that
        follows a core reset, so that the clear must start again and ignore the samples of a burst that starts
        after the first clear would have ended, and at edge F + 12 of a frame's boundary sequence, after which
        group 1 is strobed with its earlier slot and its RESUME phase 1 must load a cleared template."""

    # Reset the core inside the clear that follows a core reset
    case.advance_to(case.cursor + 100)
    fall = make_cases.quiet_cycle(case.cursor, period)
    rise = make_cases.quiet_cycle(fall + RESET_CYCLES, period)
    case.set_reset(fall, rise, core=True, link=False)
    again = make_cases.quiet_cycle(rise + 2 + 200, period)
    back = make_cases.quiet_cycle(again + RESET_CYCLES, period)
    case.set_reset(again, back, core=True, link=False)
    case.advance_to(rise + 2 + CLEAR_CYCLES + 10)
    case.frame()
    case.advance_to(max(case.cursor + 40, back + 2 + CLEAR_CYCLES + 40))

    # Reset the core inside a boundary sequence, then reload group 1
    case.command(0x01, data_word(step=1, blank=0), cycle=case.cursor)
    case.advance_to(case.cursor + 100)
    case.strobe(site=1, slot=6, cycle=case.cursor)
    case.advance_to(case.cursor + 40)
    case.frame()
    case.advance_to(case.cursor + 40)
    spans = case.frame()
    fall = make_cases.quiet_cycle(spans[0][1] + 12, period)
    rise = make_cases.quiet_cycle(fall + RESET_CYCLES, period)
    case.set_reset(fall, rise, core=True, link=False)
    case.advance_to(rise + 2 + CLEAR_CYCLES + 40)
    case.command(0x01, data_word(step=1, blank=0), cycle=case.cursor)
    case.advance_to(case.cursor + 100)
    case.strobe(site=1, slot=6, cycle=case.cursor)
    case.advance_to(case.cursor + 40)
    for _ in range(2):
        case.frame()
        case.advance_to(case.cursor + 40)
    case.finish(tail=60)
    return case


# Outlier guard

def guard():
    case = make_cases.eco("guard", guard_off=True)
    case.description = case.description.replace("the eco case", "the four-lane eco case")
    return case


# Clock gating

WALK_SITES = ((13, 1), (27, 5))
WALK_SAMPLES = 20
WALK_PERIOD = 60


def gating():
    sites = [LANE_GROUPS * lane + LAST_GROUP for lane in range(LANES)]
    case = Case("gating", seed=21, **LEVEL, description=f"""
        Hazards of the clock gates, on both lanes in step. Groups 13 and 27 (one on each lane, B = 1 and 5) are
        each strobed once in a gap and then run 68 frames of 20 samples with no strobe to any site, so each walks
        FREEZE, BLANK and RESUME to IDLE and stays IDLE for four frames. Groups {sites[0]} and {sites[1]} (local
        group {LAST_GROUP} of each lane, B = 0, steps 1 and 2, gains 9 and 10) then run phase 0 and a RESUME frame
        whose last sample (channel {LAST_CHANNEL}) is their own, followed by 2,000 idle cycles and a frame in
        which they are still in RESUME. A P1 valid or process flag that holds its value through the gap would
        replay that sample into the template, the servo word and the ports. In the gap, writes set step 6 for
        group {sites[1]} and gain 15 for lane 0, and group 3 is strobed while both lanes are idle. In the next
        frame group 11 is strobed at lane 0's first sample and group 19 at lane 1's last sample. A core reset
        alone is then asserted for 30 cycles in the gap after one more frame, and after the SRAM clear groups
        {sites[0]} and {sites[1]} are strobed with their earlier slots and run phase 0 and phase 1 again, which
        loads a cleared template.""")
    case.reset(RESET_CYCLES)
    plan = {"strobes": {}, "walks": [], "sites": sites}

    # Configure the walks, the last-sample groups and the gains
    cycle = 160
    for site, blank in WALK_SITES:
        case.command(site, data_word(blank=blank), cycle=cycle)
        cycle += 40
    for lane, site in enumerate(sites):
        case.command(site, data_word(step=lane + 1, blank=0), cycle=cycle)
        case.command(0x20 + lane, 9 + lane, cycle=cycle + 40)
        cycle += 80

    # Walk each group from a single strobe to IDLE with no other strobe
    case.advance_to(FIRST_FRAME)
    for site, _ in WALK_SITES:
        strobe_cycle = case.cursor - 10
        case.strobe(site=site, slot=site % 8, cycle=strobe_cycle)
        plan["walks"].append((site, strobe_cycle))
        short_frames(case, PHASES + make_cases.QUIET_FRAMES, samples=WALK_SAMPLES, period=WALK_PERIOD)

    def restart():
        for lane, site in enumerate(sites):
            case.strobe(site=site, slot=lane + 2, cycle=case.cursor + 2 * lane)
        case.advance_to(case.cursor + 60)
        case.frame()
        case.advance_to(case.cursor + 60)
    restart()

    # End a full frame on the last-sample groups in RESUME, then leave both lanes idle
    plan["resume_frame"] = case.frame()
    gap_start = case.cursor

    # Write and strobe in the gap
    plan["writes"] = [(sites[1], data_word(step=6, blank=0)), (0x20, 15)]
    for index, (address, data) in enumerate(plan["writes"]):
        case.command(address, data, cycle=gap_start + (index + 1) * make_cases.GATING_GAP // 4)
    plan["strobes"]["gap"] = gap_start + 3 * make_cases.GATING_GAP // 4
    case.strobe(site=3, slot=5, cycle=plan["strobes"]["gap"])

    # Strobe at the first and the last sample of a frame
    case.advance_to(gap_start + make_cases.GATING_GAP)
    spans = case.frame()
    plan["strobes"]["first"] = spans[0][0]
    plan["strobes"]["last"] = spans[1][1]
    case.strobe(site=11, slot=1, cycle=spans[0][0])
    case.strobe(site=19, slot=4, cycle=spans[1][1])
    case.advance_to(case.cursor + 60)
    case.frame()

    # Reset the core alone in the gap, then reload phase 1 after the clear
    fall = case.advance_to(case.cursor + 200)
    plan["reset"] = (fall, case.reset(RESET_CYCLES, link=False))
    case.advance_to(case.cursor + 560)
    restart()
    case.frame()
    case.finish(tail=60)
    case.gating = plan
    return case


# Checks of the two-lane cases

STATED_CHANNEL = re.compile(r"last sample \(channel (\d+)\)")


def check_gap_channel(name, description, stimulus, writes, eco, guard_off):
    # Hold the description to a frame's last channel
    stated = STATED_CHANNEL.search(" ".join(description.split()))
    if stated is None:
        raise CaseError(f"{name}: the description names no channel for the last sample before the gap")
    if int(stated.group(1)) != LAST_CHANNEL:
        raise CaseError(f"{name}: the description states channel {stated.group(1)} for the last sample before the "
                        f"gap, but a full frame ends on channel {LAST_CHANNEL}")

    # Find the one long gap of each lane in the stream
    inputs = [Inputs.from_word(word) for word in stimulus]
    model = make_cases.replay(make_cases.StateLog(eco, guard_off), stimulus, writes)
    for lane in range(LANES):
        cycles = [cycle for cycle, entry in enumerate(inputs) if entry.valid[lane]]
        gaps = [before for before, after in zip(cycles, cycles[1:]) if after - before - 1 >= make_cases.GATING_GAP]
        if len(gaps) != 1:
            raise CaseError(f"{name}: lane {lane} has {len(gaps)} idle runs of {make_cases.GATING_GAP} cycles or "
                            f"more between samples, not one")

        # Take the channel that the model gives the sample
        entry = model.log.get((lane, gaps[0]))
        if entry is None or entry[0] != LAST_CHANNEL:
            found = "not processed" if entry is None else f"channel {entry[0]}"
            raise CaseError(f"{name}: the last sample of lane {lane} before the gap (cycle {gaps[0]}) is {found}, "
                            f"not channel {LAST_CHANNEL} as the description states")
    print(f"{name}: the last sample of each lane before the {make_cases.GATING_GAP:,}-cycle gap is channel "
          f"{LAST_CHANNEL}")


def check_reserved_writes(case, result):
    # A write to 0x22 or 0x23 must change the trace if it were decoded as a gain, so its silence shows
    stimulus = case.stimulus()
    writes = [(write.cycle, write.packet) for write in result.writes]
    reference = casegen.run_model(stimulus, writes, case.eco, case.guard_off)[1]
    reserved = [index for index, (_, packet) in enumerate(writes) if 0x20 + LANES <= packet.address < 0x24]
    if not reserved:
        raise CaseError(f"{case.name}: no write to a reserved gain address")
    for index in reserved:
        cycle, packet = writes[index]
        alias = 0x20 + packet.address % LANES
        aliased = list(writes)
        aliased[index] = (cycle, casegen.Packet(packet.link_cycle, packet.destination, alias, packet.data))
        if casegen.run_model(stimulus, aliased, case.eco, case.guard_off)[1] == reference:
            raise CaseError(f"{case.name}: the write to 0x{packet.address:02X} would leave no trace as a write to "
                            f"0x{alias:02X}")
        print(f"{case.name}: the write of {packet.data} to 0x{packet.address:02X} would show as lane "
              f"{alias - 0x20}'s gain")


def check_every_bin(case, result):
    for lane in range(LANES):
        reached = {casegen.LEGAL_TRANSITIONS[before, after] for _, number, before, after in result.transitions
                   if number // LANE_GROUPS == lane}
        missing = sorted(set(casegen.LEGAL_TRANSITIONS.values()) - reached)
        if missing:
            raise CaseError(f"{case.name}: groups of lane {lane} miss transition bin(s) {missing}")
    print(f"{case.name}: groups of each lane reach all {len(casegen.LEGAL_TRANSITIONS)} transition bins")


def check_dac_extremes(case):
    _, expects = read_expectations(CASES / case.name)
    codes = {port_words(word, 1)[1] & 0xFF for word in expects[0] if dac_valid(port_words(word, 1)[1])}
    if not {0, 255} <= codes:
        raise CaseError(f"{case.name}: lane 1's DAC codes span {min(codes)} to {max(codes)}, not 0 to 255")
    print(f"{case.name}: lane 1's DAC codes reach 0 and 255")


BUILDERS = {
    "smoke": smoke,
    "workload": workload,
    "tracker": tracker,
    "frames": frames,
    "numerics": numerics,
    "config": config,
    "parser": parser,
    "resets": resets,
    "gating": gating,
    "guard": guard,
}


def build_case(name, folder=None):
    print(f"{name}: building")
    case = BUILDERS[name]()
    result = case.save(folder or CASES / name)
    if folder is not None:
        return case
    if not isinstance(case, make_cases.ResetCase):
        check_case(CASES / name, eco=case.eco, guard_off=case.guard_off)
    if hasattr(case, "probes"):
        make_cases.check_probes(case, result, CASES)
    if hasattr(case, "gap_starts"):
        make_cases.check_gap_starts(case, CASES)
    if hasattr(case, "busy_resets"):
        make_cases.check_busy_resets(case, CASES)
    if hasattr(case, "gating"):
        make_cases.check_gating(case, result)
        check_gap_channel(case.name, case.description, case.stimulus(), result.writes, case.eco, case.guard_off)
    if hasattr(case, "mid_frame_writes"):
        make_cases.check_mid_frame_writes(case, result)
    if hasattr(case, "reserved_writes"):
        check_reserved_writes(case, result)
    if hasattr(case, "every_bin"):
        check_every_bin(case, result)
    if hasattr(case, "dac_extremes"):
        check_dac_extremes(case)
    return case


RESET_CASES = ("parser", "resets")


def check_folders(names):
    # Rerun the model on each folder, and rebuild the reset cases, whose packets only their builder models
    found = sorted(path.name for path in CASES.iterdir() if path.is_dir())
    if not names and found != sorted(BUILDERS):
        raise CaseError(f"{CASES.name} holds {', '.join(found)}, the list names {', '.join(sorted(BUILDERS))}")
    for name in names or sorted(BUILDERS):
        folder = CASES / name
        if name not in BUILDERS or not folder.is_dir():
            raise CaseError(f"{name}: no such case in the list or no folder {folder}")
        if name not in RESET_CASES:
            result = check_case(folder, **LEVEL)
            if name == "gating":
                description = (folder / "case.txt").read_text().partition("\n\n")[2]
                stimulus, _ = read_expectations(folder)
                check_gap_channel(name, description, stimulus, result.writes, **LEVEL)
            continue
        with tempfile.TemporaryDirectory() as scratch:
            build_case(name, Path(scratch) / name)
            rebuilt = sorted(path.name for path in (Path(scratch) / name).iterdir())
            stored = sorted(path.name for path in folder.iterdir())
            if rebuilt != stored:
                raise CaseError(f"{name}: the folder holds {', '.join(stored)}, a rebuild writes {', '.join(rebuilt)}")
            differing = [file for file in stored if not filecmp.cmp(folder / file, Path(scratch) / name / file,
                                                                       shallow=False)]
            if differing:
                raise CaseError(f"{name}: {', '.join(differing)} differ from a rebuild")
        print(f"{name}: the folder equals a rebuild with the model")


def self_test():
    failures = 0

    def expect_error(name, action, reason):
        nonlocal failures
        failures += not casegen.expect_refusal(name, action, reason)

    print("self-test of the two-lane case list")

    def small(folder, name="small", writes=(), strobe=True):
        case = Case(name, seed=3, description="self-test", **LEVEL)
        case.reset(RESET_CYCLES)
        for address, data, cycle in writes:
            case.command(address, data, cycle=cycle)
        if strobe:
            case.strobe(site=LANE_GROUPS + 1, slot=2, cycle=600)
        case.advance_to(FIRST_FRAME)
        case.frame()
        case.advance_to(case.cursor + 40)
        case.frame(samples=40)
        case.finish()
        return case, case.save(folder / name)

    def damaged(edit, reason_file="expect.mem"):
        def action():
            with tempfile.TemporaryDirectory() as scratch:
                small(Path(scratch))
                path = Path(scratch) / "small" / reason_file
                lines = path.read_text().splitlines()
                path.write_text("\n".join(edit(lines)) + "\n")
                check_case(Path(scratch) / "small", **LEVEL)
        return action

    def flip_channel_msb(lines):
        # Set bit 8 of lane 1's DAC channel in the first line that carries lane 1's DAC record
        for index, line in enumerate(lines[1:], 1):
            word = int(line, 16)
            if dac_valid(word >> DAC_BASE + DAC_BITS):
                lines[index] = f"{word ^ 1 << DAC_BASE + DAC_BITS + 16:0{casegen.EXPECT_DIGITS}x}"
                return lines
        raise CaseError("no DAC record of lane 1 to damage")

    # Refuse damaged two-lane files
    expect_error("a truncated expect.mem line", damaged(lambda lines: lines[:5] + [lines[5][:-1]] + lines[6:]),
                 "hex digits")
    expect_error("bit 8 of lane 1's DAC channel flipped", damaged(flip_channel_msb), "differs from a fresh model run")
    expect_error("a stim.mem line of the four-lane width",
                 damaged(lambda lines: lines[:3] + ["0" * 7 + lines[3]] + lines[4:], "stim.mem"), "hex digits")

    # Refuse a four-lane folder
    expect_error("the four-lane smoke folder", lambda: check_case(CASES.parent / "cases" / "smoke", **LEVEL),
                 "first line must say the file is generated")

    # Refuse reserved writes that could not show
    def reserved(writes, strobe=True):
        def action():
            with tempfile.TemporaryDirectory() as scratch:
                case, result = small(Path(scratch), writes=writes, strobe=strobe)
                check_reserved_writes(case, result)
        return action
    expect_error("a case whose only gain write is to 0x21", reserved([(0x21, 9, 200)]), "no write to a reserved")
    expect_error("a write of the gain that lane 0 already holds to 0x22", reserved([(0x22, 4, 200)]),
                 "would leave no trace")

    # Refuse a tracker case that misses bins on lane 1
    def few_bins():
        with tempfile.TemporaryDirectory() as scratch:
            case, result = small(Path(scratch))
            check_every_bin(case, result)
    expect_error("a short case said to reach every bin", few_bins, "miss transition bin")

    # Cut the gating case's RESUME frame after channel 478, so the gap follows that channel
    case = gating()
    keep = SCAN_ORDER.index(LAST_CHANNEL - 1) + 1
    for lane, (first, last) in case.gating["resume_frame"].items():
        for cycle in range(first + keep, last + 1):
            del case.samples[lane, cycle]
    stimulus, result = case.build()

    # Refuse the moved gap, a description that disagrees and a gap broken by a sample
    def moved(description=case.description, extra_sample=None):
        def action():
            altered = list(stimulus)
            if extra_sample is not None:
                inputs = Inputs.from_word(altered[extra_sample])
                inputs.valid[0] = 1
                altered[extra_sample] = inputs.word()
            check_gap_channel(case.name, description, altered, result.writes, case.eco, case.guard_off)
        return action
    expect_error(f"a gap that follows channel {LAST_CHANNEL - 1}", moved(), f"is channel {LAST_CHANNEL - 1}, not")
    expect_error("a description that names the moved channel",
                 moved(case.description.replace(f"(channel {LAST_CHANNEL})", f"(channel {LAST_CHANNEL - 1})")),
                 "but a full frame ends")
    expect_error("a description without the channel",
                 moved(case.description.replace(f" (channel {LAST_CHANNEL})", "")), "names no channel")
    gap_middle = case.gating["resume_frame"][0][1] + make_cases.GATING_GAP // 2
    expect_error("a sample in the middle of the gap", moved(extra_sample=gap_middle), "0 idle runs")

    print(f"self-test {'FAILED' if failures else 'passed'} ({failures} failures)")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Write the two-lane test cases under tests/cases_2lane")
    parser.add_argument("names", nargs="*", help=f"cases to write or check (default: all of {', '.join(BUILDERS)})")
    parser.add_argument("--check", action="store_true", help="check the folders against a fresh model run")
    parser.add_argument("--self-test", action="store_true", help="show that the checks refuse faulty two-lane cases")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 1 if self_test() else 0
    unknown = [name for name in arguments.names if name not in BUILDERS]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")
    try:
        if arguments.check:
            check_folders(arguments.names)
            print(f"checked {len(arguments.names) or len(BUILDERS)} two-lane case(s)")
            return 0
        for name in arguments.names or list(BUILDERS):
            build_case(name)
    except CaseError as error:
        print(f"REFUSED: {error}")
        return 1
    print(f"wrote {len(arguments.names) or len(BUILDERS)} two-lane case(s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
