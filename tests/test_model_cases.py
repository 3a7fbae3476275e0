# ============================================================================
# test_model_cases.py : committed test cases against a scalar recomputation
# ============================================================================
import filecmp
import os
import re
import subprocess
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from bfmodel import ecc, frame, module, record  # noqa: E402
from bfmodel.fixed import LINE_DEPTH, T_INIT  # noqa: E402
from bfmodel.generator import Generator, delays, tap, unwrap_tap  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
NAMES = ["short", "ecc", "underrun", "enable", "full", "long", "early", "phase_move", "phase_move_back",
         "phase_move_back_line", "arm_phase_move", "saturation_hold"]
NAMES += ["latency_max", "latency_min", "latency_clamp"]
MOVE_LINE_SKEWS = {
    "phase_move_back_line": ({1: -1}, 2),
    "phase_move_early2_line": ({1: 2}, 2),
    "phase_move_early3_line": ({1: 1}, 2),
    "phase_move_back2_line": ({2: 2, 3: 2}, 2),
    "phase_move_back3_line": ({1: -1, 2: 2, 3: 2}, 2),
    "phase_move_forward3_line": ({1: 2, 2: -1, 3: -1}, 2),
    "phase_move_early2_line_edge3": ({1: -2}, 3),
    "phase_move_back2_line_edge3": ({2: -2, 3: -2}, 3),
    "phase_move_back3_line_edge3": ({1: -1, 2: -2, 3: -2}, 3),
}
NAMES += [name for name in MOVE_LINE_SKEWS if name not in NAMES]
NAMES += ["spacing_limit", "spacing_limit_1500"]
FILES = ["config.txt", "events.hex", "table.hex", "sdram.hex", "samples.hex", "triggers.txt", "frames.hex",
         "README.md"]


def load(name):
    folder = os.path.join(CASES, name)
    config = {}
    for line in open(os.path.join(folder, "config.txt")):
        key, *values = line.split()
        config[key] = [int(v) for v in values]
    events = [int(line, 16) for line in open(os.path.join(folder, "events.hex"))]
    memory = {}
    for line in open(os.path.join(folder, "sdram.hex")):
        address, data = line.split()
        memory[int(address, 16)] = int(data, 16)
    samples = []
    for line in open(os.path.join(folder, "samples.hex")):
        line = line.strip().zfill(192)
        row = [int(line[3 * i:3 * i + 3], 16) for i in range(64)][::-1]
        samples.append([v - 4096 if v >= 2048 else v for v in row])
    triggers = [int(line) for line in open(os.path.join(folder, "triggers.txt"))]
    frames = {}
    for line in open(os.path.join(folder, "frames.hex")):
        j, m, value = line.split()
        frames[(int(j), int(m))] = int(value, 16)
    return config, events, memory, samples, triggers, frames


def stored_word(memory, record, w):
    base = 4608 * record + 9 * (w // 2)
    pair = sum(memory.get(base + k, 0) << (16 * k) for k in range(9))
    return (pair >> (72 * (w % 2))) & ((1 << 72) - 1)


def scalar_line(config, memory, samples, slot, record, length, event, aperture=False):
    """Frames of one valid line, stepping generators and a 2,048-word delay line per element.

    With aperture set, an element-beam adds nothing before the turn-on sample in block 3.
    """
    latency, shift = config["latency"][0], config["shift"][0]
    seg_start = [0] + config["seg_start"] + [2048]
    gains = config["gain"]
    decoded = [ecc.decode(stored_word(memory, record, w)) for w in range(1024)]
    data = [d[0] for d in decoded]

    invalid_from = length
    if any(decoded[w][2] for w in range(256 if aperture else 192)):
        invalid_from = 0
    else:
        for k in range(12):
            if seg_start[k] < length and any(decoded[w][2] for w in range(64 * (4 + k), 64 * (5 + k))):
                invalid_from = seg_start[k]
                break

    generators = []
    for e in range(64):
        initial = data[e] | (data[64 + e] << 64) | (data[128 + e] << 128)
        row = []
        for b in range(4):
            field = (initial >> (48 * b)) & ((1 << 48) - 1)
            second = [(data[64 * (4 + k) + e] >> (16 * b)) & 0xFFFF for k in range(12)]
            row.append(Generator(field & 0xFFFFFF, field >> 24, second, seg_start))
        generators.append(row)
    turn_on = [[(data[192 + e] >> (16 * b)) & 0xFFFF if aperture else 0 for b in range(4)] for e in range(64)]

    # the testbench sends zero samples beyond the file, which a long LATENCY writes before its reads
    def trimmed(n, e):
        if n >= len(samples):
            return 0
        value = (samples[n][e] * gains[e] + 32) >> 6
        return max(-32768, min(32767, value))

    # the delay line holds the newest 2,048 samples, newest = slot + m + LATENCY - 32
    line = [[0] * 2048 for _ in range(64)]
    written = -1
    frames = []
    for m in range(length):
        newest = slot + m + latency - 32
        while written < newest:
            written += 1
            for e in range(64):
                line[e][written % 2048] = trimmed(written, e)
        beams, saturated = [], False
        for b in range(4):
            total = 0
            for e in range(64):
                d = generators[e][b].step()
                address = (slot + (d >> 23)) % 2048
                frac = (d >> 15) & 0xFF
                x0, x1 = line[e][address], line[e][(address + 1) % 2048]
                if m >= turn_on[e][b]:
                    total += x0 + ((frac * (x1 - x0) + 128) >> 8)
            rounded = (total + ((1 << (shift - 1)) if shift else 0)) >> shift
            clipped = max(-32768, min(32767, rounded))
            saturated |= clipped != rounded
            beams.append(clipped)
        kind = 3 if m == length - 1 else (1 if m == 0 else 2)
        if m >= invalid_from:
            frames.append(frame.build(kind, event, True))
        else:
            frames.append(frame.build(kind, event, False, saturated, beams))
    return frames


@pytest.mark.parametrize("name", NAMES)
def test_case_files_present(name):
    for file in FILES:
        assert os.path.getsize(os.path.join(CASES, name, file)) > 0, file


def test_short_case_regenerates(tmp_path):
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "scangen.py"), "--cases", "short",
                    "--case-dir", str(tmp_path)], check=True, capture_output=True)
    match, mismatch, errors = filecmp.cmpfiles(os.path.join(CASES, "short"), tmp_path / "short", FILES,
                                               shallow=False)
    assert not mismatch and not errors

    # the comparison notices a one-character change
    triggers = tmp_path / "short" / "triggers.txt"
    triggers.write_text(triggers.read_text().replace("300", "301", 1))
    assert filecmp.cmpfiles(os.path.join(CASES, "short"), tmp_path / "short", FILES, shallow=False)[1]


def test_latency_below_window_refused():
    config, events, memory, samples, triggers, frames = load("short")
    settings = module.Config(latency=60, shift=config["shift"][0], seg_start=config["seg_start"],
                             gain=config["gain"], event_count=config["event_count"][0])
    with pytest.raises(ValueError):
        module.simulate(settings, events, memory, samples, triggers)
    settings.latency = config["latency"][0]
    outcomes = module.simulate(settings, events, memory, samples, triggers)
    assert [f for o in outcomes for f in o.frames] == [frames[key] for key in sorted(frames)]


@pytest.mark.parametrize("name", NAMES)
def test_frames_match_scalar_model(name):
    config, events, memory, samples, triggers, frames = load(name)
    assert all(frame.check(value) for value in frames.values())
    checked = 0
    for j, slot in enumerate(triggers):
        event = j % config["event_count"][0]
        record, length = events[event] & 0xFFF, ((events[event] >> 12) & 0x7FF) + 1
        if (j, 0) not in frames:
            continue
        first = frame.fields(frames[(j, 0)])
        if first["invalid"] and all(frame.fields(frames[(j, m)])["invalid"] for m in range(length)):
            expected = [frame.build(frame.kind_of(m, length), event, True) for m in range(length)]
        else:
            expected = scalar_line(config, memory, samples, slot, record, length, event)
        got = [frames[(j, m)] for m in range(length)]
        assert got == expected, f"trigger {j}"
        checked += length
    assert checked == len(frames)


def test_scalar_model_catches_corrupt_frame():
    config, events, memory, samples, triggers, frames = load("short")
    record, length = events[0] & 0xFFF, ((events[0] >> 12) & 0x7FF) + 1
    expected = scalar_line(config, memory, samples, triggers[0], record, length, 0)
    got = [frames[(0, m)] for m in range(length)]
    assert got == expected
    got[10] ^= 1 << 30
    assert got != expected
    assert not frame.check(got[10])


def test_underrun_case_sequencing():
    # trigger 1 lands 104 samples after a 64-sample line, trigger 2 before event 2 can be fetched
    config, events, memory, samples, triggers, frames = load("underrun")
    assert triggers[1] - triggers[0] < 64 + T_INIT
    assert not any(j == 1 for j, _ in frames)
    length = ((events[2] >> 12) & 0x7FF) + 1
    assert triggers[2] - triggers[0] < 921
    assert all(frame.fields(frames[(2, m)])["invalid"] for m in range(length))
    assert frame.fields(frames[(3, 0)])["event"] == 3 and frame.fields(frames[(4, 0)])["event"] == 0


def test_enable_case_sequencing():
    # ENABLE 400 samples before trigger 0, less than the fastest possible fetch of event 0
    config, events, memory, samples, triggers, frames = load("enable")
    assert config["enable_lead"][0] < 921
    length = ((events[0] >> 12) & 0x7FF) + 1
    assert all(frame.fields(frames[(0, m)])["invalid"] for m in range(length))
    assert not frame.fields(frames[(1, 0)])["invalid"]
    assert frame.fields(frames[(3, 0)])["event"] == 0


def test_long_case_sequencing():
    # full-length lines back to back at 4.9 kHz, every frame valid
    config, events, memory, samples, triggers, frames = load("long")
    spacings = [b - a for a, b in zip(triggers, triggers[1:])]
    assert len(triggers) >= 6 and sorted(set(spacings)) == [4081, 4082]
    assert all(a != b for a, b in zip(spacings, spacings[1:]))
    assert all(((entry >> 12) & 0x7FF) + 1 == 2048 for entry in events)
    assert len(frames) == 2048 * len(triggers)
    assert not any(frame.fields(value)["invalid"] for value in frames.values())



def trigger_skews(name):
    skews = {}
    for line in open(os.path.join(CASES, name, "config.txt")):
        key, *values = line.split()
        if key == "trig_skew":
            skews[int(values[0])] = int(values[1])
    return skews


def test_arm_phase_move_case_sequencing():
    # trigger 1 at the minimum spacing waits in the queue, trigger 2 lands in the arm of event 1
    config, events, memory, samples, triggers, frames = load("arm_phase_move")
    latency, length = config["latency"][0], 400
    assert latency == 600 and latency > length + 109
    assert triggers[1] - triggers[0] == length + T_INIT
    arm_start = triggers[0] + latency - module.GEN_LEAD + length
    assert triggers[2] == arm_start + 25 and 25 < module.ARM_SLOTS
    assert triggers[1] + latency - module.GEN_LEAD >= arm_start + module.ARM_SLOTS
    assert trigger_skews("arm_phase_move") == {2: -1}
    assert not any(frame.fields(frames[(1, m)])["invalid"] for m in range(length))
    assert all(frame.fields(frames[(2, m)])["invalid"] for m in range(length))


def test_saturation_hold_case_sequencing():
    # every valid frame clips, and the early trigger falls inside line 0 in the generators
    config, events, memory, samples, triggers, frames = load("saturation_hold")
    assert config["shift"] == [0] and trigger_skews("saturation_hold") == {1: -1, 2: -1}
    start = triggers[0] + config["latency"][0] - module.GEN_LEAD
    assert start < triggers[1] < start + 256
    assert not any(j == 1 for j, _ in frames)
    assert all(frame.fields(value)["saturation"] for value in frames.values())


@pytest.mark.parametrize("name", ["phase_move", "phase_move_back"])
def test_phase_move_case_sequencing(name):
    # trigger 2 lands while line 1 is on the link, trigger 3 after line 2 has left it
    config, events, memory, samples, triggers, frames = load(name)
    latency = config["latency"][0]
    assert trigger_skews(name) == ({2: -1, 3: -1} if name == "phase_move" else {2: -1})
    assert triggers[1] + latency < triggers[2] < triggers[1] + latency + 256
    assert triggers[2] - triggers[1] == 256 + T_INIT + 1
    assert triggers[3] > triggers[2] + latency + 200
    assert len(frames) == 128 + 256 + 200 + 96


@pytest.mark.parametrize("name", list(MOVE_LINE_SKEWS))
def test_move_line_case_sequencing(name):
    # the move of trigger 2 is rejected inside line 1 on the link, and line 3 starts after it
    config, events, memory, samples, triggers, frames = load(name)
    latency = config["latency"][0]
    length = ((events[1] >> 12) & 0x7FF) + 1
    skews, decision_edge = MOVE_LINE_SKEWS[name]
    assert trigger_skews(name) == skews
    assert skews.get(2, 0) != skews.get(1, 0)
    assert config["decision_edge"] == [decision_edge]
    assert triggers[1] + latency < triggers[2] < triggers[1] + latency + length - 23 - 256
    assert not any(j == 2 for j, _ in frames)
    assert triggers[3] > triggers[1] + length + T_INIT
    assert len(frames) == 128 + 400 + 200


def test_early_case_sequencing():
    # trigger 1 inside line 0, trigger 2 one sample before line 0's length plus T_INIT
    config, events, memory, samples, triggers, frames = load("early")
    length = ((events[0] >> 12) & 0x7FF) + 1
    assert triggers[1] - triggers[0] < length
    assert triggers[2] - triggers[0] == length + T_INIT - 1
    assert not any(j in (1, 2) for j, _ in frames)
    assert [frame.fields(frames[(j, 0)])["event"] for j in (3, 4)] == [3, 0]


def tap_delays(name, event):
    """Unwrapped integer taps (64, 4, length) of one event of a case, from its SDRAM image."""
    config, events, memory, samples, triggers, frames = load(name)
    index, length = record.event_fields(events[event])
    words, _, _ = module.read_record(memory, index)
    d0, s0, second, _ = record.unpack(words)
    m = np.arange(length)
    raw = delays(d0, s0, second, [0] + config["seg_start"] + [LINE_DEPTH], length)
    return unwrap_tap(tap(raw)[0], m), m


def test_latency_clamp_case_allows_the_clamp():
    # every tap at or after the zero law, so the register clamp lies inside each line's window
    config, events, memory, samples, triggers, frames = load("latency_clamp")
    clamp = int(re.search(r"LATENCY_MAX\s*=\s*12'd(\d+);",
                          open(os.path.join(ROOT, "rtl", "host", "host_regs.sv")).read()).group(1))
    rules = open(os.path.join(ROOT, "mk", "top.mk")).read()
    assert re.search(r"^LATENCY_CLAMP\s*:?=\s*(\d+)\s*$", rules, re.M).group(1) == str(clamp)
    assert config["latency"] == [clamp]
    for event in range(config["event_count"][0]):
        delay, m = tap_delays("latency_clamp", event)
        assert (delay - m).min(axis=(0, 2)).tolist() == [0, 0, 0, 1], f"event {event}"
        low, high = module.latency_window(delay, m, config["decision_edge"][0])
        assert low <= clamp <= high, f"event {event}"

    # the deepest taps of the corner tile are refused
    delay, m = tap_delays("latency_max", 0)
    assert (delay - m).min() == -40
    assert module.latency_window(delay, m, 2)[1] < clamp


# ---------------------------------------------------------------- taps before the trigger slot
REACH_NAMES = ["reach_move", "reach_cleared", "reach_dp_reset", "reach_dp_reset_edge3",
               "reach_dp_reset_wait"]


@pytest.mark.parametrize("name", REACH_NAMES)
def test_reach_case_lowest_index(name):
    # lowest x0 of every frame and the frames themselves, from generators stepped one sample at a time
    config, events, memory, samples, triggers, frames = load(name)
    rows = [tuple(int(v) for v in line.split()) for line in open(os.path.join(CASES, name, "reach.txt"))]
    assert [(j, m) for j, m, _ in rows] == sorted(frames)
    lowest = {(j, m): value for j, m, value in rows}
    seg_start = [0] + config["seg_start"] + [LINE_DEPTH]
    for j, slot in enumerate(triggers):
        event = frame.fields(frames[(j, 0)])["event"]
        index, length = record.event_fields(events[event])
        d0, s0, second, _ = record.unpack(module.read_record(memory, index)[0])
        reach = np.full(length, LINE_DEPTH)
        excess = []
        for e in range(64):
            for b in range(4):
                generator = Generator(d0[e, b], s0[e, b], second[e, b], seg_start)
                for m in range(length):
                    integer = generator.step() >> 23
                    unwrapped = m + (integer - m + LINE_DEPTH // 2) % LINE_DEPTH - LINE_DEPTH // 2
                    reach[m] = min(reach[m], unwrapped)
                    excess.append(unwrapped - m)
        assert [lowest[(j, m)] for m in range(length)] == reach.tolist(), f"trigger {j}"
        assert reach[0] <= -20 and -24 <= min(excess) and max(excess) <= 44, f"trigger {j}"
        expected = scalar_line(config, memory, samples, slot, index, length, event)
        assert [frames[(j, m)] for m in range(length)] == expected, f"trigger {j}"
