# ============================================================================
# fit.py : closed-loop fit of generator coefficients
# ============================================================================
import numpy as np

from .fixed import D0_FRAC, D_FRAC, LINE_DEPTH, SEGMENTS
from .generator import segment_of

A_LIMIT = (1 << 15) - 1
S_LIMIT = (1 << 24) - 1
D0_MODULUS = 1 << 24
D0_SCALE = 1 << (D_FRAC - D0_FRAC)
COLUMNS = 2 + SEGMENTS


class Fitter:
    """Weighted least-squares fit of d0, s0 and the twelve second differences.

    The delay is linear in the coefficients, d(m) = D0 2^10 + S0 m + sum_k A_k W_k(m)
    in units of 2^-23 samples, so every fit shares one basis. Coefficients are fixed
    one at a time in the order the accumulator uses them, and each step refits the
    free ones against the quantized state, so rounding errors do not build up.
    """

    def __init__(self, seg_start, weight, length=LINE_DEPTH):
        self.seg_start = list(seg_start)
        self.length = length
        segment = segment_of(seg_start, length)
        basis = np.zeros((length, COLUMNS))
        basis[:, 0] = D0_SCALE
        basis[:, 1] = np.arange(length)
        for k in range(SEGMENTS):
            steps = (segment == k).astype(float)
            slope_gain = np.concatenate([[0.0], np.cumsum(steps)[:-1]])
            basis[:, 2 + k] = np.concatenate([[0.0], np.cumsum(slope_gain)[:-1]])
        self.basis = basis
        self.root = np.sqrt(np.asarray(weight, dtype=float))
        self.low = np.array([-np.inf, 0] + [-A_LIMIT] * SEGMENTS, dtype=float)
        self.high = np.array([np.inf, S_LIMIT] + [A_LIMIT] * SEGMENTS, dtype=float)
        self.cache = {}
        self.projectors = [self._projector(np.arange(stage, COLUMNS)) for stage in range(COLUMNS)]

    def _projector(self, free):
        """Matrix mapping a residual to the weighted least-squares values of `free` columns."""
        key = tuple(int(c) for c in free)
        if key in self.cache:
            return self.cache[key]
        weighted = self.basis[:, free] * self.root[:, None]
        used = np.any(weighted != 0, axis=0)
        projector = np.zeros((len(free), self.length))
        if np.any(used):
            projector[used] = np.linalg.pinv(weighted[:, used]) * self.root[None, :]
        self.cache[key] = projector
        return projector

    def _bounds(self, target):
        """Columns held at a limit, found by fixing the worst violation until none is left."""
        held = np.full((target.shape[0], COLUMNS), np.nan)
        pending = np.arange(target.shape[0])
        for _ in range(COLUMNS + 1):
            if len(pending) == 0:
                return held
            still = []
            for pattern, rows in _groups(held, pending):
                free = np.where(~pattern)[0]
                fixed = np.nan_to_num(held[rows]) @ self.basis.T
                values = (target[rows] - fixed) @ self._projector(free).T
                excess = np.maximum(values - self.high[free], self.low[free] - values)
                worst = np.argmax(excess, axis=1)
                bad = excess[np.arange(len(rows)), worst] > 0
                for row, column, value in zip(rows[bad], free[worst[bad]], values[bad, worst[bad]]):
                    held[row, column] = self.high[column] if value > self.high[column] else self.low[column]
                still.append(rows[bad])
            pending = np.concatenate(still)
        raise RuntimeError("coefficient bounds did not settle")

    def fit(self, target):
        """target: exact delays (N, length) in samples. Returns D0, S0, A (N, 12) integers."""
        target = np.asarray(target, dtype=float) * (1 << D_FRAC)
        held = self._bounds(target)
        coefficients = np.where(np.isnan(held), 0.0, held)
        for pattern, rows in _groups(held, np.arange(target.shape[0])):
            residual = target[rows] - coefficients[rows] @ self.basis.T
            for stage in range(COLUMNS):
                if pattern[stage]:
                    continue
                free = np.array([c for c in range(stage, COLUMNS) if not pattern[c]])
                projector = self.projectors[stage] if not pattern.any() else self._projector(free)
                values = np.clip(np.rint(residual @ projector[0]), self.low[stage], self.high[stage])
                coefficients[rows, stage] = values
                residual -= values[:, None] * self.basis[None, :, stage]

        coefficients = coefficients.astype(np.int64)
        return coefficients[:, 0] % D0_MODULUS, coefficients[:, 1], coefficients[:, 2:]


def _groups(held, rows):
    """(pattern, rows) for every distinct set of held columns among rows."""
    patterns = ~np.isnan(held[rows])
    keys = patterns @ (1 << np.arange(COLUMNS))
    for key in np.unique(keys):
        yield patterns[keys == key][0], rows[keys == key]
