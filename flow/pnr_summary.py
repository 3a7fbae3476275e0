#!/usr/bin/env python3
# ============================================================================
# pnr_summary.py : routed-run checks, figures and placement picture
# ============================================================================
import argparse
import json
import re
import struct
import sys
import zlib
from pathlib import Path

from io_timing import Netlist, forward, sources
from regions import REGIONS

SPEC = Path(__file__).resolve().parent.parent / "doc" / "specification.rst"

CELLS = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "TRELLIS_IO",
         "IOLOGIC", "SIOLOGIC", "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "ECLKBRIDGECS", "DCCA"]

UNIT_COLOURS = {
    "adc": (230, 120, 30),
    "gen": (40, 110, 220),
    "datapath": (40, 170, 70),
    "link": (200, 40, 160),
    "mem": (150, 110, 60),
    "host": (120, 120, 120),
    "clocks": (0, 0, 0),
}

ASYNC = "<async>"

# Domain names of the crossing table and the routed clock nets or start points that carry them.
# nextpnr puts every unclocked start point (pins, PLL lock outputs) into one <async> domain, so
# each unclocked end point is traced back through the netlist to its pins ("pin <port>") and
# other cell outputs ("<type>.<port>"), and the crossing is charged to each of them.
CLOCK_NETS = {
    "adc_l": ["adc.left.clk_adc"],
    "adc_r": ["adc.right.clk_adc"],
    "eclk_adc": ["adc.left.eclk_first", "adc.right.eclk_first"],
    "dp": ["clk_dp"],
    "mem": ["clk_mem"],
    "mem_shift": ["clk_mem_shift"],
    "link": ["clk_link"],
    "eclk_link": ["eclk_link"],
    "sck": ["host_sck$TRELLIS_IO_IN"],
    "refclk_sys": ["refclk_sys$TRELLIS_IO_IN"],
    "refclk_link": ["refclk_link$TRELLIS_IO_IN"],
    "host_cs_n pin": ["host_cs_n$TRELLIS_IO_IN", "pin host_cs_n"],
    "host_cs_n": ["host_cs_n$TRELLIS_IO_IN"],
    "host_io pins": ["pin host_io"],
    "trig pin": ["pin trig"],
    "PLL locks": ["EHXPLLL.LOCK", "pin reset_n"],
}

# The only end point of an unclocked start that a bound of none accepts
ASYNC_SET_CLEAR = ("TRELLIS_FF", "LSR", "SRMODE", "ASYNC")

# An unclocked end point on one of these ports stops or resets the clock on the output named
# here, so the crossing is charged to that clock.
CLOCK_CONTROL = {
    ("CLKDIVF", "RST"): "CDIVX",
    ("ECLKSYNCB", "STOP"): "ECLKO",
}

FMAX_LINE = re.compile(r"^(Info|Warning|ERROR): Max frequency for clock\s+'(.+)': ([\d.]+) MHz "
                       r"\((PASS|FAIL) at ([\d.]+) MHz\)$")
RELATED_FMAX_LINE = re.compile(r"^(Info|Warning|ERROR): Max frequency for\s+(.+?) -> (.+?): ([\d.]+|inf) MHz "
                               r"\((PASS|FAIL) at ([\d.]+) MHz\)$")
MAX_DELAY_LINE = re.compile(r"^Info: Max delay (.+?)\s+-> (.+?)\s*: ([\d.]+) ns$")
CROSS_HEADER = re.compile(r"^Info: Critical path report for cross-domain path '(.+)' -> '(.+)':$")
HOLD_HEADER = re.compile(r"^Info: (\d+) Hold/min time violations \(showing 10 worst paths\):$")
HOLD_LINE = re.compile(r"^(ERROR|Warning): Hold/min time violation for (clock '.+'|path '.+' -> '.+'):$")
UTILISATION_LINE = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%$")
TALLY_LINE = re.compile(r"^(\d+) warnings?, (\d+) errors?$")
ROUTE_END = re.compile(r"^Info: Router[12] time [\d.]+s$")
FINISHED = "Info: Program finished normally."


class Checks:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)


def stop(message):
    sys.exit(f"FAIL: {message}")


def clock_key(event):
    if event == ASYNC:
        return ASYNC
    match = re.match(r"^(posedge|negedge) (.+)$", event)
    if not match:
        return None
    return match.group(2).removeprefix("$glbnet$")


def domain_of(key):
    names = [name for name, nets in CLOCK_NETS.items() if key in nets]
    return names[0] if key != ASYNC and names else key


# ---------------------------------------------------------------- crossing table of the specification
def read_crossing_table(spec):
    lines = spec.read_text().splitlines()
    title = next((i for i in range(len(lines) - 1)
                  if lines[i].strip() == "Clock Crossings" and re.fullmatch(r"=+", lines[i + 1].strip())), None)
    if title is None:
        stop(f"no Clock Crossings section in {spec}")
    borders = [i for i in range(title + 2, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[i])]
    if len(borders) < 3:
        stop(f"no crossing table in {spec}")
    columns = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[borders[0]])]
    header = [lines[borders[0] + 1][start:end + 1].strip() for start, end in columns]
    if header[:2] != ["From", "To"] or header[-1] != "Bound":
        stop(f"crossing table header not understood: {header}")

    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        cells = [line[start:(columns[k + 1][0] if k + 1 < len(columns) else len(line))].strip()
                 for k, (start, _) in enumerate(columns)]
        if cells[0]:
            rows.append(cells)
        elif rows:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
        else:
            stop(f"crossing table starts with a continuation line: {line!r}")

    table = []
    for cells in rows:
        froms = [name.strip() for name in cells[0].split(",") if name.strip()]
        tos = [name.strip() for name in cells[1].split(",") if name.strip()]
        for name in froms + tos:
            if name not in CLOCK_NETS:
                stop(f"crossing table domain {name!r} has no clock net in CLOCK_NETS")
        bound_text = cells[-1]
        match = re.fullmatch(r"(\d+(?:\.\d+)?) ns", bound_text)
        if match:
            bound = float(match.group(1))
        elif bound_text in ("none", "open", "pad"):
            bound = bound_text
        else:
            stop(f"crossing table bound not understood: {bound_text!r} ({cells[0]} to {cells[1]})")
        if bound == "pad" and not all(net.startswith("pin ") for name in froms for net in CLOCK_NETS[name]):
            stop(f"crossing table bound pad is given for a source that is not a pin ({cells[0]} to {cells[1]})")
        table.append({"from": froms, "to": tos, "signals": cells[2], "bound": bound,
                      "launch": {domain_of(net) for name in froms for net in CLOCK_NETS[name]},
                      "capture": {domain_of(net) for name in tos for net in CLOCK_NETS[name]}})
    return table


# ---------------------------------------------------------------- inputs of one run
def read_log(run):
    try:
        return (run / "nextpnr.log").read_text().splitlines()
    except OSError as error:
        stop(f"log: {error}")


def read_results(run, checks):
    try:
        report = json.loads((run / "report.json").read_text())
        design = json.loads((run / "routed.json").read_text())
        module = next(iter(design["modules"].values()))
    except (OSError, ValueError, KeyError, StopIteration) as error:
        checks.fail(f"routed results: {error}")
        return None, None
    for key in ("fmax", "critical_paths", "utilization", "detailed_net_timings"):
        if key not in report:
            checks.fail(f"report.json has no {key} section")
    return report, module


def check_finished(run, lines, checks):
    try:
        code = int((run / "exit_code").read_text().strip())
    except (OSError, ValueError) as error:
        checks.fail(f"no readable exit code of nextpnr: {error}")
        code = None
    if code not in (None, 0):
        checks.fail(f"nextpnr exited with {code}")
    if FINISHED not in lines:
        checks.fail("nextpnr did not finish (no 'Program finished normally' line)")
    ends = [i for i, line in enumerate(lines) if ROUTE_END.match(line)]
    if not ends:
        checks.fail("no end of routing in nextpnr.log")
        return None
    return ends[-1]


# ---------------------------------------------------------------- final timing section
def check_fmax(section, report, checks):
    logged = {}
    for line in section:
        if "Max frequency for" not in line:
            continue
        match = FMAX_LINE.match(line)
        related = RELATED_FMAX_LINE.match(line)
        if match:
            logged[match.group(2)] = (float(match.group(3)), float(match.group(5)))
            if match.group(1) == "Warning":
                checks.fail(f"Fmax failure logged as a warning, so --timing-allow-fail was set: {line}")
        elif related:
            if related.group(5) == "FAIL" or related.group(1) != "Info":
                checks.fail(f"related-clock path misses its constraint: {line}")
        else:
            checks.fail(f"Fmax line not understood: {line}")
    if not logged:
        checks.fail("no Fmax section after routing")
    if "Info: Slack histogram:" not in section:
        checks.fail("final timing section incomplete (no slack histogram after routing)")

    fmax = report.get("fmax", {})
    if set(fmax) != set(logged):
        checks.fail(f"clocks of report.json {sorted(fmax)} differ from the log {sorted(logged)}")

    print("\nclock                                     constraint   achieved   verdict")
    for clock, figures in sorted(fmax.items()):
        try:
            achieved, constraint = float(figures["achieved"]), float(figures["constraint"])
        except (KeyError, TypeError, ValueError):
            checks.fail(f"report.json Fmax of {clock} not understood: {figures}")
            continue
        if clock in logged and (abs(logged[clock][0] - achieved) > 0.006 or abs(logged[clock][1] - constraint) > 0.006):
            checks.fail(f"Fmax of {clock} differs between the log {logged[clock]} and report.json")
        verdict = "PASS" if achieved > constraint else "FAIL"
        if verdict == "FAIL":
            checks.fail(f"{clock} reaches {achieved:.2f} MHz against {constraint:.2f} MHz")
        print(f"{clock:<40} {constraint:>8.2f} {achieved:>10.2f}   {verdict}")


# nextpnr 0.11 prints the hold list only when it holds a violation, so a clean run has no hold
# line. The check reads that absence as zero only inside a complete final timing section and
# after every ERROR line of the log has been accounted for.
def check_hold(section, checks):
    count = None
    shown = 0
    for line in section:
        if "Hold/min" not in line:
            continue
        header = HOLD_HEADER.match(line)
        if header:
            if count is not None:
                checks.fail("two hold lists in the final timing section")
            count = int(header.group(1))
        elif HOLD_LINE.match(line):
            shown += 1
            if line.startswith("Warning"):
                checks.fail(f"hold violation logged as a warning, so --timing-allow-fail was set: {line}")
        else:
            checks.fail(f"hold line not understood: {line}")
    if count is None and shown:
        checks.fail(f"{shown} hold violation lines without the hold list header")
    if count is not None and shown != min(count, 10):
        checks.fail(f"hold list announces {count} violations but shows {shown}")
    if count:
        checks.fail(f"{count} hold violations after routing")
    if count is None:
        print("\nhold violations after routing: 0 (no hold list, which nextpnr prints only when it is not empty)")
    else:
        print(f"\nhold violations after routing: {count}")


def check_errors(lines, checks):
    errors = [line for line in lines if line.startswith("ERROR:")]
    for line in errors:
        if not (FMAX_LINE.match(line) or HOLD_LINE.match(line) or RELATED_FMAX_LINE.match(line)):
            checks.fail(f"nextpnr error: {line}")
    tallies = [TALLY_LINE.match(line) for line in lines if TALLY_LINE.match(line)]
    if tallies and int(tallies[-1].group(2)) != len(errors):
        checks.fail(f"nextpnr counts {tallies[-1].group(2)} errors but the log holds {len(errors)} ERROR lines")
    if not tallies and errors:
        checks.fail("ERROR lines without the closing tally of nextpnr")


# ---------------------------------------------------------------- clock crossings
def output_net_names(module, cell, port):
    bits = set(module["cells"][cell]["connections"].get(port, []))
    return [name for name, net in module["netnames"].items() if bits.intersection(net["bits"])]


def capture_key(event, cell, port, module):
    key = clock_key(event)
    if key != ASYNC:
        return domain_of(key)
    cell_type = module["cells"].get(cell, {}).get("type")
    if cell_type == "TRELLIS_IO":
        return "pad"
    output = CLOCK_CONTROL.get((cell_type, port))
    if output:
        for name in output_net_names(module, cell, output):
            if any(name in nets for nets in CLOCK_NETS.values()):
                return domain_of(name)
    return f"<async {cell_type}.{port}>"


def end_kind(module, cell, port):
    cell_type, pin, parameter, value = ASYNC_SET_CLEAR
    found = module["cells"].get(cell, {})
    if found.get("type") == cell_type and port == pin and found.get("parameters", {}).get(parameter, "").strip() == value:
        return "set/clear"
    return "data"


def pin_key(port):
    return "pin " + re.sub(r"\[\d+\]$", "", port)


def start_key(netlist, cell, port):
    if netlist.type_of(cell) == "TRELLIS_IO":
        return pin_key(netlist.pad_port(cell))
    return f"{netlist.type_of(cell)}.{port}"


# Launch keys of one end point, each marked True when unclocked: clock nets, and the pins and
# other cell outputs behind an unclocked start
def launch_keys(netlist, cell, port):
    keys = {}
    for kind, name in sources(netlist, cell, port):
        if kind == "clock":
            keys[name.removeprefix("$glbnet$")] = False
        elif kind == "pad":
            keys[pin_key(name)] = True
        else:
            keys[name] = True
    return keys


def collect_crossings(section, report, module, checks):
    logged = {}
    headers = set()
    for line in section:
        header = CROSS_HEADER.match(line)
        if header:
            headers.add((header.group(1), header.group(2)))
        if line.startswith("Info: Max delay"):
            match = MAX_DELAY_LINE.match(line)
            if not match:
                checks.fail(f"cross-domain line not understood: {line}")
                continue
            logged[(match.group(1), match.group(2))] = float(match.group(3))
    if headers != set(logged):
        checks.fail(f"cross-domain section incomplete: {len(headers)} path reports, {len(logged)} Max delay lines")

    netlist = Netlist({"modules": {"top": module}})
    crossings = {}
    pads = {}

    def entry(launch, capture, unclocked):
        item = crossings.setdefault((launch, capture), {"reported": None, "arrival": None, "path": "",
                                                        "unclocked": False, "points": {}})
        item["unclocked"] |= unclocked
        return item

    def point(item, cell, port, arrival):
        kind = end_kind(module, cell, port)
        old = item["points"].get((cell, port), (kind, 0.0))
        item["points"][(cell, port)] = (kind, max(arrival, old[1]))

    reported = set()
    for path in report.get("critical_paths", []):
        launch, capture = clock_key(path["from"]), clock_key(path["to"])
        if launch is None or capture is None:
            checks.fail(f"critical path clocks not understood: {path['from']} -> {path['to']}")
            continue
        if launch == capture and launch != ASYNC:
            continue
        reported.add((path["from"], path["to"]))
        delay = sum(step["delay"] for step in path["path"])
        if (path["from"], path["to"]) in logged and abs(logged[(path["from"], path["to"])] - delay) > 0.006:
            checks.fail(f"delay of {path['from']} -> {path['to']} differs between the log and report.json")
        start, end = path["path"][0]["from"], path["path"][-1]["to"]
        unclocked = launch == ASYNC
        if unclocked:
            if start["cell"] not in netlist.cells:
                checks.fail(f"start point {start['cell']} of an unclocked path is not in routed.json")
                continue
            launch = start_key(netlist, start["cell"], start["port"])
        launch = domain_of(launch)
        capture = capture_key(path["to"], end["cell"], end["port"], module)
        where = f"{start['cell']}.{start['port']} -> {end['cell']}.{end['port']}"
        if capture == "pad":
            pads[(launch, end["cell"])] = max(delay, pads.get((launch, end["cell"]), 0.0))
            continue
        item = entry(launch, capture, unclocked)
        item["reported"] = max(delay, item["reported"] or 0.0)
        item["path"] = where
        if unclocked:
            point(item, end["cell"], end["port"], delay)
    if reported != set(logged):
        checks.fail("cross-domain pairs differ between the log and report.json")

    # report.json labels every end point of a net with the launch clock of its first entry. An end
    # point with several entries is reached from several launch clocks, so its largest arrival is
    # charged to every clock whose registers or pins feed it, found by walking the netlist back.
    # An unclocked entry is walked back as well, to name its pins and lock outputs.
    entries = {}
    for net in report.get("detailed_net_timings", []):
        for endpoint in net["endpoints"]:
            entries.setdefault((endpoint["cell"], endpoint["port"]), []).append((net["event"], endpoint))
    shared = 0
    for (cell, port), found in entries.items():
        capture = capture_key(found[0][1]["event"], cell, port, module)
        if capture is None:
            checks.fail(f"net timing clock not understood: {found[0][1]['event']}")
            continue
        events = {event for event, _ in found}
        if len(found) == 1 and ASYNC not in events:
            launches = {clock_key(found[0][0]): False}
        else:
            shared += len(found) > 1
            if cell not in netlist.cells:
                checks.fail(f"end point {cell}.{port} of the net timings is not in routed.json")
                continue
            launches = launch_keys(netlist, cell, port)
            if ASYNC in events and not any(launches.values()):
                checks.fail(f"unclocked end point {cell}.{port} reaches no pin or lock output in routed.json")
        if None in launches:
            checks.fail(f"net timing clock not understood: {found[0][0]}")
            continue
        arrival = max(float(endpoint["delay"][1]) for _, endpoint in found)
        for key, unclocked in launches.items():
            launch = domain_of(key)
            if launch == capture and launch != ASYNC:
                continue
            if capture == "pad":
                pads[(launch, cell)] = max(arrival, pads.get((launch, cell), 0.0))
                continue
            item = entry(launch, capture, unclocked)
            item["arrival"] = max(arrival, item["arrival"] or 0.0)
            if unclocked:
                point(item, cell, port, arrival)
    print(f"\n{shared} of {len(entries)} timed end points are fed from several launch clocks and are "
          "charged to each of them")
    return crossings, pads


def check_crossings(crossings, pads, table, checks):
    print("\nclock crossing                      nextpnr ns   arrival ns    bound ns   verdict")
    for (launch, capture), item in sorted(crossings.items()):
        rows = [row for row in table if launch in row["launch"] and capture in row["capture"]]
        numeric = [row["bound"] for row in rows if isinstance(row["bound"], float)]
        figures = [value for value in (item["reported"], item["arrival"]) if value is not None]
        worst = max(figures)
        name = f"{launch} -> {capture}"
        data = sorted((arrival, cell, port) for (cell, port), (kind, arrival) in item["points"].items()
                      if kind == "data")
        if not rows:
            bound_text, verdict = "-", "FAIL"
            checks.fail(f"crossing {name} ({item['path'] or 'from the net timings'}) has no row in the crossing table")
        elif any(row["bound"] == "open" for row in rows):
            bound_text, verdict = "open", "FAIL"
            checks.fail(f"crossing {name} has an open bound in the crossing table")
        elif numeric:
            bound = min(numeric)
            bound_text = f"{bound:.2f}"
            verdict = "PASS" if worst <= bound else "FAIL"
            if verdict == "FAIL":
                checks.fail(f"crossing {name} takes {worst:.2f} ns against its bound of {bound:.2f} ns")
        elif any(row["bound"] == "pad" for row in rows):
            bound_text, verdict = "pad", "PASS"
        elif item["unclocked"] and data:
            bound_text, verdict = "none", "FAIL"
            arrival, cell, port = data[-1]
            checks.fail(f"crossing {name} has no numeric bound, but {len(data)} of its end points are neither "
                        f"an asynchronous set nor clear, the latest {cell}.{port} at {arrival:.2f} ns")
        elif item["unclocked"] and not item["points"]:
            bound_text, verdict = "none", "FAIL"
            checks.fail(f"crossing {name} has no numeric bound and no end point that could be classified")
        else:
            bound_text, verdict = "none", "PASS"
        reported = f"{item['reported']:.2f}" if item["reported"] is not None else "-"
        arrival = f"{item['arrival']:.2f}" if item["arrival"] is not None else "-"
        print(f"{name:<34} {reported:>11} {arrival:>12} {bound_text:>11}   {verdict}")

    for row in table:
        if not isinstance(row["bound"], float) and row["bound"] != "pad":
            continue
        for launch in sorted(row["launch"]):
            for capture in sorted(row["capture"]):
                if (launch, capture) not in crossings:
                    checks.fail(f"bounded crossing {launch} -> {capture} ({row['signals']}) is not in the routed report")

    print(f"\n{'unclocked end points':<34}{'set/clear':>11} {'latest ns':>10}{'data':>11} {'latest ns':>10}")
    for (launch, capture), item in sorted(crossings.items()):
        if not item["unclocked"]:
            continue
        groups = {}
        for kind, arrival in item["points"].values():
            groups.setdefault(kind, []).append(arrival)
        columns = "".join(f"{len(groups.get(kind, [])):>11} "
                          + (f"{max(groups[kind]):>10.2f}" if kind in groups else f"{'-':>10}")
                          for kind in ("set/clear", "data"))
        print(f"{launch + ' -> ' + capture:<34}{columns}")

    print("\noutput pad paths                      fastest ns  slowest ns   (judged by io_timing.py)")
    groups = {}
    for (launch, cell), delay in pads.items():
        port = re.sub(r"\[\d+\]", "", cell.split("$")[0])
        groups.setdefault((launch, port), []).append(delay)
    for (launch, port), delays in sorted(groups.items()):
        print(f"{launch + ' -> ' + port:<34} {min(delays):>11.2f} {max(delays):>11.2f}")


# nextpnr 0.11.1 has no timing arc from the LOCK output of a PLL, so lock_timing.py, run by
# nextpnr after routing, gives the routed delay of each lock net to every one of its inputs. An
# end point behind logic is accepted only as an asynchronous set or clear, and a data end point
# must sit on the lock net itself, where its route delay is held to the numeric bound of its row.
def check_lock_paths(run, module, table, checks):
    path = run / "lock_timing.json"
    try:
        timing = json.loads(path.read_text())
    except (OSError, ValueError):
        checks.fail(f"no readable {path.name}, so no path from a PLL lock is judged")
        return
    netlist = Netlist({"modules": {"top": module}})
    print("\nlock end point                                     kind        route ns    bound ns   verdict")
    for name, cell in sorted(netlist.cells.items()):
        if cell["type"] != "EHXPLLL" or not netlist.bits(name, "LOCK"):
            continue
        if name not in timing:
            checks.fail(f"{path.name} has no delays of {name}.LOCK")
            continue
        routed = {(user[0], user[2]): float(user[3]) for user in timing[name]["users"]}
        sinks = {sink for bit in netlist.bits(name, "LOCK") for sink in netlist.sinks.get(bit, [])}
        if set(routed) != sinks:
            checks.fail(f"{path.name} gives {len(routed)} inputs of {name}.LOCK, routed.json {len(sinks)}")
            continue
        reached = forward(netlist, name, "LOCK")
        for kind in ("io_logic", "clock", "pad", "unknown"):
            for cell_name, port in sorted(reached[kind]):
                checks.fail(f"{name}.LOCK reaches {cell_name}.{port}, which the check cannot judge")
        clears = 0
        for cell_name, port in sorted(reached["register"]):
            if end_kind(module, cell_name, port) == "set/clear":
                clears += 1
                continue
            where = f"{cell_name}.{port}"
            if (cell_name, port) not in routed:
                checks.fail(f"{name}.LOCK reaches the data input {where} through logic, which has no routed figure")
                continue
            clocks = [netlist.net_name(bit) for bit in netlist.bits(cell_name, "CLK")]
            capture = domain_of(clocks[0].removeprefix("$glbnet$")) if clocks and clocks[0] else None
            numeric = [row["bound"] for row in table if "PLL locks" in row["launch"] and capture in row["capture"]
                       and isinstance(row["bound"], float)]
            delay = routed[(cell_name, port)]
            if not numeric:
                checks.fail(f"{name}.LOCK reaches the data input {where} in {capture}, and no PLL locks row "
                            "gives that domain a numeric bound")
                continue
            verdict = "PASS" if delay <= min(numeric) else "FAIL"
            if verdict == "FAIL":
                checks.fail(f"{name}.LOCK to {where} takes {delay:.2f} ns against its bound of {min(numeric):.2f} ns")
            print(f"{where[:50]:<50} {'data':<10} {delay:>9.2f} {min(numeric):>11.2f}   {verdict}")
        print(f"{name + '.LOCK':<50} {'set/clear':<10} {'-':>9} {'none':>11}   PASS ({clears} inputs)")


# ---------------------------------------------------------------- utilisation
def check_utilisation(lines, report, checks):
    logged = {}
    starts = [i for i, line in enumerate(lines) if line == "Info: Device utilisation:"]
    if not starts:
        checks.fail("no device utilisation section in nextpnr.log")
    else:
        for line in lines[starts[-1] + 1:]:
            if not line.strip():
                break
            match = UTILISATION_LINE.match(line.replace("\t", " "))
            if not match:
                checks.fail(f"utilisation line not understood: {line}")
                continue
            logged[match.group(1)] = (int(match.group(2)), int(match.group(3)))

    print("\ncell                  used  available")
    utilization = report.get("utilization", {})
    for cell in CELLS:
        figures = utilization.get(cell)
        if not isinstance(figures, dict) or not all(isinstance(figures.get(k), int) for k in ("used", "available")):
            checks.fail(f"report.json has no utilisation of {cell}")
            continue
        if logged and logged.get(cell) != (figures["used"], figures["available"]):
            checks.fail(f"utilisation of {cell} differs between the log {logged.get(cell)} and report.json")
        print(f"{cell:<16} {figures['used']:>9} {figures['available']:>10}")


# ---------------------------------------------------------------- placement picture
def unit_of(name):
    head = re.split(r"[.$\\]", name.lstrip("\\"), maxsplit=1)[0]
    return head if head in UNIT_COLOURS else None


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(sum((pixels[y][x] for x in range(width)), ())) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def cell_colour(name):
    unit = unit_of(name)
    if unit is None:
        return None
    red, green, blue = UNIT_COLOURS[unit]
    quadrant = re.search(r"quadrant\[(\d)\]", name)
    if quadrant and unit in ("gen", "datapath"):
        shade = 1.0 - 0.2 * int(quadrant.group(1))
        return (int(red * shade), int(green * shade), int(blue * shade))
    return (red, green, blue)


def placement_picture(module, output, checks):
    tiles = {}
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        colour = cell_colour(name)
        if match and colour:
            key = (int(match.group(1)), int(match.group(2)))
            tiles.setdefault(key, {}).setdefault(colour, 0)
            tiles[key][colour] += 1
    if not tiles:
        checks.fail("no placed cells of a known unit in routed.json")
        return
    width = max(x for x, _ in tiles) + 1
    height = max(y for _, y in tiles) + 1
    scale = 3
    pixels = [[(255, 255, 255)] * (width * scale) for _ in range(height * scale)]
    for (x, y), colours in tiles.items():
        colour = max(colours, key=colours.get)
        for dy in range(scale):
            for dx in range(scale):
                pixels[y * scale + dy][x * scale + dx] = colour

    # quadrant and centre outlines
    for region in ("q0", "q1", "q2", "q3", "centre"):
        x0, y0, x1, y1 = REGIONS[region]
        left, top = x0 * scale, y0 * scale
        right = min((x1 + 1) * scale, width * scale) - 1
        bottom = min((y1 + 1) * scale, height * scale) - 1
        if left > right or top > bottom:
            continue
        for x in range(left, right + 1):
            pixels[top][x] = pixels[bottom][x] = (0, 0, 0)
        for y in range(top, bottom + 1):
            pixels[y][left] = pixels[y][right] = (0, 0, 0)
    write_png(output, width * scale, height * scale, pixels)
    print(f"\nplacement picture: {output}")


def main():
    parser = argparse.ArgumentParser(description="Check and summarize one routed nextpnr run.")
    parser.add_argument("run", type=Path, help="folder with nextpnr.log, exit_code, report.json and routed.json")
    parser.add_argument("picture", type=Path, nargs="?", help="placement picture to write (PNG)")
    parser.add_argument("--spec", type=Path, default=SPEC, help="specification holding the crossing table")
    args = parser.parse_args()

    checks = Checks()
    table = read_crossing_table(args.spec)
    lines = read_log(args.run)
    print(f"run {args.run}")

    route_end = check_finished(args.run, lines, checks)
    report, module = read_results(args.run, checks)
    if report is not None:
        section = lines[route_end + 1:] if route_end is not None else []
        check_fmax(section, report, checks)
        check_hold(section, checks)
        check_errors(lines, checks)
        crossings, pads = collect_crossings(section, report, module, checks)
        check_crossings(crossings, pads, table, checks)
        check_lock_paths(args.run, module, table, checks)
        check_utilisation(lines, report, checks)
        if args.picture:
            placement_picture(module, args.picture, checks)

    if checks.failures:
        print()
        for message in checks.failures:
            print(f"FAIL: {message}")
        sys.exit(1)
    print("\nPASS: every clock, hold, crossing and section checked")


if __name__ == "__main__":
    main()
