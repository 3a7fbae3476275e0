# ============================================================================
# test_model_generator.py : delay generator and tap read checks
# ============================================================================
import os
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from bfmodel.generator import Generator, check_seg_start, delays, segment_of, tap, unwrap_tap  # noqa: E402

SEG_START = [0, 32, 64, 100, 140, 200, 300, 420, 600, 800, 1100, 1500, 2048]


def stepped(d0, s0, second, length):
    generator = Generator(d0, s0, second, SEG_START)
    return [generator.step() for _ in range(length)]


def random_sets(count, seed):
    rng = np.random.default_rng(seed)
    d0 = rng.integers(0, 1 << 24, count)
    s0 = rng.integers(0, 1 << 24, count)
    second = rng.integers(-(1 << 15), 1 << 15, (count, 12))
    return d0, s0, second


def test_vector_matches_stepped_with_wrapping():
    d0, s0, second = random_sets(12, 7)
    # corner values: s wraps upward and downward, d wraps past 2048 samples
    d0[0], s0[0], second[0] = (1 << 24) - 1, (1 << 24) - 5, 32767
    d0[1], s0[1], second[1] = 0, 3, -32768
    vector = delays(d0, s0, second, SEG_START, 700)
    for i in range(len(d0)):
        assert list(vector[i]) == stepped(d0[i], s0[i], second[i], 700), i


def test_stepped_check_fails_on_changed_coefficient():
    d0, s0, second = random_sets(1, 8)
    vector = delays(d0, s0, second, SEG_START, 300)
    changed = second[0].copy()
    changed[5] += 1
    assert list(vector[0]) != stepped(d0[0], s0[0], changed, 300)


def test_initial_state_and_first_step():
    raw = delays(np.array([3 << 13]), np.array([1 << 23]), np.zeros((1, 12), dtype=int), SEG_START, 4)
    assert list(tap(raw)[0][0]) == [3, 4, 5, 6]
    raw = delays(np.array([1 << 12]), np.array([0]), np.full((1, 12), 1 << 8), SEG_START, 3)
    # d(0) = 0.5, d(1) = d(0) + s(0) = 0.5, d(2) = 0.5 + 2^-15
    assert list(raw[0]) == [1 << 22, 1 << 22, (1 << 22) + (1 << 8)]


def test_segment_switch_uses_boundary_sample():
    second = np.zeros((1, 12), dtype=int)
    second[0, 1] = 1 << 10
    raw = delays(np.array([0]), np.array([0]), second, SEG_START, 40)
    slope = np.diff(raw[0])
    # s(m) changes from m = 33 on, since out(m) uses d(m) and a of segment 1 applies from m = 32
    assert np.all(slope[:33] == 0) and slope[33] == 1 << 10


def test_tap_fields():
    integer, frac = tap(np.array([(2047 << 23) | (0xAB << 15) | 0x7FFF]))
    assert integer[0] == 2047 and frac[0] == 0xAB
    assert unwrap_tap(np.array([2]), np.array([2040]))[0] == 2050
    assert unwrap_tap(np.array([2040]), np.array([3]))[0] == -8


def test_segment_boundaries_checked():
    assert segment_of(SEG_START, 2048)[[0, 31, 32, 2047]].tolist() == [0, 0, 1, 11]
    with pytest.raises(ValueError):
        check_seg_start([0, 32, 63] + SEG_START[3:])
    with pytest.raises(ValueError):
        check_seg_start(SEG_START[:-1])
