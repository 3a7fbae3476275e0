# ============================================================================
# test_sdram_route.py : SDRAM pin registers placed in the I/O cells
# ============================================================================
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "sdram_route"
SCRIPT = ROOT / "flow" / "io_timing.py"

COMMAND_PINS = ["sd_ras_n", "sd_cas_n", "sd_we_n"] + [f"sd_ba[{bit}]" for bit in range(2)] + \
               [f"sd_a[{bit}]" for bit in range(13)]
DQ_PINS = [f"sd_dq[{bit}]" for bit in range(16)]
OTHER_PORTS = ["refclk_sys", "trig", "reset_n", "status_aligned", "status_irq"]

# Registers that must reach the I/O cells: every command pin but CS_N, which is low in every
# command and so a constant, plus the write data, release and capture register of each DQ pad.
USEIOFF_REGISTERS = len(COMMAND_PINS) + 3 * len(DQ_PINS)

# what io_timing.py must print for each pin
EXPECTED = {pin: {"output": "from SIOLOGIC (IREG_OREG OREG)"} for pin in COMMAND_PINS}
EXPECTED.update({pin: {"output": "from SIOLOGIC (IREG_OREG OREG)", "enable": "from SIOLOGIC (IREG_OREG TSREG)",
                       "input": "into SIOLOGIC (IREG_OREG IREG)"} for pin in DQ_PINS})
EXPECTED["sd_clk"] = {"output": "from SIOLOGIC (IDDRX1_ODDRX1)"}
EXPECTED["sd_cs_n"] = {"output": "constant"}
EXPECTED["sd_cke"] = {"output": "constant"}


# ---------------------------------------------------------------- routed case
@pytest.fixture(scope="module")
def routed(tmp_path_factory):
    for tool in ("yosys", "yosys-config", "nextpnr-ecp5"):
        assert shutil.which(tool), f"{tool} is not installed"
    folder = tmp_path_factory.mktemp("sdram_route")

    # The balls and I/O standards are those of the design's own LPF, and REFCLK_SYS stands in
    # for clk_mem at 100 MHz.
    lines = [line for line in (ROOT / "constr" / "bf_top.lpf").read_text().splitlines()
             if re.search(r'(LOCATE COMP|IOBUF PORT) +"(sd_[a-z_]+(\[\d+\])?|' + "|".join(OTHER_PORTS) + ')"', line)]
    assert len(lines) == 2 * (39 + len(OTHER_PORTS))
    lines.append('FREQUENCY PORT "refclk_sys" 100 MHZ;')
    (folder / "sdram_route.lpf").write_text("\n".join(lines) + "\n")

    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    sources = [ROOT / "rtl" / "pkg" / "bf_pkg.sv", *sorted((ROOT / "rtl" / "common").glob("*.sv")),
               *sorted((ROOT / "rtl" / "mem").glob("*.sv")), CASE / "sdram_route.sv"]
    subprocess.run(["yosys", "-q", "-l", str(folder / "yosys.log"), "-p",
                    f"read_slang -v {datdir}/ecp5/cells_bb.v {' '.join(map(str, sources))} --top sdram_route; "
                    f"synth_ecp5 -top sdram_route -json {folder / 'sdram_route.json'}"], check=True)

    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--seed", "1",
                             "--json", str(folder / "sdram_route.json"), "--lpf", str(folder / "sdram_route.lpf"),
                             "--post-route", str(CASE / "io_cell_wires.py"),
                             "--report", str(folder / "report.json"), "--detailed-timing-report",
                             "--write", str(folder / "routed.json"), "--log", str(folder / "nextpnr.log")],
                            capture_output=True, text=True, env={**os.environ, "IO_CELL_WIRES": str(folder / "wires.json")})
    assert result.returncode == 0, (folder / "nextpnr.log").read_text()[-3000:]
    return folder


def run_io_timing(folder):
    return subprocess.run([sys.executable, str(SCRIPT), "--pins", str(folder / "routed.json"),
                           str(folder / "report.json")], capture_output=True, text=True)


def io_timing(folder):
    result = run_io_timing(folder)
    assert result.returncode == 0, result.stdout + result.stderr
    return result.stdout


def failures(result):
    return [line[6:] for line in result.stdout.splitlines() if line.startswith("FAIL: ")]


# Every pin line of io_timing.py that differs from EXPECTED
def misplaced(output):
    found = {}
    for match in re.finditer(r"^    (sd_\S+) +(input|output|enable) +(.*)$", output, re.M):
        found.setdefault(match.group(1), {})[match.group(2)] = match.group(3)
    misses = []
    for pin, kinds in sorted(EXPECTED.items()):
        for kind, text in kinds.items():
            line = found.get(pin, {}).get(kind)
            if line != f"not timed, {text}":
                misses.append(f"{pin} {kind}: {line}")
    return misses


def module_of(path):
    modules = json.loads(Path(path).read_text())["modules"]
    return modules.get("sdram_route") or next(iter(modules.values()))


# ---------------------------------------------------------------- synthesized netlist
def test_registers_marked(routed):
    cells = module_of(routed / "sdram_route.json")["cells"]
    marked = {name: cell for name, cell in cells.items()
              if cell["type"] == "TRELLIS_FF" and "syn_useioff" in cell.get("attributes", {})}
    assert len(marked) == USEIOFF_REGISTERS, sorted(marked)
    enabled = [name for name, cell in marked.items() if cell["parameters"].get("CEMUX", "").strip() != "1"]
    assert not enabled, f"clock enable on {enabled}"


# ---------------------------------------------------------------- placed and routed
def test_registers_in_io_cells(routed):
    log = (routed / "nextpnr.log").read_text()
    assert "Failed to pack" not in log
    cells = module_of(routed / "routed.json")["cells"]
    left = [name for name, cell in cells.items()
            if cell["type"] == "TRELLIS_FF" and "syn_useioff" in cell.get("attributes", {})]
    assert not left, f"left in the fabric: {left}"
    assert misplaced(io_timing(routed)) == []


def test_clock_met(routed):
    fmax = json.loads((routed / "report.json").read_text())["fmax"]
    clocks = [figures for name, figures in fmax.items() if "refclk_sys" in name]
    assert len(clocks) == 1 and clocks[0]["achieved"] >= 100.0, fmax


def test_io_cell_wires(routed):
    wires = json.loads((routed / "wires.json").read_text())
    kinds = {}
    for wire in wires:
        kinds.setdefault((wire["driver_port"], wire["user_port"]), []).append(wire["delay_ps"])
    assert len(kinds.get(("IOLDO", "IOLDO"), [])) == len(COMMAND_PINS) + len(DQ_PINS) + 1
    assert len(kinds.get(("IOLTO", "IOLTO"), [])) == len(DQ_PINS)
    assert len(kinds.get(("O", "PADDI"), [])) == len(DQ_PINS)
    assert all(0 < delay < 500 for delays in kinds.values() for delay in delays), kinds


# ---------------------------------------------------------------- the check fails on a bad netlist
def test_register_in_fabric_fails(routed, tmp_path):
    design = json.loads((routed / "routed.json").read_text())
    cells = next(iter(design["modules"].values()))["cells"]
    cells["sd_a[3]$tr_io$IOL"]["parameters"]["OUTREG.OUTREGMODE"] = "NONE"
    for cell in cells.values():
        if cell["type"] == "SIOLOGIC" and cell["connections"].get("IOLTO"):
            cell["parameters"]["TSREG.OUTREGMODE"] = "NONE"
            break
    (tmp_path / "routed.json").write_text(json.dumps(design))
    shutil.copy(routed / "report.json", tmp_path / "report.json")
    result = run_io_timing(tmp_path)
    misses = misplaced(result.stdout)
    assert len(misses) == 2, misses
    assert misses[0].startswith("sd_a[3] output: not timed, from SIOLOGIC (IREG_OREG)")
    assert " enable: not timed, from SIOLOGIC (IREG_OREG)" in misses[1]
    found = failures(result)
    assert len(found) == 2, found
    assert found[0] == "sd_a[3] output: no OREG in the I/O cell (from SIOLOGIC (IREG_OREG))"
    assert re.fullmatch(r"sd_dq\[\d+\] enable: no TSREG in the I/O cell \(from SIOLOGIC \(IREG_OREG\)\)", found[1])


# A capture register without its syn_useioff mark is placed in the fabric, and the routed
# design must then fail on the register and on the read data limit.
def test_capture_register_left_in_fabric(routed, tmp_path):
    design = json.loads((routed / "sdram_route.json").read_text())
    cells = module_of(routed / "sdram_route.json")["cells"]
    captures = sorted(name for name, cell in cells.items()
                      if cell["type"] == "TRELLIS_FF" and name.startswith("mem.ctrl.capture_TRELLIS_FF_Q")
                      and "syn_useioff" in cell.get("attributes", {}))
    assert len(captures) == len(DQ_PINS), captures
    module = design["modules"].get("sdram_route") or next(iter(design["modules"].values()))
    del module["cells"][captures[0]]["attributes"]["syn_useioff"]
    (tmp_path / "planted.json").write_text(json.dumps(design))

    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--seed", "1",
                             "--json", str(tmp_path / "planted.json"), "--lpf", str(routed / "sdram_route.lpf"),
                             "--report", str(tmp_path / "report.json"), "--detailed-timing-report",
                             "--write", str(tmp_path / "routed.json"), "--log", str(tmp_path / "nextpnr.log")],
                            capture_output=True, text=True)
    assert result.returncode == 0, (tmp_path / "nextpnr.log").read_text()[-3000:]
    result = run_io_timing(tmp_path)
    assert result.returncode != 0, result.stdout
    found = failures(result)
    assert len(found) == 2, found
    assert re.fullmatch(r"SDRAM (sd_dq\[\d+\]) input: \d+\.\d\d ns over the limit of 0\.60 ns", found[0]), found
    pin = found[0].split()[1]
    assert re.fullmatch(re.escape(pin) + r" input: register in the fabric, [\d.]+ to [\d.]+ ns of routing from the pad",
                        found[1]), found


# The DQ pads keep the pull-down that the pads without a pull mode in the LPF get by default.
def test_dq_pull_down(routed):
    module = module_of(routed / "routed.json")
    dq_bits = set(module["ports"]["sd_dq"]["bits"])
    modes = [cell["attributes"].get("PULLMODE") for cell in module["cells"].values()
             if cell["type"] == "TRELLIS_IO" and dq_bits & set(cell["connections"].get("B", []))]
    assert modes == ["DOWN"] * len(DQ_PINS), modes
