# ============================================================================
# test_model_datapath.py : gain trim, interpolator, tree and scaling
# ============================================================================
import os
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from bfmodel.datapath import gain_trim, interpolate, scale, tree_sum  # noqa: E402


def test_gain_unity_and_rounding():
    assert gain_trim(1, 1024) == 16
    assert gain_trim(-1, 1024) == -16
    assert gain_trim(1, 2) == 0            # (2 + 32) >> 6
    assert gain_trim(1, 32) == 1           # (32 + 32) >> 6
    assert gain_trim(-1, 32) == 0
    assert gain_trim(-1, 33) == -1         # (-33 + 32) >> 6 rounds toward minus infinity
    assert gain_trim(-1, 96) == -1
    assert gain_trim(-1, 97) == -2


def test_gain_saturates():
    assert gain_trim(2047, 4095) == 32767
    assert gain_trim(-2048, 4095) == -32768
    assert gain_trim(2047, 1024) == 32752
    assert gain_trim(-2048, 0) == 0


def test_gain_exhaustive_against_integer_division():
    x = np.arange(-2048, 2048)
    for g in (0, 1, 700, 1024, 1500, 4095):
        expected = np.clip(np.floor((x * g + 32) / 64), -32768, 32767).astype(np.int64)
        assert np.array_equal(gain_trim(x, g), expected)


def test_interpolate_ends_and_midpoint():
    assert interpolate(100, 200, 0) == 100
    assert interpolate(100, 200, 128) == 150
    assert interpolate(-32768, 32767, 255) == -32768 + ((255 * 65535 + 128) >> 8)
    assert interpolate(5, 4, 128) == 5       # -128 + 128 = 0


def test_interpolate_stays_between_taps():
    rng = np.random.default_rng(6)
    x0 = rng.integers(-32768, 32768, 20000)
    x1 = rng.integers(-32768, 32768, 20000)
    f = rng.integers(0, 256, 20000)
    y = interpolate(x0, x1, f)
    assert np.all(y >= np.minimum(x0, x1)) and np.all(y <= np.maximum(x0, x1))
    assert np.all(np.abs(y - (x0 + f * (x1 - x0) / 256)) <= 0.5)


def test_tree_sum_range():
    assert tree_sum([32767] * 64) == 32767 * 64
    assert tree_sum([-32768] * 64) == -(1 << 21)
    with pytest.raises(OverflowError):
        tree_sum([32767] * 65)


def test_scale_rounding_and_saturation():
    values, sat = scale(np.array([5, -5, 3, -3, 65535, -65537, -65539, 65533]), 1)
    assert list(values) == [3, -2, 2, -1, 32767, -32768, -32768, 32767]
    assert list(sat) == [False, False, False, False, True, False, True, False]
    values, sat = scale(np.array([-(1 << 21), (1 << 21) - 1]), 7)
    assert list(values) == [-16384, 16384] and not sat.any()
    values, sat = scale(np.array([40000, -40000]), 0)
    assert list(values) == [32767, -32768] and sat.all()
    with pytest.raises(ValueError):
        scale(np.array([0]), 8)


def test_gain_reference_sees_missing_rounding():
    x = np.arange(-2048, 2048)
    truncated = np.clip((x * 1000) >> 6, -32768, 32767)
    assert not np.array_equal(gain_trim(x, 1000), truncated)
