#!/usr/bin/env python3
# ============================================================================
# dp_vectors.py : datapath stimulus and expected beams
# ============================================================================
"""Per-cycle stimulus and expected beam sums for tb_datapath.

The delay lines are modelled per element and word with the write and read
edges of the RTL, so a tap returns whatever its words hold when the banks are
read, including older data where a reset dropped a write.
"""

import argparse
import itertools
import pathlib
import random
import re

ELEMENTS = 64
LINE_DEPTH = 2048
# drop_guard ends 32,768 dp cycles (8,192 slots) after the last drop
GUARD_AGE_LIMIT = (1 << 15) - 1
# read_guard takes the index strobed by cycle T - 6 for the tap of cycle T
READ_INDEX_LAG = 6


# ---------------------------------------------------------------- pipeline figures under test
def package_constants():
    text = (pathlib.Path(__file__).resolve().parents[3] / "rtl" / "dp" / "dp_pkg.sv").read_text()
    found = dict(re.findall(r"localparam int (\w+)\s*=\s*(\d+);", text))
    names = ["WRITE_EDGES", "WAIT_EDGES", "READ_EDGES", "INTERP_EDGES", "TREE_EDGES"]
    if any(name not in found for name in names):
        raise SystemExit(f"dp_vectors: dp_pkg lacks one of {names}")
    return [int(found[name]) for name in names]


WRITE_EDGES, WAIT_EDGES, READ_EDGES, INTERP_EDGES, TREE_EDGES = package_constants()
TAP_LATENCY = INTERP_EDGES + TREE_EDGES
# edges from a tap to the load of the shift register of the scaling stage,
# which takes the shift only when that tap carries beam 0
SHIFT_EDGE = TAP_LATENCY - 3
# worst-case write delay, column 3 of a sample that waited
LAST_WRITE = WRITE_EDGES + WAIT_EDGES + 3
# Strobe spacings after a moved slot phase. The first six reach the longest
# wait. The others start from the short slot of a first trigger, then move the
# phase one cycle forward and move it again, and most of them drop a strobe.
GAP_PATTERNS = [[1], [2], [3], [1, 3], [2, 2], [3, 1],
                [3, 4, 3, 4, 1], [3, 4, 3, 4, 2], [3, 4, 3, 4, 3], [2, 4, 3, 4, 1],
                [2, 4, 3, 4, 2], [2, 4, 3, 4, 3], [1, 4, 3, 4, 1], [1, 4, 3, 4, 2],
                [1, 4, 3, 4, 3], [1, 1]]


# ---------------------------------------------------------------- stimulus word
# fields LSB first
FIELDS = [
    ("sample_valid", 1),
    ("sample_index", 16),
    ("sample_data", 64 * 12),
    ("tap_addr", 64 * 11),
    ("tap_frac", 64 * 8),
    ("tap_tag", 32),
    ("shift", 3),
    ("gain", 64 * 12),
    ("reset", 1),
    ("tap_off", 64),
]
WORD_BITS = 2872
TAG_VALID = 1 << 31
TAG_BEAM = 29
TAG_FIRST = 1 << 28
TAG_INVALID = 1 << 16

COVERAGE = (["trim clipped high", "trim clipped low", "read across wrap",
             "tile sum maximum", "tile sum minimum", "invalid line tag"]
            + [f"minimum age column {c}" for c in range(4)]
            + ["tap lost in reset", "tap in first cycle after reset", "write lost in reset",
               "older word after lost write", "read avoided on write edge"]
            + [f"strobe waited {w} cycles" for w in range(1, WAIT_EDGES + 1)]
            + ["strobe dropped", "older word after dropped strobe", "tap invalid after dropped strobe",
               "first tap of a later line", "later line invalid on a dropped word",
               "two drops within a line depth", "beam invalid from an earlier beam"]
            + ["minimum age after a wait", "shift held from beam 0",
               "frame with several clipped beams"]
            + ["element outside the aperture", "unit partly outside the aperture"]
            + [f"shift {s} clipped" for s in range(6)]
            + [f"shift {s} in range" for s in range(8)])


# ---------------------------------------------------------------- arithmetic
def saturate(value):
    clipped = max(-32768, min(32767, value))
    return clipped, clipped != value


def trim(sample, gain):
    return saturate((sample * gain + 32) >> 6)[0]


def interpolate(x0, x1, frac):
    return x0 + ((frac * (x1 - x0) + 128) >> 8)


def scale(total, shift):
    rounding = 1 << (shift - 1) if shift else 0
    return saturate((total + rounding) >> shift)


def column(element):
    return element % 8 % 4


def unit_element(unit, column):
    quadrant = unit // 4
    row = 4 * (quadrant // 2) + unit % 4
    return 8 * row + 4 * (quadrant % 2) + column


def pack(values, width):
    word = 0
    for i, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (i * width)
    return word


# ---------------------------------------------------------------- generator
class Bench:
    def __init__(self, seed, first_index):
        self.rng = random.Random(seed)
        self.first_index = first_index
        self.line = [[None] * LINE_DEPTH for _ in range(ELEMENTS)]
        self.latest = [-1] * ELEMENTS
        self.writes = {}
        self.cycle = 0
        self.samples = 0
        self.gain = [1024] * ELEMENTS
        self.shift = 0
        self.words = []
        self.expect = []
        self.saturations = 0
        self.valid_taps = 0
        self.written_edge = [[None] * LINE_DEPTH for _ in range(ELEMENTS)]
        self.coverage = {name: 0 for name in COVERAGE}
        self.reset_edges = set()
        self.taps = []
        self.first_after_reset = []
        self.stale = set()
        self.dropped = {}
        self.guard_stale = False
        self.guard_index = 0
        self.guard_age = 0
        # read_guard registers, each as held during the current cycle
        self.strobed_index = 0
        self.strobed_history = []
        self.mark_active = False
        self.mark_range = False
        self.mark_index = 0
        self.read_window = []
        self.read_flags = {}
        self.kept_totals = {}
        # share of elements outside the aperture, drawn from a stream of its own so that the
        # other stimulus does not change with it
        self.aperture = 0.0
        self.enable_rng = random.Random(seed + 1000)
        self.all_on_totals = {}
        self.edge_writes = set()
        self.service = None
        self.last_strobe = None
        self.strobes = []
        self.waited = {}
        self.totals = {}
        self.shifts = []
        self.tags = []

    def address(self, sample):
        return (self.first_index + sample) % LINE_DEPTH

    def reset_between(self, first, last):
        return any(edge in self.reset_edges for edge in range(first, last + 1))

    def apply_writes(self, last_edge):
        for edge in sorted(e for e in self.writes if e <= last_edge):
            for element, sample, value, strobe in self.writes.pop(edge):
                # a reset on any edge from the strobe to the write enable drops the write
                if self.reset_between(strobe, edge - 1):
                    self.coverage["write lost in reset"] += 1
                    if self.line[element][self.address(sample)] is not None:
                        self.stale.add((element, self.address(sample)))
                    continue
                self.stale.discard((element, self.address(sample)))
                self.dropped.pop((element, self.address(sample)), None)
                self.line[element][self.address(sample)] = value
                self.written_edge[element][self.address(sample)] = edge
                self.waited[(element, self.address(sample))] = edge - strobe - WRITE_EDGES - column(element)
                self.latest[element] = max(self.latest[element], sample)

    def pick(self, element, mode, block):
        latest = self.latest[element]
        if latest < 1:
            return None
        low = max(0, latest - (LINE_DEPTH - 1))
        if mode == "fresh":
            first = latest - 1
        elif mode == "old":
            first = min(latest - 1, low + self.rng.randrange(4))
        elif mode == "wrap":
            first = latest - 1 - (self.address(latest - 1) + 1) % LINE_DEPTH
            if first < low:
                first = latest - 1
        elif mode == "block" and block is not None:
            first = self.rng.randrange(block[0], block[1] - 1)
            if first + 1 > latest or first < low:
                first = latest - 1
        else:
            first = self.rng.randrange(low, latest)

        # Samples lost in a reset leave holes, and a word written on the read
        # edge is undefined in the EBR, so move to the nearest usable pair.
        for candidate in itertools.chain(range(first, low - 1, -1), range(first + 1, latest)):
            if self.usable(element, candidate):
                return self.address(candidate)
        return None

    def usable(self, element, first):
        words = {self.address(first), self.address(first + 1)}
        if None in (self.line[element][word] for word in words):
            return False
        if any((element, word) in self.edge_writes for word in words):
            self.coverage["read avoided on write edge"] += 1
            return False
        return True

    def step(self, sample_values=None, taps=None, block=None, reset=False, frame=None):
        """One dp cycle. sample_values strobes sample_valid, taps is a tap mode or None,
        frame is (beam, slot) for the tag."""
        rng = self.rng
        if reset:
            self.reset_edges.add(self.cycle)
            self.service = None
        fields = dict.fromkeys(name for name, _ in FIELDS)
        fields["sample_valid"] = 0
        fields["sample_index"] = rng.getrandbits(16)
        dropped_index = None
        fields["sample_data"] = rng.getrandbits(ELEMENTS * 12)

        if sample_values is not None:
            index = (self.first_index + self.samples) % 65536
            fields["sample_valid"] = 1
            fields["sample_index"] = index
            fields["sample_data"] = pack(sample_values, 12)

            # A strobe waits while the sample before it is trimmed. One that
            # comes before the waiting sample has started is dropped, and its
            # words keep older data. The value it would have written is kept
            # for the planted expectation.
            start = self.cycle
            self.last_strobe = self.cycle
            if not reset and self.service is not None and self.service > self.cycle:
                self.coverage["strobe dropped"] += 1
                dropped_index = index
                for element in range(ELEMENTS):
                    word = self.address(self.samples)
                    if self.line[element][word] is not None:
                        self.dropped[(element, word)] = trim(sample_values[element], self.gain[element])
                self.samples += 1
                sample_values = None
        if sample_values is not None:
            if not reset:
                if self.service is not None:
                    start = max(self.cycle, self.service + 4)
                self.service = start
                if start > self.cycle:
                    self.coverage[f"strobe waited {start - self.cycle} cycles"] += 1
            self.strobes.append((self.cycle, start - self.cycle))
            for element in range(ELEMENTS):
                edge = start + WRITE_EDGES + column(element)
                value = trim(sample_values[element], self.gain[element])
                if value == 32767 and sample_values[element] * self.gain[element] + 32 >= 32768 * 64:
                    self.coverage["trim clipped high"] += 1
                if value == -32768 and sample_values[element] * self.gain[element] + 32 < -32768 * 64:
                    self.coverage["trim clipped low"] += 1
                self.writes.setdefault(edge, []).append((element, self.samples, value, self.cycle))
            self.samples += 1

        # the banks are read on edge cycle + READ_EDGES and see every earlier write
        self.apply_writes(self.cycle + READ_EDGES - 1)

        self.edge_writes = {(element, self.address(sample))
                            for element, sample, _, _ in self.writes.get(self.cycle + READ_EDGES, [])}
        fields["tap_addr"] = rng.getrandbits(ELEMENTS * 11)
        fields["tap_frac"] = rng.getrandbits(ELEMENTS * 8)
        fractions = list(fields["tap_frac"].to_bytes(ELEMENTS, "little"))
        enables = [int(self.enable_rng.random() >= self.aperture) for _ in range(ELEMENTS)]
        fields["tap_off"] = pack([1 - enable for enable in enables], 1)
        tag = rng.getrandbits(32) & ~TAG_VALID
        if frame is not None:
            tag = (tag & ~(3 << TAG_BEAM) & ~0xFFFF) | (frame[0] << TAG_BEAM) | frame[1]
        expect = 0
        if taps is not None:
            picked = [self.pick(e, taps(e) if callable(taps) else taps, block) for e in range(ELEMENTS)]
            if None not in picked:
                addresses = picked
                fields["tap_addr"] = pack(addresses, 11)
                tag |= TAG_VALID
                total = 0
                kept = 0
                all_on = 0
                for e in range(ELEMENTS):
                    pair = [addresses[e], (addresses[e] + 1) % LINE_DEPTH]
                    x0, x1 = (self.line[e][word] for word in pair)
                    all_on += interpolate(x0, x1, fractions[e])
                    total += interpolate(x0, x1, fractions[e]) * enables[e]
                    k0, k1 = (self.dropped.get((e, word), self.line[e][word]) for word in pair)
                    kept += interpolate(k0, k1, fractions[e]) * enables[e]
                    if not enables[e]:
                        self.coverage["element outside the aperture"] += 1
                    if any((e, word) in self.dropped for word in pair):
                        self.coverage["older word after dropped strobe"] += 1
                    if {(e, addresses[e]), (e, (addresses[e] + 1) % LINE_DEPTH)} & self.stale:
                        self.coverage["older word after lost write"] += 1
                    if addresses[e] == LINE_DEPTH - 1:
                        self.coverage["read across wrap"] += 1
                    newest = (addresses[e] + 1) % LINE_DEPTH
                    if self.written_edge[e][newest] == self.cycle + READ_EDGES - 1:
                        self.coverage[f"minimum age column {column(e)}"] += 1
                        if self.waited.get((e, newest), 0) > 0:
                            self.coverage["minimum age after a wait"] += 1
                for unit in range(ELEMENTS // 4):
                    if 0 < sum(enables[unit_element(unit, c)] for c in range(4)) < 4:
                        self.coverage["unit partly outside the aperture"] += 1
                if total == 64 * 32767:
                    self.coverage["tile sum maximum"] += 1
                if total == -64 * 32768:
                    self.coverage["tile sum minimum"] += 1
                if tag & TAG_INVALID:
                    self.coverage["invalid line tag"] += 1
                # scaled in finish, once the shift of the frame is known
                self.totals[self.cycle] = total
                if kept != total:
                    self.kept_totals[self.cycle] = kept
                if all_on != total:
                    self.all_on_totals[self.cycle] = all_on
                expect = 1 << 17
                self.taps.append(self.cycle)

        self.read_guard(fields, dropped_index, reset, tag)
        fields["tap_tag"] = tag

        # drop_guard with LATENCY 0: every tap after a dropped strobe is invalid up to the first
        # tap of a line whose trigger slot lies after the dropped index
        line_after = (tag & TAG_VALID and tag & TAG_FIRST
                      and 0 < ((tag & 0xFFFF) - self.guard_index) % 65536 < 32768)
        stale_before = self.guard_stale
        if self.guard_stale and line_after:
            self.coverage["first tap of a later line"] += 1
        if self.guard_stale and not line_after:
            if tag & TAG_VALID and not tag & TAG_INVALID:
                self.coverage["tap invalid after dropped strobe"] += 1
            tag |= TAG_INVALID
        expired = self.guard_age == GUARD_AGE_LIMIT
        if reset:
            self.guard_stale = False
        elif dropped_index is not None:
            self.guard_stale = True
            self.guard_index = dropped_index
        elif line_after or expired:
            self.guard_stale = False
        if reset or dropped_index is not None:
            self.guard_age = 0
        elif stale_before:
            self.guard_age = (self.guard_age + 1) % (GUARD_AGE_LIMIT + 1)
        self.tags.append(tag)
        self.shifts.append(self.shift)
        fields["shift"] = self.shift
        fields["gain"] = pack(self.gain, 12)
        fields["reset"] = int(reset)

        word, offset = 0, 0
        for name, width in FIELDS:
            word |= (fields[name] & ((1 << width) - 1)) << offset
            offset += width
        self.words.append(word)
        self.expect.append(expect)
        self.cycle += 1

    def read_guard(self, fields, dropped_index, reset, tag):
        """read_guard: the mark of the last dropped strobe and the span of suspect words behind
        it, and the flag of the tap of this cycle from the registers of the cycle before."""
        cycle = self.cycle
        self.strobed_history.append(self.strobed_index)
        delayed = self.strobed_history[cycle - (READ_INDEX_LAG - 2)] if cycle >= READ_INDEX_LAG - 2 else 0
        age = (delayed - self.mark_index) % 65536
        live = self.mark_active and (age >= 32768 or age < 2048)
        self.read_window.append((live, self.mark_range, age % 2048, self.mark_index % 2048))

        if tag & TAG_VALID and cycle >= 1:
            active, ranged, window_age, mark = self.read_window[cycle - 1]
            span = 2047 - window_age if ranged else 1
            addresses = [(fields["tap_addr"] >> (11 * e)) & 2047 for e in range(ELEMENTS)]
            offs = [(fields["tap_off"] >> e) & 1 for e in range(ELEMENTS)]
            flag = (active and cycle - 1 not in self.reset_edges and not reset
                    and any((mark - address) % 2048 <= span and not off
                            for address, off in zip(addresses, offs)))
            if flag:
                self.read_flags[cycle] = True
                if not tag & TAG_INVALID and not self.guard_stale:
                    self.coverage["later line invalid on a dropped word"] += 1

        if reset:
            self.mark_active = False
        elif dropped_index is not None:
            if live:
                self.coverage["two drops within a line depth"] += 1
            self.mark_active = True
            self.mark_range = live
            self.mark_index = dropped_index
        else:
            self.mark_active = live
        if fields["sample_valid"]:
            self.strobed_index = fields["sample_index"]

    def finish(self):
        """Scales the taps, drops those that meet a reset in the pipeline and
        counts saturated frames."""
        beam_zero = []
        for cycle, tag in enumerate(self.tags):
            beam_zero.append(cycle if (tag >> TAG_BEAM) & 3 == 0 else beam_zero[-1] if beam_zero else None)

        # A tap that read an older word makes the later beams of its frame invalid, gathered by
        # beam index where the interpolator hands the tag to the tree, as in the framer.
        frame_flags = set()
        frame_stale = False
        for cycle in range(len(self.tags) + INTERP_EDGES):
            if cycle in self.reset_edges:
                frame_stale = False
                continue
            tap = cycle - INTERP_EDGES
            if (tap < 0 or tap >= len(self.tags) or not self.tags[tap] & TAG_VALID
                    or self.reset_between(tap, cycle - 1)):
                continue
            beam = (self.tags[tap] >> TAG_BEAM) & 3
            if beam != 0 and frame_stale:
                frame_flags.add(tap)
                if tap not in self.read_flags and not self.tags[tap] & TAG_INVALID:
                    self.coverage["beam invalid from an earlier beam"] += 1
            own = tap in self.read_flags
            frame_stale = own if beam == 0 else frame_stale or own

        outputs = {}
        self.kept_expect = list(self.expect)
        self.all_on_expect = list(self.expect)
        for cycle in self.taps:
            if beam_zero[cycle] is None:
                raise SystemExit(f"dp_vectors: tap in cycle {cycle} has no beam 0 before it")
            shift = self.shifts[beam_zero[cycle] + SHIFT_EDGE]
            if shift != self.shifts[cycle + SHIFT_EDGE]:
                self.coverage["shift held from beam 0"] += 1
            beam, clipped = scale(self.totals[cycle], shift)
            # shifts 6 and 7 cannot clip, because |total| <= 2^21
            self.coverage[f"shift {shift} {'clipped' if clipped else 'in range'}"] += 1
            # bit 18 is the invalid flag after the drop guard and the read guard
            flagged = (bool(self.tags[cycle] & TAG_INVALID) or cycle in self.read_flags
                       or cycle in frame_flags)
            invalid = int(flagged) << 18
            self.expect[cycle] = invalid | (1 << 17) | (int(clipped) << 16) | (beam & 0xFFFF)
            kept_beam, kept_clipped = scale(self.kept_totals.get(cycle, self.totals[cycle]), shift)
            self.kept_expect[cycle] = invalid | (1 << 17) | (int(kept_clipped) << 16) | (kept_beam & 0xFFFF)
            on_beam, on_clipped = scale(self.all_on_totals.get(cycle, self.totals[cycle]), shift)
            self.all_on_expect[cycle] = invalid | (1 << 17) | (int(on_clipped) << 16) | (on_beam & 0xFFFF)

            if self.reset_between(cycle, cycle + TAP_LATENCY - 1):
                self.expect[cycle] = 0
                self.kept_expect[cycle] = 0
                self.all_on_expect[cycle] = 0
                self.coverage["tap lost in reset"] += 1
                continue
            self.valid_taps += 1
            if cycle in self.first_after_reset:
                self.coverage["tap in first cycle after reset"] += 1
            tag = self.tags[cycle]
            outputs[cycle + TAP_LATENCY] = ((tag >> TAG_BEAM) & 3, clipped, flagged)

        # One count per frame formed with the saturation bit. As in the framer, a frame
        # gathers the valid beams from beam 0 to beam 3 and takes the invalid flag of beam 3.
        clipped_beams = 0
        for cycle in range(len(self.words) + TAP_LATENCY):
            if cycle in self.reset_edges:
                self.saturations = 0
                clipped_beams = 0
                continue
            output = outputs.get(cycle)
            if output is None:
                continue
            beam, clipped, invalid = output
            clipped_beams = int(clipped) + (clipped_beams if beam != 0 else 0)
            if beam == 3 and not invalid and clipped_beams:
                self.saturations = min(self.saturations + 1, 0xFFFF)
                if clipped_beams > 1:
                    self.coverage["frame with several clipped beams"] += 1

    def collide_start(self):
        """A strobe in the second half that neither waited nor meets a reset."""
        for cycle, wait in self.strobes:
            if (cycle >= len(self.words) // 2 and wait == 0
                    and not self.reset_between(cycle - 8, cycle + LAST_WRITE)):
                return cycle
        raise SystemExit("dp_vectors: no strobe left for the collision run")


# ---------------------------------------------------------------- scenario
def random_samples(rng):
    corner = [-2048, -2047, -1, 0, 1, 2046, 2047]
    return [rng.choice(corner) if rng.random() < 0.2 else rng.randrange(-2048, 2048)
            for _ in range(ELEMENTS)]


def random_mode(rng):
    return rng.choices(["uniform", "fresh", "old", "wrap"], weights=[5, 2, 2, 1])[0]


def run_slots(bench, slots, samples, taps, block=None, phase=0, framed=False, shifts=None):
    """Strobes one sample per slot at the given phase, one tap per cycle.
    framed tags the taps of each slot as beams 0 to 3 of one frame, and shifts
    maps a step of the run to the shift written before it."""
    for step in range(4 * slots):
        if shifts and step in shifts:
            bench.shift = shifts[step]
        frame = (step % 4, bench.rng.getrandbits(16) if step % 4 == 0 else frame[1]) if framed else None
        values = samples() if bench.cycle % 4 == phase else None
        bench.step(values, taps() if callable(taps) else taps, block, frame=frame)


def run_gaps(bench, gaps, samples, taps):
    """Strobes each sample the given number of cycles after the one before and
    returns the phase of the last strobe."""
    for gap in gaps:
        while bench.cycle < bench.last_strobe + gap:
            bench.step(None, taps() if callable(taps) else taps)
        bench.step(samples(), taps() if callable(taps) else taps)
    return bench.last_strobe % 4


def build(seed, first_index):
    bench = Bench(seed, first_index)
    rng = bench.rng
    full_gains = [0, 1, 1023, 1024, 1025, 4095]

    def mixed_taps():
        choice = rng.random()
        if choice < 0.1:
            return None
        if choice < 0.3:
            return lambda e: random_mode(rng)
        return random_mode(rng)

    # reset tail with no taps
    for _ in range(8):
        bench.step()

    # falling shifts, so that clipping is still counted after the last reset
    bench.shift = 7
    for position, shift in enumerate(range(7, -1, -1)):
        # gain set over the full range, changed while no strobe is in flight
        for _ in range(12):
            bench.step(None, mixed_taps())
        bench.gain = [rng.choice(full_gains) if rng.random() < 0.3 else rng.randrange(4096)
                      for _ in range(ELEMENTS)]
        phase = rng.randrange(4)
        run_slots(bench, 120, lambda: random_samples(rng), mixed_taps, phase=phase)

        # Slot phase moved by a trigger, so strobes come early and wait. The
        # wait then stays, because the spacing returns to one slot, and eight
        # idle cycles end it before the next pattern.
        for pattern in GAP_PATTERNS[position::8]:
            gaps = [8, 4, 4] + pattern + [4] * 6
            phase = run_gaps(bench, gaps, lambda: random_samples(rng),
                             lambda: rng.choice(["fresh", "fresh", None]))

        # Reset in mid-traffic, then a strobe and a fresh tap in the first cycle
        # after it. The second reset comes after the lines have wrapped, so the
        # words of lost samples hold older data that the taps then read.
        if position in (2, 6):
            for _ in range(rng.randrange(1, 4)):
                bench.step(None, mixed_taps())
            lost = (bench.samples - 2, bench.samples + 4)
            for _ in range(3):
                bench.step(random_samples(rng), mixed_taps(), reset=True)
            phase = bench.cycle % 4
            bench.first_after_reset.append(bench.cycle)
            bench.step(random_samples(rng), "fresh")
            run_slots(bench, 8, lambda: random_samples(rng), "block", lost, phase)
        # a quarter of the elements outside the aperture, drawn again in every cycle
        bench.aperture = 0.25
        run_slots(bench, 120, lambda: random_samples(rng), mixed_taps, phase=phase)
        bench.aperture = 0.0

        # gains above unity, so every element reaches both rails
        for _ in range(12):
            bench.step(None, mixed_taps())
        bench.gain = [rng.randrange(1025, 4096) for _ in range(ELEMENTS)]
        phase = rng.randrange(4)

        # Frames of four beams, some with SHIFT written between beams, which
        # must leave the running frame on its old shift.
        top = bench.samples
        run_slots(bench, 24, lambda: [2047] * ELEMENTS, mixed_taps, phase=phase, framed=True)
        bottom = bench.samples
        run_slots(bench, 24, lambda: [-2048] * ELEMENTS, "block", (top, bottom), phase, framed=True,
                  shifts={4 * 8 + 1 + position % 3: 7 - shift, 4 * 12 + 2: shift})
        mixed = bench.samples
        signs = [rng.choice([2047, -2048]) for _ in range(ELEMENTS)]
        run_slots(bench, 24, lambda: signs, "block", (bottom, mixed), phase, framed=True)
        end = bench.samples
        run_slots(bench, 24, lambda: random_samples(rng), "block", (mixed, end), phase)

        # step the shift down with no valid tap in flight
        for _ in range(SHIFT_EDGE + 6):
            bench.step(random_samples(rng) if bench.cycle % 4 == phase else None)
        bench.shift = max(shift - 1, 0)

    # drain
    for _ in range(TAP_LATENCY + 4):
        bench.step()
    bench.finish()
    return bench


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--first-index", type=int, default=65536 - 1500)
    args = parser.parse_args()

    bench = build(args.seed, args.first_index)
    args.out.mkdir(parents=True, exist_ok=True)
    digits = WORD_BITS // 4
    with open(args.out / "stim.hex", "w") as handle:
        for word in bench.words:
            handle.write(f"{word:0{digits}x}\n")
    with open(args.out / "expect.hex", "w") as handle:
        for value in bench.expect:
            handle.write(f"{value:05x}\n")

    # planted faults for the negative runs
    bad = list(bench.expect)
    target = next(i for i in range(len(bad) // 2, len(bad)) if bad[i] >> 17)
    bad[target] ^= 1 << 3
    with open(args.out / "expect_bad.hex", "w") as handle:
        for value in bad:
            handle.write(f"{value:05x}\n")
    # as if every dropped strobe had been written
    with open(args.out / "expect_kept.hex", "w") as handle:
        for value in bench.kept_expect:
            handle.write(f"{value:05x}\n")
    # as if every element were inside the aperture
    with open(args.out / "expect_all_on.hex", "w") as handle:
        for value in bench.all_on_expect:
            handle.write(f"{value:05x}\n")

    common = f"+cycles={len(bench.words)} +stim={args.out / 'stim.hex'}"
    with open(args.out / "collide.args", "w") as handle:
        handle.write(f"+collide={bench.collide_start()}\n")
    with open(args.out / "good.args", "w") as handle:
        handle.write(f"{common} +expect={args.out / 'expect.hex'} +saturations={bench.saturations}\n")
    with open(args.out / "bad_sum.args", "w") as handle:
        handle.write(f"{common} +expect={args.out / 'expect_bad.hex'} +saturations={bench.saturations}\n")
    with open(args.out / "kept.args", "w") as handle:
        handle.write(f"{common} +expect={args.out / 'expect_kept.hex'} +saturations={bench.saturations}\n")
    with open(args.out / "all_on.args", "w") as handle:
        handle.write(f"{common} +expect={args.out / 'expect_all_on.hex'} +saturations={bench.saturations}\n")
    with open(args.out / "bad_count.args", "w") as handle:
        handle.write(f"{common} +expect={args.out / 'expect.hex'} +saturations={bench.saturations + 1}\n")

    print(f"dp_vectors: {len(bench.words)} cycles, {bench.samples} samples, "
          f"{bench.valid_taps} valid taps, {bench.saturations} saturations")
    for name in COVERAGE:
        print(f"  {name:34s} {bench.coverage[name]:8d}")
    empty = [name for name in COVERAGE if bench.coverage[name] == 0]
    if empty:
        raise SystemExit(f"dp_vectors: cases not reached: {', '.join(empty)}")


if __name__ == "__main__":
    main()
