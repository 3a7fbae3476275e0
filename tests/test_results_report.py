# ============================================================================
# test_results_report.py : figures of the release runs
# ============================================================================
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "flow" / "results_report.py"
sys.path.insert(0, str(SCRIPT.parent))
import results_report  # noqa: E402

LOGS = {
    "test": "short: 19505 passed, 0 failed, exit 0, 80 s\naperture_block3: 20541 passed, 0 failed, exit 0, 36 s\n"
            "11 passed in 1.37s\n",
    "accuracy": "samples      468713472\nmisses       0 beyond 0.125 sample\n"
                "within       100.00000 % (target 99.9 %)\nmax error    0.01550 samples\n"
                "LATENCY      87 .. 1976\nPASS\n",
    "event-timing": "host first   short         1937     63.12    140.77       0\n"
                    "host FIFO    host first: 18 words at most\nPASS\n",
    "ooc": "gen_group clk 158.7 MHz\ngen_sequencer clk_dp 135.4 MHz\n"
           "PASS build/dp/ooc/dp_unit_report.json: clock clk 180.41 MHz, target 107.00 MHz\n"
           "PASS build/dp/ooc/partial_sum_tree_report.json: clock clk 166.42 MHz, target 107.00 MHz\n"
           "build/adc/ooc/rx_left_pnr.log: clock clk 181.6 MHz, meets 160 MHz\n"
           "build/adc/ooc/rx_right_pnr.log: clock clk 168.6 MHz, meets 160 MHz\n"
           "build/adc/ooc/dp_pnr.log: clock clk_dp 179.6 MHz, meets 107 MHz\n"
           "Info: Max frequency for clock 'clk_link': 209.50 MHz (PASS at 200.00 MHz)\n"
           "Info: Max frequency for clock 'clk_mem': 175.07 MHz (PASS at 133.01 MHz)\n"
           "Info: Max frequency for clock 'host_sck': 192.46 MHz (PASS at 67.00 MHz)\n",
    "seeds": "| clk_dp | 80.00 | 85.81 |\nPASS: seeds [1, 2, 4] meet every check\n",
    "bitstream": "ecppack --compress build/pnr/seed1/bf_top.config build/pnr/seed1/bf_top.bit\n",
    "io-timing": "interface                              kind     pins  fastest ns  slowest ns  clocks\n"
                 "Host quad-SPI                          input       5        1.20        2.40  host_sck\n"
                 "PASS: every pad figure within its limit and every SDRAM pin register in its I/O cell\n",
    "resources": "Units, hierarchy kept        45,538 26,100\nWhole design, flattened      45,462 25,860\n",
    "test-top-icarus": "icarus short: 19569 passed, 0 failed, exit 0, 0 assertion errors, 700 s\n"
                       "icarus short control: module 0: control outputs checked from 12.5 ns after RESET_N at "
                       "621485 changes, 0 unknown\n"
                       "icarus aperture: 12157 passed, 0 failed, exit 0, 0 assertion errors, 450 s\n"
                       "icarus aperture control: module 0: control outputs checked from 12.5 ns after RESET_N at "
                       "401233 changes, 0 unknown\n",
    "test-top-long": "long: 83726 passed, 0 failed, exit 0, 68 s\nlong_aperture: 83726 passed, 0 failed, exit 0, 70 s\n",
    "coverage": "short: 19505 passed, 0 failed, exit 0, 80 s\n"
                "PASS line coverage 95.9% of 2142 RTL lines, target 90%\n",
    "netlist-smoke": "netlist short: module 0: 712 frames compared (0 on sync and kind only)\n"
                     "netlist short: 19505 passed, 0 failed, exit 0, 102 s\n"
                     "netlist aperture: module 0: 832 frames compared (0 on sync and kind only)\n"
                     "netlist aperture: 12157 passed, 0 failed, exit 0, 60 s\n",
    "aperture-check": "events       1024, 262144 element-beam turn-on samples checked against 536870912 law samples\n"
                      "turn-on      163 to 439, 0 clipped to 0 or 2048\nmisses       0\n"
                      "band          256.. 383     16,194,388 of  33,554,432   48.26 %     2.0000\nPASS\n",
}


def write(tmp_path, logs=LOGS, codes=None):
    for name, text in logs.items():
        (tmp_path / f"{name}.log").write_text(text)
        (tmp_path / f"{name}.status").write_text(f"{name}: exit {(codes or {}).get(name, 0)}, 10 s\n")
    bitstream = tmp_path / "bf_top.bit"
    bitstream.write_bytes(b"\0" * 1000)
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path), "--bitstream", str(bitstream)],
                          capture_output=True, text=True)


def test_every_stage():
    assert set(LOGS) == set(results_report.STAGES)


def test_pass(tmp_path):
    result = write(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "PASS every release run" in result.stdout
    assert "bf_top.bit: 1,000 bytes" in result.stdout
    assert "aperture_block3: 20541 passed" in result.stdout


def test_stage_failed(tmp_path):
    result = write(tmp_path, codes={"seeds": 2})
    assert result.returncode == 1
    assert "FAIL seeds: exit 2" in result.stdout


def test_stage_not_run(tmp_path):
    logs = dict(LOGS)
    del logs["coverage"]
    result = write(tmp_path, logs)
    assert result.returncode == 1
    assert "FAIL coverage: no status or log" in result.stdout


def test_figure_missing(tmp_path):
    logs = dict(LOGS)
    logs["test-top-icarus"] = "icarus short: 19569 passed, 0 failed, exit 0, 0 assertion errors, 700 s\n"
    result = write(tmp_path, logs)
    assert result.returncode == 1
    assert "FAIL test-top-icarus: no line matches" in result.stdout


def test_aperture_run_missing(tmp_path):
    logs = dict(LOGS)
    logs["netlist-smoke"] = "\n".join(line for line in LOGS["netlist-smoke"].splitlines()
                                      if "aperture" not in line) + "\n"
    logs["test-top-icarus"] = "\n".join(line for line in LOGS["test-top-icarus"].splitlines()
                                        if "aperture" not in line) + "\n"
    result = write(tmp_path, logs)
    assert result.returncode == 1
    assert "FAIL netlist-smoke: no line matches '^netlist aperture: .*frames compared'" in result.stdout
    assert "FAIL test-top-icarus: no line matches '^icarus aperture: " in result.stdout
    assert "FAIL test-top-icarus: no line matches '^icarus aperture control: " in result.stdout


def test_aperture_run_failed(tmp_path):
    logs = dict(LOGS)
    logs["netlist-smoke"] = LOGS["netlist-smoke"].replace("12157 passed, 0 failed, exit 0",
                                                          "12149 passed, 8 failed, exit 1")
    logs["test-top-icarus"] = LOGS["test-top-icarus"].replace("401233 changes, 0 unknown", "401233 changes, 3 unknown")
    result = write(tmp_path, logs)
    assert result.returncode == 1
    assert "FAIL netlist-smoke: no line matches '^netlist aperture: \\\\d+ passed" in result.stdout
    assert "FAIL test-top-icarus: no line matches '^icarus aperture control: " in result.stdout
    assert "FAIL test-top-icarus: no line matches '^icarus short control: " not in result.stdout


def test_failed_run_line(tmp_path):
    logs = dict(LOGS)
    logs["test-top-long"] = "long: 83720 passed, 6 failed, exit 1, 68 s\n"
    result = write(tmp_path, logs)
    assert result.returncode == 1
    assert "FAIL test-top-long" in result.stdout
