# ============================================================================
# test_pnr_summary.py : routed-run checks on doctored nextpnr results
# ============================================================================
import copy
import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "pnr_summary.py"

sys.path.insert(0, str(ROOT / "flow"))
import pnr_summary  # noqa: E402

DP = "$glbnet$clk_dp"
MEM = "$glbnet$clk_mem"

# ---------------------------------------------------------------- a small routed run
# Lines in the form nextpnr-ecp5 0.11.1 writes them, cut down to two clocks.
UTILISATION = """\
Info: Device utilisation:
Info: \t          TRELLIS_IO:      97/    365    26%
Info: \t                DCCA:       8/     56    14%
Info: \t              DP16KD:     143/    208    68%
Info: \t          MULT18X18D:      80/    156    51%
Info: \t             EHXPLLL:       2/      4    50%
Info: \t             IOLOGIC:      38/    224    16%
Info: \t            SIOLOGIC:       1/    141     0%
Info: \t             CLKDIVF:       3/      4    75%
Info: \t           ECLKSYNCB:       3/     10    30%
Info: \t        ECLKBRIDGECS:       2/      2   100%
Info: \t          TRELLIS_FF:   58543/  83640    69%
Info: \t        TRELLIS_COMB:   48509/  83640    57%
Info: \t        TRELLIS_RAMW:      56/  10455     0%
"""

TIMING = """\
Info: Routing complete.
Info: Router1 time 3429.02s
Info: Checksum: 0x5d1c2a0b

Info: Critical path report for clock '$glbnet$clk_mem' (posedge -> posedge):
Info:       type curr  total name
Info:   clk-to-q  0.40  0.40 Source mem.ctrl.state_TRELLIS_FF_Q.Q
Info:      setup  0.00  9.70 Source mem.low_valid_TRELLIS_FF_Q.CE

Info: Critical path report for clock '$glbnet$clk_dp' (posedge -> posedge):
Info:       type curr  total name
Info:   clk-to-q  0.40  0.40 Source adc.dp.index_TRELLIS_FF_Q.Q
Info:      setup  0.00 12.08 Source adc.dp.pattern_TRELLIS_FF_Q.DI

Info: Critical path report for cross-domain path 'posedge $glbnet$clk_dp' -> 'posedge $glbnet$clk_mem':
Info:       type curr  total name
Info:   clk-to-q  0.40  0.40 Source gen.sequencer.fetch_record_TRELLIS_FF_Q_5.Q
Info:      setup  0.00  3.26 Source mem.page_TRELLIS_FF_Q_8.DI

Info: Critical path report for cross-domain path 'posedge $glbnet$clk_mem' -> 'posedge $glbnet$clk_dp':
Info:       type curr  total name
Info:   clk-to-q  0.40  0.40 Source clocks.mem_in_dp.rst_in_TRELLIS_FF_Q.Q
Info:      setup  0.29  2.56 Source clocks.mem_in_dp.chain_TRELLIS_FF_Q.LSR

Info: Max frequency for clock '$glbnet$clk_mem': 103.09 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock  '$glbnet$clk_dp': 82.77 MHz (PASS at 80.00 MHz)

Info: Clock '$glbnet$clk_mem_shift' has no interior paths

Info: Max delay posedge $glbnet$clk_dp  -> posedge $glbnet$clk_mem: 3.26 ns
Info: Max delay posedge $glbnet$clk_mem -> posedge $glbnet$clk_dp : 2.56 ns

Info: Slack histogram:
Info:  legend: * represents 568 endpoint(s)
Info: [  2442,   4891) |*************************+
"""

FINISH = "\nInfo: Program finished normally.\n"

SPEC = """\
Clock Crossings
===============

Every crossing is listed below.

============== ========= =================== ================ ========
From           To        Signals             Method           Bound
============== ========= =================== ================ ========
dp             mem       fetch request,      toggle with      15 ns
                         half                held data
mem            dp        fetch done, rst_mem toggle           10 ns
dp             mem       table stream        Gray FIFO        10 ns
mem            dp        coefficient words   dual-clock EBR   none
============== ========= =================== ================ ========
"""


def segment(kind, delay, cell, port, to_cell=None, to_port=None):
    return {"type": kind, "delay": delay, "from": {"cell": cell, "port": port, "loc": [1, 1]},
            "to": {"cell": to_cell or cell, "port": to_port or port, "loc": [1, 1]}}


REPORT = {
    "fmax": {DP: {"achieved": 82.77, "constraint": 80.0}, MEM: {"achieved": 103.09, "constraint": 100.0}},
    "critical_paths": [
        {"from": f"posedge {MEM}", "to": f"posedge {MEM}",
         "path": [segment("clk-to-q", 0.4, "mem.ctrl.state_TRELLIS_FF_Q", "Q")]},
        {"from": f"posedge {DP}", "to": f"posedge {DP}",
         "path": [segment("clk-to-q", 0.4, "adc.dp.index_TRELLIS_FF_Q", "Q")]},
        {"from": f"posedge {DP}", "to": f"posedge {MEM}",
         "path": [segment("clk-to-q", 0.4, "gen.sequencer.fetch_record_TRELLIS_FF_Q_5", "Q"),
                  segment("routing", 2.86, "gen.sequencer.fetch_record_TRELLIS_FF_Q_5", "Q",
                          "mem.page_TRELLIS_FF_Q_8", "DI"),
                  segment("setup", 0.0, "mem.page_TRELLIS_FF_Q_8", "DI")]},
        {"from": f"posedge {MEM}", "to": f"posedge {DP}",
         "path": [segment("clk-to-q", 0.4, "clocks.mem_in_dp.rst_in_TRELLIS_FF_Q", "Q"),
                  segment("routing", 1.87, "clocks.mem_in_dp.rst_in_TRELLIS_FF_Q", "Q",
                          "clocks.mem_in_dp.chain_TRELLIS_FF_Q", "LSR"),
                  segment("setup", 0.29, "clocks.mem_in_dp.chain_TRELLIS_FF_Q", "LSR")]},
    ],
    "utilization": {
        name: {"used": used, "available": available} for name, used, available in [
            ("TRELLIS_IO", 97, 365), ("DCCA", 8, 56), ("DP16KD", 143, 208), ("MULT18X18D", 80, 156),
            ("EHXPLLL", 2, 4), ("IOLOGIC", 38, 224), ("SIOLOGIC", 1, 141), ("CLKDIVF", 3, 4),
            ("ECLKSYNCB", 3, 10), ("ECLKBRIDGECS", 2, 2), ("TRELLIS_FF", 58543, 83640),
            ("TRELLIS_COMB", 48509, 83640), ("TRELLIS_RAMW", 56, 10455)]},
    "detailed_net_timings": [
        {"net": "fetch_record[5]", "driver": "gen.sequencer.fetch_record_TRELLIS_FF_Q_5", "port": "Q",
         "event": f"posedge {DP}", "sources": [],
         "endpoints": [{"cell": "mem.page_TRELLIS_FF_Q_8", "port": "DI", "event": f"posedge {MEM}",
                        "delay": [2.1, 3.26]}]},
        {"net": "rst_mem", "driver": "clocks.mem_in_dp.rst_in_TRELLIS_FF_Q", "port": "Q",
         "event": f"posedge {MEM}", "sources": [],
         "endpoints": [{"cell": "clocks.mem_in_dp.chain_TRELLIS_FF_Q", "port": "LSR", "event": f"posedge {DP}",
                        "delay": [1.9, 2.27]}]},
        {"net": "sd_a[0]$TRELLIS_IO_OUT", "driver": "mem.ctrl.address_TRELLIS_FF_Q", "port": "Q",
         "event": f"posedge {MEM}", "sources": [],
         "endpoints": [{"cell": "sd_a[0]$tr_io", "port": "I", "event": "<async>", "delay": [1.1, 1.3]}]},
    ],
}

ROUTED = {"modules": {"top": {"netnames": {}, "cells": {
    "sd_a[0]$tr_io": {"type": "TRELLIS_IO", "connections": {}, "attributes": {"NEXTPNR_BEL": "X105/Y0/PIOB"}},
    "mem.page_TRELLIS_FF_Q_8": {"type": "TRELLIS_FF", "connections": {}, "attributes": {"NEXTPNR_BEL": "X96/Y6/SLICEA.FF0"}},
    "clocks.mem_in_dp.chain_TRELLIS_FF_Q": {"type": "TRELLIS_FF", "connections": {},
                                            "attributes": {"NEXTPNR_BEL": "X90/Y19/SLICEB.FF0"}},
}}}}


def write_run(folder, log=None, report=None, exit_code="0", spec=SPEC):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "lock_timing.json").write_text("{}")
    (folder / "nextpnr.log").write_text(log if log is not None else UTILISATION + "\n" + TIMING + FINISH)
    (folder / "report.json").write_text(json.dumps(report if report is not None else REPORT))
    (folder / "routed.json").write_text(json.dumps(ROUTED))
    if exit_code is not None:
        (folder / "exit_code").write_text(exit_code + "\n")
    (folder / "spec.rst").write_text(spec)
    return folder


def summary(folder, *extra):
    return subprocess.run([sys.executable, str(SCRIPT), str(folder), *extra, "--spec", str(folder / "spec.rst")],
                          capture_output=True, text=True)


def log_with(old, new):
    text = UTILISATION + "\n" + TIMING + FINISH
    assert old in text
    return text.replace(old, new)


def failed(result, message):
    assert result.returncode != 0, result.stdout
    assert message in result.stdout + result.stderr, result.stdout + result.stderr


# ---------------------------------------------------------------- the clean run passes
def test_clean_run_passes(tmp_path):
    run = write_run(tmp_path / "run")
    result = summary(run, str(tmp_path / "placement.png"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "dp -> mem                                 3.26         3.26       10.00   PASS" in result.stdout
    assert "hold violations after routing: 0" in result.stdout
    assert "mem -> sd_a" in result.stdout
    assert (tmp_path / "placement.png").read_bytes().startswith(b"\x89PNG")


# ---------------------------------------------------------------- an unfinished run fails
def test_missing_exit_code(tmp_path):
    failed(summary(write_run(tmp_path, exit_code=None)), "no readable exit code")


def test_nonzero_exit_code(tmp_path):
    failed(summary(write_run(tmp_path, exit_code="143")), "nextpnr exited with 143")


def test_no_finish_line(tmp_path):
    failed(summary(write_run(tmp_path, log=log_with(FINISH, "\n"))), "nextpnr did not finish")


def test_routing_not_ended(tmp_path):
    log = UTILISATION + "\nInfo:     iter=9 wires=1225846 overused=8480 overuse=8561 archfail=NA\n"
    failed(summary(write_run(tmp_path, log=log)), "no end of routing")


# ---------------------------------------------------------------- Fmax
def test_missed_clock(tmp_path):
    report = copy.deepcopy(REPORT)
    report["fmax"][MEM]["achieved"] = 99.93
    log = log_with("Info: Max frequency for clock '$glbnet$clk_mem': 103.09 MHz (PASS at 100.00 MHz)",
                   "ERROR: Max frequency for clock '$glbnet$clk_mem': 99.93 MHz (FAIL at 100.00 MHz)")
    log = log.replace(FINISH, "\n0 warnings, 1 error\n" + FINISH)
    failed(summary(write_run(tmp_path, log=log, report=report)), "reaches 99.93 MHz against 100.00 MHz")


def test_allowed_failure(tmp_path):
    log = log_with("Info: Max frequency for clock '$glbnet$clk_mem'", "Warning: Max frequency for clock '$glbnet$clk_mem'")
    failed(summary(write_run(tmp_path, log=log)), "--timing-allow-fail")


def test_unparsed_fmax_line(tmp_path):
    log = log_with("103.09 MHz (PASS at 100.00 MHz)", "103.09 MHz")
    failed(summary(write_run(tmp_path, log=log)), "Fmax line not understood")


def test_missing_fmax_section(tmp_path):
    log = log_with("Info: Max frequency for clock '$glbnet$clk_mem': 103.09 MHz (PASS at 100.00 MHz)\n"
                   "Info: Max frequency for clock  '$glbnet$clk_dp': 82.77 MHz (PASS at 80.00 MHz)\n", "")
    failed(summary(write_run(tmp_path, log=log)), "no Fmax section after routing")


def test_fmax_before_routing_only(tmp_path):
    early = "Info: Max frequency for clock '$glbnet$clk_mem': 103.09 MHz (PASS at 100.00 MHz)\n"
    log = early + log_with("Info: Max frequency for clock '$glbnet$clk_mem': 103.09 MHz (PASS at 100.00 MHz)\n"
                           "Info: Max frequency for clock  '$glbnet$clk_dp': 82.77 MHz (PASS at 80.00 MHz)\n", "")
    failed(summary(write_run(tmp_path, log=log)), "no Fmax section after routing")


# ---------------------------------------------------------------- hold
HOLD = ("\nInfo: 2 Hold/min time violations (showing 10 worst paths):\n\n"
        "ERROR: Hold/min time violation for clock '$glbnet$clk_dp':\n"
        "Info:       type curr  total name\n\n"
        "ERROR: Hold/min time violation for path 'posedge $glbnet$clk_dp' -> 'posedge $glbnet$clk_mem':\n"
        "Info:       type curr  total name\n")


def test_hold_violations(tmp_path):
    log = log_with("\nInfo: Max frequency for clock '$glbnet$clk_mem'", HOLD + "\nInfo: Max frequency for clock '$glbnet$clk_mem'")
    log = log.replace(FINISH, "\n0 warnings, 2 errors\n" + FINISH)
    failed(summary(write_run(tmp_path, log=log)), "2 hold violations after routing")


def test_unparsed_hold_line(tmp_path):
    log = log_with("\nInfo: Max frequency for clock '$glbnet$clk_mem'",
                   "\nInfo: two Hold/min time violations\n\nInfo: Max frequency for clock '$glbnet$clk_mem'")
    failed(summary(write_run(tmp_path, log=log)), "hold line not understood")


def test_hold_lines_without_header(tmp_path):
    lines = HOLD.replace("\nInfo: 2 Hold/min time violations (showing 10 worst paths):\n", "")
    log = log_with("\nInfo: Max frequency for clock '$glbnet$clk_mem'", lines + "\nInfo: Max frequency for clock '$glbnet$clk_mem'")
    log = log.replace(FINISH, "\n0 warnings, 2 errors\n" + FINISH)
    failed(summary(write_run(tmp_path, log=log)), "without the hold list header")


def test_hold_count_mismatch(tmp_path):
    lines = HOLD.replace("Info: 2 Hold/min", "Info: 3 Hold/min")
    log = log_with("\nInfo: Max frequency for clock '$glbnet$clk_mem'", lines + "\nInfo: Max frequency for clock '$glbnet$clk_mem'")
    log = log.replace(FINISH, "\n0 warnings, 2 errors\n" + FINISH)
    failed(summary(write_run(tmp_path, log=log)), "announces 3 violations but shows 2")


def test_unexplained_error(tmp_path):
    log = log_with(FINISH, "\nERROR: Failed to route arc 12 of net 'clk_dp'.\n\n0 warnings, 1 error\n" + FINISH)
    failed(summary(write_run(tmp_path, log=log)), "nextpnr error: ERROR: Failed to route")


# ---------------------------------------------------------------- crossings
def test_crossing_over_bound(tmp_path):
    report = copy.deepcopy(REPORT)
    report["critical_paths"][2]["path"][1]["delay"] = 11.60
    log = log_with("posedge $glbnet$clk_mem: 3.26 ns", "posedge $glbnet$clk_mem: 12.00 ns")
    failed(summary(write_run(tmp_path, log=log, report=report)), "takes 12.00 ns against its bound of 10.00 ns")


def test_arrival_over_bound(tmp_path):
    report = copy.deepcopy(REPORT)
    report["detailed_net_timings"][0]["endpoints"][0]["delay"] = [2.1, 10.4]
    failed(summary(write_run(tmp_path, report=report)), "takes 10.40 ns against its bound of 10.00 ns")


def test_crossing_without_row(tmp_path):
    spec = SPEC.replace("mem            dp        fetch done, rst_mem toggle           10 ns\n", "")
    spec = spec.replace("mem            dp        coefficient words   dual-clock EBR   none\n", "")
    failed(summary(write_run(tmp_path, spec=spec)), "crossing mem -> dp")


def test_open_bound(tmp_path):
    spec = SPEC.replace("fetch done, rst_mem toggle           10 ns", "fetch done, rst_mem toggle           open")
    failed(summary(write_run(tmp_path, spec=spec)), "has an open bound")


def test_bounded_row_not_reported(tmp_path):
    spec = SPEC.replace("mem            dp        coefficient words",
                        "link           dp        grid valid          2-flop sync      20 ns\n"
                        "mem            dp        coefficient words")
    failed(summary(write_run(tmp_path, spec=spec)), "bounded crossing link -> dp (grid valid) is not in the routed report")


def test_missing_crossing_section(tmp_path):
    log = log_with("Info: Max delay posedge $glbnet$clk_dp  -> posedge $glbnet$clk_mem: 3.26 ns\n"
                   "Info: Max delay posedge $glbnet$clk_mem -> posedge $glbnet$clk_dp : 2.56 ns\n", "")
    failed(summary(write_run(tmp_path, log=log)), "cross-domain section incomplete")


def test_unparsed_crossing_line(tmp_path):
    log = log_with("posedge $glbnet$clk_dp : 2.56 ns", "posedge $glbnet$clk_dp : n/a")
    failed(summary(write_run(tmp_path, log=log)), "cross-domain line not understood")


def test_log_and_report_disagree(tmp_path):
    log = log_with("posedge $glbnet$clk_dp : 2.56 ns", "posedge $glbnet$clk_dp : 2.96 ns")
    failed(summary(write_run(tmp_path, log=log)), "differs between the log and report.json")


def test_shared_end_point(tmp_path):
    report = copy.deepcopy(REPORT)
    shared = {"cell": "mem.sync_TRELLIS_FF_Q", "port": "DI", "event": f"posedge {MEM}"}
    report["detailed_net_timings"].append(
        {"net": "mix", "driver": "mem.mix_LUT4_Z", "port": "F", "event": f"posedge {DP}", "sources": [],
         "endpoints": [dict(shared, delay=[1.0, 4.0]), dict(shared, delay=[1.2, 9.5])]})
    routed = copy.deepcopy(ROUTED)
    module = routed["modules"]["top"]
    module["netnames"].update({DP: {"bits": [10]}, "$glbnet$host_sck$TRELLIS_IO_IN": {"bits": [12]},
                               MEM: {"bits": [15]}})
    flop = {"type": "TRELLIS_FF", "port_directions": {"CLK": "input", "DI": "input", "Q": "output"}}
    module["cells"].update({
        "gen.launch_TRELLIS_FF_Q": dict(flop, connections={"CLK": [10], "Q": [11]}),
        "host.launch_TRELLIS_FF_Q": dict(flop, connections={"CLK": [12], "Q": [13]}),
        "mem.mix_LUT4_Z": {"type": "TRELLIS_COMB", "parameters": {"MODE": "LOGIC"},
                           "port_directions": {"A": "input", "B": "input", "F": "output"},
                           "connections": {"A": [11], "B": [13], "F": [14]}},
        "mem.sync_TRELLIS_FF_Q": dict(flop, connections={"CLK": [15], "DI": [14]}),
    })
    run = write_run(tmp_path)
    (run / "report.json").write_text(json.dumps(report))
    (run / "routed.json").write_text(json.dumps(routed))
    result = summary(run)
    assert "dp -> mem                                 3.26         9.50       10.00   PASS" in result.stdout
    failed(result, "crossing sck -> mem (from the net timings) has no row")


# ---------------------------------------------------------------- unclocked start points
UNCLOCKED_SPEC = SPEC.replace("mem            dp        coefficient words   dual-clock EBR   none\n",
                              "mem            dp        coefficient words   dual-clock EBR   none\n"
                              "PLL locks      mem       lock, RESET_N       reset_sync       none\n")


def unclocked_run(folder, end_port="LSR", srmode="ASYNC", source="pin", spec=UNCLOCKED_SPEC, arrival=3.71,
                  lock_timed=True):
    """reset_n, or the lock of a PLL, into one mem flop through a LUT"""
    log = log_with("Info: Critical path report for cross-domain path 'posedge $glbnet$clk_mem' -> 'posedge $glbnet$clk_dp':",
                   "Info: Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_mem':\n"
                   "Info:       type curr  total name\n"
                   f"Info:     source  0.00  0.00 Source {source}.O\n\n"
                   "Info: Critical path report for cross-domain path 'posedge $glbnet$clk_mem' -> 'posedge $glbnet$clk_dp':")
    log = log.replace("Info: Max delay posedge $glbnet$clk_dp  ->",
                      f"Info: Max delay <async>                -> posedge $glbnet$clk_mem: {arrival:.2f} ns\n"
                      "Info: Max delay posedge $glbnet$clk_dp  ->")
    start = {"pin": ("reset_n$tr_io", "O"), "lock": ("clocks.pll_sys", "LOCK"), "sd_dq": ("sd_dq[3]$tr_io", "O")}[source]
    report = copy.deepcopy(REPORT)
    report["critical_paths"].append(
        {"from": "<async>", "to": f"posedge {MEM}",
         "path": [segment("source", 0.0, *start),
                  segment("routing", arrival, *start, "clocks.mem_reset.chain_TRELLIS_FF_Q", end_port),
                  segment("setup", 0.0, "clocks.mem_reset.chain_TRELLIS_FF_Q", end_port)]})
    driver = ("clocks.pll_sys", "LOCK") if source == "lock" else start
    report["detailed_net_timings"].append(
        {"net": "rst_in", "driver": driver[0], "port": driver[1], "event": "<async>", "sources": [],
         "endpoints": [{"cell": "clocks.mem_reset.chain_TRELLIS_FF_Q", "port": end_port, "event": f"posedge {MEM}",
                        "delay": [arrival - 0.3, arrival]}]})
    routed = copy.deepcopy(ROUTED)
    module = routed["modules"]["top"]
    module["ports"] = {"reset_n": {"direction": "input", "bits": [30]}, "sd_dq": {"direction": "inout", "bits": [33, 34, 35, 36]}}
    module["netnames"].update({MEM: {"bits": [15]}})
    parameters = {"SRMODE": srmode} if srmode else {}
    module["cells"].update({
        "reset_n$tr_io": {"type": "TRELLIS_IO", "port_directions": {"B": "inout", "O": "output"},
                          "connections": {"B": [30], "O": [38] if source == "sd_dq" else [31]},
                          "parameters": {"DIR": "INPUT"}},
        "sd_dq[3]$tr_io": {"type": "TRELLIS_IO", "port_directions": {"B": "inout", "O": "output"},
                           "connections": {"B": [36], "O": [31] if source == "sd_dq" else [37]},
                           "parameters": {"DIR": "BIDIR"}},
        "clocks.pll_sys": {"type": "EHXPLLL", "port_directions": {"CLKI": "input", "LOCK": "output"},
                           "connections": {"CLKI": [40], "LOCK": [32]}},
        "clocks.rst_in_LUT4_Z": {"type": "TRELLIS_COMB", "parameters": {"MODE": "LOGIC"},
                                 "port_directions": {"A": "input", "F": "output"},
                                 "connections": {"A": [32] if source == "lock" else [31], "F": [14]}},
        "clocks.mem_reset.chain_TRELLIS_FF_Q": {
            "type": "TRELLIS_FF", "parameters": parameters,
            "port_directions": {"CLK": "input", "LSR": "input", "M": "input", "Q": "output"},
            "connections": {"CLK": [15], end_port: [14], "Q": [16]}},
    })
    if not lock_timed:
        report["detailed_net_timings"].pop()
        report["critical_paths"].pop()
        log = log.replace("Info: Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$clk_mem':\n"
                          "Info:       type curr  total name\n"
                          f"Info:     source  0.00  0.00 Source {source}.O\n\n", "")
        log = log.replace(f"Info: Max delay <async>                -> posedge $glbnet$clk_mem: {arrival:.2f} ns\n", "")
    run = write_run(folder, log=log, spec=spec)
    (run / "report.json").write_text(json.dumps(report))
    (run / "routed.json").write_text(json.dumps(routed))
    users = [["clocks.rst_in_LUT4_Z", "TRELLIS_COMB", "A", 1.2]] if source == "lock" else []
    (run / "lock_timing.json").write_text(json.dumps({"clocks.pll_sys": {"net": "locked", "users": users}}))
    return run


def test_unclocked_clear_passes_on_none(tmp_path):
    result = summary(unclocked_run(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PLL locks -> mem                          3.71         3.71        none   PASS" in result.stdout
    assert "PLL locks -> mem                            1       3.71          0          -" in result.stdout


def test_unclocked_lock_named(tmp_path):
    result = summary(unclocked_run(tmp_path, source="lock"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PLL locks -> mem                          3.71         3.71        none   PASS" in result.stdout


def test_lock_timing_missing(tmp_path):
    run = unclocked_run(tmp_path, source="lock")
    (run / "lock_timing.json").unlink()
    failed(summary(run), "no readable lock_timing.json, so no path from a PLL lock is judged")


def test_lock_timing_incomplete(tmp_path):
    run = unclocked_run(tmp_path, source="lock")
    (run / "lock_timing.json").write_text(json.dumps({"clocks.pll_sys": {"net": "locked", "users": []}}))
    failed(summary(run), "lock_timing.json gives 0 inputs of clocks.pll_sys.LOCK, routed.json 1")


def test_lock_clear_behind_logic_passes(tmp_path):
    result = summary(unclocked_run(tmp_path, source="lock"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "clocks.pll_sys.LOCK                                set/clear          -        none   PASS (1 inputs)" in result.stdout


def test_lock_data_input_behind_logic_fails(tmp_path):
    spec = UNCLOCKED_SPEC.replace("lock, RESET_N       reset_sync       none", "lock, RESET_N       2-flop sync      3.50 ns")
    failed(summary(unclocked_run(tmp_path, source="lock", end_port="M", srmode=None, arrival=3.2, spec=spec)),
           "clocks.pll_sys.LOCK reaches the data input clocks.mem_reset.chain_TRELLIS_FF_Q.M through logic")


def lock_on_flop(folder, delay, spec):
    """the lock net straight into the data input of a mem flop"""
    run = unclocked_run(folder, source="lock", end_port="M", srmode=None, arrival=3.2, spec=spec)
    routed = json.loads((run / "routed.json").read_text())
    cells = routed["modules"]["top"]["cells"]
    cells["clocks.rst_in_LUT4_Z"]["connections"]["A"] = [31]
    cells["clocks.mem_reset.chain_TRELLIS_FF_Q"]["connections"]["M"] = [32]
    (run / "routed.json").write_text(json.dumps(routed))
    users = [["clocks.mem_reset.chain_TRELLIS_FF_Q", "TRELLIS_FF", "M", delay]]
    (run / "lock_timing.json").write_text(json.dumps({"clocks.pll_sys": {"net": "locked", "users": users}}))
    return run


def test_lock_data_input_on_lock_net(tmp_path):
    spec = UNCLOCKED_SPEC.replace("lock, RESET_N       reset_sync       none", "lock, RESET_N       2-flop sync      3.50 ns")
    failed(summary(lock_on_flop(tmp_path / "slow", 4.0, spec)),
           "clocks.pll_sys.LOCK to clocks.mem_reset.chain_TRELLIS_FF_Q.M takes 4.00 ns against its bound of 3.50 ns")
    result = summary(lock_on_flop(tmp_path / "fast", 3.0, spec))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "clocks.mem_reset.chain_TRELLIS_FF_Q.M              data            3.00        3.50   PASS" in result.stdout
    failed(summary(lock_on_flop(tmp_path / "unbounded", 3.0, UNCLOCKED_SPEC)),
           "no PLL locks row gives that domain a numeric bound")


def test_unclocked_data_end_point_fails_on_none(tmp_path):
    result = summary(unclocked_run(tmp_path, end_port="M", srmode=None))
    failed(result, "crossing PLL locks -> mem has no numeric bound, but 1 of its end points are neither an "
                   "asynchronous set nor clear, the latest clocks.mem_reset.chain_TRELLIS_FF_Q.M at 3.71 ns")


def test_unclocked_synchronous_reset_fails_on_none(tmp_path):
    failed(summary(unclocked_run(tmp_path, srmode="LSR_OVER_CE")), "neither an asynchronous set nor clear")


def test_unclocked_data_end_point_with_numeric_row(tmp_path):
    spec = UNCLOCKED_SPEC.replace("lock, RESET_N       reset_sync       none", "lock, RESET_N       2-flop sync      3.50 ns")
    failed(summary(unclocked_run(tmp_path, end_port="M", srmode=None, spec=spec)),
           "crossing PLL locks -> mem takes 3.71 ns against its bound of 3.50 ns")
    result = summary(unclocked_run(tmp_path / "wider", end_port="M", srmode=None, arrival=3.2, spec=spec))
    assert result.returncode == 0, result.stdout + result.stderr


def test_unlisted_pin_fails(tmp_path):
    failed(summary(unclocked_run(tmp_path, source="sd_dq")), "crossing pin sd_dq -> mem")


def test_unclocked_end_point_not_in_netlist(tmp_path):
    run = unclocked_run(tmp_path)
    routed = json.loads((run / "routed.json").read_text())
    del routed["modules"]["top"]["cells"]["clocks.mem_reset.chain_TRELLIS_FF_Q"]
    (run / "routed.json").write_text(json.dumps(routed))
    failed(summary(run), "end point clocks.mem_reset.chain_TRELLIS_FF_Q.LSR of the net timings is not in routed.json")


def test_pad_bound_only_for_pins(tmp_path):
    spec = UNCLOCKED_SPEC.replace("lock, RESET_N       reset_sync       none", "lock, RESET_N       reset_sync       pad")
    failed(summary(unclocked_run(tmp_path, spec=spec)), "bound pad is given for a source that is not a pin")


def test_missing_histogram(tmp_path):
    log = log_with("Info: Slack histogram:\n", "")
    failed(summary(write_run(tmp_path, log=log)), "final timing section incomplete")


def test_missing_net_timings(tmp_path):
    report = copy.deepcopy(REPORT)
    del report["detailed_net_timings"]
    failed(summary(write_run(tmp_path, report=report)), "report.json has no detailed_net_timings section")


def test_unparsed_bound(tmp_path):
    spec = SPEC.replace("10 ns\ndp ", "ten ns\ndp ")
    failed(summary(write_run(tmp_path, spec=spec)), "crossing table bound not understood")


# ---------------------------------------------------------------- utilisation
def test_missing_utilisation_section(tmp_path):
    failed(summary(write_run(tmp_path, log=TIMING + FINISH)), "no device utilisation section")


def test_unparsed_utilisation_line(tmp_path):
    log = log_with("DP16KD:     143/    208    68%", "DP16KD:     143 of 208")
    failed(summary(write_run(tmp_path, log=log)), "utilisation line not understood")


def test_missing_utilisation_cell(tmp_path):
    report = copy.deepcopy(REPORT)
    del report["utilization"]["DP16KD"]
    failed(summary(write_run(tmp_path, report=report)), "report.json has no utilisation of DP16KD")


# ---------------------------------------------------------------- the crossing table of the specification
def test_specification_table_parses():
    table = pnr_summary.read_crossing_table(pnr_summary.SPEC)
    assert len(table) >= 10
    assert any(row["from"] == ["dp"] and row["to"] == ["link"] and row["bound"] == 6.0 for row in table)
    assert any(row["launch"] == {"refclk_sys"} and row["capture"] == {"mem"} and row["bound"] == 10.0 for row in table)
    assert all(isinstance(row["bound"], float) or row["bound"] in ("none", "open", "pad") for row in table)
    assert any(row["launch"] == {"trig pin"} and row["capture"] == {"dp"} and row["bound"] == "pad" for row in table)
    assert any(row["launch"] == {"host_io pins"} and row["capture"] == {"sck"} and row["bound"] == 8.0 for row in table)


@pytest.mark.parametrize("event, key", [("posedge $glbnet$clk_dp", "clk_dp"), ("<async>", "<async>"),
                                        ("negedge host_cs_n$TRELLIS_IO_IN", "host_cs_n$TRELLIS_IO_IN")])
def test_clock_keys(event, key):
    assert pnr_summary.clock_key(event) == key
