# ============================================================================
# generator.py : second-order difference delay generator
# ============================================================================
import numpy as np

from .fixed import D_FRAC, D_MASK, FRAC_BITS, LINE_DEPTH, MIN_SEGMENT, S_MASK, SEGMENTS, signed


def check_seg_start(seg_start):
    """seg_start holds the 13 boundaries, SEG_START[0] = 0 and SEG_START[12] = 2048."""
    seg_start = [int(v) for v in seg_start]
    if len(seg_start) != SEGMENTS + 1 or seg_start[0] != 0 or seg_start[-1] != LINE_DEPTH:
        raise ValueError(f"bad segment boundaries {seg_start}")
    for k in range(SEGMENTS):
        if seg_start[k + 1] - seg_start[k] < MIN_SEGMENT:
            raise ValueError(f"segment {k} shorter than {MIN_SEGMENT} samples")
    return seg_start


def segment_of(seg_start, length=LINE_DEPTH):
    seg_start = check_seg_start(seg_start)
    return np.searchsorted(np.asarray(seg_start[1:]), np.arange(length), side="right")


class Generator:
    """One element and beam, stepped one output sample at a time as the RTL does."""

    def __init__(self, d0, s0, second, seg_start):
        self.seg_start = check_seg_start(seg_start)
        self.second = [signed(int(a), 16) for a in second]
        self.d = (int(d0) & 0xFFFFFF) << 10
        self.s = int(s0) & S_MASK
        self.m = 0
        self.k = 0

    def step(self):
        """Returns the delay used by the current sample, then advances."""
        while self.m >= self.seg_start[self.k + 1]:
            self.k += 1
        d = self.d
        self.d = (self.d + self.s) & D_MASK
        self.s = (self.s + self.second[self.k]) & S_MASK
        self.m += 1
        return d


def delays(d0, s0, second, seg_start, length=LINE_DEPTH):
    """Raw 34-bit delay words d(m), m < length, for arrays of generators.

    d0, s0 have shape (...), second has shape (..., 12). Result shape (..., length).
    """
    d0 = np.asarray(d0, dtype=np.int64) & 0xFFFFFF
    s0 = np.asarray(s0, dtype=np.int64) & S_MASK
    second = signed(np.asarray(second, dtype=np.int64), 16)
    per_step = second[..., segment_of(seg_start, length)]

    # s wraps on its own 24 bits before it is added into d
    slope = np.empty(per_step.shape, dtype=np.int64)
    slope[..., 0] = s0
    slope[..., 1:] = s0[..., None] + np.cumsum(per_step[..., :-1], axis=-1)
    slope &= S_MASK

    delay = np.empty(per_step.shape, dtype=np.int64)
    delay[..., 0] = d0 << 10
    delay[..., 1:] = (d0 << 10)[..., None] + np.cumsum(slope[..., :-1], axis=-1)
    return delay & D_MASK


def tap(delay):
    """Integer tap (d[33:23]) and 8-bit fraction (d[22:15])."""
    delay = np.asarray(delay, dtype=np.int64)
    return delay >> D_FRAC, (delay >> (D_FRAC - FRAC_BITS)) & 0xFF


def unwrap_tap(integer, m):
    """Integer delay in samples after the trigger, taken within half the delay line of m."""
    m = np.asarray(m, dtype=np.int64)
    return m + ((np.asarray(integer, dtype=np.int64) - m + LINE_DEPTH // 2) % LINE_DEPTH) - LINE_DEPTH // 2


def delay_samples(delay, m):
    """Delay the interpolator applies, in samples (8-bit fraction), unwrapped near m."""
    integer, frac = tap(delay)
    return unwrap_tap(integer, m) + frac / 256.0
