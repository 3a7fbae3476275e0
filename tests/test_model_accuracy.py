# ============================================================================
# test_model_accuracy.py : reduced delay accuracy run
# ============================================================================
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from bfmodel import accuracy, law, scan  # noqa: E402

# sector corners, edge centres and the middle of the default 32 x 32 event grid
EVENTS = [0, 31, 992, 1023, 16, 496, 527, 1008]


def report(tally):
    print(f"samples {tally.samples} misses {tally.misses} within {100 * tally.within:.4f} % "
          f"max {tally.max_error:.4f}")
    for e, b, event, m, error in tally.worst[:5]:
        print(f"  element {e} beam {b} event {event} sample {m} error {error:+.4f}")


def test_worst_tile_meets_target():
    tally = accuracy.evaluate(EVENTS, law.Probe(tile_x=0, tile_y=0))
    report(tally)
    assert tally.samples == len(EVENTS) * 256 * (2048 - scan.first_accurate_sample(law.Probe()))
    assert tally.passed
    assert tally.max_error < accuracy.TOLERANCE


def test_target_fails_with_poor_boundaries():
    crowded = [0] + [1600 + 32 * k for k in range(11)] + [2048]
    tally = accuracy.evaluate(EVENTS[:2], law.Probe(), seg_start=crowded)
    report(tally)
    assert tally.misses > 0 and not tally.passed


def test_exact_law_on_axis():
    probe = law.Probe(tile_x=1, tile_y=1)
    u = law.direction([0.0], [0.0])
    exact = law.exact_delay(probe, u, [0, 1000])
    # the element nearest the array centre sees almost exactly m samples
    centre = probe.element_positions() * probe.metre_in_samples
    nearest = int(((centre[:, :2] ** 2).sum(axis=1)).argmin())
    assert abs(exact[nearest, 0, 1] - 1000) < 0.01
    assert abs(exact[nearest, 0, 0] - (centre[nearest] ** 2).sum() ** 0.5) < 1e-9
