# ============================================================================
# test_pinplan.py : legality checks of the committed pin constraints
# ============================================================================
import json
import os
import re
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
LPF = Path(os.environ.get("PINPLAN_LPF", ROOT / "constr" / "bf_top.lpf"))
IODB = Path(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")) / "ECP5" / "LFE5U-85F" / "iodb.json"
PACKAGE = "CABGA554"


# ---------------------------------------------------------------- top-level ports
def bus(name, width):
    return ["%s[%d]" % (name, bit) for bit in range(width)]


LEFT_PAIRS = bus("adc_d", 32)[:18] + ["bclk_l", "fclk_l"]
RIGHT_INPUT_PAIRS = bus("adc_d", 32)[18:] + ["bclk_r", "fclk_r"]
LINK_PAIRS = bus("link_d", 3) + ["link_clk"]
SDRAM = (["sd_clk", "sd_cke", "sd_cs_n", "sd_ras_n", "sd_cas_n", "sd_we_n"]
         + bus("sd_ba", 2) + bus("sd_a", 13) + bus("sd_dqm", 2) + bus("sd_dq", 16))
BANK0 = (["refclk_sys", "trig", "reset_n", "host_sck", "host_cs_n"] + bus("host_io", 4)
         + ["afe_sclk", "afe_sdata"] + bus("afe_cs_n", 4) + ["status_aligned", "status_irq"])
SINGLE_ENDED = BANK0 + ["refclk_link"] + SDRAM
PORTS = LEFT_PAIRS + RIGHT_INPUT_PAIRS + LINK_PAIRS + SINGLE_ENDED

FREQUENCIES = {"refclk_sys": 20.0, "refclk_link": 20.0, "host_sck": 50.0, "bclk_l": 240.0, "bclk_r": 240.0}
VCCIO = {"LVDS": 2.5, "LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVCMOS18": 1.8}
PLANNED_VCCIO = {0: 3.3, 1: 3.3, 4: 3.3, 2: 2.5, 3: 2.5, 6: 2.5, 7: 2.5}


# ---------------------------------------------------------------- inputs
@pytest.fixture(scope="module")
def balls():
    assert IODB.exists(), "Trellis database not found at %s" % IODB
    database = json.loads(IODB.read_text())
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    table = {}
    for ball, site in database["packages"][PACKAGE].items():
        meta = metadata[(site["row"], site["col"], site["pio"])]
        table[ball] = dict(site, bank=meta["bank"], function=meta.get("function", ""))
    return table


LOCATE = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$')
IOBUF = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)+)\s*;$')
FREQUENCY = re.compile(r'^FREQUENCY\s+PORT\s+"([^"]+)"\s+([0-9.]+)\s+MHZ\s*;$')


def parse(text):
    """Return (sites, buffers, frequencies, errors) of an LPF text."""
    sites, buffers, frequencies, errors = {}, {}, {}, []
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        match = LOCATE.match(line)
        if match:
            if match.group(1) in sites:
                errors.append("%s located twice" % match.group(1))
            sites[match.group(1)] = match.group(2)
            continue
        match = IOBUF.match(line)
        if match:
            if match.group(1) in buffers:
                errors.append("%s has two IOBUF lines" % match.group(1))
            buffers[match.group(1)] = dict(item.split("=") for item in match.group(2).split())
            continue
        match = FREQUENCY.match(line)
        if match:
            frequencies[match.group(1)] = float(match.group(2))
            continue
        errors.append("line %d not parsed: %s" % (number, line))
    return sites, buffers, frequencies, errors


def check(text, balls):
    sites, buffers, frequencies, errors = parse(text)

    # every port placed and buffered, nothing else
    for port in PORTS:
        if port not in sites:
            errors.append("%s has no pin" % port)
        if port not in buffers:
            errors.append("%s has no I/O standard" % port)
    for port in set(sites) | set(buffers):
        if port not in PORTS:
            errors.append("%s is not a top-level port" % port)

    # legal balls, each used once, complements included
    used = {}
    bank_of = {}
    for port, ball in sites.items():
        if ball not in balls:
            errors.append("%s on %s, not a %s ball" % (port, ball, PACKAGE))
            continue
        info = balls[ball]
        bank_of[port] = info["bank"]
        if info["bank"] == 8:
            errors.append("%s on configuration bank 8" % port)
        claimed = [ball]
        if buffers.get(port, {}).get("IO_TYPE") == "LVDS" and info["pio"] != "A":
            errors.append("%s on %s, pio %s is not the true pin of an A/B pair" % (port, ball, info["pio"]))
        elif buffers.get(port, {}).get("IO_TYPE") == "LVDS":
            partner = [b for b, other in balls.items()
                       if (other["row"], other["col"], other["pio"]) == (info["row"], info["col"], "B")]
            if len(partner) != 1:
                errors.append("%s on %s has no bonded complement" % (port, ball))
            claimed += partner
        for item in claimed:
            if item in used:
                errors.append("ball %s used by %s and %s" % (item, used[item], port))
            used[item] = port

    # standards, termination and bank voltages
    vccio = {}
    for port, options in buffers.items():
        io_type = options.get("IO_TYPE")
        if io_type not in VCCIO:
            errors.append("%s has unknown IO_TYPE %s" % (port, io_type))
            continue
        differential = port in LEFT_PAIRS + RIGHT_INPUT_PAIRS + LINK_PAIRS
        if differential and io_type != "LVDS":
            errors.append("%s must be LVDS, is %s" % (port, io_type))
        if not differential and io_type != "LVCMOS33":
            errors.append("%s must be LVCMOS33, is %s" % (port, io_type))
        if port in LEFT_PAIRS + RIGHT_INPUT_PAIRS and options.get("DIFFRESISTOR") != "100":
            errors.append("%s lacks DIFFRESISTOR=100" % port)
        if port in LINK_PAIRS and "DIFFRESISTOR" in options:
            errors.append("%s is an output with input termination" % port)
        if port in bank_of:
            bank = bank_of[port]
            if io_type == "LVDS" and bank not in (2, 3, 6, 7):
                errors.append("%s is LVDS in bank %d" % (port, bank))
            vccio.setdefault(bank, set()).add(VCCIO[io_type])
    for bank, voltages in sorted(vccio.items()):
        if len(voltages) > 1:
            errors.append("bank %d mixes VCCIO %s" % (bank, sorted(voltages)))
        elif bank in PLANNED_VCCIO and voltages != {PLANNED_VCCIO[bank]}:
            errors.append("bank %d at %s V, planned %s V" % (bank, voltages.pop(), PLANNED_VCCIO[bank]))

    # sides and banks of the plan
    left = [port for port in sites if bank_of.get(port) in (6, 7) and buffers.get(port, {}).get("IO_TYPE") == "LVDS"]
    right = [port for port in sites if bank_of.get(port) in (2, 3) and buffers.get(port, {}).get("IO_TYPE") == "LVDS"]
    if sorted(left) != sorted(LEFT_PAIRS):
        errors.append("left side holds %d pairs, planned %d" % (len(left), len(LEFT_PAIRS)))
    if sorted(right) != sorted(RIGHT_INPUT_PAIRS + LINK_PAIRS):
        errors.append("right side holds %d pairs, planned %d" % (len(right), len(RIGHT_INPUT_PAIRS + LINK_PAIRS)))
    if len({bank_of.get(port) for port in LINK_PAIRS}) != 1:
        errors.append("link pairs span more than one bank")
    for port in BANK0:
        if port in bank_of and bank_of[port] != 0:
            errors.append("%s in bank %d, planned bank 0" % (port, bank_of[port]))
    for port in SDRAM:
        if port in bank_of and bank_of[port] not in (1, 4):
            errors.append("%s in bank %d, planned bank 1 or 4" % (port, bank_of[port]))

    # clock inputs on their dedicated pins
    def function(port):
        return balls.get(sites.get(port), {}).get("function", "")

    for port, bank in (("refclk_sys", 0), ("refclk_link", 1)):
        if not re.fullmatch(r"[UL][LR]C_GPLL\dT_IN", function(port)) or bank_of.get(port) != bank:
            errors.append("%s is not on a GPLL true input of bank %d" % (port, bank))
    if function("refclk_sys")[:3] == function("refclk_link")[:3]:
        errors.append("refclk_sys and refclk_link feed the same PLL")
    for port in ("bclk_l", "bclk_r", "host_sck"):
        if not function(port).startswith("PCLKT"):
            errors.append("%s is not on a PCLK true input" % port)
    if function("refclk_link")[:3] != "URC" or bank_of.get(LINK_PAIRS[0]) != 2:
        errors.append("link bank is not next to the PLL fed by refclk_link")

    # clock frequencies
    for port, mhz in FREQUENCIES.items():
        if frequencies.get(port) != mhz:
            errors.append("%s frequency %s MHz, expected %s" % (port, frequencies.get(port), mhz))
    return errors


# ---------------------------------------------------------------- tests
def test_committed_lpf_is_legal(balls):
    assert LPF.exists(), "%s missing" % LPF
    errors = check(LPF.read_text(), balls)
    assert errors == [], "\n".join(errors)


def substitute(text, port, site):
    pattern = r'(LOCATE COMP\s+"%s"\s+SITE\s+)"[^"]+"' % re.escape(port)
    changed, count = re.subn(pattern, r'\1"%s"' % site, text)
    assert count == 1
    return changed


MUTATIONS = [
    ("complement pin", lambda t: substitute(t, "adc_d[0]", "C1"), "not the true pin"),
    ("ball used twice", lambda t: substitute(t, "sd_dq[3]", "E13"), "ball E13 used"),
    ("complement reused", lambda t: substitute(t, "status_irq", "C1"), "ball C1 used"),
    ("LVDS in bank 0", lambda t: substitute(t, "fclk_l", "B4"), "is LVDS in bank 0"),
    ("unknown ball", lambda t: substitute(t, "trig", "Z99"), "not a CABGA554 ball"),
    ("lane moved across", lambda t: substitute(t, "adc_d[17]", "P23"), "left side holds 19 pairs"),
    ("refclk off GPLL", lambda t: substitute(t, "refclk_sys", "B8"), "refclk_sys is not on a GPLL"),
    ("missing termination", lambda t: t.replace('"adc_d[5]"       IO_TYPE=LVDS DIFFRESISTOR=100',
                                                 '"adc_d[5]"       IO_TYPE=LVDS'), "adc_d[5] lacks"),
    ("mixed bank voltage", lambda t: t.replace('"sd_we_n"        IO_TYPE=LVCMOS33',
                                                '"sd_we_n"        IO_TYPE=LVCMOS25'), "bank 1 mixes"),
    ("frequency dropped", lambda t: re.sub(r'FREQUENCY PORT "bclk_r".*\n', "", t), "bclk_r frequency"),
    ("garbage line", lambda t: t + "LOCATE COMP adc_d SITE;\n", "not parsed"),
]


@pytest.mark.parametrize("name, mutate, expected", MUTATIONS, ids=[m[0] for m in MUTATIONS])
def test_bad_plan_is_caught(balls, name, mutate, expected):
    text = LPF.read_text()
    bad = mutate(text)
    assert bad != text, "mutation %s did not apply" % name
    errors = check(bad, balls)
    assert errors, "mutation %s passed the checks" % name
    if expected:
        assert any(expected in error for error in errors), "\n".join(errors)


# ---------------------------------------------------------------- top-level module
TOP = Path(os.environ.get("PINPLAN_TOP", ROOT / "rtl" / "top" / "bf_top.sv"))
PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$")


def top_ports(text):
    header = text[text.index("module bf_top"):text.index(");")]
    ports = []
    for line in header.splitlines():
        match = PORT_LINE.match(line)
        if not match:
            continue
        _, high, low, name = match.groups()
        if high is None:
            ports.append(name)
        else:
            ports += ["%s[%d]" % (name, bit) for bit in range(int(low), int(high) + 1)]
    return ports


def test_ports_match_top():
    assert TOP.exists(), "%s missing" % TOP
    ports = top_ports(TOP.read_text())
    assert sorted(ports) == sorted(PORTS), "bf_top ports differ: %s" % sorted(set(ports) ^ set(PORTS))


def test_port_parser_sees_a_missing_port():
    text = re.sub(r".*\bstatus_irq\b.*\n", "", TOP.read_text())
    assert "status_irq" not in top_ports(text) and "status_aligned" in top_ports(text)
