# ============================================================================
# test_model_timing.py : coefficient fetch timing checks
# ============================================================================
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from bfmodel import sdram_timing as timing  # noqa: E402


def test_peak_rate_never_starves():
    result = timing.simulate(timing.Scan(events=48, pattern="short"))
    print(f"worst margin {result.worst_margin_us:.2f} us, fetch {max(result.fetch_cycles) / 100:.2f} us, "
          f"FIFO {result.fifo_words} words")
    assert len(result.fetch_cycles) == 46
    assert not result.starved and not result.arm_late
    assert result.worst_margin_us > 100
    assert result.fifo_words <= 48
    assert 0 < result.longest_refresh_gap <= timing.Sdram().refresh_gap


def test_fetch_bounds():
    sdram = timing.Sdram()
    assert sdram.read_page(512) == 521
    result = timing.simulate(timing.Scan(events=12, host=False))
    assert min(result.fetch_cycles) >= 9 * 521
    # the scan generator's slow bound must cover the slowest fetch
    sys.path.insert(0, os.path.join(ROOT, "model"))
    from bfmodel import module
    loaded = timing.simulate(timing.Scan(events=24))
    assert max(loaded.fetch_cycles) / timing.CYCLES_PER_SAMPLE + 2 * 8 / 5 < module.FETCH_SLOW
    assert 4608 / timing.CYCLES_PER_SAMPLE > module.FETCH_FAST


def test_short_lines_at_high_rate_starve():
    result = timing.simulate(timing.Scan(events=16, pattern="short", spacing=(400,), line_length=256))
    assert result.starved


def test_long_latency_arms_late():
    result = timing.simulate(timing.Scan(events=8, pattern="short", latency=2000))
    assert result.arm_late


def test_fetch_alone_bound():
    # the spacing_limit case bounds its fetches by a fetch with no host write beside it
    sys.path.insert(0, os.path.join(ROOT, "model"))
    import scangen
    alone = timing.simulate(timing.Scan(events=24, host=False))
    assert max(alone.fetch_cycles) / timing.CYCLES_PER_SAMPLE + 2 * 8 / 5 < scangen.FETCH_ALONE
    assert scangen.CASES["spacing_limit"]["fetch_slow"] == scangen.FETCH_ALONE
