#!/usr/bin/env python3
# ============================================================================
# scangen.py : scan tables, SDRAM images and test cases
# ============================================================================
import argparse
import os
import sys
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bfmodel import frame, law, module, record, scan  # noqa: E402
from bfmodel.fit import Fitter  # noqa: E402
from bfmodel.datapath import gain_trim  # noqa: E402
from bfmodel.fixed import LINE_DEPTH, T_INIT  # noqa: E402
from bfmodel.generator import delays, tap, unwrap_tap  # noqa: E402

DEFAULT_LATENCY = 128
CASE_SEG_START = [0] + [32 * k for k in range(1, 12)] + [LINE_DEPTH]
FIRST_TRIGGER = 300



# ---------------------------------------------------------------- test cases

CASES = {
    "short": {
        "records": [7, 0, 3071, 2],
        "lengths": [64, 256, 128, 200],
        "spacing": [1001, 1150, 1089, 1232],
        "seed": 1,
        "shift": 1,
    },
    "ecc": {
        "records": [1, 4, 5, 6],
        "lengths": [96, 160, 128, 64],
        "spacing": [1013, 1100, 1077],
        "seed": 2,
        "shift": 2,
        # (event, word, bits flipped in the stored 72-bit word)
        "errors": [(0, 70, (5,)), (0, 130, (67,)), (1, 64 * 5 + 33, (12,)), (1, 64 * 6 + 17, (3, 40)),
                   (3, 2 * 64 + 9, (0, 71))],
    },
    "enable": {
        # ENABLE rises 400 samples before trigger 0, which then finds event 0 still in its fetch
        "records": [20, 21, 22],
        "lengths": [128, 64, 96],
        "spacing": [2901, 1100, 1203],
        "seed": 5,
        "shift": 3,
        "enable_lead": 400,
    },
    "full": {
        # events of the full table at the sector corners and centre, one-sample line between two full ones
        "table_events": [0, 1023, 528, 31],
        "records": [12, 13, 14, 15],
        "lengths": [2048, 1, 2048, 512],
        "spacing": [2301, 2400, 2281],
        "seed": 4,
        "shift": 2,
    },
    "underrun": {
        "records": [3, 9, 10, 11],
        "lengths": [64, 128, 96, 160],
        # t1 lands inside line 0 plus T_INIT, t2 finds event 2 still in its fetch
        "spacing": [104, 293, 1961, 1147],
        "seed": 3,
        "shift": 3,
    },
    "long": {
        "summary": "Full-length lines follow each other at the 4.9 kHz peak pulse rate, with trigger spacings "
                   "alternating between 4,081 and 4,082 REFCLK periods (4,900.2 Hz on average). Every line must "
                   "find its event armed, so every frame is valid and no trigger underruns or is rejected.",
        "table_events": [64, 999, 515],
        "records": [16, 17, 18],
        "lengths": [2048, 2048, 2048],
        "spacing": [4081, 4082, 4081, 4082, 4081],
        "seed": 6,
        "shift": 2,
        "read_rows_only": True,
    },
    "early": {
        "summary": "Trigger 1 comes inside line 0 and trigger 2 one sample before line 0's length plus T_INIT, so "
                   "both are rejected and use up events 1 and 2. Triggers 3 and 4 form lines with events 3 and 0.",
        "records": [24, 25, 26, 27],
        "lengths": [256, 64, 128, 96],
        "spacing": [100, 251, 1665, 1400],
        "seed": 7,
        "shift": 2,
        "read_rows_only": True,
    },
    "lane_error": {
        "summary": "One serial bit of one sample is inverted on its ADC lane during line 1 (config key "
                   "lane_error: edge, element, bit), and one bit of the AFE3 frame clock in a later frame (key "
                   "fclk_error: edge). The frames hold the model's result for the corrupted sample, and the frame "
                   "clock error changes nothing, because the frame boundary is set at training.",
        "records": [7, 0],
        "lengths": [64, 256],
        "spacing": [1001],
        "seed": 9,
        "shift": 1,
        "sample_errors": [(1400, 21, 10)],
        "fclk_error": 1500,
    },
    "phase_move": {
        "summary": "From trigger 2 on, TRIG reaches the module one dp cycle (12.5 ns) early, so the slot phase moves "
                   "one cycle earlier while the frames of line 1 are on the link, at the minimum spacing plus one "
                   "sample. The frames are those of triggers on their REFCLK edges, and those sent on the moved grid "
                   "start 12.5 ns earlier in their link slots. The arrival tick moves from 0 to 1, next to "
                   "DECISION_EDGE 2, so the capture alarm is set.",
        "records": [33, 34, 35, 36],
        "lengths": [128, 256, 200, 96],
        "spacing": [1400, 353, 1500],
        "seed": 10,
        "shift": 1,
        "trig_skew": [(2, -1), (3, -1)],
    },
    "phase_move_back": {
        "summary": "Trigger 2 reaches the module one dp cycle (12.5 ns) early while the frames of line 1 are on the "
                   "link, and trigger 3, on its REFCLK edge, moves the slot phase back once line 2 has left the link. "
                   "The frames are those of triggers on their REFCLK edges. The arrival tick moves from 0 to 1, next to "
                   "DECISION_EDGE 2, and back.",
        "records": [33, 34, 35, 36],
        "lengths": [128, 256, 200, 96],
        "spacing": [1400, 353, 1500],
        "seed": 10,
        "shift": 1,
        "trig_skew": [(2, -1)],
    },
    "phase_move_back_line": {
        "summary": "Trigger 1 reaches the module one dp cycle (12.5 ns) early and starts a 400-sample line. Trigger 2, "
                   "on its REFCLK edge, comes while line 1 is at sample 22 on the link and is rejected, but it moves "
                   "the slot phase back. The cut slot lasts one dp cycle and holds no window close at DECISION_EDGE "
                   "2. Line 1 runs on. Its frames from link slot t + 24 of the move on must be the frames below in "
                   "their own link slots or, from the first frame whose taps leave the generators after a strobe "
                   "that the element front end drops at the move, invalid with beam data 0. Trigger 3 starts a line "
                   "after the move. The frames are those of triggers on their REFCLK edges, and those counted below "
                   "differ from the frames of samples read one REFCLK index off, so a sample index one ahead fails "
                   "line 3, and line 1 as far as it stays valid. The arrival tick moves from 0 to 1, next to "
                   "DECISION_EDGE 2, and back.",
        "records": [64, 65, 66, 67],
        "lengths": [128, 400, 64, 200],
        "spacing": [400, 150, 2000],
        "seed": 26,
        "shift": 1,
        "trig_skew": [(1, -1)],
        # the move and the lines judged after it
        "move": 2,
        "index_claim": [1, 3],
    },
    "arm_phase_move": {
        "summary": "LATENCY 600 and 400-sample lines. Trigger 1 comes at the minimum spacing and waits in the queue. "
                   "Trigger 2 reaches the module one dp cycle early, 25 slots into the arm of event 1, and moves the "
                   "slot phase. Line 1 must still start armed and valid. Line 2 underruns, because the fetch of "
                   "event 2 cannot start before line 0 has left the generators. The arrival tick moves from 0 to 1, next to "
                   "DECISION_EDGE 2, so the capture alarm is set.",
        "records": [37, 38, 39],
        "lengths": [400, 400, 400],
        "spacing": [496, 513],
        "seed": 11,
        "shift": 2,
        "latency": 600,
        "trig_skew": [(2, -1)],
    },
    "saturation_hold": {
        "summary": "Every element holds +2047 on the edges that the lines read and SHIFT is 0, so every beam of "
                   "every valid frame clips. From trigger 1 on, TRIG reaches the module one dp cycle early. Trigger 1 "
                   "comes in the middle of line 0 and is rejected, but it moves the slot phase, and the rings hold "
                   "for the skipped cycles. SATURATIONS must count each valid frame once. The arrival tick moves from 0 "
                   "to 1, next to DECISION_EDGE 2, so the capture alarm is set.",
        "records": [40, 41, 42],
        "lengths": [256, 64, 64],
        "spacing": [200, 1700],
        "seed": 12,
        "shift": 0,
        "trig_skew": [(1, -1), (2, -1)],
        "constant_samples": 2047,
        "read_rows_only": True,
    },
    "latency_max": {
        "summary": "LATENCY at the largest value of the corner tile table. Event 0 of the full table holds the "
                   "deepest taps of the table, floor(d) - m = -40 on beams 0 to 2 and -39 on beam 3 of element 0, "
                   "reached from samples 1,037, 1,607, 1,406 and 1,013 of beams 0 to 3 to the end of the line, so "
                   "its full-length line reads the oldest samples that the delay lines must still hold. Event 1023 holds the newest taps. Both lines are valid.",
        "table_events": [0, 1023],
        "records": [70, 71],
        "lengths": [2048, 512],
        "spacing": [2301],
        "seed": 26,
        "shift": 2,
        "latency": 1976,
        "read_rows_only": True,
    },
    "latency_min": {
        "summary": "LATENCY at the smallest value of the corner tile table. Event 1023 of the full table holds the "
                   "newest taps of the table, floor(d) + 1 - m = 55 at sample 0, so the first samples of its line "
                   "read the samples written last into the delay lines. Both lines are valid.",
        "table_events": [1023, 528],
        "records": [72, 73],
        "lengths": [384, 256],
        "spacing": [1201],
        "seed": 27,
        "shift": 2,
        "latency": 87,
        "read_rows_only": True,
    },
    "latency_clamp": {
        "summary": "LATENCY at the clamp of the register, 2,074, the largest LATENCY of the zero delay law. Events "
                   "466 and 747 of the full table for the corner tile are taken because no tap of their full-length "
                   "lines comes before the zero law. Their smallest floor(d) - m is 0 on beams 0 to 2 and 1 on "
                   "beam 3, so at 2,074 their oldest taps lie one slot inside the delay-line window on every beam. "
                   "Both lines are valid.",
        "table_events": [466, 747],
        "records": [74, 75],
        "lengths": [2048, 2048],
        "spacing": [2301],
        "seed": 28,
        "shift": 2,
        "latency": 2074,
        "read_rows_only": True,
    },
    "load": {
        "summary": "Short lines at the 4.9 kHz peak pulse rate, with trigger spacings alternating between 4,081 and "
                   "4,082 REFCLK periods, keep one fetch running per line while the host streams table records.",
        "records": [28, 29, 30],
        "lengths": [64, 64, 64],
        "spacing": [4081, 4082, 4081, 4082],
        "seed": 8,
        "shift": 2,
        "read_rows_only": True,
    },
    "aperture_lines": {
        "summary": "The dynamic receive aperture is on from ENABLE. Every turn-on sample comes from the turn-on law "
                   "at F-number 1.0, which puts most of them inside these short lines, and the overrides listed "
                   "below place single elements and beams at sample 0, at a segment boundary and one sample either "
                   "side of it, at the last sample, at the line length and at 2,048 and above. Elements 12 and 13 "
                   "of beam 3, a pair of the first tree level, are on and off over samples 20 to 199 of event 0, "
                   "and elements 14 and 15 of beam 2 over the whole line. Triggers 1 and 3 come exactly at the "
                   "minimum spacing, and trigger 4 one sample before it, which is rejected.",
        "records": [44, 45, 46, 47],
        "lengths": [256, 192, 256, 128],
        "spacing": [352, 2600, 352, 223],
        "seed": 21,
        "shift": 1,
        "aperture": True,
        "turn_on_f_number": 1.0,
        # (event, element, beam, turn-on sample, condition)
        "turn_on": [
            (0, 0, 0, 0, "sample 0"), (0, 0, 1, 0, "sample 0"), (0, 0, 2, 0, "sample 0"), (0, 0, 3, 0, "sample 0"),
            (0, 1, 0, 1, "sample 1"),
            (0, 8, 1, 96, "segment boundary"), (0, 9, 1, 95, "before a boundary"),
            (0, 10, 1, 97, "after a boundary"), (0, 11, 2, 224, "segment boundary"),
            (0, 2, 0, 255, "last sample"), (0, 3, 0, 256, "line length"), (0, 4, 0, 2048, "2,048"),
            (0, 6, 0, 0xFFFF, "0xFFFF"), (0, 7, 0, 0x1005, "0x1005"),
            (0, 12, 3, 20, "pair, on first"), (0, 13, 3, 200, "pair, on last"),
            (0, 14, 2, 0, "pair, on"), (0, 15, 2, 0xFFFF, "pair, never"),
            (1, 16, 0, 64, "segment boundary"), (1, 17, 1, 0, "sample 0"), (1, 18, 2, 192, "line length"),
            (1, 19, 3, 0x0800, "2,048"),
            (2, 20, 0, 128, "segment boundary"), (2, 21, 1, 1, "sample 1"), (2, 22, 2, 0x8000, "0x8000"),
            (2, 24, 3, 100, "pair, on first"), (2, 25, 3, 101, "pair, on last"),
            (3, 26, 0, 32, "segment boundary"), (3, 27, 1, 127, "last sample"), (3, 28, 2, 0, "sample 0"),
        ],
        "claims": ["midline", "zero", "segment", "never", "pair", "back_to_back"],
    },
    "aperture_phase_move": {
        "summary": "The aperture is on. From trigger 1 on, TRIG reaches the module one dp cycle early. Trigger 1 comes "
                   "while line 0 is at sample 120 in the generators and is rejected, but it moves the slot phase, and "
                   "the rings hold for the skipped cycles. Twelve elements of line 0 turn on within three samples of "
                   "the hold, on every beam. Their frames on the link around the move fall in the grid search, so "
                   "each of them is judged by the frames from link slot t + 24 of the move on, which differ when "
                   "the element stays off. Triggers 2 and 3 form lines on the moved phase, the second at the minimum "
                   "spacing. The arrival tick moves from 0 to 1, next to DECISION_EDGE 2, so the capture alarm is set.",
        "records": [48, 49, 50, 51],
        "lengths": [256, 64, 256, 192],
        "spacing": [232, 2700, 352],
        "seed": 22,
        "shift": 1,
        "trig_skew": [(1, -1), (2, -1), (3, -1)],
        "aperture": True,
        "turn_on_f_number": 1.0,
        # (element, beam, samples after the one in progress at the phase move)
        "hold_turn_on": [(30, 0, -3), (31, 1, -2), (32, 2, -1), (33, 3, -1), (34, 0, 0), (35, 1, 0), (36, 2, 0),
                         (37, 3, 0), (38, 0, 1), (39, 1, 1), (40, 2, 2), (41, 3, 3)],
        "claims": ["midline", "hold", "back_to_back"],
    },
    "aperture_dp_reset": {
        "summary": "The aperture is on. A dp reset comes while line 0 is at sample 128 in the generators, where some "
                   "of its elements are on and others still off. The lines of triggers 1 and 2 after the reset start "
                   "at event 0 and run with the aperture, which CONTROL keeps through the reset, and their frames are "
                   "bit exact, so no element keeps the enable of the cut line. Trigger 2 comes at the minimum spacing.",
        "records": [52, 53],
        "lengths": [256, 256],
        "spacing": [3400, 352],
        "seed": 23,
        "shift": 1,
        "aperture": True,
        "turn_on_f_number": 1.0,
        # (trigger, line sample in the generators)
        "dp_reset": (0, 128),
        "claims": ["midline", "dp_reset", "back_to_back"],
    },
    "aperture_block3": {
        "summary": "Block 3 words with bit errors. Line 0 runs with the aperture and a corrected error in the turn-on "
                   "sample of element 20, beam 1, which must be used with its correction. Line 1 runs with the "
                   "aperture and an uncorrectable block 3 word, so the whole line is invalid and LAST_BAD_EVENT reads "
                   "1. APERTURE_ENABLE is cleared during line 1, so line 2 runs without the aperture. Its event holds "
                   "an uncorrectable block 3 word too, which is counted and sets STATUS ecc_uncorrectable, while "
                   "the line stays valid and LAST_BAD_EVENT keeps 1. The counters, LAST_BAD_EVENT and the ECC bits "
                   "of STATUS are read during every line (config key ecc_check), and the ECC bits are cleared after "
                   "each read.",
        "records": [54, 55, 56, 57, 58],
        "lengths": [256, 256, 256, 256, 128],
        "spacing": [1300, 1300, 1300],
        "seed": 24,
        "shift": 1,
        "aperture": True,
        "aperture_writes": [(1, False)],
        "turn_on_f_number": 1.0,
        "errors": [(0, 3 * 64 + 20, (16 + 3,)), (1, 3 * 64 + 9, (3, 30)), (2, 3 * 64 + 33, (5, 50))],
        "ecc_checks": True,
        "claims": ["midline", "block3"],
    },
    "aperture_enable_switch": {
        "summary": "APERTURE_ENABLE is written during lines 0, 1 and 2 in the generators, after the initial load of "
                   "their own event and before that of the next (config key aperture_write). Line 0 runs without the "
                   "aperture, line 1 at the minimum spacing with it, line 2 without it again, and line 3 at the "
                   "minimum spacing with it. Every line's frames differ from those of the other mode.",
        "records": [60, 61, 62, 63],
        "lengths": [128, 128, 128, 128],
        "spacing": [224, 2700, 224],
        "seed": 25,
        "shift": 1,
        "aperture": False,
        "aperture_writes": [(0, True), (1, False), (2, True)],
        "turn_on_f_number": 0.6,
        "claims": ["midline", "switch"],
    },
}


# TRIG two and three dp cycles off. triggers.txt holds the REFCLK edge on which the slot timer
# counts each trigger, so a TRIG 37.5 ns before its edge is given as 12.5 ns late on the edge
# before. A TRIG halfway between two edges is counted on the earlier one when the frames arrive
# on tick e + 2 of the phase of trigger 0, and on the later one when they arrive on tick e + 1.
def move_line_summary(sample):
    return (
        f"Trigger 2 comes while line 1 is at sample {sample} on the link and is rejected. Line 1 runs on, and "
        "its frames from link slot t + 24 of the move on must be the frames below in their own link slots or, "
        "from the first frame whose taps leave the generators after a strobe that the element front end drops "
        "or that the ADC side marks stale at a move after its trigger, invalid with beam data 0. Trigger 3 "
        "starts a line after the move, which must be exact. The frames are those of triggers on the REFCLK "
        "edges of triggers.txt, and those counted below differ from the frames of samples read one REFCLK "
        "index off in either direction, so a sample index one off fails line 3, and line 1 as far as it stays "
        "valid.")


MOVE_LINE_SUMMARY = move_line_summary(22)

CASES["phase_move_early2_line"] = dict(
    CASES["phase_move_back_line"],
    summary="Trigger 1 reaches the module two dp cycles (25 ns) before its REFCLK edge, halfway between two "
            "edges. The slot timer counts it on the edge before, 25 ns late, as a move back by two cycles, and "
            "triggers.txt gives that edge. It starts a 400-sample line. Trigger 2, on its REFCLK edge, moves the "
            "slot phase forward by two cycles. " + MOVE_LINE_SUMMARY + " The arrival tick moves from 0 to 2, "
            "on DECISION_EDGE 2, and back.",
    trig_skew=[(1, 2)],
)

CASES["phase_move_early3_line"] = dict(
    CASES["phase_move_back_line"],
    summary="Trigger 1 reaches the module three dp cycles (37.5 ns) before its REFCLK edge, which is 12.5 ns "
            "after the edge before. The slot timer counts it there as a move back by one cycle, and "
            "triggers.txt gives that edge. It starts a 400-sample line. Trigger 2, on its REFCLK edge, moves "
            "the slot phase forward by one cycle. " + MOVE_LINE_SUMMARY + " The arrival tick moves from 0 to 3 "
            "and back, both quiet at DECISION_EDGE 2.",
    trig_skew=[(1, 1)],
)

CASES["phase_move_back2_line"] = dict(
    CASES["phase_move_back_line"],
    summary="Trigger 1 on its REFCLK edge starts a 400-sample line. Trigger 2 reaches the module 25 ns late on "
            "its edge, which the slot timer counts as a move back by two cycles, and trigger 3 comes on the "
            "same moved phase. " + MOVE_LINE_SUMMARY + " The arrival tick moves from 0 to 2, on DECISION_EDGE 2.",
    trig_skew=[(2, 2), (3, 2)],
)

CASES["phase_move_back3_line"] = dict(
    CASES["phase_move_back_line"],
    summary="Trigger 1 reaches the module one dp cycle (12.5 ns) early, a move forward by one cycle, and starts a "
            "400-sample line. Trigger 2 reaches the module 25 ns late on its edge, three cycles after the phase "
            "of trigger 1, which the slot timer counts as a move back by three cycles, and trigger 3 comes on "
            "the same moved phase. " + MOVE_LINE_SUMMARY + " The arrival tick moves from 0 to 1, next to "
            "DECISION_EDGE 2, and on to 2.",
    trig_skew=[(1, -1), (2, 2), (3, 2)],
)

CASES["phase_move_forward3_line"] = dict(
    CASES["phase_move_back_line"],
    summary="Trigger 1 reaches the module 25 ns late on its edge, a move back by two cycles, and starts a "
            "400-sample line. Trigger 2 reaches the module one dp cycle (12.5 ns) early on its edge, three "
            "cycles before the phase of trigger 1, which the slot timer counts as a move forward by three "
            "cycles, and trigger 3 comes on the same moved phase. " + MOVE_LINE_SUMMARY + " The arrival tick "
            "moves from 0 to 2, on DECISION_EDGE 2, and on to 1.",
    trig_skew=[(1, 2), (2, -1), (3, -1)],
)

# DECISION_EDGE 3 puts the arrival of tick 0 on tick e + 1, so a TRIG halfway between two edges
# is counted on the later one. The TRIG of each case is sent at the same time as at DECISION_EDGE 2,
# given two cycles early on the edge after.
def counted_later(spec):
    late = {j for j, cycles in spec["trig_skew"] if cycles == 2}
    spacing = list(spec["spacing"])
    for j in late:
        spacing[j - 1] += 1
        if j < len(spacing):
            spacing[j] -= 1
    return dict(spec, spacing=spacing, decision_edge=3,
                trig_skew=[(j, -2 if j in late else cycles) for j, cycles in spec["trig_skew"]])


EDGE3_ARRIVAL = (" DECISION_EDGE is 3, so the frames arrive on tick e + 1 of the phase of trigger 0 and the ADC "
                 "side keeps its numbering at a move onto the phase two cycles off, where they arrive on tick "
                 "e - 1, next to the decision edge.")

CASES["phase_move_early2_line_edge3"] = dict(
    counted_later(CASES["phase_move_early2_line"]),
    summary="Trigger 1 reaches the module two dp cycles (25 ns) before its REFCLK edge, halfway between two "
            "edges. The slot timer counts it on that edge, as a move forward by two cycles, and it starts a "
            "400-sample line. Trigger 2, on its REFCLK edge, moves the slot phase back by two cycles. "
            + move_line_summary(21) + EDGE3_ARRIVAL,
)

CASES["phase_move_back2_line_edge3"] = dict(
    counted_later(CASES["phase_move_back2_line"]),
    summary="Trigger 1 on its REFCLK edge starts a 400-sample line. Trigger 2 reaches the module 25 ns before "
            "its REFCLK edge, halfway between two edges, which the slot timer counts as a move forward by two "
            "cycles, and trigger 3 comes on the same moved phase. " + move_line_summary(23) + EDGE3_ARRIVAL,
)

CASES["phase_move_back3_line_edge3"] = dict(
    counted_later(CASES["phase_move_back3_line"]),
    summary="Trigger 1 reaches the module one dp cycle (12.5 ns) early, a move forward by one cycle, and starts a "
            "400-sample line. Trigger 2 reaches the module 25 ns before its REFCLK edge, halfway between two "
            "edges and one cycle before the phase of trigger 1, which the slot timer counts as a move forward "
            "by one cycle, and trigger 3 comes on the same moved phase. " + move_line_summary(23) + EDGE3_ARRIVAL,
)


CASES["long_aperture"] = dict(
    CASES["long"],
    summary="The lines of the long case with the dynamic receive aperture on. The turn-on samples are those of "
            "the scan table, the turn-on law at F-number 2.0, so every element joins each beam between "
            "samples 163 and 439. Every line must find its event armed, so every frame is valid.",
    aperture=True,
    turn_on_f_number=scan.F_NUMBER,
    claims=["midline"],
)

CASES["load_aperture"] = dict(
    CASES["load"],
    summary="The lines of the load case with the dynamic receive aperture on. Block 3 holds the turn-on law at "
            "F-number 0.3, which puts the turn-on of nearly every element and beam inside the 64-sample lines, "
            "so every line that the host load runs beside fetches and uses block 3.",
    aperture=True,
    turn_on_f_number=0.3,
    claims=["midline"],
)


# ---------------------------------------------------------------- taps before the trigger slot
# Each element-beam of these tables holds floor(d) - m near a constant drawn from -20 to 40, so
# the first taps of a line read delay-line words up to 20 samples before its trigger slot.
# reach.txt gives, for every frame, the lowest index that its taps read relative to the
# trigger slot.
REACH_EXCESS = (-20, 40)

REACH_RULE = (" Every frame of these lines must be the frame below or invalid with beam data 0, and it may be "
              "invalid only if its lowest index lies at or below the strobe of the trigger slot of a move since the "
              "last dp reset: below that strobe when the move renumbers the samples, and at it when the move clears "
              "the take or the element front end must drop a strobe there.")

CASES["reach_move"] = {
    "summary": "Trigger 0 on its REFCLK edge sets the slot grid. Trigger 1 reaches the module 12.5 ns after its "
               "REFCLK edge, a move back by one cycle that renumbers the samples, trigger 2 on its edge moves "
               "forward by one cycle and keeps the numbering, and trigger 3 moves back again. The arrival tick "
               "moves between 0 and 3, both quiet at DECISION_EDGE 2." + REACH_RULE,
    "records": [82, 83],
    "lengths": [160, 160],
    "spacing": [1100, 1100, 1100],
    "seed": 30,
    "shift": 1,
    "excess": REACH_EXCESS,
    "trig_skew": [(1, 1), (3, 1)],
}

CASES["reach_cleared"] = {
    "summary": "DECISION_EDGE 3. Trigger 0 on its REFCLK edge sets the slot grid. Trigger 1 reaches the module "
               "37.5 ns after the REFCLK edge before its own, which the slot timer counts as a move forward by one "
               "cycle, so the take of the trigger slot is cleared. Trigger 2 on its edge moves back by one cycle "
               "and renumbers the samples. The arrival tick moves from 0 to 1 and back, both quiet." + REACH_RULE,
    "records": [84, 85],
    "lengths": [160, 160],
    "spacing": [1100, 1100],
    "seed": 31,
    "shift": 1,
    "decision_edge": 3,
    "excess": REACH_EXCESS,
    "trig_skew": [(1, -1)],
}

CASES["reach_dp_reset"] = {
    "summary": "A dp reset comes while line 0 is at sample 128 in the generators. The lanes train again, and "
               "trigger 1, the first after the reset, comes on its REFCLK edge with ENABLE set and sets the slot "
               "phase, which ran free since the release. Trigger 2 follows at the minimum spacing." + REACH_RULE,
    "records": [86, 87],
    "lengths": [256, 256],
    "spacing": [3400, 352],
    "seed": 32,
    "shift": 1,
    "excess": REACH_EXCESS,
    "dp_reset": (0, 128),
}

CASES["reach_dp_reset_edge3"] = dict(
    CASES["reach_dp_reset"],
    summary=CASES["reach_dp_reset"]["summary"].replace("A dp reset", "DECISION_EDGE 3. A dp reset", 1),
    seed=33,
    decision_edge=3,
)


CASES["reach_dp_reset_wait"] = dict(
    CASES["reach_dp_reset"],
    summary="A dp reset comes while line 0 is at sample 128 in the generators, in a dp cycle in which the element "
            "front end holds a sample back after the slot that trigger 0 cut. The lanes train again, and "
            "trigger 1, the first after the reset, comes on its REFCLK edge and cuts the slot that ran free "
            "since the release to three cycles, which keeps the numbering. Trigger 2 reaches the module 12.5 ns "
            "after its REFCLK edge, a move back by one cycle that renumbers the samples and that the front end "
            "takes without a drop, because the wait began at the reset." + REACH_RULE,
    records=[88, 89],
    spacing=[3400, 1100],
    seed=34,
    trig_skew=[(2, 1)],
)


def reach_events(spec):
    """Fitted coefficients of delays m + c + a wobble, c spread over the excess range of the case."""
    rng = np.random.default_rng(100 + spec["seed"])
    length = max(spec["lengths"])
    fitter = Fitter(CASE_SEG_START, np.ones(length), length)
    low, high = spec["excess"]
    m = np.arange(length)
    coefficients = []
    for _ in spec["records"]:
        constant = rng.permutation(np.linspace(low, high, 64 * 4)).reshape(64, 4) + rng.uniform(0, 1, (64, 4))
        exact = m + constant[:, :, None] + 0.5 * np.sin(2 * np.pi * m / 96 + rng.uniform(0, 6.3, (64, 4, 1)))
        d0, s0, second = scan.fit_event(fitter, exact)
        second = np.clip(second + rng.integers(-300, 301, size=second.shape), -32767, 32767)
        coefficients.append((-1, d0, s0, second))
    return coefficients


def reach_moves(spec, triggers, latency):
    """Trigger that last set the slot phase, for every trigger."""
    skew = dict(spec.get("trig_skew", []))
    setting = {0}
    if "dp_reset" in spec:
        setting.add(reset_cut(spec, triggers, latency)[1])
    setting |= {j for j in range(1, len(triggers)) if skew.get(j, 0) != skew.get(j - 1, 0)}
    return [max(k for k in setting if k <= j) for j in range(len(triggers))]


def reach_claim(name, spec, config, event_table, memory, received, triggers, outcomes):
    """Lowest index of every frame, and the frames that differ with the words before the move off.

    The strobe of a trigger slot carries index t - INDEX_OFFSET - AFE_PIPE, one more for a decision
    edge other than 0. A frame that reads no index at or below it reads only words written after
    the move, so neither a renumbering nor a cleared take may change it.
    """
    def trim(samples):
        return gain_trim(np.asarray(samples, dtype=np.int64), np.asarray(config.gain, dtype=np.int64)[None, :])

    moves = reach_moves(spec, triggers, config.latency)
    strobe = -(module.INDEX_OFFSET + config.afe_pipe) + int(config.decision_edge != 0)
    rows, table = [], []
    for o in outcomes:
        if o.state != "valid":
            continue
        words = module.read_record(memory, spec["records"][o.event])[0]
        d0, s0, second, _ = record.unpack(words)
        m = np.arange(o.length)
        lowest = unwrap_tap(tap(delays(d0, s0, second, case_seg_start(spec), o.length))[0], m).min(axis=(0, 1))
        rows += [(o.trigger, k, int(v)) for k, v in enumerate(lowest)]
        base = triggers[moves[o.trigger]] + strobe
        zone = triggers[o.trigger] + lowest <= base
        ahead = received.copy()
        ahead[:base] = received[1:base + 1]
        cleared = received.copy()
        cleared[base] = 0
        exact = line_values(config, received, trim(received), o.slot, o.length, words, False)
        differ = []
        for shifted in (ahead, cleared):
            values = line_values(config, shifted, trim(shifted), o.slot, o.length, words, False)
            changed = np.any(values != exact, axis=0)
            if np.any(changed & ~zone):
                raise SystemExit(f"{name}: trigger {o.trigger} changes outside the frames that read words before "
                                 "the move")
            differ.append(int(np.sum(changed)))
        if moves[o.trigger] == o.trigger and differ[0] == 0:
            raise SystemExit(f"{name}: no frame of trigger {o.trigger} depends on the words before its move")
        table.append((o.trigger, moves[o.trigger], int(np.sum(zone)), o.length, *differ))
    return rows, table

# ---------------------------------------------------------------- buffer release at the largest LATENCY
# Lines at the minimum spacing P = n + 96 with LATENCY 2P - n + 17, so that line k releases its
# buffer half one slot before trigger k+2 comes. At n = 1,200 the model's slow fetch bound leaves
# the arm of trigger k+2 undecided. No host write runs beside these lines, so that case takes the
# bound of a fetch alone (952 samples in the SDRAM timing model) with margin.
FETCH_ALONE = 1100


def spacing_limit(length, seed, records, summary, fetch_slow=None):
    spacing = length + T_INIT
    spec = {
        "summary": summary,
        "records": records,
        "lengths": [length] * len(records),
        "spacing": [spacing] * 5,
        "seed": seed,
        "shift": 2,
        "latency": 2 * spacing - length + 17,
    }
    if fetch_slow is not None:
        spec["fetch_slow"] = fetch_slow
    return spec


LIMIT_SUMMARY = (
    "Six triggers on their REFCLK edges at the minimum spacing P = {p:,} samples (length + 96) start lines of "
    "{n:,} samples, with LATENCY {l:,} = 2P - n + 17, the largest LATENCY with every line armed. Line k holds "
    "its buffer half until LATENCY + n - 18 slots after its trigger, one slot before trigger k+2, which must "
    "get that half. Every line must start armed, every frame is valid and UNDERRUNS stays 0. ENABLE rises "
    "long before the first trigger, so events 0 and 1 are fetched well before it, and no host write runs "
    "beside the lines.")

CASES["spacing_limit"] = spacing_limit(
    1200, 29, [80, 81, 82], LIMIT_SUMMARY.format(p=1296, n=1200, l=1409)
    + " At LATENCY 1,408 trigger k+2 comes two slots after the release, so the same frames hold there.",
    fetch_slow=FETCH_ALONE)

CASES["spacing_limit_1500"] = spacing_limit(1500, 30, [83, 84, 85], LIMIT_SUMMARY.format(p=1596, n=1500, l=1709))


def case_seg_start(spec):
    return scan.SEG_START if "table_events" in spec else CASE_SEG_START


def case_events(spec, probe, sector):
    """Coefficient arrays of the case's events.

    Cases with table events take them unchanged from the full scan table. The others fit
    the law over the line length and add a seeded offset to every second difference.
    """
    if "excess" in spec:
        return reach_events(spec)
    if "table_events" in spec:
        fitter = scan.default_fitter(probe)
        return [(event,) + scan.fit_event(fitter, scan.event_delays(probe, sector, event))
                for event in spec["table_events"]]
    rng = np.random.default_rng(100 + spec["seed"])
    length = max(spec["lengths"])
    fitter = Fitter(CASE_SEG_START, np.ones(length), length)
    coefficients = []
    for _ in spec["records"]:
        event = int(rng.integers(0, sector.events))
        d0, s0, second = scan.fit_event(fitter, scan.event_delays(probe, sector, event, length))
        second = np.clip(second + rng.integers(-1500, 1501, size=second.shape), -32767, 32767)
        coefficients.append((event, d0, s0, second))
    return coefficients


def echo_samples(rng, edges):
    """Bursts at 4 MHz under a noise floor, 12-bit, one column per element."""
    data = rng.normal(0.0, 24.0, size=(edges, 64))
    offsets = np.arange(-12, 13)
    for e in range(64):
        for _ in range(edges // 40):
            centre = rng.uniform(12, edges - 13)
            amplitude = rng.choice([150.0, 400.0, 1200.0], p=[0.6, 0.3, 0.1])
            t = np.floor(centre).astype(int) + offsets
            envelope = np.exp(-0.5 * ((t - centre) / 3.0) ** 2)
            data[t, e] += amplitude * envelope * np.cos(2 * np.pi * 0.2 * (t - centre) + rng.uniform(0, 6.3))
    data = np.clip(np.rint(data), -2048, 2047).astype(np.int64)
    data[edges // 3, :8] = 2047
    data[edges // 3 + 1, :8] = -2048
    return data


def case_gains(rng):
    gain = rng.integers(900, 1151, size=64)
    gain[5] = 3000
    gain[42] = 0
    gain[63] = 4095
    return gain


def build_case(name, spec, out_dir, command):
    probe = law.Probe()
    sector = law.Sector()
    rng = np.random.default_rng(spec["seed"])
    events = case_events(spec, probe, sector)
    seg_start = case_seg_start(spec)
    latency = spec.get("latency", DEFAULT_LATENCY)

    # triggers, with event 0 used a second time after the event counter wraps
    triggers = [FIRST_TRIGGER]
    for gap in spec["spacing"]:
        triggers.append(triggers[-1] + gap)
    trigger_events = case_trigger_events(spec, triggers, latency, len(events))
    turn_on = case_turn_on(spec, probe, sector, events, triggers, latency) if "aperture" in spec else None

    # table and SDRAM image
    table_lines, memory, stored_records = [], {}, {}
    for j, (_, d0, s0, second) in enumerate(events):
        words = record.pack(d0, s0, second, None if turn_on is None else turn_on[j])
        stored = record.encode(words)
        for event, word, bits in spec.get("errors", []):
            if event == j:
                for bit in bits:
                    stored[word] ^= 1 << bit
        r = spec["records"][j]
        stored_records[r] = stored
        for w in range(0, record.RECORD_WORDS):
            table_lines.append(f"{record.table_address(r, w):06x} {words[w]:016x}")
        for address, data in record.sdram_words(r, stored):
            memory[address] = data
    event_table = [record.event_entry(r, n) for r, n in zip(spec["records"], spec["lengths"])]

    # latency window and rows read over the lines that run
    lowest, highest = -np.inf, np.inf
    read_spans = []
    for j in range(len(triggers)):
        _, d0, s0, second = events[trigger_events[j]]
        length = spec["lengths"][trigger_events[j]]
        raw = delays(d0, s0, second, seg_start, length)
        m = np.arange(length)
        offset = unwrap_tap(tap(raw)[0], m)
        low, high = module.latency_window(offset, m)
        lowest, highest = max(lowest, low), min(highest, high)
        read_spans.append((triggers[j] + int(offset.min()), triggers[j] + int(offset.max()) + 1))
    if not lowest <= latency <= highest:
        raise SystemExit(f"{name}: LATENCY {latency} outside {lowest}..{highest}")

    edges = triggers[-1] + max(spec["lengths"]) + 160
    samples = echo_samples(rng, edges)
    if "constant_samples" in spec:
        samples[:] = spec["constant_samples"]
    if spec.get("read_rows_only"):
        read = np.zeros(edges, dtype=bool)
        for first, last in read_spans:
            read[first:last + 1] = True
        samples[~read] = 0
    gain = case_gains(rng)
    config = module.Config(latency=latency, shift=spec["shift"], seg_start=seg_start[1:-1],
                           gain=list(gain), event_count=len(events), decision_edge=spec.get("decision_edge", 2))
    enable = triggers[0] - spec["enable_lead"] if "enable_lead" in spec else None
    received = samples.copy()
    for edge, element, bit in spec.get("sample_errors", []):
        received[edge, element] = ((int(received[edge, element]) ^ (1 << bit)) + 2048) % 4096 - 2048
    if "aperture" in spec:
        outcomes, actions = aperture_outcomes(name, spec, config, event_table, memory, received, triggers,
                                              trigger_events, turn_on)
    elif "dp_reset" in spec:
        outcomes, actions = reset_outcomes(name, spec, config, event_table, memory, received, triggers)
    else:
        outcomes = module.simulate(config, event_table, memory, received, triggers, enable,
                                   fetch_slow=spec.get("fetch_slow", module.FETCH_SLOW))
    if "excess" in spec:
        reach_rows, reach_table = reach_claim(name, spec, config, event_table, memory, received, triggers,
                                              outcomes)
        spec = dict(spec, reach_table=reach_table)
    if "index_claim" in spec:
        spec = dict(spec, index_differ=index_claim(name, spec, config, event_table, memory, received, triggers,
                                                   enable, outcomes))
    if "sample_errors" in spec:
        clean = module.simulate(config, event_table, memory, samples, triggers, enable)
        spec = dict(spec, differing=sum(a != b for o, c in zip(outcomes, clean) for a, b in zip(o.frames, c.frames)))
        if spec["differing"] == 0:
            raise SystemExit(f"{name}: no line reads the corrupted sample")

    # files
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "config.txt"), "w") as f:
        f.write(f"latency {latency}\nshift {config.shift}\ndecision_edge {config.decision_edge}\n")
        f.write(f"afe_pipe {config.afe_pipe}\nevent_count {config.event_count}\n")
        f.write("seg_start " + " ".join(str(v) for v in config.seg_start) + "\n")
        f.write("gain " + " ".join(str(int(v)) for v in gain) + "\n")
        if "enable_lead" in spec:
            f.write(f"enable_lead {spec['enable_lead']}\n")
        for edge, element, bit in spec.get("sample_errors", []):
            f.write(f"lane_error {edge} {element} {bit}\n")
        if "fclk_error" in spec:
            f.write(f"fclk_error {spec['fclk_error']}\n")
        for trigger, cycles in spec.get("trig_skew", []):
            f.write(f"trig_skew {trigger} {cycles}\n")
        if "aperture" in spec:
            f.write(f"aperture {int(spec['aperture'])}\n")
            f.write(f"underruns {sum(o.state == 'underrun' for o in outcomes)}\n")
            f.writelines(" ".join(str(v) for v in action) + "\n" for action in actions)
        elif "dp_reset" in spec:
            f.writelines(" ".join(str(v) for v in action) + "\n" for action in actions)
    with open(os.path.join(out_dir, "events.hex"), "w") as f:
        f.writelines(f"{entry:09x}\n" for entry in event_table)
    with open(os.path.join(out_dir, "table.hex"), "w") as f:
        f.writelines(line + "\n" for line in table_lines)
    with open(os.path.join(out_dir, "sdram.hex"), "w") as f:
        f.writelines(f"{a:06x} {memory[a]:04x}\n" for a in sorted(memory))
    with open(os.path.join(out_dir, "samples.hex"), "w") as f:
        # an all-zero row is written as a single 0 to keep sparse cases small
        for row in samples:
            if not row.any():
                f.write("0\n")
                continue
            f.write("".join(f"{int(v) & 0xFFF:03x}" for v in row[::-1]) + "\n")
    with open(os.path.join(out_dir, "triggers.txt"), "w") as f:
        f.writelines(f"{t}\n" for t in triggers)
    with open(os.path.join(out_dir, "frames.hex"), "w") as f:
        for outcome in outcomes:
            for m, value in enumerate(outcome.frames):
                f.write(f"{outcome.trigger} {m} {frame.to_hex(value)}\n")
    if "excess" in spec:
        with open(os.path.join(out_dir, "reach.txt"), "w") as f:
            f.writelines(f"{j} {m} {lowest_index}\n" for j, m, lowest_index in reach_rows)

    spans = read_spans if spec.get("read_rows_only") else None
    write_case_readme(name, spec, out_dir, command, config, events, triggers, outcomes, lowest, highest, edges,
                      spans, actions if "aperture" in spec else None, turn_on)
    return outcomes, lowest, highest


def index_claim(name, spec, config, event_table, memory, received, triggers, enable, outcomes):
    """Frames after the move that change when index i holds the sample of edge i - 1, or of i + 1."""
    ahead = np.zeros_like(received)
    ahead[1:] = received[:-1]
    behind = np.zeros_like(received)
    behind[:-1] = received[1:]
    moved = [module.simulate(config, event_table, memory, shifted, triggers, enable) for shifted in (ahead, behind)]
    after = triggers[spec["move"]] + MOVE_LOST_SLOTS
    differ = {}
    for j in spec["index_claim"]:
        kept = [m for m in range(len(outcomes[j].frames)) if triggers[j] + m + config.latency > after]
        counts = [sum(outcomes[j].frames[m] != other[j].frames[m] for m in kept) for other in moved]
        differ[j] = (len(kept), *counts)
        if min(counts) == 0:
            raise SystemExit(f"{name}: no frame of trigger {j} after the move depends on the sample index")
    return differ


def reset_outcomes(name, spec, config, event_table, memory, samples, triggers):
    """Lines before and after the dp reset of the case, as two scans, and the reset action."""
    edge, first = reset_cut(spec, triggers, config.latency)
    if first >= len(triggers) or triggers[first] < edge + RESET_QUIET:
        raise SystemExit(f"{name}: no trigger {RESET_QUIET} samples after the dp reset")
    outcomes = []
    for part in (range(0, first), range(first, len(triggers))):
        for o in module.simulate(config, event_table, memory, samples, [triggers[j] for j in part],
                                 serial_fetch=True):
            o.trigger += part[0]
            outcomes.append(o)
    return outcomes, [("dp_reset", edge)]


def reach_readme(spec, config, triggers):
    strobe = module.INDEX_OFFSET + config.afe_pipe - int(config.decision_edge != 0)
    lines = ["", "The table gives every element-beam a floor(d) - m close to a constant drawn from "
             f"{spec['excess'][0]} to {spec['excess'][1]} samples. reach.txt lists for every frame the lowest "
             "delay-line index that its taps read (x0), relative to the trigger slot t. The strobe of the trigger "
             f"slot of a move carries index t - {strobe}, and every later strobe a higher one, so a frame whose "
             f"lowest index lies above t_move - {strobe} reads only words written after the move. The frames "
             "below that read lower indices may be invalid, and the counts show how many of them change when "
             "the words before the move hold the sample of the next REFCLK edge (renumbered) or when the word "
             "of the trigger slot's strobe holds 0 (cleared). No other frame changes in either case.", "",
             "| trigger | phase set by trigger | frames reading words before the move | line length | "
             "changed, renumbered | changed, cleared |", "|---|---|---|---|---|---|"]
    lines += [f"| {j} | {k} | {zone} | {length} | {ahead} | {cleared} |"
              for j, k, zone, length, ahead, cleared in spec["reach_table"]]
    if "dp_reset" in spec:
        edge = reset_cut(spec, triggers, config.latency)[0]
        lines += ["", f"The testbench resets dp at case edge {edge} (config key dp_reset)."]
    return lines


# ---------------------------------------------------------------- aperture cases

# A host register access reaches dp within 40 samples of its start in the testbench.
ACCESS_SAMPLES = 40
# The first trigger after a dp reset waits for the retraining and the fetches of events 0 and 1.
RESET_QUIET = 3000
# The link loses the frames up to slot t + 23 of a phase move (grid search and relock).
MOVE_LOST_SLOTS = 23


def case_trigger_events(spec, triggers, latency, count):
    """Event of every trigger. Triggers after a dp reset count their events from 0 again."""
    if "dp_reset" not in spec:
        return [j % count for j in range(len(triggers))]
    first = reset_cut(spec, triggers, latency)[1]
    return [j % count if j < first else (j - first) % count for j in range(len(triggers))]


def line_start(triggers, latency, j):
    return triggers[j] + latency - module.GEN_LEAD


def reset_cut(spec, triggers, latency):
    """Case edge of the dp reset and the first trigger after it."""
    j, m = spec["dp_reset"]
    edge = line_start(triggers, latency, j) + m
    return edge, next((k for k, t in enumerate(triggers) if t > edge), len(triggers))


def hold_sample(spec, triggers, latency):
    """Running line and its generator sample at the first phase move."""
    moving = spec["trig_skew"][0][0]
    running = moving - 1
    return running, triggers[moving] - line_start(triggers, latency, running), moving


def case_turn_on(spec, probe, sector, events, triggers, latency):
    """Turn-on samples (64 x 4) of every event: the law, then the case's own values."""
    turn_on = [scan.event_turn_on(probe, sector, law_event, spec["turn_on_f_number"]).astype(np.int64)
               for law_event, _, _, _ in events]
    for event, element, beam, value, _ in spec.get("turn_on", []):
        turn_on[event][element, beam] = value
    if "hold_turn_on" in spec:
        running, sample, _ = hold_sample(spec, triggers, latency)
        for element, beam, offset in spec["hold_turn_on"]:
            turn_on[running % len(events)][element, beam] = sample + offset
    return turn_on


def aperture_modes(spec, triggers, latency, lengths):
    """APERTURE_ENABLE taken by the load of every trigger's event, and the timed writes.

    A write is placed a quarter into line j in the generators, after the load of line j's event
    and before the load of the next event, which starts once line j has left the generators.
    """
    writes = []
    for j, value in spec.get("aperture_writes", []):
        start = line_start(triggers, latency, j)
        edge = start + lengths[j] // 4
        if edge < start + 8 or edge + ACCESS_SAMPLES > start + lengths[j] - 2:
            raise SystemExit(f"aperture write of line {j} does not fit between the two loads")
        writes.append((j, edge, int(value)))
    modes = []
    for k in range(len(triggers)):
        mode = int(spec["aperture"])
        for j, _, value in writes:
            if j < k:
                mode = value
        modes.append(bool(mode))
    return modes, [("aperture_write", edge, value) for _, edge, value in writes]


def line_values(config, samples, trimmed, slot, length, words, aperture, turn_on=None):
    """Beam values (4 x length) of one line, with the turn-on samples replaced if given."""
    if turn_on is not None:
        d0, s0, second, _ = record.unpack(words)
        words = record.pack(d0, s0, second, turn_on)
    return module.run_line(config, samples, trimmed, slot, length, words, [False] * record.RECORD_WORDS,
                           aperture)[0]


def aperture_outcomes(name, spec, config, event_table, memory, samples, triggers, trigger_events, turn_on):
    """Model outcomes of an aperture case, its timed actions, and the checks that it holds its conditions."""
    lengths = [spec["lengths"][e] for e in trigger_events]
    modes, actions = aperture_modes(spec, triggers, config.latency, lengths)

    # lines before and after a dp reset are two scans
    if "dp_reset" in spec:
        edge, first = reset_cut(spec, triggers, config.latency)
        if first >= len(triggers) or triggers[first] < edge + RESET_QUIET:
            raise SystemExit(f"{name}: no trigger {RESET_QUIET} samples after the dp reset")
        actions.append(("dp_reset", edge))
    else:
        first = len(triggers)
    outcomes = []
    for part in (range(0, first), range(first, len(triggers))):
        if not part:
            continue
        config.aperture = [modes[j] for j in part]
        for o in module.simulate(config, event_table, memory, samples, [triggers[j] for j in part],
                                 serial_fetch=True):
            o.trigger += part[0]
            outcomes.append(o)
    config.aperture = modes

    def fail(text):
        raise SystemExit(f"{name}: {text}")

    trimmed = gain_trim(np.asarray(samples, dtype=np.int64), np.asarray(config.gain, dtype=np.int64)[None, :])
    decoded = {}
    for o in outcomes:
        if o.state == "valid":
            decoded[o.event] = module.read_record(memory, spec["records"][o.event])[0]

    def values(o, aperture, replaced=None):
        return line_values(config, samples, trimmed, o.slot, o.length, decoded[o.event], aperture, replaced)

    def changes(o, element, beam, alternative, from_sample=0):
        replaced = turn_on[o.event].copy()
        replaced[element, beam] = alternative
        return np.any(values(o, True)[:, from_sample:] != values(o, True, replaced)[:, from_sample:])

    runs = [o for o in outcomes if o.state == "valid" and o.invalid_from is None]
    covered = set()

    # every line shows its mode
    for o in runs:
        if np.array_equal(values(o, True), values(o, False)):
            fail(f"trigger {o.trigger} gives the same frames with and without the aperture")
        if o.aperture:
            t = turn_on[o.event]
            if np.any((t > 0) & (t < o.length)):
                covered.add("midline")

    # each listed turn-on sample is exactly where the frames change
    for event, element, beam, value, _ in spec.get("turn_on", []):
        users = [o for o in runs if o.event == event and o.aperture]
        if not users:
            fail(f"no aperture line uses event {event}")
        o = users[0]
        if value == 0:
            alternatives = [1]
            covered.add("zero")
        elif value < o.length:
            alternatives = [value - 1, value + 1]
            if value in config.seg_start:
                covered.add("segment")
        else:
            alternatives = [0, o.length - 1] + [v for v in (value & 0x7FF, value & 0xFFF) if v < o.length]
            covered.add("never")
        for alternative in alternatives:
            if not changes(o, element, beam, alternative):
                fail(f"event {event} element {element} beam {beam}: turn-on {alternative} gives the frames of "
                     f"{value}")
    fields = {v for _, _, _, v, _ in spec.get("turn_on", [])}
    if "never" in covered and not ({0xFFFF} <= fields and any(2048 <= v < 0xFFFF for v in fields)
                                   and any(v in spec["lengths"] for v in fields)):
        covered.discard("never")

    # pairs of the first tree level with one element on and the other off
    for event, element, beam, value, _ in spec.get("turn_on", []):
        if element % 2:
            continue
        partner = turn_on[event][element + 1, beam]
        length = spec["lengths"][event]
        if min(partner, length) - min(value, length) >= 16 or min(value, length) - min(partner, length) >= 16:
            covered.add("pair")

    # turn-on samples around the hold cycles of a phase move
    if "hold_turn_on" in spec:
        running, sample, moving = hold_sample(spec, triggers, config.latency)
        o = next(o for o in runs if o.trigger == running)
        if not 0 < sample < o.length or o.aperture is False:
            fail("the phase move does not fall inside an aperture line")
        visible = triggers[moving] + MOVE_LOST_SLOTS + 1 - triggers[running] - config.latency
        for element, beam, offset in spec["hold_turn_on"]:
            if not changes(o, element, beam, 0xFFFF, visible):
                fail(f"element {element} beam {beam} off after the phase move gives the same frames")
        covered.add("hold")

    # a dp reset with elements on and off, and aperture lines after it
    if "dp_reset" in spec:
        j, m = spec["dp_reset"]
        t = turn_on[trigger_events[j]]
        after = [o for o in runs if o.trigger >= first and o.aperture]
        if modes[j] and np.any(t < m) and np.any((t > m) & (t < lengths[j])) and after:
            covered.add("dp_reset")

    # lines at the minimum spacing with the aperture, and mode changes between them
    for a, b in zip(outcomes, outcomes[1:]):
        if a.state == "valid" and b.state == "valid" and b.slot - a.slot == a.length + T_INIT:
            if a.aperture and b.aperture:
                covered.add("back_to_back")
            if a.aperture != b.aperture:
                covered.add("switch")

    # ECC counters, LAST_BAD_EVENT and the ECC bits of STATUS during every line
    if spec.get("ecc_checks"):
        errors = spec.get("errors", [])
        if any(word >= 64 * record.SEGMENT_BLOCK for _, word, _ in errors):
            fail("the ECC checks count the initial load only")
        corrected = uncorrectable = 0
        last_bad = 0
        for o in outcomes:
            if o.state == "rejected":
                last_bad = o.event
                continue
            for event, word, bits in errors:
                if event == o.event:
                    corrected += len(bits) == 1
                    uncorrectable += len(bits) == 2
            if o.state == "underrun" or o.invalid_from is not None:
                last_bad = o.event
            start = line_start(triggers, config.latency, o.trigger)
            if start + 8 + ACCESS_SAMPLES * 5 > start + o.length - 2:
                fail(f"line {o.trigger} too short for the ECC check")
            actions.append(("ecc_check", start + 8, corrected, uncorrectable, last_bad))
        clear_bad = [o for o in outcomes if not o.aperture and o.state == "valid" and o.invalid_from is None
                     and any(e == o.event and w >= 64 * record.TURN_ON_BLOCK and len(b) == 2 for e, w, b in errors)]
        set_bad = [o for o in outcomes if o.aperture and o.invalid_from == 0
                   and any(e == o.event and w >= 64 * record.TURN_ON_BLOCK and len(b) == 2 for e, w, b in errors)]
        fixed = []
        for event, word, bits in errors:
            o = next((o for o in runs if o.event == event and o.aperture), None)
            if o is None or len(bits) != 1 or word < 64 * record.TURN_ON_BLOCK:
                continue
            element, bit = word - 64 * record.TURN_ON_BLOCK, bits[0]
            if bit < 64 and changes(o, element, bit // 16, turn_on[event][element, bit // 16] ^ (1 << bit % 16)):
                fixed.append(o)
        if clear_bad and set_bad and fixed and set_bad[0].trigger < clear_bad[0].trigger:
            covered.add("block3")

    missing = [claim for claim in spec["claims"] if claim not in covered]
    if missing:
        fail("does not hold " + ", ".join(missing))
    actions.sort(key=lambda action: action[1])
    return outcomes, actions


def aperture_readme(spec, config, triggers, outcomes, actions, turn_on):
    lines = ["", "CONTROL aperture_enable is written with ENABLE as "
             f"{int(spec['aperture'])} (config key aperture). The mode that each line's load takes is listed below.",
             "", "| trigger | event | aperture | element-beams turning on inside the line |", "|---|---|---|---|"]
    for o in outcomes:
        if o.state == "rejected":
            lines.append(f"| {o.trigger} | {o.event} | rejected | |")
            continue
        t = turn_on[o.event]
        inside = int(np.sum((t > 0) & (t < o.length)))
        lines.append(f"| {o.trigger} | {o.event} | {int(o.aperture)} | {inside} of 256 |")
    first_use = {}
    for o in reversed(outcomes):
        if o.state == "valid" and o.aperture:
            first_use[o.event] = o.trigger
    lines += ["", f"Block 3 holds the turn-on law at F-number {spec['turn_on_f_number']} for the law event of "
              "each record, except for the values below."]
    rows = [(event, element, beam, value, condition) for event, element, beam, value, condition
            in spec.get("turn_on", [])]
    if "hold_turn_on" in spec:
        running, sample, moving = hold_sample(spec, triggers, config.latency)
        lines[-1] += (f" Trigger {moving} moves the phase while line {running} is at sample {sample} in the "
                      "generators.")
        rows += [(running % len(spec["records"]), element, beam, sample + offset,
                  f"hold {offset:+d}") for element, beam, offset in spec["hold_turn_on"]]
    lines += ["", "| trigger | event | element | beam | turn-on | condition |", "|---|---|---|---|---|---|"]
    lines += [f"| {first_use.get(event, '')} | {event} | {element} | {beam} | {value} | {condition} |"
              for event, element, beam, value, condition in rows]
    timed = [a for a in actions if a[0] != "ecc_check"]
    if timed:
        lines += ["", "The testbench acts at the case edges below (config keys aperture_write and dp_reset).", "",
                  "| edge | action |", "|---|---|"]
        lines += [f"| {a[1]} | " + (f"CONTROL aperture_enable {a[2]} |" if a[0] == "aperture_write" else
                                    "dp reset |") for a in timed]
    checks = [a for a in actions if a[0] == "ecc_check"]
    if checks:
        lines += ["", "ECC_CORRECTED, ECC_UNCORRECTABLE and LAST_BAD_EVENT must read the values below at these "
                  "case edges, and STATUS ecc_corrected and ecc_uncorrectable must be set exactly when the counter "
                  "stepped since the read before.", "",
                  "| edge | ECC_CORRECTED | ECC_UNCORRECTABLE | LAST_BAD_EVENT |", "|---|---|---|---|"]
        lines += [f"| {edge} | {c} | {u} | {bad} |" for _, edge, c, u, bad in checks]
    return lines


def write_case_readme(name, spec, out_dir, command, config, events, triggers, outcomes, lowest, highest, edges,
                      spans=None, actions=None, turn_on=None):
    lines = [
        f"# Test case {name}",
        "",
        f"Generated by `{command}` from the scan generator of the bit-exact model. Do not edit by hand.",
        "",
    ]
    if "summary" in spec:
        lines += [spec["summary"], ""]
    lines += [
        f"The case runs {len(triggers)} triggers over {len(events)} events (EVENT_COUNT {config.event_count})"
        + (", so the last trigger reuses event 0 after the event counter wraps. " if len(triggers) == len(events) + 1
           else f", so the event counter wraps and trigger j uses event j mod {len(events)}. "
           if len(triggers) > len(events) else ". ")
        + (f"The records are events {', '.join(str(e[0]) for e in events)} of the full scan table for the "
           f"default probe (corner tile), unchanged, with the table's SEG_START "
           if "table_events" in spec else
           "The delay coefficients come from the delay law of the default probe (corner tile) fitted over the "
           "line length with SEG_START ")
        + f"{', '.join(str(v) for v in config.seg_start)}"
        + (". " if "table_events" in spec else
           ", and every second difference carries a seeded offset of up to 1,500 LSB so that both signs occur. ")
        + f"Samples cover REFCLK edges 0 to {edges - 1}.",
        "",
    ]
    if spans:
        lines += [
            "Echo data are given only on the edges that the lines read, listed below. Every other row of "
            "samples.hex is zero and written as a single 0, which keeps the file small.",
            "",
            "| trigger | first edge read | last edge read |",
            "|---|---|---|",
        ]
        lines += [f"| {j} | {first} | {last} |" for j, (first, last) in enumerate(spans)]
        lines += [""]
    lines += [
        f"LATENCY is {config.latency} and SHIFT is {config.shift}. The lines of this case need LATENCY in "
        f"{lowest}..{highest} (the delay-line window of the RTL for every decision edge, set by the "
        "largest and the smallest floor(d) - m of the lines).",
        "",
        "The triggers and their expected outcome are listed below.",
        "",
        "| trigger | edge | event | record | length | outcome | invalid from | saturated frames |",
        "|---|---|---|---|---|---|---|---|",
    ]
    for o in outcomes:
        r = spec["records"][o.event]
        invalid = "" if o.invalid_from is None else str(o.invalid_from)
        if o.state == "underrun":
            invalid = "0"
        lines.append(f"| {o.trigger} | {o.slot} | {o.event} | {r} | {o.length} | {o.state} | {invalid} | "
                     f"{o.saturations} |")
    lines += [
        "",
        (f"ENABLE must rise {spec['enable_lead']} samples before the first trigger (config key enable_lead), "
         "so that the first trigger finds event 0 still in its fetch. " if "enable_lead" in spec else
         "Events 0 and 1 must be fetched before the first trigger, so ENABLE must rise at least 150 us "
         "(3,000 REFCLK periods) before it. ")
        + "A valid trigger comes at least "
        + f"{spec.get('fetch_slow', module.FETCH_SLOW) + config.arm_samples} samples after the latest release of the buffer it "
        + f"needs, and an underrun trigger less than {module.FETCH_FAST} samples after the earliest one, "
        + "so the outcome does not depend on SDRAM timing.",
    ]
    late_armed = [str(o.trigger) for o in outcomes if o.armed_at_start]
    if late_armed:
        lines[-1] += (f" Trigger{'s' if len(late_armed) > 1 else ''} {', '.join(late_armed)} come"
                      f"{'' if len(late_armed) > 1 else 's'} before that, and the event is armed by the line "
                      f"start instead, LATENCY - {module.GEN_LEAD} slots after the trigger and at least "
                      f"{config.arm_slots} slots after the previous line has left the generators.")
    if spec.get("decision_edge", 2) != 2:
        lines += ["", f"DECISION_EDGE is {config.decision_edge} (config key decision_edge)."]
    if spec.get("trig_skew"):
        lines += ["", "TRIG of the triggers below leaves its REFCLK edge shifted by whole dp cycles (config key "
                  "trig_skew: trigger, cycles, negative for early). triggers.txt gives the REFCLK edge on which "
                  "the slot timer counts the trigger.", "",
                  "| trigger | dp cycles |", "|---|---|"]
        lines += [f"| {trigger} | {cycles} |" for trigger, cycles in spec["trig_skew"]]
    if spec.get("index_differ"):
        lines += ["", f"The move judged is that of trigger {spec['move']}. Of the frames after link slot t + "
                  f"{MOVE_LOST_SLOTS} of the move, those below differ from the model's frames for samples with "
                  "index i holding the sample of REFCLK edge i - 1 (index ahead) or i + 1 (index behind).", "",
                  "| trigger | frames after the move | differing, index ahead | differing, index behind |",
                  "|---|---|---|---|"]
        lines += [f"| {j} | {total} | {ahead} | {behind} |"
                  for j, (total, ahead, behind) in spec["index_differ"].items()]
    if actions is not None:
        lines += aperture_readme(spec, config, triggers, outcomes, actions, turn_on)
    if spec.get("reach_table"):
        lines += reach_readme(spec, config, triggers)
    if spec.get("sample_errors"):
        lines += ["", "samples.hex holds the samples as sent, and frames.hex the model's frames for the samples as "
                  "received, of which " + f"{spec['differing']} differ from those of the clean samples.", "",
                  "| edge | element | bit |", "|---|---|---|"]
        lines += [f"| {edge} | {element} | {bit} |" for edge, element, bit in spec["sample_errors"]]
    if spec.get("errors"):
        lines += ["", "The SDRAM image (sdram.hex) carries the bit errors below, so the case must be loaded "
                  "through the SDRAM backdoor. table.hex holds the clean payload.", "",
                  "| event | record | word | stored bits flipped | decode |", "|---|---|---|---|---|"]
        for event, word, bits in spec["errors"]:
            kind = "corrected" if len(bits) == 1 else "uncorrectable"
            lines.append(f"| {event} | {spec['records'][event]} | {word} | {', '.join(map(str, bits))} | {kind} |")
        corrected = sum(len(bits) == 1 for _, _, bits in spec["errors"])
        if not spec.get("ecc_checks"):
            lines += ["", f"Every erroneous word is broadcast once, so after the case ECC_CORRECTED must read "
                      f"{corrected} and ECC_UNCORRECTABLE {len(spec['errors']) - corrected}."]
    lines += ["", "In frames.hex the trigger index and m are decimal and the frame is 23 hex digits. Every other "
              "number in the hex files is hexadecimal.", ""]
    with open(os.path.join(out_dir, "README.md"), "w") as f:
        f.write("\n".join(lines))


# ---------------------------------------------------------------- full table

def table_event(job):
    """SDRAM lines, event entry and LATENCY window of one event of the full table."""
    probe, sector, first_record, event, f_number = job
    fitter = scan.default_fitter(probe)
    m = np.arange(LINE_DEPTH)
    d0, s0, second = scan.fit_event(fitter, scan.event_delays(probe, sector, event))
    raw = delays(d0, s0, second, scan.SEG_START)
    window = module.latency_window(unwrap_tap(tap(raw)[0], m), m)
    turn_on = scan.event_turn_on(probe, sector, event, f_number)
    stored = record.encode(record.pack(d0, s0, second, turn_on))
    words = record.sdram_words(first_record + event, stored)
    lines = "".join(f"{address:06x} {data:04x}\n" for address, data in words)
    return lines, record.event_entry(first_record + event, LINE_DEPTH), window


def build_table(out_dir, probe, sector, first_record, events, f_number=scan.F_NUMBER, workers=1):
    os.makedirs(out_dir, exist_ok=True)
    lowest, highest = -np.inf, np.inf
    jobs = [(probe, sector, first_record, event, f_number) for event in range(events)]
    with open(os.path.join(out_dir, "sdram.hex"), "w") as sdram, \
         open(os.path.join(out_dir, "events.hex"), "w") as table, \
         Pool(workers) as pool:
        for lines, entry, (low, high) in pool.imap(table_event, jobs, chunksize=4):
            lowest, highest = max(lowest, low), min(highest, high)
            sdram.write(lines)
            table.write(f"{entry:09x}\n")
    with open(os.path.join(out_dir, "README.md"), "w") as f:
        f.write(f"# Scan table\n\nGenerated by `python3 model/scangen.py --table {out_dir} --events {events} "
                f"--tile {probe.tile_x} {probe.tile_y} --f-number {f_number}`. LATENCY must lie in "
                f"{lowest}..{highest}. Block 3 holds the turn-on samples for F-number {f_number}.\n")
    return lowest, highest


def main():
    parser = argparse.ArgumentParser(description="scan tables, SDRAM images and test cases")
    parser.add_argument("--cases", nargs="*", default=None, help="case names (default all)")
    parser.add_argument("--case-dir", default="tests/cases")
    parser.add_argument("--table", default=None, help="write a full scan table to this directory")
    parser.add_argument("--events", type=int, default=1024)
    parser.add_argument("--tile", type=int, nargs=2, default=(0, 0))
    parser.add_argument("--f-number", type=float, default=scan.F_NUMBER, help="receive F-number of the table")
    parser.add_argument("--workers", type=int, default=1, help="processes for the full table")
    args = parser.parse_args()

    if args.table:
        probe = law.Probe(tile_x=args.tile[0], tile_y=args.tile[1])
        lowest, highest = build_table(args.table, probe, law.Sector(), 0, args.events, args.f_number,
                                      args.workers)
        print(f"table: {args.events} events in {args.table}, LATENCY window {lowest}..{highest}")
        return

    names = args.cases if args.cases else list(CASES)
    for name in names:
        command = "python3 model/scangen.py --cases " + name
        outcomes, lowest, highest = build_case(name, CASES[name], os.path.join(args.case_dir, name), command)
        states = ", ".join(o.state for o in outcomes)
        print(f"{name}: LATENCY window {lowest}..{highest}, triggers {states}")


if __name__ == "__main__":
    main()
