#!/usr/bin/env python3
# ============================================================================
# pinplan.py : pin plan, LPF and pin table generator
# ============================================================================
"""Write the LPF and the pin table from the pin plan."""

import argparse
import json
import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LPF_PATH = ROOT / "constr" / "bf_top.lpf"
RST_PATH = ROOT / "doc" / "pins.rst"
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"


def iodb_path():
    base = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
    return Path(base) / "ECP5" / DEVICE / "iodb.json"


def load_pins():
    """Ball name -> dict(bank, row, col, pio, function, dqs) for the package."""
    with open(iodb_path()) as handle:
        database = json.load(handle)
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for ball, site in database["packages"][PACKAGE].items():
        meta = metadata[(site["row"], site["col"], site["pio"])]
        pins[ball] = {
            "bank": meta["bank"],
            "row": site["row"],
            "col": site["col"],
            "pio": site["pio"],
            "function": meta.get("function", ""),
            "dqs": meta.get("dqs", ""),
        }
    return pins


# ---------------------------------------------------------------- I/O standards
LVDS_IN = "IO_TYPE=LVDS DIFFRESISTOR=100"
LVDS_OUT = "IO_TYPE=LVDS"
CMOS_IN = "IO_TYPE=LVCMOS33"
CMOS_PULLUP = "IO_TYPE=LVCMOS33 PULLMODE=UP"
CMOS_OUT = "IO_TYPE=LVCMOS33 DRIVE=8"
CMOS_FAST = "IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST"

# ---------------------------------------------------------------- pin plan
# (group, port, ball, attributes, note).  Differential ports list the true
# (A) ball only; the complement ball of the pair is implied.

LEFT_LANES = ["C2", "D4", "D2", "F2", "F5", "J6", "K5", "K4",
              "P4", "R4", "V4", "W4", "T3", "P2", "V1", "V3",
              "L2", "N1"]
RIGHT_LANES = ["F22", "J21", "K22", "K23", "L25", "N26",
               "P23", "R23", "V23", "W23", "T24", "P25", "V26", "V24"]


def lane_note(lane):
    if lane < 8:
        return "AFE0 lane %d" % lane
    if lane < 16:
        return "AFE1 lane %d" % (lane - 8)
    if lane < 24:
        return "AFE2 lane %d" % (lane - 16)
    return "AFE3 lane %d" % (lane - 24)


def plan():
    rows = []

    # ADC, left side
    rows.append(("ADC left", "bclk_l", "H3", LVDS_IN, "AFE0 bit clock, PCLK pair"))
    rows.append(("ADC left", "fclk_l", "K2", LVDS_IN, "AFE0 frame clock"))
    for lane, ball in enumerate(LEFT_LANES):
        rows.append(("ADC left", "adc_d[%d]" % lane, ball, LVDS_IN, lane_note(lane)))

    # ADC, right side
    rows.append(("ADC right", "bclk_r", "H24", LVDS_IN, "AFE3 bit clock, PCLK pair"))
    rows.append(("ADC right", "fclk_r", "K25", LVDS_IN, "AFE3 frame clock"))
    for index, ball in enumerate(RIGHT_LANES):
        lane = 18 + index
        rows.append(("ADC right", "adc_d[%d]" % lane, ball, LVDS_IN, lane_note(lane)))

    # output link, next to PLL_LINK
    rows.append(("Link", "link_d[0]", "C25", LVDS_OUT, "lane 0"))
    rows.append(("Link", "link_d[1]", "D23", LVDS_OUT, "lane 1"))
    rows.append(("Link", "link_clk", "D25", LVDS_OUT, "forwarded 300 MHz clock"))
    rows.append(("Link", "link_d[2]", "F25", LVDS_OUT, "lane 2"))

    # reference clocks
    rows.append(("Clock", "refclk_sys", "A2", CMOS_IN, "REFCLK to PLL_SYS (upper left PLL)"))
    rows.append(("Clock", "refclk_link", "A24", CMOS_IN, "REFCLK to PLL_LINK (upper right PLL)"))

    # host port, trigger, reset, status
    rows.append(("Host", "host_sck", "A12", CMOS_IN, "quad-SPI clock, PCLK pin"))
    rows.append(("Host", "host_cs_n", "E11", CMOS_PULLUP, ""))
    for bit, ball in enumerate(["D11", "C11", "B11", "A10"]):
        rows.append(("Host", "host_io[%d]" % bit, ball, CMOS_FAST, ""))
    rows.append(("Control", "trig", "E8", CMOS_IN, "TRIG"))
    rows.append(("Control", "reset_n", "D8", CMOS_PULLUP, "RESET_N"))
    rows.append(("Control", "status_aligned", "C6", CMOS_OUT, ""))
    rows.append(("Control", "status_irq", "B6", CMOS_OUT, ""))

    # AFE control SPI
    rows.append(("AFE control", "afe_sclk", "B4", CMOS_OUT, ""))
    rows.append(("AFE control", "afe_sdata", "A4", CMOS_OUT, ""))
    for bit, ball in enumerate(["D5", "C5", "E6", "D6"]):
        rows.append(("AFE control", "afe_cs_n[%d]" % bit, ball, CMOS_OUT, "AFE%d" % bit))

    # SDRAM, bank 1
    dq_balls = ["E13", "E14", "D13", "D14", "C13", "C14", "B13", "B14",
                "A14", "A15", "D16", "E16", "B16", "C16", "A16", "A17"]
    for bit, ball in enumerate(dq_balls):
        rows.append(("SDRAM", "sd_dq[%d]" % bit, ball, CMOS_FAST, ""))
    rows.append(("SDRAM", "sd_dqm[0]", "B17", CMOS_FAST, ""))
    rows.append(("SDRAM", "sd_dqm[1]", "C17", CMOS_FAST, ""))
    rows.append(("SDRAM", "sd_clk", "D17", CMOS_FAST, ""))
    rows.append(("SDRAM", "sd_cs_n", "E17", CMOS_FAST, ""))
    rows.append(("SDRAM", "sd_ras_n", "C18", CMOS_FAST, ""))
    rows.append(("SDRAM", "sd_cas_n", "D18", CMOS_FAST, ""))
    rows.append(("SDRAM", "sd_we_n", "E19", CMOS_FAST, ""))
    rows.append(("SDRAM", "sd_ba[0]", "D19", CMOS_FAST, ""))
    rows.append(("SDRAM", "sd_ba[1]", "C19", CMOS_FAST, ""))
    address_balls = ["B19", "A18", "A19", "A21", "A22", "B21", "C21",
                     "D21", "E21", "C22", "D22", "A23", "B23"]
    for bit, ball in enumerate(address_balls):
        rows.append(("SDRAM", "sd_a[%d]" % bit, ball, CMOS_FAST, ""))
    rows.append(("SDRAM", "sd_cke", "A25", CMOS_OUT,
                 "static after power-up, shares the pair of refclk_link"))

    return rows


# nominal frequencies of the clock ports
FREQUENCIES = [
    ("refclk_sys", 20),
    ("refclk_link", 20),
    ("host_sck", 50),
    ("bclk_l", 240),
    ("bclk_r", 240),
]

BANK_VCCIO = {0: "3.3", 1: "3.3", 2: "2.5", 3: "2.5", 4: "3.3", 6: "2.5", 7: "2.5"}


def complement(pins, ball):
    """Ball of the B pin that pairs with the A pin ``ball``."""
    site = pins[ball]
    for other, info in pins.items():
        if (info["row"], info["col"], info["pio"]) == (site["row"], site["col"], "B"):
            return other
    raise KeyError("no complement for %s" % ball)


# ---------------------------------------------------------------- LPF
def render_lpf(rows):
    out = [
        "# " + "=" * 76,
        "# bf_top.lpf : pins, I/O standards and clock frequencies",
        "# " + "=" * 76,
        "# Generated by flow/pinplan.py from its pin plan. Edit the generator, not this file.",
        "",
    ]

    out.append("# clocks")
    width = max(len(port) for port, _ in FREQUENCIES) + 2
    for port, mhz in FREQUENCIES:
        out.append('FREQUENCY PORT %-*s %d MHZ;' % (width, '"%s"' % port, mhz))

    group = None
    width = max(len(row[1]) for row in rows) + 2
    for name, port, ball, attributes, _ in rows:
        if name != group:
            out.append("")
            out.append("# " + name.lower())
            group = name
        quoted = '"%s"' % port
        out.append('LOCATE COMP %-*s SITE %-6s;' % (width, quoted, '"%s"' % ball))
        out.append('IOBUF PORT  %-*s %s;' % (width, quoted, attributes))
    out.append("")
    return "\n".join(out)


# ---------------------------------------------------------------- pin table
def table(header, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for record in body:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(record, widths)).rstrip())
    lines.append(rule)
    return lines


def standard(attributes):
    io_type = attributes.split()[0].split("=")[1]
    extra = attributes.split()[1:]
    return io_type, " ".join(extra) if extra else "-"


def render_rst(rows, pins):
    out = [
        ".. " + "=" * 76,
        ".. pins.rst : pin and bank table",
        ".. " + "=" * 76,
        ".. Generated by flow/pinplan.py from its pin plan. Edit the generator, not this file.",
        "",
        "Pin and Bank Table",
        "==================",
        "",
        "The table lists every top-level port of bf_top with its ball on the %s %s,"
        % (DEVICE, PACKAGE),
        "its bank, the PIO site from the Trellis database and its I/O standard.",
        "A differential port names its true ball, and the complement ball is given beside it.",
        "",
    ]
    body = []
    for _, port, ball, attributes, note in rows:
        info = pins[ball]
        io_type, extra = standard(attributes)
        pair = complement(pins, ball) if io_type == "LVDS" else "-"
        site = "R%dC%d%s" % (info["row"], info["col"], info["pio"])
        function = info["function"] or "-"
        body.append([port, ball, pair, str(info["bank"]), site, function, io_type, extra, note or "-"])
    out += table(["Port", "Ball", "Comp.", "Bank", "Site", "Function", "Standard", "Options", "Use"], body)
    out.append("")

    out += [
        "The receivers of a side share one edge clock, taken from the bit clock through the",
        "edge clock bridge into both banks of the side, and one CLKDIVF per side clocks both",
        "banks. The table below gives the lanes in each bank. The mask has bit i set for side",
        "lane i in the bank without the bit clock (bit 18 on the left and bit 14 on the right",
        "stand for the frame clock). It is the SECOND_BANK value of adc_top for a build with a",
        "second divider in that bank, and bf_top sets SECOND_BANK to 0.",
        "",
    ]
    body = []
    for side, clock, first, count in (("left", "bclk_l", 0, 18), ("right", "bclk_r", 18, 14)):
        ball_of = {port: ball for _, port, ball, _, _ in rows}
        clock_bank = pins[ball_of[clock]]["bank"]
        names = ["adc_d[%d]" % lane for lane in range(first, first + count)] + ["fclk_" + side[0]]
        banks = sorted({pins[ball_of[name]]["bank"] for name in names})
        mask = sum(1 << i for i, name in enumerate(names) if pins[ball_of[name]]["bank"] != clock_bank)
        for bank in banks:
            members = [i for i, name in enumerate(names) if pins[ball_of[name]]["bank"] == bank]
            lanes = ", ".join("FCLK" if i == count else str(first + i) for i in members)
            body.append([side, str(bank), "yes" if bank == clock_bank else "no", lanes,
                         "-" if bank == clock_bank else "%d'h%X" % (count + 1, mask)])
    out += table(["Side", "Bank", "Bit clock", "Lanes (ADC_D index)", "Mask"], body)
    out.append("")

    out += [
        "Bank voltages and use are summarized below.",
        "",
    ]
    use = {}
    for _, port, ball, attributes, _ in rows:
        bank = pins[ball]["bank"]
        count = 2 if attributes.startswith(LVDS_OUT) else 1  # LVDS uses both balls of its pair
        use[bank] = use.get(bank, 0) + count
    available = {}
    for info in pins.values():
        available[info["bank"]] = available.get(info["bank"], 0) + 1
    body = []
    for bank in sorted(available):
        vccio = BANK_VCCIO.get(bank, "-")
        body.append([str(bank), vccio, str(use.get(bank, 0)), str(available[bank])])
    out += table(["Bank", "VCCIO (V)", "Balls used", "Balls bonded"], body)
    out.append("")
    return "\n".join(out)


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="fail if a committed file differs")
    parser.add_argument("--lpf", type=Path, default=LPF_PATH)
    parser.add_argument("--rst", type=Path, default=RST_PATH)
    args = parser.parse_args()

    pins = load_pins()
    rows = plan()
    for _, port, ball, _, _ in rows:
        if ball not in pins:
            sys.exit("pinplan: %s is placed on %s, which is not a %s ball" % (port, ball, PACKAGE))
    outputs = [(args.lpf, render_lpf(rows)), (args.rst, render_rst(rows, pins))]

    if args.check:
        stale = []
        for path, text in outputs:
            if not path.exists() or path.read_text() != text:
                stale.append(str(path))
        if stale:
            sys.exit("pinplan: not the generator's output: " + ", ".join(stale))
        print("pinplan: %d ports, committed files match" % len(rows))
        return

    for path, text in outputs:
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        print("pinplan: wrote %s" % path)


if __name__ == "__main__":
    main()
