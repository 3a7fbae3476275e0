# ============================================================================
# module.py : event sequencing and line frames of one module
# ============================================================================
from dataclasses import dataclass, field

import numpy as np

from . import ecc, frame, record
from .datapath import gain_trim, interpolate, scale, tree_sum
from .fixed import BEAMS, LINE_DEPTH, SEGMENTS, T_INIT
from .generator import check_seg_start, delays, tap, unwrap_tap

# Sample counts used to decide buffer readiness. The fetch can never be faster than
# one 16-bit word per mem cycle (4,608 cycles, 921.6 samples). The slow bound is the
# event timing model's worst fetch with full-rate host writes (63.1 us) plus margin.
# A trigger that falls between the two bounds has no single expected outcome and is
# refused by the model.
FETCH_FAST = 921
FETCH_SLOW = 1400
ARM_SAMPLES = 84

# A line starts in the generators GEN_LEAD slots before its first frame, and the
# underrun decision is taken there. The initial load with block 3 takes at most
# 333 dp cycles (83.25 slots).
GEN_LEAD = 16
ARM_SLOTS = 84

# Trigger rules of release 1.0 (load of 269 dp cycles, T_INIT 80), which the committed
# release 1.0 cases were made with
RELEASE_1 = {"t_init": 80, "arm_slots": 68, "arm_samples": 64}

# Slots that the late bound of a line end and buffer release adds to LATENCY and the line
# length. The RTL releases the buffer LATENCY + n - 18 slots after the trigger.
PIPE_MARGIN = 32

# Delay-line window of the RTL. Index n is strobed into the front ends in slot
# n + INDEX_OFFSET + AFE_PIPE, one slot earlier with a decision edge other than 0, and the
# taps of output sample m leave in slot t + m + LATENCY - GEN_LEAD. A tap finds x0 and x1
# when the slots from the strobe of x0 to the tap number AGE_FIRST to AGE_LAST, both one
# less for beam 3, whose tap comes last in the slot.
INDEX_OFFSET = 4
AGE_FIRST = 4
AGE_LAST = LINE_DEPTH


@dataclass
class Config:
    latency: int
    shift: int
    seg_start: list
    gain: list
    event_count: int
    decision_edge: int = 2
    afe_pipe: int = 8
    aperture: object = False
    t_init: int = T_INIT
    arm_slots: int = ARM_SLOTS
    arm_samples: int = ARM_SAMPLES

    def aperture_of(self, trigger):
        """APERTURE_ENABLE taken by the load of this trigger's event (bool or per-trigger list)."""
        if isinstance(self.aperture, (list, tuple)):
            return bool(self.aperture[trigger]) if trigger < len(self.aperture) else False
        return bool(self.aperture)


@dataclass
class Outcome:
    trigger: int
    slot: int
    event: int
    state: str
    length: int = 0
    frames: list = field(default_factory=list)
    invalid_from: int = None
    corrected: int = 0
    uncorrectable: int = 0
    saturations: int = 0
    armed_at_start: bool = False
    aperture: bool = False


def latency_window(delay_integer, m, decision_edge=None, afe_pipe=8):
    """Smallest and largest LATENCY at which every tap finds its samples in the delay line.

    delay_integer holds unwrapped integer delays (samples after the trigger) with the beams on
    its second-last axis. Without a decision edge the window holds for every decision edge.
    """
    excess = np.asarray(delay_integer, dtype=np.int64) - np.asarray(m, dtype=np.int64)
    if excess.ndim < 2 or excess.shape[-2] != BEAMS:
        raise ValueError(f"delays of shape {excess.shape} have no beam axis of {BEAMS}")
    last_beam = (np.arange(BEAMS) == BEAMS - 1).astype(np.int64)[:, None]
    early_low = 0 if decision_edge is None else int(decision_edge != 0)
    early_high = 1 if decision_edge is None else int(decision_edge != 0)
    offset = GEN_LEAD + INDEX_OFFSET + afe_pipe
    lowest = int(np.max(excess - last_beam)) + offset + AGE_FIRST - early_low
    highest = int(np.min(excess - last_beam)) + offset + AGE_LAST - early_high
    return lowest, highest


def read_record(memory, record_index):
    """Decoded payload words of a record with per-word ECC results."""
    stored = record.sdram_read(memory, record_index)
    results = [ecc.decode(word) for word in stored]
    return [r[0] for r in results], [r[1] for r in results], [r[2] for r in results]


def run_line(config, samples, trimmed, slot, length, words, uncorrectable, aperture=False):
    """Beam values, saturation flags and first invalid sample of one valid line.

    With aperture set, an element-beam adds 0 before its turn-on sample from block 3, and an
    uncorrectable block 3 word invalidates the line as an initial word does. With it clear,
    block 3 is ignored and every element-beam turns on at sample 0.
    """
    seg_start = [0] + list(config.seg_start) + [LINE_DEPTH] if len(config.seg_start) == SEGMENTS - 1 \
        else list(config.seg_start)
    seg_start = check_seg_start(seg_start)

    invalid_from = None
    load_blocks = record.TURN_ON_BLOCK + 1 if aperture else record.INITIAL_BLOCKS
    if any(uncorrectable[w] for w in range(64 * load_blocks)):
        invalid_from = 0
    else:
        for k in range(SEGMENTS):
            block = range(64 * (record.SEGMENT_BLOCK + k), 64 * (record.SEGMENT_BLOCK + k + 1))
            if seg_start[k] < length and any(uncorrectable[w] for w in block):
                invalid_from = seg_start[k]
                break

    d0, s0, second, turn_on = record.unpack(words)
    raw = delays(d0, s0, second, seg_start, length)
    integer, frac = tap(raw)
    m = np.arange(length)
    offset = unwrap_tap(integer, m)
    lowest, highest = latency_window(offset, m, config.decision_edge, config.afe_pipe)
    if not lowest <= config.latency <= highest:
        raise ValueError(f"LATENCY {config.latency} outside {lowest}..{highest} for this line")
    index = slot + offset
    if index.min() < 0 or index.max() + 1 >= len(samples):
        raise ValueError("line reads samples outside the sample file")

    elements = np.arange(64)[:, None, None]
    x0 = trimmed[index, elements]
    x1 = trimmed[index + 1, elements]
    values = interpolate(x0, x1, frac)
    if aperture:
        values = np.where(m[None, None, :] >= turn_on[:, :, None], values, 0)
    total = tree_sum(values, axis=0)
    beams, saturated = scale(total, config.shift)
    return beams, saturated, invalid_from


def simulate(config, event_table, memory, samples, triggers, enable=None, serial_fetch=False,
             fetch_slow=FETCH_SLOW):
    """Outcome of every trigger, in trigger order.

    event_table holds 36-bit entries, memory maps SDRAM word addresses to 16-bit data,
    samples is (edges, 64) of 12-bit values, triggers are REFCLK edge indices. enable is
    the edge at which ENABLE rises, or None when events 0 and 1 are loaded long before.
    With serial_fetch, the late bound of a fetch also waits for the fetch before it, as
    the SDRAM serves one fetch at a time. fetch_slow replaces the slow bound of a fetch for a
    scan that runs no host writes beside its lines.
    """
    samples = np.asarray(samples, dtype=np.int64)
    trimmed = gain_trim(samples, np.asarray(config.gain, dtype=np.int64)[None, :])
    outcomes = []

    # buffer release and readiness of each event, as [early, late] sample bounds
    ready = {}
    release = {}
    slow_line = config.latency + PIPE_MARGIN
    lead = config.latency - GEN_LEAD
    previous = None
    for j, slot in enumerate(triggers):
        event = j % config.event_count
        record_index, length = record.event_fields(event_table[event])
        if j < 2 and enable is None:
            ready[j] = (-np.inf, -np.inf)
        elif j < 2:
            # events 0 and 1 are fetched one after the other from ENABLE
            ready[j] = (enable + (j + 1) * FETCH_FAST, enable + (j + 1) * fetch_slow)
        else:
            early, late = release[j - 2]
            if serial_fetch:
                late = max(late, ready[j - 1][1])
            ready[j] = (early + FETCH_FAST, late + fetch_slow)

        outcome = Outcome(trigger=j, slot=slot, event=event, state="valid", length=length,
                          aperture=config.aperture_of(j))
        if previous is not None and slot - previous[0] < previous[1] + config.t_init:
            outcome.state = "rejected"
            release[j] = (max(ready[j][0], slot), max(ready[j][1], slot))
            outcomes.append(outcome)
            continue

        # The arm needs the previous line to have left the generators. Arming before
        # the trigger is enough. Otherwise the arm must end by the line start.
        idle = previous[0] + previous[1] + slow_line if previous else -np.inf
        armed = max(ready[j][1], idle) + config.arm_samples
        start = slot + lead
        free = previous[0] + lead + previous[1] if previous else -np.inf
        if start < ready[j][0]:
            outcome.state = "underrun"
            release[j] = (max(ready[j][0], slot), max(ready[j][1], slot + length + slow_line))
        elif slot >= armed or start >= max(ready[j][1], free) + config.arm_slots:
            outcome.armed_at_start = slot < armed
            release[j] = (start + length, slot + length + slow_line)
        else:
            raise ValueError(f"trigger {j} at {slot} may or may not find event {event} armed")
        previous = (slot, length)

        if outcome.state == "valid":
            words, corrected, uncorrectable = read_record(memory, record_index)
            beams, saturated, invalid_from = run_line(config, samples, trimmed, slot, length, words,
                                                      uncorrectable, outcome.aperture)
            outcome.invalid_from = invalid_from
            outcome.corrected = sum(corrected)
            outcome.uncorrectable = sum(uncorrectable)
        for m in range(length):
            kind = frame.kind_of(m, length)
            if outcome.state == "underrun" or (outcome.invalid_from is not None and m >= outcome.invalid_from):
                outcome.frames.append(frame.build(kind, event, invalid=True))
                continue
            saturation = bool(np.any(saturated[:, m]))
            outcome.saturations += saturation
            outcome.frames.append(frame.build(kind, event, False, saturation, beams[:, m]))
        outcomes.append(outcome)
    return outcomes
