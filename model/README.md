# Bit-Exact Model and Scan Generator

## 1. Design

The Python package bfmodel reproduces the arithmetic of the datapath, the delay generators, the
coefficient record and the link frame bit for bit. It also evaluates the exact delay law, fits generator
coefficients to it and writes the scan tables and test cases that the testbenches read. It uses only
numpy and the standard library. The modules are listed below.

| Module | Contents |
|---|---|
| fixed.py | widths, two's complement and saturation helpers |
| datapath.py | gain trim, linear interpolation, 64-input tree, scaling with rounding and saturation |
| generator.py | second-order difference accumulator, stepped and vectorized, tap read |
| ecc.py | SECDED (72,64) encoder and decoder, the same code as the shared package |
| frame.py | 90-bit link frame, CRC-8 (0x07), lane split, test pattern frames |
| record.py | record word layout, SDRAM packing and addresses, event table entries |
| law.py | probe geometry, beam grid, exact delay and the turn-on law of the dynamic aperture |
| fit.py | closed-loop least-squares fit of d0, s0 and the twelve second differences |
| scan.py | table settings (minimum focal depth, SEG_START) and per-event fits |
| module.py | trigger sequencing (valid, rejected, underrun) and the frames of each line, with or without the aperture |
| accuracy.py | error tally of fitted generators against the exact law |
| sdram_timing.py | SDRAM arbitration between fetch, refresh and host writes |

## 2. Scan table settings

The default scan table is built for a 32 x 32 matrix of half-wavelength elements at 4 MHz, the corner tile
of it, and 1,024 events over +-35 degrees with four receive beams each. The numbers below are fixed by the
model and are used by the testbenches.

| Setting | Value | Note |
|---|---|---|
| minimum focal depth | 10 mm | output sample 260 |
| SEG_START1..11 | 128, 200, 260, 316, 388, 483, 606, 765, 972, 1242, 1592 | shortest segment 56 samples |
| LATENCY needed by the full table | 86 to 2,035 samples | corner tile, every decision edge, AFE_PIPE 8 |
| default LATENCY | 128 samples | |
| LATENCY for back-to-back 2,048-sample lines at 4.9 kHz | at most 1,917 samples | if arming (84 samples) must end before the trigger |
| accuracy beyond 10 mm | 100 % within 1/8 sample, max 0.0155 sample | target 99.9 % |
| receive F-number | 2.0 | turn-on samples 163 to 439 over the corner tile |

`module.latency_window` gives the LATENCY window of a table from the write and read cycles of the RTL.
Sample index n is strobed into the delay lines GEN_LEAD + INDEX_OFFSET + AFE_PIPE = 28 slots before the
taps of a zero-delay line read it, one slot less with a decision edge other than 0. A tap finds x0 and
x1 when that distance, less floor(d) - m, lies between 4 and 2,048 slots, or between 3 and 2,047 for
beam 3, whose tap comes last in the slot. The minimum is therefore the largest floor(d) - m plus 32 and
the maximum the smallest plus 2,076, each one less for a decision edge other than 0. Without a decision
edge the function returns the window that holds for all four. The LATENCY register stores a write
above 2,074, the maximum of the zero delay law, as 2,074.

The full table carries in block 3 the turn-on sample of every element, beam and event, the first output
sample m at which the element lies within r(m) / (2F) of the beam axis, with r(m) = m / 2 in units of
c / fs. Values are clipped to 0 and to 2,048, which no line sample reaches. `module.Config.aperture` is
the APERTURE_ENABLE that each line's load takes, one flag for the scan or a list per trigger. With it set,
an element-beam adds 0 before its turn-on sample and an uncorrectable block 3 word makes the line invalid.
With it clear, block 3 is ignored and the frames are those of release 1.0.

The model rejects a trigger less than the previous line's length plus T_INIT = 96 samples after it and
counts 84 slots for a load, as release 2 does. The committed cases were made with the release 1.0 rules
(`module.RELEASE_1`, T_INIT 80 and 68 slots), and the scan generator keeps those rules for them, so
`make model-cases` reproduces them unchanged.

## 3. Commands

The commands below are run from the repository root.

| Command | Effect |
|---|---|
| `make model-test-python` | unit tests of the model, the committed cases and a reduced accuracy run (CI) |
| `make accuracy` | full 1,024-event accuracy run of the corner tile, about one minute on four processes |
| `make event-timing` | coefficient fetch timing at 4.9 kHz with full-rate host writes |
| `make model-cases` | regenerates tests/cases from `python3 model/scangen.py` |
| `make model-scan-table` | writes the full table (sdram.hex, events.hex) under build/model/table |
| `make aperture-check` | full table of the corner tile, every stored turn-on sample against the law, about 70 s |
| `make aperture-check-quick`, `make aperture-check-plant` | the same on 64 events, and a planted miss that must fail (CI) |

## 4. Test cases

The scan generator writes the cases under tests/cases, each with a README that gives the command, the
triggers and their expected outcome. They are listed below.

| Case | Contents | SHIFT |
|---|---|---|
| short | five triggers over four events of 64 to 256 samples, event counter wrap, record 3071, rare saturation | 1 |
| ecc | three single-bit errors (corrected), a double-bit error in a segment-2 word and one in an initial word | 2 |
| underrun | a rejected trigger inside a line, an underrun trigger, then valid lines | 3 |
| enable | ENABLE 400 samples before the first trigger, which underruns, and three events | 3 |
| full | events of the full table with its SEG_START, two 2,048-sample lines and a one-sample line | 2 |
| long | three events of the full table, six 2,048-sample lines back to back at 4.9 kHz, all valid | 2 |
| phase_move | TRIG one dp cycle early from trigger 2 on, which moves the slot phase while line 1 is on the link | 1 |
| phase_move_back | as phase_move, and trigger 3 on its REFCLK edge moves the phase back | 1 |
| arm_phase_move | LATENCY 600, a line queued at the minimum spacing and an early TRIG during its arm | 2 |
| saturation_hold | every element at +2047, an early TRIG rejected in the middle of a clipping line | 0 |
| latency_max | events 0 and 1023 of the full table, the deepest and the newest taps of the corner tile, at LATENCY 1,976 | 2 |
| latency_min | events 1023 and 528 of the full table, the newest taps of the corner tile, at LATENCY 87 | 2 |
| latency_clamp | events 466 and 747 of the full table, two 2,048-sample lines with floor(d) - m of at least 0, at LATENCY 2,074 | 2 |
| reach_move | floor(d) - m from -20 to 40, TRIG 12.5 ns late (renumbered), back on its edge (kept) and late again | 1 |
| reach_cleared | the same table at DECISION_EDGE 3, TRIG 37.5 ns late (cleared take) and back on its edge (renumbered) | 1 |
| reach_dp_reset | the same table, a dp reset in line 0 and the first trigger after it on its REFCLK edge | 1 |
| reach_dp_reset_edge3 | as reach_dp_reset at DECISION_EDGE 3 | 1 |
| spacing_limit | six 1,200-sample lines at the minimum spacing of 1,296 samples, LATENCY 1,409 = 2P - n + 17, all valid | 2 |
| spacing_limit_1500 | six 1,500-sample lines at the minimum spacing of 1,596 samples, LATENCY 1,709 = 2P - n + 17, all valid | 2 |

Each case uses LATENCY 128, except arm_phase_move with 600, latency_max with 1,976, latency_min with 87, latency_clamp with 2,074, spacing_limit with 1,409 and spacing_limit_1500 with 1,709. The enable case adds the key enable_lead to
config.txt, the number of samples by which ENABLE leads the first trigger. The phase-move cases add a
trig_skew line per trigger whose TRIG leaves its REFCLK edge whole dp cycles late (negative for early). Their
frames are those of triggers on their REFCLK edges. In the other cases ENABLE must rise at least 150 us before the
first trigger. Valid triggers come at least 1,464 samples after the latest release of the
buffer they need, and an underrun line starts less than 921 samples after the earliest, so the expected
outcome does not depend on SDRAM timing. The slow bound is 1,400 samples, or 1,100 in spacing_limit, whose
lines run with no host write beside them (a fetch alone takes 952 samples in the SDRAM timing model). A line queued behind a long LATENCY may instead find its event
armed at its line start, LATENCY - 16 slots after the trigger, at least 68 slots after the previous line
has left the generators. Bit errors are only in sdram.hex, which must then be loaded through the
SDRAM backdoor. The reach cases add reach.txt, which gives for every frame the lowest delay-line
index that its taps read, relative to the trigger slot. The long case carries echo data only on the edges that its lines read, and every
other row of samples.hex is zero and written as a single 0. Frames of an invalid line carry beam data 0
and a clear saturation bit.
