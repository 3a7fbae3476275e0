# ============================================================================
# test_model_aperture.py : turn-on law, block 3 and the aperture mode
# ============================================================================
import os
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bfmodel import ecc, frame, law, module, record, scan  # noqa: E402
from test_model_cases import load  # noqa: E402

SHORT_RECORDS = [7, 0, 3071, 2]


def short_case():
    config, events, memory, samples, triggers, frames = load("short")
    settings = module.Config(latency=config["latency"][0], shift=config["shift"][0], seg_start=config["seg_start"],
                             gain=config["gain"], event_count=config["event_count"][0])
    return settings, events, memory, samples, triggers, [frames[key] for key in sorted(frames)]


def with_turn_on(memory, record_index, turn_on, flips=()):
    """Copy of memory with block 3 of one record replaced, and stored bits flipped (word, bit)."""
    memory = dict(memory)
    stored = record.sdram_read(memory, record_index)
    for e in range(64):
        word = 0
        for b in range(4):
            word |= (int(turn_on[e, b]) & 0xFFFF) << (16 * b)
        stored[64 * record.TURN_ON_BLOCK + e] = ecc.encode(word)
    for word, bit in flips:
        stored[word] ^= 1 << bit
    memory.update(record.sdram_words(record_index, stored))
    return memory


def frames_of(outcomes):
    return [f for o in outcomes for f in o.frames]


def test_turn_on_law():
    probe = law.Probe()
    directions = law.direction(*law.Sector().beam_angles(528).T)
    turn_on = law.turn_on(probe, directions, 2.0)
    distance = law.axis_distance(probe, directions)
    assert turn_on.shape == (64, 4)
    # first sample with rho <= r(n) / (2F), r(n) = n / 2
    assert np.all(distance <= law.focal_range(turn_on) / 4.0)
    assert np.all(distance > law.focal_range(turn_on - 1) / 4.0)
    assert np.array_equal(scan.event_turn_on(probe, law.Sector(), 528), turn_on)


def test_turn_on_clips():
    # element 36 of this tile sits at the array centre, on the broadside axis
    probe = law.Probe(elements_x=9, elements_y=9)
    broadside = law.direction(np.zeros(4), np.zeros(4))
    assert law.turn_on(probe, broadside, 2.0)[36].tolist() == [0, 0, 0, 0]
    far = law.turn_on(law.Probe(), broadside, 10.0)
    assert far.max() == law.LINE_NEVER and far.min() < law.LINE_NEVER
    with pytest.raises(ValueError):
        law.turn_on(probe, broadside, 0.0)


def test_clear_mode_ignores_block3():
    settings, events, memory, samples, triggers, frames = short_case()
    rng = np.random.default_rng(3)
    planted = with_turn_on(memory, SHORT_RECORDS[0], rng.integers(0, 1 << 16, (64, 4)))
    assert frames_of(module.simulate(settings, events, planted, samples, triggers)) == frames

    # all-zero turn-on words give the same frames with the aperture on
    settings.aperture = True
    assert frames_of(module.simulate(settings, events, memory, samples, triggers)) == frames


def test_element_turns_on_at_its_sample():
    # an element that turns on at sample 40 matches gain 0 before and full gain after
    settings, events, memory, samples, triggers, frames = short_case()
    turn_on = np.zeros((64, 4), dtype=np.int64)
    turn_on[21, 2] = 40
    turn_on[5, :] = 2048
    settings.aperture = True
    got = module.simulate(settings, events, with_turn_on(memory, SHORT_RECORDS[1], turn_on), samples, triggers)

    settings.aperture = False
    silent = list(settings.gain)
    silent[21] = silent[5] = 0
    settings.gain = silent
    quiet = module.simulate(settings, events, memory, samples, triggers)
    settings.gain = list(load("short")[0]["gain"])
    silent[21] = settings.gain[21]
    settings.gain = silent
    beam2_on = module.simulate(settings, events, memory, samples, triggers)

    line = got[1].frames
    assert got[0].frames == frames[:len(got[0].frames)]
    for m in range(len(line)):
        beams = frame.fields(line[m])["beams"]
        before = frame.fields(quiet[1].frames[m])["beams"]
        after = frame.fields(beam2_on[1].frames[m])["beams"]
        assert beams[2] == (before[2] if m < 40 else after[2]), m
        assert [beams[b] for b in (0, 1, 3)] == [after[b] for b in (0, 1, 3)], m
    assert line != frames[len(got[0].frames):len(got[0].frames) + len(line)]


def test_uncorrectable_block3_word():
    settings, events, memory, samples, triggers, frames = short_case()
    turn_on = np.zeros((64, 4), dtype=np.int64)
    broken = with_turn_on(memory, SHORT_RECORDS[0], turn_on, flips=[(64 * record.TURN_ON_BLOCK + 9, 3),
                                                                   (64 * record.TURN_ON_BLOCK + 9, 30)])
    clear = module.simulate(settings, events, broken, samples, triggers)
    assert frames_of(clear) == frames and clear[0].uncorrectable == 1 and clear[0].invalid_from is None

    settings.aperture = [True]
    both = module.simulate(settings, events, broken, samples, triggers)
    assert both[0].invalid_from == 0 and all(frame.fields(f)["invalid"] for f in both[0].frames)
    assert frames_of(both[1:]) == frames[len(both[0].frames):]


def test_trigger_spacing_rule():
    settings, events, memory, samples, triggers, frames = short_case()
    length = record.event_fields(events[0])[1]
    for rules, gap, state in ((module.RELEASE_1, length + 80, "valid"), ({}, length + 95, "rejected"),
                              ({}, length + 96, "valid")):
        config = module.Config(latency=settings.latency, shift=settings.shift, seg_start=settings.seg_start,
                               gain=settings.gain, event_count=settings.event_count, **rules)
        moved = [triggers[0], triggers[0] + gap]
        states = [o.state for o in module.simulate(config, events, memory, samples, moved)]
        assert states == ["valid", state], (rules, gap)
