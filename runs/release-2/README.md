# Release 2: Clean-Checkout Release Runs of 1bfceed

## 1. Run

Release 2 is commit 1bfceed. It was cloned into an empty folder, and `make -j12 results` ran there
with an empty HOME and an environment holding only PATH, HOME and TMPDIR. Every stage ended with
exit 0, and flow/results_report.py ended `PASS every release run ended with exit 0 and gave its
figures` after 2,368 s of wall time. The LPF and the pin plan are those of release 1.0 (`git diff
87fcb6d 1bfceed -- constr/` is empty), and the clocks are the same. make results regenerated
doc/unit_resources.inc, which is committed with this record.

| Stage | Exit | Seconds | Figures |
|---|---|---|---|
| test | 0 | 1,484 | all 37 top-level runs passed, the five aperture runs among them; Python tests 14, 6, 100 and 86 passed; every planted fault caught |
| accuracy | 0 | 58 | 0 misses of 468,713,472 samples, worst 0.0155 sample |
| event-timing | 0 | 12 | worst margin 140.69 us, longest refresh gap 7.80 us |
| ooc | 0 | 198 | gen_group 153.6, gen_sequencer 154.5, dp_unit 175.96, partial_sum_tree 166.42, adc_dp 191.6 MHz against 107; adc_rx 172.1 and 170.7 against 160; link_core 228.57, 227.22 and 215.33 against 200; mem_top 177.49 against 133; host_top host_sck 183.59 against 67 |
| seeds | 0 | 2,021 | seeds 1, 2 and 3 meet every check; seed 4 misses clk_link (section 2) |
| bitstream | 0 | 4 | bf_top.bit of seed 1, 1,491,409 bytes |
| io-timing | 0 | 8 | section 3 |
| resources | 0 | 337 | units 47,869 LUT sites, whole design 47,856 |
| test-top-icarus | 0 | 1,213 | 19,616 passed, 0 failed, 0 assertion errors, control outputs checked from 12.5 ns after RESET_N at 623,804 changes, 0 unknown |
| test-top-long | 0 | 293 | long 83,835 and long_aperture 83,837 passed, 0 failed |
| coverage | 0 | 1,905 | 39 scenarios passed, 97.0% of 2,381 RTL lines |
| netlist-smoke | 0 | 1,410 | 712 frames compared, 19,551 passed, 0 failed |
| aperture-check | 0 | 65 | 0 misses of 262,144 turn-on samples, 163 to 439 |

The report of this run left out the closing line of aperture_block3, whose name holds a digit,
from the figures of the test and coverage stages; the run itself passed (`aperture_block3: 20541
passed, 0 failed, exit 0, 36 s` in the test log). The report was fixed after the release.

## 2. Routed seeds

Fmax per clock in MHz, with the constraint:

| Clock | Constraint | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| $glbnet$adc.left.clk_adc | 120.02 | 129.37 | 138.95 | 123.12 | 135.21 |
| $glbnet$adc.right.clk_adc | 120.02 | 145.88 | 153.52 | 144.45 | 139.92 |
| $glbnet$clk_dp | 80.00 | 93.58 | 93.90 | 94.07 | 88.03 |
| $glbnet$clk_link | 150.01 | 175.04 | 172.59 | 187.02 | 147.99 (miss) |
| $glbnet$clk_mem | 100.00 | 131.04 | 125.42 | 123.24 | 124.66 |
| $glbnet$host_sck$TRELLIS_IO_IN | 50.00 | 163.77 | 134.83 | 161.39 | 155.98 |
| $glbnet$refclk_link$TRELLIS_IO_IN | 20.00 | 293.00 | 280.11 | 291.12 | 256.81 |

Hold violations, result and run time:

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| hold violations | 0 | 0 | 0 | 0 |
| summary | PASS | PASS | PASS | FAIL |
| nextpnr minutes | 30 | 33 | 32 | 30 |
| cells outside their regions | 0 | 0 | 0 | 0 |
| region check | pass | pass | pass | pass |

Clock crossings, routed delay in ns (nextpnr path / largest arrival) against the bound:

| Crossing | Bound | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| <async> -> dp | 12.00 | 7.39 / 7.10 | 8.92 / 8.63 | 9.08 / 8.79 | 6.17 / 6.49 |
| <async> -> link | none | 3.22 / 2.93 | 3.37 / 3.08 | 3.72 / 3.43 | 3.02 / 2.73 |
| <async> -> mem | none | 4.00 / 3.71 | 3.87 / 3.59 | 3.76 / 3.47 | 4.19 / 3.91 |
| <async> -> refclk_link | none | 3.97 / 3.69 | 3.40 / 3.11 | 3.56 / 3.27 | 3.99 / 3.70 |
| <async> -> sck | 8.00 | 4.67 / 5.96 | 4.18 / 7.42 | 4.41 / 6.10 | 3.98 / 6.00 |
| adc_l -> dp | 10.00 | 3.02 / 3.02 | 3.42 / 3.42 | 3.27 / 3.27 | 3.36 / 3.36 |
| adc_r -> dp | 10.00 | 3.10 / 3.10 | 3.19 / 3.19 | 2.77 / 2.77 | 3.43 / 3.43 |
| dp -> adc_l | 8.00 | 5.66 / 5.56 | 5.59 / 5.49 | 5.93 / 5.83 | 5.48 / 5.38 |
| dp -> adc_r | 8.00 | 2.82 / 2.72 | 3.03 / 2.93 | 3.17 / 3.07 | 4.09 / 4.31 |
| dp -> eclk_adc | 12.50 | - / 4.15 | - / 4.23 | - / 4.61 | - / 4.07 |
| dp -> host_cs_n pin | none | 1.13 / 0.85 | 1.64 / 1.36 | 2.21 / 1.92 | 2.30 / 2.01 |
| dp -> link | 6.00 | 1.55 / 1.55 | 1.47 / 1.47 | 1.34 / 1.34 | 1.35 / 1.36 |
| dp -> mem | 10.00 | 3.85 / 5.95 | 3.68 / 5.34 | 4.13 / 6.62 | 4.30 / 6.73 |
| dp -> sck | 39.00 | 3.24 / 6.11 | 3.72 / 6.23 | 2.85 / 6.20 | 2.32 / 6.27 |
| host_cs_n pin -> sck | 8.00 | 4.01 / 5.70 | 3.71 / 5.68 | 4.25 / 5.97 | 4.02 / 5.29 |
| link -> dp | 12.50 | 1.37 / 1.37 | 1.30 / 1.30 | 1.14 / 1.14 | 1.36 / 1.36 |
| link -> refclk_link | 50.00 | 1.20 / 1.20 | 1.20 / 1.20 | 0.94 / 0.94 | 0.92 / 0.92 |
| mem -> dp | 10.00 | 1.68 / 1.45 | 1.61 / 1.40 | 1.38 / 1.38 | 2.02 / 1.73 |
| refclk_link -> eclk_link | 50.00 | - / 4.36 | - / 4.43 | 5.05 / 5.05 | - / 4.26 |
| refclk_link -> link | 50.00 | 4.39 / 4.39 | 4.62 / 4.62 | 1.48 / 4.55 | 4.32 / 4.32 |
| sck -> dp | 20.00 | 9.37 / 9.37 | 9.22 / 9.22 | 9.35 / 9.35 | 10.87 / 10.87 |

Seed 4 misses clk_link at 147.99 MHz, 1.3% short of 150.01 MHz. Its critical path runs from the
serializer's half counter through one shared decode LUT to the gearbox word of lane 0, with 6.00
ns of its 6.76 ns in routing:

```
Info:   clk-to-q  0.40  0.40 Source link.core.serializer.half_now_TRELLIS_FF_Q_3.Q
Info:    routing  1.91  2.31 Net link.core.serializer.half_now[0] (59,8) -> (60,16)
Info:      logic  0.18  2.49 Source link.core.serializer.send_ring_LUT4_C_Z_LUT4_Z.F
Info:    routing  3.97  6.46 Net link.core.serializer.send_ring_LUT4_C_Z[3] (60,16) -> (66,11)
Info:      setup  0.00  6.76 Source link.core.serializer.gearbox[0].lane_word_TRELLIS_FF_Q_2.DI
```

The decode of the frame boundary and the frame choice is shared by the three lanes, and the
placer put it seven tiles from the lanes it feeds. Seeds 1 to 3 place it closer and pass at 172.59
to 187.02 MHz. The seeds rule holds with the committed seed and two others. Every crossing is
within its bound on all four seeds, the host_cs_n pin to sck crossing at 5.29 to 5.97 ns against
8.00, where release 1.0 missed it on seed 3. Each seed took 30 to 33 nextpnr minutes, with the
machine loaded by the other stages. placement-seed1.png is the placement of the committed seed.

## 3. Routed I/O delays of seed 1

make io-timing, the figures nextpnr gives:

```
interface                              kind     pins  fastest ns  slowest ns  clocks or reason
SDRAM                                  output      2        2.26        2.47  clk_mem
Host quad-SPI                          input       5        1.63        5.96  host_sck
Host quad-SPI                          output      4        2.59        3.08  host_sck
Host quad-SPI                          enable      4        2.87        3.64  host_sck
TRIG                                   input       1        2.83        3.06  clk_dp
AFE control SPI                        output      6        5.67        6.18  clk_dp
```

The SDRAM row is DQM, which leaves a fabric register; the other SDRAM pins are registered in
their I/O cells and are not timed by nextpnr. The ADC capture and link paths are not timed.

## 4. Growth against release 1.0

The per-unit table of make resources, against the clean release run of 87fcb6d:

| Unit | LUT sites 1.0 | Release 2 | Growth | FF 1.0 | Release 2 | Growth | Limit |
|---|---|---|---|---|---|---|---|
| Delay generator group | 1,241 | 1,353 | +9.0% | 417 | 432 | +3.6% | under 10% |
| Partial-sum tree | 1,376 | 1,399 | +1.7% | 1,893 | 1,908 | +0.8% | under 10% |
| Interpolator and tap read | 376 | 376 | +0.0% | 976 | 1,000 | +2.5% | at most 5% |
| Coefficient sequencer | 1,906 | 1,873 | -1.7% | 1,503 | 1,520 | +1.1% | at most 5% |
| Host port | 2,200 | 2,206 | +0.3% | 2,321 | 2,322 | +0.0% | at most 5% |

Every other unit is within 0.2%. The tree's growth is the 15-bit age count of the drop guard,
which sits beside the tree, and its compare.

## 5. Runs outside make results

The whole-table load ran on a clean checkout of a6ef061, whose RTL is that of 1bfceed: 0.361 s,
0 dropped, longest refresh gap 7.80 us, 7,578,879 checks passed in 4,192 s (runs/table-load).
The capture sweep ran on a clean checkout of 51cf8d8, whose receiver is that of both releases:
0.058 ns worst data lane at +/-0.20 ns of jitter, 5 of 7,200 over the 0.05 ns allowance
(runs/capture-centre).

## 6. Not run or not met

Seed 4 misses clk_link (section 2). The four-state run and the netlist smoke test cover the short
scenario only, with the aperture bit clear. The routed I/O budget table of the specification now
holds seed 1 of this run.
