# ============================================================================
# scan.py : scan tables from the delay law
# ============================================================================
import numpy as np

from . import law
from .fit import Fitter
from .fixed import BEAMS, ELEMENTS, LINE_DEPTH, SEGMENTS

MIN_FOCAL_DEPTH = 0.010
SEG_START = [0, 128, 200, 260, 316, 388, 483, 606, 765, 972, 1242, 1592, 2048]
PRE_FOCUS_WEIGHT = 1e-6
F_NUMBER = 2.0


def first_accurate_sample(probe, depth=MIN_FOCAL_DEPTH):
    return int(np.ceil(probe.depth_sample(depth)))


def law_weight(probe, depth=MIN_FOCAL_DEPTH, length=LINE_DEPTH):
    """Full weight beyond the minimum focal depth, a token weight before it."""
    m = np.arange(length)
    return np.where(m >= first_accurate_sample(probe, depth), 1.0, PRE_FOCUS_WEIGHT)


def event_delays(probe, sector, event, length=LINE_DEPTH):
    """Exact delays (64, 4, length) of one event."""
    u = law.direction(*sector.beam_angles(event).T)
    return law.exact_delay(probe, u, np.arange(length))


def event_turn_on(probe, sector, event, f_number=F_NUMBER):
    """Turn-on samples (64, 4) of one event for a table-wide F-number."""
    return law.turn_on(probe, law.direction(*sector.beam_angles(event).T), f_number)


def fit_event(fitter, exact):
    """d0, s0 (64 x 4) and second differences (64 x 4 x 12) fitted to exact delays."""
    d0, s0, second = fitter.fit(exact.reshape(ELEMENTS * BEAMS, -1))
    return (d0.reshape(ELEMENTS, BEAMS), s0.reshape(ELEMENTS, BEAMS),
            second.reshape(ELEMENTS, BEAMS, SEGMENTS))


def default_fitter(probe, seg_start=SEG_START, depth=MIN_FOCAL_DEPTH):
    return Fitter(seg_start, law_weight(probe, depth))
