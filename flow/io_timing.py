#!/usr/bin/env python3
# ============================================================================
# io_timing.py : routed pad delays per external interface
# ============================================================================
import argparse
import json
import re
import sys
from pathlib import Path

SPEC = Path(__file__).resolve().parent.parent / "doc" / "specification.rst"
ASYNC = "<async>"

INTERFACES = [
    ("ADC capture", r"adc_d\[\d+\]|[bf]clk_[lr]"),
    ("SDRAM DQM", r"sd_dqm(\[\d+\])?"),
    ("SDRAM", r"sd_[a-z_]+(\[\d+\])?"),
    ("Host quad-SPI", r"host_sck|host_cs_n|host_io(\[\d+\])?"),
    ("TRIG", r"trig"),
    ("AFE control SPI", r"afe_sclk|afe_sdata|afe_cs_n(\[\d+\])?"),
    ("Link", r"link_d(\[\d+\])?|link_clk"),
    ("Reference clocks and reset", r"refclk_sys|refclk_link|reset_n"),
    ("Status outputs", r"status_[a-z_]+"),
]

# SDRAM pin registers that the SDRAM budget places in the I/O cells
IO_CELL_REGISTERS = [
    ("SDRAM commands and address", r"sd_(ras_n|cas_n|we_n)|sd_ba(\[\d+\])?|sd_a(\[\d+\])?", [("output", "OREG")]),
    ("SDRAM DQ", r"sd_dq(\[\d+\])?", [("output", "OREG"), ("enable", "TSREG"), ("input", "IREG")]),
]
LIMITS_TITLE = "Pad limits"

REGISTER_INPUTS = {
    "TRELLIS_FF": {"DI", "M", "CE", "LSR"},
    "DP16KD": None,
    "MULT18X18D": None,
    "ALU54B": None,
    "TRELLIS_RAMW": None,
}
CLOCK_CELLS = {"DCCA", "DCSC", "ECLKBRIDGECS", "ECLKSYNCB", "CLKDIVF", "EHXPLLL", "TRELLIS_ECLKBUF",
               "DLLDELD", "DDRDLL", "DQSBUFM"}
IO_LOGIC = {"IOLOGIC", "SIOLOGIC"}
IO_REGISTERS = {"input": ("FF.INREGMODE", "IREG"), "output": ("OUTREG.OUTREGMODE", "OREG"),
                "enable": ("TSREG.OUTREGMODE", "TSREG")}
COMB_OUTPUTS = {"F", "OFX", "FCO"}


def stop(message):
    sys.exit(f"FAIL: {message}")


def load(path, what):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        stop(f"{what}: {error}")


# ---------------------------------------------------------------- netlist connectivity
class Netlist:
    def __init__(self, design):
        try:
            self.module = next(iter(design["modules"].values()))
            self.cells = self.module["cells"]
        except (KeyError, StopIteration, AttributeError):
            stop("routed netlist has no module with cells")
        self.names = None
        self.ports = {}
        for name, port in self.module.get("ports", {}).items():
            bits = port.get("bits", [])
            offset = port.get("offset", 0)
            for index, bit in enumerate(bits):
                if port.get("upto"):
                    index = len(bits) - 1 - index
                self.ports[bit] = f"{name}[{offset + index}]" if len(bits) > 1 or offset else name
        self.sinks = {}
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell.get("connections", {}).items():
                direction = cell.get("port_directions", {}).get(port)
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.sinks.setdefault(bit, []).append((name, port))

    def net_name(self, bit):
        if self.names is None:
            self.names = {}
            for name, net in self.module.get("netnames", {}).items():
                for each in net.get("bits", []):
                    self.names.setdefault(each, name)
        return self.names.get(bit, str(bit))

    def type_of(self, name):
        return self.cells[name]["type"]

    def bits(self, name, port):
        return [bit for bit in self.cells[name]["connections"].get(port, []) if not isinstance(bit, str)]

    def is_comb(self, name):
        cell = self.cells[name]
        return cell["type"] == "TRELLIS_COMB" and cell["parameters"].get("MODE", "LOGIC") in ("LOGIC", "CCU2")

    def is_constant(self, name):
        return name in ("$PACKER_VCC", "$PACKER_GND")

    def io_logic_mode(self, name, use):
        parameters = self.cells[name]["parameters"]
        modes = [parameters.get(key, "").strip() for key in ("MODE", "IDDRXN.MODE", "ODDRXN.MODE")]
        modes = [mode for mode in modes if mode and mode != "NONE"]
        if any(self.bits(name, port) for port in ("LOADN", "MOVE", "DIRECTION")):
            modes.insert(0, "DELAYF")
        register, label = IO_REGISTERS[use]
        if parameters.get(register, "").strip() == "FF":
            modes.append(label)
        return " ".join(modes)

    # A pad is named by the top-level port on its B pin. nextpnr names the pads it inserts
    # <port>$tr_io, while an instantiated pad cell (BBPD) keeps its instance name.
    def pad_port(self, name):
        for bit in self.bits(name, "B"):
            if bit in self.ports:
                return self.ports[bit]
        if name.endswith("$tr_io"):
            return name[:-len("$tr_io")]
        stop(f"pad cell {name!r} reaches no top-level port and is not named <port>$tr_io")


# Sinks of an input pad or another cell output, walked forward through LUTs and carry cells to
# the first register, I/O logic or clock buffer.
def forward(netlist, pad, port="O"):
    reached = {"register": set(), "io_logic": set(), "clock": set(), "pad": set(), "unknown": set()}
    pending = list(netlist.bits(pad, port))
    seen = set()
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for cell, port in netlist.sinks.get(bit, []):
            kind = netlist.type_of(cell)
            if kind in REGISTER_INPUTS and port == "CLK":
                reached["clock"].add((cell, port))
            elif kind in REGISTER_INPUTS and (REGISTER_INPUTS[kind] is None or port in REGISTER_INPUTS[kind]):
                reached["register"].add((cell, port))
            elif kind == "TRELLIS_COMB" and netlist.cells[cell]["parameters"].get("MODE") == "DPRAM":
                reached["register"].add((cell, port))
            elif netlist.is_comb(cell):
                for output in COMB_OUTPUTS:
                    pending.extend(netlist.bits(cell, output))
            elif kind in IO_LOGIC:
                reached["io_logic"].add((cell, port))
            elif kind in CLOCK_CELLS:
                reached["clock"].add((cell, port))
            elif kind == "TRELLIS_IO":
                reached["pad"].add((cell, port))
            else:
                reached["unknown"].add((cell, port))
    return reached


# Start points behind one cell input, walked back through LUTs and carry cells: pads, and the
# clock nets of registers and I/O logic.
def sources(netlist, cell, port):
    found = set()
    pending = list(netlist.bits(cell, port))
    seen = set()
    while pending:
        bit = pending.pop()
        if bit in seen or bit not in netlist.driver:
            continue
        seen.add(bit)
        driver, driver_port = netlist.driver[bit]
        kind = netlist.type_of(driver)
        if netlist.is_constant(driver):
            continue
        if kind == "TRELLIS_IO":
            found.add(("pad", netlist.pad_port(driver)))
        elif netlist.is_comb(driver):
            for input_port, direction in netlist.cells[driver]["port_directions"].items():
                if direction == "input":
                    pending.extend(netlist.bits(driver, input_port))
        else:
            clocks = [netlist.net_name(bit) for clock in ("CLK", "CLKA", "CLKB", "WCK", "SCLK")
                      for bit in netlist.bits(driver, clock)]
            if clocks:
                found.update(("clock", name) for name in clocks)
            else:
                found.add(("other", f"{kind}.{driver_port}"))
    return found


# ---------------------------------------------------------------- timing report
def arrivals(report):
    if "detailed_net_timings" not in report:
        stop("report.json has no detailed_net_timings (run nextpnr with --detailed-timing-report)")
    table = {}
    for net in report["detailed_net_timings"]:
        for endpoint in net.get("endpoints", []):
            try:
                low, high = float(endpoint["delay"][0]), float(endpoint["delay"][1])
                key = (endpoint["cell"], endpoint["port"])
                table.setdefault(key, []).append((net["event"], endpoint["event"], low, high))
            except (KeyError, IndexError, TypeError, ValueError):
                stop(f"net timing entry not understood: {net.get('net')}")
    return table


def clock_name(event):
    return event.split(" ", 1)[-1].removeprefix("$glbnet$").removesuffix("$TRELLIS_IO_IN")


# ---------------------------------------------------------------- per pin
def input_paths(netlist, timing, pad, port, pins, failures):
    reached = forward(netlist, pad)
    if reached["unknown"]:
        failures.append(f"{port}: input reaches cells of unknown kind {sorted(reached['unknown'])}")
    for cell, _ in sorted(reached["io_logic"]):
        mode = netlist.io_logic_mode(cell, "input")
        pins.append({"port": port, "kind": "input", "untimed": f"into {netlist.type_of(cell)} ({mode})",
                     "io_modes": mode.split()})
    if not any(reached.values()):
        pins.append({"port": port, "kind": "input", "untimed": "drives nothing"})
    if reached["clock"]:
        users = sorted({netlist.type_of(cell) + ("." + pin if pin == "CLK" else "") for cell, pin in reached["clock"]})
        pins.append({"port": port, "kind": "clock", "untimed": f"clock into {', '.join(users)}"})
    # report.json does not say which launch clock each entry of an end point belongs to, so where
    # the pad shares a register input with other start points the pin gets the range of all its
    # entries, which contains the pad's own figures.
    figures = []
    shared = False
    for cell, cell_port in sorted(reached["register"]):
        entries = timing.get((cell, cell_port), [])
        if not entries:
            failures.append(f"{port}: no routed figure for the register input {cell}.{cell_port}")
            continue
        shared |= len(entries) > 1 or sources(netlist, cell, cell_port) != {("pad", port)}
        figures.extend(entries)
    if figures:
        pins.append({"port": port, "kind": "input", "fastest": min(entry[2] for entry in figures),
                     "slowest": max(entry[3] for entry in figures),
                     "clocks": sorted({clock_name(entry[1]) for entry in figures}), "shared": shared})


def output_paths(netlist, timing, pad, port, pins, failures):
    connections = netlist.cells[pad]["connections"]
    for data_port, io_port, kind in (("I", "IOLDO", "output"), ("T", "IOLTO", "enable")):
        if netlist.bits(pad, io_port):
            driver = netlist.driver.get(netlist.bits(pad, io_port)[0], (None, None))[0]
            mode = netlist.io_logic_mode(driver, kind) if driver else "?"
            pins.append({"port": port, "kind": kind, "untimed": f"from {netlist.type_of(driver)} ({mode})",
                         "io_modes": mode.split()})
            continue
        if not connections.get(data_port):
            continue
        drivers = [netlist.driver.get(bit, (None, None))[0] for bit in netlist.bits(pad, data_port)]
        if all(driver is None or netlist.is_constant(driver) for driver in drivers):
            pins.append({"port": port, "kind": kind, "untimed": "constant"})
            continue
        entries = [entry for entry in timing.get((pad, data_port), []) if entry[1] == ASYNC]
        if not entries:
            failures.append(f"{port}: no routed figure for the pad input {data_port}")
            continue
        launches = sources(netlist, pad, data_port)
        pins.append({"port": port, "kind": kind, "fastest": min(entry[2] for entry in entries),
                     "slowest": max(entry[3] for entry in entries),
                     "clocks": sorted(clock_name(name) if source == "clock" else f"{source} {name}"
                                      for source, name in launches),
                     "shared": len(launches) > 1})


# ---------------------------------------------------------------- report
def natural(port):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", port)]


def interface_of(port):
    for name, pattern in INTERFACES:
        if re.fullmatch(pattern, port):
            return name
    return "Not in an interface"


def summarize(pins, show_pins):
    print("interface                              kind     pins  fastest ns  slowest ns  clocks or reason")
    order = [name for name, _ in INTERFACES] + ["Not in an interface"]
    for interface in order:
        members = [pin for pin in pins if pin["interface"] == interface]
        if not members and interface == "Not in an interface":
            continue
        if not members:
            print(f"{interface:<38} -           0           -           -  no pins in this design")
            continue
        for kind in ("input", "output", "enable", "clock"):
            timed = [pin for pin in members if pin["kind"] == kind and "untimed" not in pin]
            untimed = [pin for pin in members if pin["kind"] == kind and "untimed" in pin]
            if timed:
                clocks = sorted({clock for pin in timed for clock in pin["clocks"]})
                note = ", ".join(clocks)
                shared = [pin["port"] for pin in timed if pin["shared"]]
                if shared:
                    note += f" (range over several start points: {', '.join(sorted(shared, key=natural))})"
                print(f"{interface:<38} {kind:<8} {len(timed):>4} {min(p['fastest'] for p in timed):>11.2f} "
                      f"{max(p['slowest'] for p in timed):>11.2f}  {note}")
            reasons = {}
            for pin in untimed:
                reasons.setdefault(pin["untimed"], []).append(pin["port"])
            for reason, ports in sorted(reasons.items()):
                print(f"{interface:<38} {kind:<8} {len(ports):>4} {'-':>11} {'-':>11}  "
                      f"not timed by nextpnr, {reason}: {', '.join(sorted(ports, key=natural))}")
        if show_pins:
            for pin in sorted(members, key=lambda pin: (pin["kind"], natural(pin["port"]))):
                if "untimed" in pin:
                    print(f"    {pin['port']:<20} {pin['kind']:<8} not timed, {pin['untimed']}")
                else:
                    print(f"    {pin['port']:<20} {pin['kind']:<8} {pin['fastest']:6.2f} {pin['slowest']:6.2f}  "
                          f"{', '.join(pin['clocks'])}")


# ---------------------------------------------------------------- pad limits of the specification
def read_pad_limits(spec):
    try:
        lines = Path(spec).read_text().splitlines()
    except OSError as error:
        stop(f"specification: {error}")
    title = next((i for i in range(len(lines) - 1)
                  if lines[i].strip() == LIMITS_TITLE and re.fullmatch(r"[-=~^]{4,}", lines[i + 1].strip())), None)
    if title is None:
        stop(f"no {LIMITS_TITLE} section in {spec}")
    borders = []
    for index in range(title + 2, len(lines)):
        if re.fullmatch(r"=+( +=+)+", lines[index]):
            borders.append(index)
            if len(borders) == 3:
                break
        elif re.fullmatch(r"[-=~^]{4,}", lines[index].strip()) and not borders:
            break
    if len(borders) < 3:
        stop(f"no pad limit table in the {LIMITS_TITLE} section of {spec}")
    columns = [match.start() for match in re.finditer(r"=+", lines[borders[0]])]

    def cells_of(line):
        return [line[start:(columns[k + 1] if k + 1 < len(columns) else len(line))].strip()
                for k, start in enumerate(columns)]

    header = cells_of(lines[borders[0] + 1])
    if header[:4] != ["Interface", "Direction", "Slowest ns", "Fastest ns"]:
        stop(f"pad limit table header not understood: {header}")
    limits = {}
    for line in lines[borders[1] + 1:borders[2]]:
        cells = cells_of(line)
        if not line.strip() or not cells[0]:
            continue
        figures = []
        for text in cells[2:4]:
            if text == "-":
                figures.append(None)
            elif re.fullmatch(r"-?\d+\.\d+", text):
                figures.append(float(text))
            else:
                stop(f"pad limit not understood: {text!r} ({cells[0]} {cells[1]})")
        if cells[1] not in ("input", "output", "enable"):
            stop(f"pad limit direction not understood: {cells[1]!r} ({cells[0]})")
        if (cells[0], cells[1]) in limits:
            stop(f"two pad limits for {cells[0]} {cells[1]}")
        limits[(cells[0], cells[1])] = tuple(figures)
    if not limits:
        stop(f"empty pad limit table in {spec}")
    return limits


# Each timed pin against the limits of its interface and direction. A group of timed pins
# without a row fails, and a row of two dashes judges nothing.
def check_limits(pins, limits, failures):
    print("\npad limits                             kind     pins  slowest ns     limit  fastest ns     limit  verdict")
    groups = {}
    for pin in pins:
        if "untimed" not in pin:
            groups.setdefault((pin["interface"], pin["kind"]), []).append(pin)
    for (interface, kind), members in sorted(groups.items()):
        slowest = max(pin["slowest"] for pin in members)
        fastest = min(pin["fastest"] for pin in members)
        if (interface, kind) not in limits:
            failures.append(f"{interface} {kind}: no row in the pad limit table of the specification")
            print(f"{interface:<38} {kind:<8} {len(members):>4} {slowest:>11.2f} {'-':>9} {fastest:>11.2f} {'-':>9}  FAIL")
            continue
        upper, lower = limits[(interface, kind)]
        misses = []
        for pin in sorted(members, key=lambda pin: natural(pin["port"])):
            if upper is not None and pin["slowest"] > upper:
                misses.append(f"{pin['port']} {kind}: {pin['slowest']:.2f} ns over the limit of {upper:.2f} ns")
            if lower is not None and pin["fastest"] < lower:
                misses.append(f"{pin['port']} {kind}: {pin['fastest']:.2f} ns under the limit of {lower:.2f} ns")
        failures.extend(f"{interface} {miss}" for miss in misses)
        verdict = "not judged" if upper is None and lower is None else "FAIL" if misses else "PASS"
        upper_text = "-" if upper is None else f"{upper:.2f}"
        lower_text = "-" if lower is None else f"{lower:.2f}"
        print(f"{interface:<38} {kind:<8} {len(members):>4} {slowest:>11.2f} {upper_text:>9} {fastest:>11.2f} "
              f"{lower_text:>9}  {verdict}")


# ---------------------------------------------------------------- SDRAM pin registers
def check_io_cells(netlist, pins, failures):
    print("\nSDRAM pin registers                    kind     pins  in the I/O cell")
    for name, cell in sorted(netlist.cells.items()):
        if cell["type"] == "TRELLIS_FF" and "syn_useioff" in cell.get("attributes", {}):
            failures.append(f"{name}: register marked for its I/O cell (syn_useioff) is placed in the fabric")
    ports = sorted(set(netlist.ports.values()), key=natural)
    for group, pattern, registers in IO_CELL_REGISTERS:
        members = [port for port in ports if re.fullmatch(pattern, port)]
        if not members:
            failures.append(f"{group}: no top-level port matches {pattern}, so its I/O cell registers are not checked")
        for kind, label in registers:
            placed = 0
            for port in members:
                entries = [pin for pin in pins if pin["port"] == port and pin["kind"] == kind]
                timed = [pin for pin in entries if "untimed" not in pin]
                if timed:
                    side = "from" if kind == "input" else "to"
                    failures.append(f"{port} {kind}: register in the fabric, {timed[0]['fastest']:.2f} to "
                                    f"{timed[0]['slowest']:.2f} ns of routing {side} the pad")
                elif not any(label in pin.get("io_modes", []) for pin in entries):
                    found = ", ".join(pin["untimed"] for pin in entries) or "no path"
                    failures.append(f"{port} {kind}: no {label} in the I/O cell ({found})")
                else:
                    placed += 1
            print(f"{group:<38} {kind:<8} {len(members):>4}  {placed} ({label})")


def main():
    parser = argparse.ArgumentParser(description="Routed pad-to-register and register-to-pad delays per interface.")
    parser.add_argument("routed", help="routed netlist written by nextpnr --write")
    parser.add_argument("report", help="report written by nextpnr --report --detailed-timing-report")
    parser.add_argument("--pins", action="store_true", help="list every pin as well")
    parser.add_argument("--spec", type=Path, default=SPEC, help="specification holding the pad limit table")
    args = parser.parse_args()

    limits = read_pad_limits(args.spec)
    netlist = Netlist(load(args.routed, "routed netlist"))
    timing = arrivals(load(args.report, "report"))
    pads = sorted(name for name in netlist.cells if netlist.type_of(name) == "TRELLIS_IO")
    if not pads:
        stop("no pads in the routed netlist")

    pins = []
    failures = []
    for pad in pads:
        port = netlist.pad_port(pad)
        direction = netlist.cells[pad]["parameters"].get("DIR")
        if direction not in ("INPUT", "OUTPUT", "BIDIR"):
            failures.append(f"{port}: pad direction {direction!r} not understood")
            continue
        if direction in ("INPUT", "BIDIR"):
            input_paths(netlist, timing, pad, port, pins, failures)
        if direction in ("OUTPUT", "BIDIR"):
            output_paths(netlist, timing, pad, port, pins, failures)
    for pin in pins:
        pin["interface"] = interface_of(pin["port"])

    summarize(pins, args.pins)
    print("\nInputs run from the fabric side of the pad to the first register, outputs from the last")
    print("register to the pad, both from nextpnr's routed arrival times. Pad buffer delays are not")
    print("part of nextpnr's model.")
    check_limits(pins, limits, failures)
    check_io_cells(netlist, pins, failures)
    if failures:
        print()
        for message in failures:
            print(f"FAIL: {message}")
        sys.exit(1)
    print("\nPASS: every pad figure within its limit and every SDRAM pin register in its I/O cell")


if __name__ == "__main__":
    main()
