# ============================================================================
# test_io_timing.py : routed pad delays of a small design
# ============================================================================
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "io_timing.py"
CASE = ROOT / "tests" / "cases" / "io_timing" / "io_top.sv"
PORTS = ["refclk_sys", "trig", "bclk_l", "adc_d[8]", "sd_clk", "sd_a[0]", "sd_dq[0]", "status_aligned", "status_irq"]


# ---------------------------------------------------------------- routed case
@pytest.fixture(scope="module")
def routed(tmp_path_factory):
    for tool in ("yosys", "yosys-config", "nextpnr-ecp5"):
        assert shutil.which(tool), f"{tool} is not installed"
    folder = tmp_path_factory.mktemp("io_timing")

    # The balls and I/O standards are those of the design's own LPF.
    wanted = [line for line in (ROOT / "constr" / "bf_top.lpf").read_text().splitlines()
              if any(f'"{port}"' in line for port in PORTS)]
    assert len(wanted) == 2 * len(PORTS) + 2
    (folder / "io_top.lpf").write_text("\n".join(wanted) + "\n")

    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    subprocess.run(["yosys", "-q", "-l", str(folder / "yosys.log"), "-p",
                    f"read_slang -v {datdir}/ecp5/cells_bb.v {CASE} --top io_top; "
                    f"synth_ecp5 -top io_top -json {folder / 'io_top.json'}"], check=True)
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--seed", "1",
                    "--json", str(folder / "io_top.json"), "--lpf", str(folder / "io_top.lpf"),
                    "--report", str(folder / "report.json"), "--detailed-timing-report",
                    "--write", str(folder / "routed.json"), "--log", str(folder / "nextpnr.log")],
                   check=True, capture_output=True)
    return folder


def io_timing(routed_json, report_json, *extra):
    return subprocess.run([sys.executable, str(SCRIPT), "--pins", str(routed_json), str(report_json), *extra],
                          capture_output=True, text=True)


def failures(result):
    return [line[6:] for line in result.stdout.splitlines() if line.startswith("FAIL: ")]


# The case keeps its SDRAM-like registers in the fabric, so it fails on exactly these.
CASE_FAILURES = [
    "SDRAM sd_dq input: 1.25 ns over the limit of 0.60 ns",
    "sd_a output: register in the fabric",
    "sd_dq output: register in the fabric",
    "sd_dq enable: register in the fabric",
    "sd_dq input: register in the fabric",
]


def row(output, interface, kind):
    pattern = rf"^{re.escape(interface)}\s+{kind}\s+(\d+)\s+(\S+)\s+(\S+)\s+(.*)$"
    table = output.split("\nInputs run from")[0]
    return [match.groups() for match in re.finditer(pattern, table, re.M)]


def doctored(routed, tmp_path, change_report=None, change_routed=None):
    report = json.loads((routed / "report.json").read_text())
    design = json.loads((routed / "routed.json").read_text())
    if change_report:
        change_report(report)
    if change_routed:
        change_routed(next(iter(design["modules"].values())))
    (tmp_path / "report.json").write_text(json.dumps(report))
    (tmp_path / "routed.json").write_text(json.dumps(design))
    return io_timing(tmp_path / "routed.json", tmp_path / "report.json")


# ---------------------------------------------------------------- figures of the routed case
def test_routed_case(routed):
    result = io_timing(routed / "routed.json", routed / "report.json")
    assert result.returncode != 0, result.stdout + result.stderr
    output = result.stdout
    found = failures(result)
    assert len(found) == len(CASE_FAILURES), found
    for message, expected in zip(found, CASE_FAILURES):
        assert message.startswith(expected.split(":")[0] + ":"), found
        if "over the limit" in expected:
            assert re.fullmatch(r"SDRAM sd_dq input: \d\.\d\d ns over the limit of 0\.60 ns", message), message
        else:
            assert expected in message, message
    assert re.search(r"^TRIG +input +1 +\d\.\d\d +4\.50 +\d\.\d\d +0\.80  PASS$", output, re.M), output

    assert row(output, "ADC capture", "input") == [
        ("1", "-", "-", "not timed by nextpnr, into IOLOGIC (DELAYF IDDRXN IDDRX2): adc_d[8]")]
    assert row(output, "ADC capture", "clock") == [
        ("1", "-", "-", "not timed by nextpnr, clock into ECLKBRIDGECS: bclk_l")]
    assert ("1", "-", "-", "not timed by nextpnr, from SIOLOGIC (IDDRX1_ODDRX1): sd_clk") in row(output, "SDRAM", "output")

    timed = [figures for figures in row(output, "SDRAM", "output") if figures[1] != "-"]
    assert len(timed) == 1 and timed[0][0] == "2"
    for interface, kind in (("SDRAM", "output"), ("SDRAM", "input"), ("SDRAM", "enable"), ("TRIG", "input")):
        figures = [figures for figures in row(output, interface, kind) if figures[1] != "-"]
        assert figures, f"{interface} {kind} has no figure"
        fastest, slowest = float(figures[0][1]), float(figures[0][2])
        assert 0.1 < fastest <= slowest < 10.0
        assert figures[0][3].startswith("refclk_sys")
    assert "Host quad-SPI                          -           0" in output


# ---------------------------------------------------------------- every gap fails
def test_no_net_timings(routed, tmp_path):
    result = doctored(routed, tmp_path, change_report=lambda report: report.pop("detailed_net_timings"))
    assert result.returncode != 0
    assert "no detailed_net_timings" in result.stdout + result.stderr


def test_register_without_figure(routed, tmp_path):
    def drop(report):
        for net in report["detailed_net_timings"]:
            net["endpoints"] = [point for point in net["endpoints"] if point["cell"] != "trig_sample_TRELLIS_FF_Q"]
    result = doctored(routed, tmp_path, change_report=drop)
    assert result.returncode != 0
    assert "trig: no routed figure for the register input trig_sample_TRELLIS_FF_Q.M" in result.stdout


def test_output_without_figure(routed, tmp_path):
    def drop(report):
        for net in report["detailed_net_timings"]:
            net["endpoints"] = [point for point in net["endpoints"] if point["cell"] != "status_irq$tr_io"]
    result = doctored(routed, tmp_path, change_report=drop)
    assert result.returncode != 0
    assert "status_irq: no routed figure for the pad input I" in result.stdout


def test_unknown_sink(routed, tmp_path):
    def retype(module):
        module["cells"]["trig_sample_TRELLIS_FF_Q"]["type"] = "UNKNOWN_CELL"
    result = doctored(routed, tmp_path, change_routed=retype)
    assert result.returncode != 0
    assert "trig: input reaches cells of unknown kind" in result.stdout


def test_unknown_direction(routed, tmp_path):
    def redirect(module):
        module["cells"]["trig$tr_io"]["parameters"]["DIR"] = "SIDEWAYS"
    result = doctored(routed, tmp_path, change_routed=redirect)
    assert result.returncode != 0
    assert "trig: pad direction 'SIDEWAYS' not understood" in result.stdout


def test_missing_report(routed, tmp_path):
    result = io_timing(routed / "routed.json", tmp_path / "absent.json")
    assert result.returncode != 0
    assert "FAIL: report" in result.stderr


# ---------------------------------------------------------------- pads named by their port
def renamed_pad(module, name):
    module["cells"][name] = module["cells"].pop("trig$tr_io")


def test_instantiated_pad(routed, tmp_path):
    result = doctored(routed, tmp_path, change_routed=lambda module: renamed_pad(module, "trig_buffer.pad"))
    assert failures(result) == failures(io_timing(routed / "routed.json", routed / "report.json"))
    assert row(result.stdout, "TRIG", "input") == row(io_timing(routed / "routed.json", routed / "report.json").stdout,
                                                     "TRIG", "input")


def test_pad_without_port(routed, tmp_path):
    def detach(module):
        renamed_pad(module, "trig_buffer.pad")
        module["cells"]["trig_buffer.pad"]["connections"]["B"] = []
    result = doctored(routed, tmp_path, change_routed=detach)
    assert result.returncode != 0
    assert "pad cell 'trig_buffer.pad' reaches no top-level port" in result.stdout + result.stderr


# ---------------------------------------------------------------- pad limits
def trig_delay(delay):
    def change(report):
        for net in report["detailed_net_timings"]:
            for point in net["endpoints"]:
                if point["cell"] == "trig_sample_TRELLIS_FF_Q":
                    point["delay"] = [delay, delay]
    return change


def test_trig_over_limit(routed, tmp_path):
    result = doctored(routed, tmp_path, change_report=trig_delay(4.61))
    assert "TRIG trig input: 4.61 ns over the limit of 4.50 ns" in failures(result)
    assert re.search(r"^TRIG +input +1 +4\.61 +4\.50 +4\.61 +0\.80  FAIL$", result.stdout, re.M), result.stdout


def test_trig_under_limit(routed, tmp_path):
    result = doctored(routed, tmp_path, change_report=trig_delay(0.79))
    assert "TRIG trig input: 0.79 ns under the limit of 0.80 ns" in failures(result)


def test_trig_at_limit(routed, tmp_path):
    result = doctored(routed, tmp_path, change_report=trig_delay(4.5))
    assert not [message for message in failures(result) if message.startswith("TRIG")], failures(result)


def spec_with(tmp_path, old, new):
    text = (ROOT / "doc" / "specification.rst").read_text()
    assert old in text
    (tmp_path / "spec.rst").write_text(text.replace(old, new))
    return ["--spec", str(tmp_path / "spec.rst")]


TRIG_ROW = "TRIG                        input      4.50        0.80        pad to fabric flop items 3.0 and 1.0 (A)\n"


def test_group_without_limit_row(routed, tmp_path):
    result = io_timing(routed / "routed.json", routed / "report.json", *spec_with(tmp_path, TRIG_ROW, ""))
    assert "TRIG input: no row in the pad limit table of the specification" in failures(result)


def test_unparsed_limit(routed, tmp_path):
    extra = spec_with(tmp_path, TRIG_ROW, TRIG_ROW.replace("4.50", "4.5O"))
    result = io_timing(routed / "routed.json", routed / "report.json", *extra)
    assert result.returncode != 0
    assert "pad limit not understood: '4.5O'" in result.stderr


def test_missing_limit_table(routed, tmp_path):
    result = io_timing(routed / "routed.json", routed / "report.json",
                       *spec_with(tmp_path, "Pad limits\n----------\n", "Pad figures\n-----------\n"))
    assert result.returncode != 0
    assert "no Pad limits section" in result.stderr


def test_marked_register_in_fabric(routed, tmp_path):
    def mark(module):
        module["cells"]["trig_sample_TRELLIS_FF_Q"]["attributes"]["syn_useioff"] = "00000000000000000000000000000001"
    result = doctored(routed, tmp_path, change_routed=mark)
    assert ("trig_sample_TRELLIS_FF_Q: register marked for its I/O cell (syn_useioff) is placed in the fabric"
            in failures(result))


def test_no_sdram_pins(routed, tmp_path):
    def rename(module):
        for name in ("sd_a", "sd_dq"):
            module["ports"]["x" + name] = module["ports"].pop(name)
    result = doctored(routed, tmp_path, change_routed=rename)
    assert result.returncode != 0
    assert any(message.startswith("SDRAM commands and address: no top-level port matches")
               for message in failures(result)), failures(result)
    assert any(message.startswith("SDRAM DQ: no top-level port matches") for message in failures(result))
