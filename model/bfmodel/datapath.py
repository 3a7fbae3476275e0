# ============================================================================
# datapath.py : gain trim, interpolation, tree and scaling
# ============================================================================
import numpy as np

from .fixed import sat16, signed


def gain_trim(sample, gain):
    """Trimmed 16-bit sample from a 12-bit sample and a Q2.10 gain."""
    return sat16((sample * gain + 32) >> 6)


def interpolate(x0, x1, frac):
    return x0 + ((frac * (x1 - x0) + 128) >> 8)


def tree_sum(values, axis=-1):
    """Exact sum of the 64 interpolated values, checked against 22 bits."""
    total = np.sum(np.asarray(values, dtype=np.int64), axis=axis)
    if np.any(total != signed(total, 22)):
        raise OverflowError("tree sum exceeds 22 bits")
    return total


def scale(total, shift):
    """Returns (16-bit beam value, saturation flag)."""
    if not 0 <= shift <= 7:
        raise ValueError(f"shift {shift} out of range 0..7")
    rounding = (1 << (shift - 1)) if shift else 0
    shifted = (np.asarray(total, dtype=np.int64) + rounding) >> shift
    out = sat16(shifted)
    return out, out != shifted
