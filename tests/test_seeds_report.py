# ============================================================================
# test_seeds_report.py : release verdict over the routed seeds
# ============================================================================
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "flow" / "seeds_report.py"

GOOD = """run seed
clock                                     constraint   achieved   verdict
clk_dp                                      80.00      84.10   PASS
clk_mem                                    100.00     101.20   PASS

hold violations after routing: 0 (no hold list, which nextpnr prints only when it is not empty)

clock crossing                      nextpnr ns   arrival ns    bound ns   verdict
dp -> mem                                 3.10         4.20       10.00   PASS

cell                  used  available
TRELLIS_COMB         52000      83640

PASS: every clock, hold, crossing and section checked
"""

MISS = GOOD.replace("101.20   PASS", " 99.93   FAIL").replace(
    "PASS: every clock, hold, crossing and section checked",
    "FAIL: clk_mem reaches 99.93 MHz against 100.00 MHz")


REGIONS_PASS = """63440 region cells checked
region   LUT sites used  of   fill
centre        3734    5016  74.4 %
"""

REGIONS_FAIL = REGIONS_PASS + """region centre: 11 cells outside, first gen.sequencer.word_data_TRELLIS_FF_Q_49
region left: 3 cells outside, first adc.left.fabric_reset_TRELLIS_FF_Q
"""


IO_FAIL = """pad limits                             kind     pins  slowest ns     limit  fastest ns     limit  verdict
TRIG                                   input       1        4.61      4.50        2.10      0.80  FAIL

FAIL: TRIG trig input: 4.61 ns over the limit of 4.50 ns
"""


def run(tmp_path, summaries, regions=None, pads=None):
    regions = regions or {}
    pads = pads or {}
    for seed, text in summaries.items():
        folder = tmp_path / f"seed{seed}"
        folder.mkdir()
        if text is not None:
            (folder / "summary.txt").write_text(text)
        pad_text, pad_code = pads.get(seed, ("PASS: every pad figure within its limit\n", "0"))
        if pad_text is not None:
            (folder / "io_timing.txt").write_text(pad_text)
        if pad_code is not None:
            (folder / "io_timing_code").write_text(pad_code + "\n")
        region_text, region_code = regions.get(seed, (REGIONS_PASS, "0"))
        if region_text is not None:
            (folder / "regions.txt").write_text(region_text)
        if region_code is not None:
            (folder / "regions_code").write_text(region_code + "\n")
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path)] + [str(seed) for seed in summaries],
                          capture_output=True, text=True)


def test_committed_and_one_other_pass(tmp_path):
    result = run(tmp_path, {1: GOOD, 2: MISS, 3: GOOD, 4: None})
    assert result.returncode == 0, result.stdout + result.stderr
    assert "| clk_mem | 100.00 | 101.20 | 99.93 (miss) | 101.20 | - |" in result.stdout


def test_committed_seed_miss_fails(tmp_path):
    result = run(tmp_path, {1: MISS, 2: GOOD, 3: GOOD, 4: GOOD})
    assert result.returncode != 0
    assert "committed seed 1" in result.stderr


def test_no_other_seed_fails(tmp_path):
    result = run(tmp_path, {1: GOOD, 2: MISS, 3: None, 4: MISS})
    assert result.returncode != 0
    assert "none of seeds" in result.stderr


def test_summary_without_clock_table_fails(tmp_path):
    broken = GOOD.replace("clk_dp                                      80.00      84.10   PASS\n", "clk_dp eighty\n")
    result = run(tmp_path, {1: broken, 2: GOOD})
    assert result.returncode != 0
    assert "clock row not understood" in result.stdout


def test_region_check_counted(tmp_path):
    result = run(tmp_path, {1: GOOD, 2: GOOD, 3: GOOD}, {2: (REGIONS_FAIL, "1")})
    assert result.returncode == 0, result.stdout + result.stderr
    assert "| cells outside their regions | 0 | 14 | 0 |" in result.stdout
    assert "| region check | pass | fail | pass |" in result.stdout
    assert "PASS: seeds [1, 3] meet every check" in result.stdout


def test_committed_seed_region_miss_fails(tmp_path):
    result = run(tmp_path, {1: GOOD, 2: GOOD}, {1: (REGIONS_FAIL, "1")})
    assert result.returncode != 0
    assert "seed 1: region check failed, 14 cells outside their regions" in result.stdout
    assert "committed seed 1" in result.stderr


def test_region_check_without_exit_code_fails(tmp_path):
    result = run(tmp_path, {1: GOOD, 2: GOOD}, {1: (REGIONS_PASS, None)})
    assert result.returncode != 0
    assert "seed 1: no region check result" in result.stdout


def test_region_check_that_stopped_fails(tmp_path):
    result = run(tmp_path, {1: GOOD, 2: GOOD}, {1: ("", "1")})
    assert result.returncode != 0
    assert "seed 1: region check failed, 0 cells outside their regions" in result.stdout


def test_pad_check_counted(tmp_path):
    result = run(tmp_path, {1: GOOD, 2: GOOD, 3: GOOD}, pads={2: (IO_FAIL, "1")})
    assert result.returncode == 0, result.stdout + result.stderr
    assert "| pad check | pass | fail | pass |" in result.stdout
    assert "seed 2: pad check failed: TRIG trig input: 4.61 ns over the limit of 4.50 ns" in result.stdout
    assert "PASS: seeds [1, 3] meet every check" in result.stdout


def test_committed_seed_pad_miss_fails(tmp_path):
    result = run(tmp_path, {1: GOOD, 2: GOOD}, pads={1: (IO_FAIL, "1")})
    assert result.returncode != 0
    assert "committed seed 1" in result.stderr


def test_pad_check_without_exit_code_fails(tmp_path):
    result = run(tmp_path, {1: GOOD, 2: GOOD}, pads={1: (IO_FAIL.split("FAIL:")[0], None)})
    assert result.returncode != 0
    assert "seed 1: no pad check result" in result.stdout
