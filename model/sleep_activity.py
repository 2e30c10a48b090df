# Sleep and lane gate activity

import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.hermippe_model import (CORRECTED_DELAY, DAC_DELAY, GAP_CYCLES, LANES, P2_DELAY, HermippeModel,
                                  Inputs)

CLEAR_TAIL = 8
SEQUENCE_EDGES = 24
SERVO_WRITE_STAGE = 4
UNITS = [f"lane {number}" for number in range(LANES)] + ["tracker", "file"]


@dataclass
class LaneState:
    port: bool
    gap: int
    burst: bool
    pipeline: bool
    servo_read: bool
    servo_write: bool
    seen: bool
    sequence: bool
    copy: bool
    update: bool


@dataclass
class EdgeState:
    clocked: bool
    release: int
    scan: bool
    strobe_port: bool
    strobes_due: bool
    write: bool
    lanes: list


@dataclass
class Activity:
    edges: int
    sleep: list
    lanes: list
    sleep_terms: list = field(default_factory=list)
    lane_terms: list = field(default_factory=list)
    awake_edges: dict = field(default_factory=dict)

    def open_edges(self, gate):
        return {edge for edge, opened in enumerate(self.sleep if gate == "sleep" else self.lanes[gate]) if opened}

    def terms(self, gate, edge):
        return self.sleep_terms[edge] if gate == "sleep" else self.lane_terms[gate][edge]


def lane_state(model, lane, edge, inputs, clocked):
    # Read the lane's stages from the samples that the model holds in flight and the outputs that it owes
    number = lane.index
    stage_two = lane.in_flight.get(edge - P2_DELAY)
    stage_four = edge - SERVO_WRITE_STAGE
    corrected = lane.corrected_due.get(stage_four + CORRECTED_DELAY)
    owning_end = lane.last_owning_end
    return LaneState(
        port=bool(clocked and inputs.valid[number]),
        gap=lane.gap,
        burst=lane.burst is not None,
        pipeline=bool(lane.in_flight or lane.corrected_due or lane.dac_due or model.outputs.corrected_valid[number]
                      or model.outputs.dac_valid[number]),
        servo_read=bool(stage_two is not None and stage_two.processed),
        servo_write=bool(stage_four + DAC_DELAY in lane.dac_due and corrected is not None and not corrected[1]),
        seen=bool(stage_two is not None and stage_two.owning),
        sequence=owning_end is not None and 1 <= edge - owning_end <= SEQUENCE_EDGES,
        copy=edge + 1 in lane.copy_edges,
        update=edge + 1 in lane.update_edges)


def edge_states(stimulus, writes, clear_words):
    # Step the reference model and keep, for the cycle after each edge, what the sleep rules read
    model = HermippeModel(eco=True, guard_off=True, clear_words=clear_words)
    landings = set(writes)
    states = []
    for edge, word in enumerate(stimulus):
        inputs = Inputs.from_word(word)
        for address, data in writes.get(edge, ()):
            model.write(address, data)
        model.step(inputs)
        clocked = model.release is not None
        states.append(EdgeState(
            clocked=clocked,
            release=model.release,
            scan=bool(inputs.scan_en),
            strobe_port=bool(clocked and inputs.strobe),
            strobes_due=bool(model.strobe_due),
            write=edge + 1 in landings,
            lanes=[lane_state(model, lane, edge, inputs, clocked) for lane in model.lanes]))
    return states


def unit_terms(states, edge, clear_words):
    """Units that are not quiescent in the cycle after a clocked edge, with what holds each, and the lanes' own
    gate terms."""
    state = states[edge]
    before = states[edge - 1] if edge > 0 and states[edge - 1].clocked else None
    clear_done = edge >= state.release + clear_words + CLEAR_TAIL
    awake, lane_enables = {}, []
    for number, lane in enumerate(state.lanes):
        previous = before.lanes[number] if before else None

        # The gap count and the burst registers follow the port register, one edge behind the model
        saturated = previous is not None and previous.gap >= GAP_CYCLES
        in_burst = previous is not None and previous.burst
        clearing = not clear_done

        # The template SRAM's requests lie within the clear and the sequence, and the servo's within its flags
        busy = [name for name, held in (
            ("sample in the port register", lane.port), ("gap count running", not saturated),
            ("clear", clearing), ("burst", in_burst), ("boundary sequence", lane.sequence),
            ("copy pulse", lane.copy), ("update pulse", lane.update), ("flags", lane.pipeline),
            ("servo request", lane.servo_read or lane.servo_write)) if held]
        if busy:
            awake[f"lane {number}"] = busy
        lane_enables.append([name for name, held in (
            ("sample in the port register", lane.port), ("flags", lane.pipeline), ("clear", clearing),
            ("boundary sequence", lane.sequence)) if held])

    # Tracker and register file
    tracker = [name for name, held in (
        ("strobe register or decode", state.strobes_due), ("seen pulse", any(lane.seen for lane in state.lanes)),
        ("update pulse", any(lane.update for lane in state.lanes))) if held]
    if tracker:
        awake["tracker"] = tracker
    register_file = [name for name, held in (
        ("write strobe", state.write), ("copy pulse", any(lane.copy for lane in state.lanes))) if held]
    if register_file:
        awake["file"] = register_file
    return awake, lane_enables


def start_terms(state):
    terms = [f"sample waiting {number}" for number, lane in enumerate(state.lanes) if lane.port]
    if state.strobe_port:
        terms.append("strobe waiting")
    if state.write:
        terms.append("write waiting")
    return terms


def gate_activity(stimulus, writes, clear_words=512):
    """Open edges of the sleep gate and of each lane gate. writes maps the edge at which the register file takes a
    write to its (address, data) pairs."""
    states = edge_states(stimulus, writes, clear_words)
    count = len(states)

    # Set the awake flags at each edge from the units' quiescence in the cycle before it
    # The flags reset to 1, and at R they still take the reset state of the units, which is never quiescent.
    units = [unit_terms(states, edge, clear_words) if state.clocked else None for edge, state in enumerate(states)]
    flags, lane_enables = [], []
    for edge, state in enumerate(states):
        if not state.clocked:
            flags.append({unit: ["reset"] for unit in UNITS})
            lane_enables.append([["reset"]] * LANES)
            continue
        lane_enables.append(units[edge][1])
        at_release = edge == 0 or units[edge - 1] is None
        flags.append({unit: ["reset state"] for unit in UNITS} if at_release else units[edge - 1][0])
    awake_edges = {unit: sum(unit in flag for flag in flags) for unit in UNITS}

    # Open each gate at an edge from the enables that the cycle before it holds
    sleep, sleep_terms = [], []
    lanes = [[] for _ in range(LANES)]
    lane_terms = [[] for _ in range(LANES)]
    for edge, state in enumerate(states):
        if not state.clocked or edge == 0:
            terms, enables = ["reset"], [["reset"]] * LANES
        elif state.scan:
            terms, enables = ["scan"], [["scan"]] * LANES
        else:
            terms = [f"{unit} awake ({', '.join(held)})" for unit, held in flags[edge - 1].items()]
            terms += start_terms(states[edge - 1])
            enables = lane_enables[edge - 1]
        sleep.append(bool(terms))
        sleep_terms.append(terms)
        for number in range(LANES):
            lanes[number].append(bool(terms) and bool(enables[number]))
            lane_terms[number].append(enables[number] if terms else ["sleep gate closed"])
    return Activity(count, sleep, lanes, sleep_terms, lane_terms, awake_edges)
