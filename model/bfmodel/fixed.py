# ============================================================================
# fixed.py : integer helpers and datapath widths
# ============================================================================
import numpy as np

ELEMENTS = 64
BEAMS = 4
SEGMENTS = 12
LINE_DEPTH = 2048
T_INIT = 96
MIN_SEGMENT = 32

D_INT = 11
D_FRAC = 23
D_WIDTH = D_INT + D_FRAC
S_WIDTH = 24
A_WIDTH = 16
D0_FRAC = 13
FRAC_BITS = 8
SAMPLE_BITS = 12
GAIN_BITS = 12
SUM_BITS = 22

D_MASK = (1 << D_WIDTH) - 1
S_MASK = (1 << S_WIDTH) - 1
D0_MASK = (1 << 24) - 1


def signed(value, bits):
    """Two's complement reading of the low bits of value (scalar or array)."""
    if isinstance(value, np.ndarray):
        value = value.astype(np.int64) & ((1 << bits) - 1)
        return np.where(value >= (1 << (bits - 1)), value - (1 << bits), value)
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def sat16(value):
    return saturate(value, 16)
