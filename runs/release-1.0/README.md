# Release 1.0 Runs from a Clean Checkout

## 1. Release run, commit 87fcb6d

`make -j8 results` ran on a fresh clone of commit 87fcb6d with an empty build folder and an
empty HOME, on a shared 15-core machine, in 1,815 s. Every stage ended with exit 0 except test,
whose Python checks stopped at `No module named pytest`: the machine had been replaced, and
make results does not install the Python packages (.ci/run does). pytest was installed with
pip, and `make -j8 results-test results-ooc` ran again in the same checkout (section 2). The
other stages were not run again.

| Stage | Exit | Seconds | Figures |
|---|---|---|---|
| synth | 0 | 279 | 26,269 LUT4, 41,681 flip-flops, 143 DP16KD, 80 MULT18X18D, 46,005 LUT sites |
| test | 2 | 991 | all 31 top-level runs 0 failed (short 19,615, two_modules 40,478 checks); pytest missing, so test-pinplan, model-test-python, test-flow-scripts and test-sdram-route failed |
| accuracy | 0 | 50 | 0 misses of 468,713,472 samples, worst 0.0155 sample |
| event-timing | 0 | 15 | worst margin 140.69 us, longest refresh gap 7.80 us |
| ooc | not run | | waits for the test stage |
| seeds | 0 | 1,442 | seeds 1, 2 and 4 meet every check; seed 3 misses one crossing (section 3) |
| bitstream | 0 | 5 | bf_top.bit of seed 1, 1,458,127 bytes |
| io-timing | 0 | 8 | section 4 |
| resources | 0 | 270 | units 46,094 LUT sites, whole design 46,005 |
| test-top-icarus | 0 | 1,109 | 19,616 passed, 0 failed, 0 assertion errors, control outputs checked from 12.5 ns after RESET_N at 623,804 changes, 0 unknown |
| test-top-long | 0 | 348 | 83,835 passed, 0 failed |
| coverage | 0 | 1,632 | 34 scenarios passed, 96.9% of 2,355 RTL lines |
| netlist-smoke | 0 | 996 | 712 frames compared, 19,551 passed, 0 failed |

## 2. Test and ooc again, with pytest installed

`make --no-print-directory -k -j8 results-test results-ooc` ran in the same clone, with the same
empty HOME, in 702 s. flow/results_report.py then read every stage's log again and ended with
`PASS every release run ended with exit 0 and gave its figures`.

| Stage | Exit | Seconds | Figures |
|---|---|---|---|
| test | 0 | 529 | every check of make test; the Python tests 82 passed; the 31 top-level runs were current and were not run again |
| ooc | 0 | 173 | gen_group 158.7, gen_sequencer 145.5, dp_unit 180.47, partial_sum_tree 166.42, adc_dp 181.0 MHz against 107; adc_rx left 172.1 and right 170.7 against 160; mem_top 177.49 against 133; host_top host_sck 178.28 against 67; link_core 238.10, 231.11 and 247.83 against 200 |

## 3. Routed seeds of 87fcb6d

Fmax per clock in MHz, with the constraint:

| Clock | Constraint | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| $glbnet$adc.left.clk_adc | 120.02 | 132.29 | 139.12 | 135.65 | 125.98 |
| $glbnet$adc.right.clk_adc | 120.02 | 130.55 | 122.90 | 135.34 | 140.51 |
| $glbnet$clk_dp | 80.00 | 91.96 | 84.73 | 91.70 | 97.29 |
| $glbnet$clk_link | 150.01 | 163.96 | 184.03 | 172.35 | 180.31 |
| $glbnet$clk_mem | 100.00 | 126.06 | 134.54 | 110.73 | 117.14 |
| $glbnet$host_sck$TRELLIS_IO_IN | 50.00 | 129.90 | 135.67 | 147.21 | 164.99 |
| $glbnet$refclk_link$TRELLIS_IO_IN | 20.00 | 287.85 | 313.77 | 297.44 | 324.89 |

Hold violations, result and run time:

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| hold violations | 0 | 0 | 0 | 0 |
| summary | PASS | PASS | FAIL | PASS |
| nextpnr minutes | 22 | 22 | 24 | 23 |
| cells outside their regions | 0 | 0 | 0 | 0 |
| region check | pass | pass | pass | pass |

Clock crossings, routed delay in ns (nextpnr path / largest arrival) against the bound:

| Crossing | Bound | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| <async> -> dp | 12.00 | 6.27 / 5.98 | 6.72 / 6.43 | 6.34 / 6.06 | 8.35 / 8.06 |
| <async> -> link | none | 2.68 / 2.39 | 3.24 / 2.96 | 3.57 / 3.28 | 3.06 / 2.77 |
| <async> -> mem | none | 2.85 / 3.00 | 3.97 / 3.68 | 3.97 / 3.68 | 4.47 / 4.19 |
| <async> -> refclk_link | none | 3.56 / 3.27 | 4.08 / 3.79 | 4.07 / 3.78 | 3.06 / 2.77 |
| <async> -> sck | 8.00 | 5.97 / 6.98 | 6.06 / 7.37 | 5.48 / 8.46 (miss) | 5.97 / 7.25 |
| adc_l -> dp | 10.00 | 3.88 / 3.88 | 3.22 / 3.22 | 3.72 / 3.72 | 3.00 / 3.00 |
| adc_r -> dp | 10.00 | 2.94 / 2.94 | 2.68 / 2.68 | 2.60 / 2.60 | 2.71 / 2.71 |
| dp -> adc_l | 8.00 | 3.56 / 3.46 | 5.85 / 5.75 | 3.97 / 3.87 | 3.38 / 3.28 |
| dp -> adc_r | 8.00 | 2.82 / 2.72 | 2.94 / 2.84 | 3.29 / 3.19 | 4.20 / 4.10 |
| dp -> eclk_adc | 12.50 | - / 3.88 | - / 4.04 | - / 3.99 | - / 3.66 |
| dp -> host_cs_n pin | none | 1.87 / 1.59 | 0.96 / 0.67 | 3.82 / 3.53 | 1.19 / 0.90 |
| dp -> link | 6.00 | 1.36 / 1.36 | 1.18 / 1.42 | 1.55 / 1.55 | 1.86 / 1.86 |
| dp -> mem | 10.00 | 4.03 / 5.53 | 3.73 / 5.20 | 3.57 / 5.78 | 3.71 / 5.76 |
| dp -> sck | 39.00 | 3.71 / 7.26 | 2.69 / 7.37 | 2.40 / 6.79 | 2.97 / 6.06 |
| host_cs_n pin -> sck | 8.00 | 5.16 / 6.98 | 4.80 / 7.37 | 4.75 / 8.46 (miss) | 4.54 / 7.25 |
| link -> dp | 12.50 | 1.41 / 1.41 | 1.31 / 1.31 | 1.89 / 1.89 | 1.31 / 1.31 |
| link -> refclk_link | 50.00 | 0.92 / 0.92 | 1.15 / 1.15 | 1.01 / 1.01 | 0.95 / 0.95 |
| mem -> dp | 10.00 | 1.45 / 1.45 | 1.23 / 1.23 | 1.45 / 1.30 | 2.08 / 1.79 |
| refclk_link -> eclk_link | 50.00 | 4.57 / 4.57 | 4.62 / 4.62 | 4.41 / 4.41 | - / 4.66 |
| refclk_link -> link | 50.00 | 2.03 / 4.18 | 1.69 / 4.39 | 1.66 / 3.76 | 4.90 / 4.90 |
| sck -> dp | 20.00 | 9.05 / 9.05 | 8.71 / 8.71 | 9.69 / 9.69 | 8.98 / 8.98 |

Utilization:

| Cell | Available | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| CLKDIVF | 4 | 3 | 3 | 3 | 3 |
| DCCA | 56 | 8 | 8 | 8 | 8 |
| DP16KD | 208 | 143 | 143 | 143 | 143 |
| ECLKBRIDGECS | 2 | 2 | 2 | 2 | 2 |
| ECLKSYNCB | 10 | 3 | 3 | 3 | 3 |
| EHXPLLL | 4 | 2 | 2 | 2 | 2 |
| IOLOGIC | 224 | 38 | 38 | 38 | 38 |
| MULT18X18D | 156 | 80 | 80 | 80 | 80 |
| SIOLOGIC | 141 | 35 | 35 | 35 | 35 |
| TRELLIS_COMB | 83640 | 48791 | 48791 | 48791 | 48791 |
| TRELLIS_FF | 83640 | 41615 | 41615 | 41615 | 41615 |
| TRELLIS_IO | 365 | 97 | 97 | 97 | 97 |
| TRELLIS_RAMW | 10455 | 1360 | 1360 | 1360 | 1360 |
seed 3: crossing <async> -> sck takes 8.46 ns against its bound of 8.00 ns
seed 3: crossing host_cs_n pin -> sck takes 8.46 ns against its bound of 8.00 ns

PASS: seeds [1, 2, 4] meet every check, the committed seed 1 among them

Seed 3 misses the crossing host_cs_n pin -> sck at 8.46 ns against 8.00: its largest arrival is
the enable of host.spi.stream_data, reached from CS_N through the asynchronously set first_word
flop and one LUT. The picture placement-seed1.png shows the placement of seed 1.

## 4. Routed I/O delays of seed 1

```
interface                              kind     pins  fastest ns  slowest ns  clocks or reason
SDRAM                                  output      2        2.68        2.96  clk_mem
Host quad-SPI                          input       5        1.54        6.98  host_sck
Host quad-SPI                          output      4        3.11        3.31  host_sck
Host quad-SPI                          enable      4        2.80        3.39  host_sck
TRIG                                   input       1        2.97        3.08  clk_dp
AFE control SPI                        output      6        5.65        6.59  clk_dp
```

The SDRAM row is DQM (sd_dqm[0] 2.68 to 2.77 ns, sd_dqm[1] 2.87 to 2.96 ns), which leaves a
fabric register; every other SDRAM command, address, data and enable pin is registered in its
I/O cell, and io-timing lists those as not timed by nextpnr.

## 5. The run of dbd64e0

A clean-checkout `make -j8 results` of commit dbd64e0 ran in 1,896 s before the release commit.
Every stage passed (test 1,042 s, all 31 runs; long lines 83,835 checks; coverage 96.9% of 2,347
lines; netlist smoke 712 frames) except seeds: seed 1 met every check (left ADC word clock
123.93 MHz), seed 2 missed the crossing host_cs_n pin -> sck at 8.28 ns, and seeds 3 and 4
missed the left ADC word clock at 117.63 and 118.75 MHz. The fixes of commit 87fcb6d and their
run are in runs/pnr-training-commands.


## 6. The run before, on d4a4a02

`make -j8 results` ran on a fresh clone of commit d4a4a02 with an empty build folder and an
empty HOME, on a shared 15-core machine, in 2,205 s. Each stage wrote its log and exit status to
build/results, and flow/results_report.py wrote build/results/summary.md. The same target had
run once before on commit df3c8cb; section 3 gives that run and the two fixes that followed it.

| Stage | Exit | Seconds | Figures |
|---|---|---|---|
| synth | 0 | 323 | 26,356 LUT4, 41,415 flip-flops, 143 DP16KD, 80 MULT18X18D |
| test | 0 | 1,344 | every check of make test; all 31 top-level runs 0 failed (short 19,615, two_modules 40,478 checks) |
| accuracy | 0 | 57 | 0 misses of 468,713,472 samples, worst 0.0155 sample |
| event-timing | 0 | 16 | worst margin 140.69 us, longest refresh gap 7.80 us |
| ooc | 0 | 191 | gen_group 158.7, gen_sequencer 145.5, dp_unit 180.47, partial_sum_tree 166.42, adc_rx left 173.9 and right 175.7 (160), adc_dp 181.0, mem_top 155.96 (133), host_top clk_dp 157.90, link_core 210.35, 211.10 and 209.29 (200) MHz |
| resources | 0 | 380 | doc/unit_resources.inc written again; units 46,163 LUT sites, whole design 46,216 |
| test-top-icarus | 0 | 1,385 | 19,616 passed, 0 failed, 0 assertion errors, control outputs checked from 12.5 ns after RESET_N at 623,755 changes, 0 unknown |
| test-top-long | 0 | 571 | 83,835 passed, 0 failed |
| coverage | 0 | 1,868 | 34 scenarios passed, 96.8% of 2,304 RTL lines |
| netlist-smoke | 0 | 1,319 | 712 frames compared, 19,551 passed, 0 failed |
| seeds | 2 | 1,785 | seed 2 meets every check; the committed seed 1 misses the left ADC word clock |
| bitstream, io-timing | not run | | they wait for a passing seeds stage |

The report ends:

```
FAIL seeds: exit 2
FAIL seeds: no line matches '^PASS: seeds '
FAIL bitstream: no status or log
FAIL io-timing: no status or log
```

`make bitstream io-timing` was then run by hand in the same checkout on the routed seed 1. It
packed a bitstream of 1,461,847 bytes and gave the routed I/O delays below, so both come from a
seed that misses the left ADC word clock.

```
SDRAM                 output    2   2.14   2.24  clk_mem
Host quad-SPI         input     5   1.96   6.09  host_sck
Host quad-SPI         output    4   2.85   3.42  host_sck
Host quad-SPI         enable    4   3.51   3.80  host_sck
TRIG                  input     1   2.45   3.29  clk_dp
AFE control SPI       output    6   5.70   6.24  clk_dp
```

### Routed seeds of d4a4a02

Fmax per clock in MHz, with the constraint:

| Clock | Constraint | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| $glbnet$adc.left.clk_adc | 120.02 | 106.93 (miss) | 122.74 | 107.09 (miss) | 109.40 (miss) |
| $glbnet$adc.right.clk_adc | 120.02 | 137.76 | 129.79 | 127.02 | 124.27 |
| $glbnet$clk_dp | 80.00 | 84.02 | 91.93 | 87.54 | 91.10 |
| $glbnet$clk_link | 150.01 | 172.18 | 166.94 | 187.16 | 168.75 |
| $glbnet$clk_mem | 100.00 | 120.76 | 124.77 | 115.39 | 94.53 (miss) |
| $glbnet$host_sck$TRELLIS_IO_IN | 50.00 | 162.18 | 151.33 | 166.09 | 158.65 |
| $glbnet$refclk_link$TRELLIS_IO_IN | 20.00 | 299.22 | 312.01 | 274.50 | 295.60 |

Hold violations, result and run time:

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| hold violations | 0 | 0 | 0 | 0 |
| summary | FAIL | PASS | FAIL | FAIL |
| nextpnr minutes | 28 | 27 | 26 | 29 |
| cells outside their regions | 0 | 0 | 0 | 0 |
| region check | pass | pass | pass | pass |

Clock crossings, routed delay in ns (nextpnr path / largest arrival) against the bound:

| Crossing | Bound | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| <async> -> dp | 12.00 | 6.26 / 5.97 | 6.75 / 6.46 | 6.90 / 6.61 | 7.00 / 6.71 |
| <async> -> link | none | 3.01 / 2.72 | 2.23 / 1.95 | 3.94 / 3.65 | 2.97 / 2.68 |
| <async> -> mem | none | 4.00 / 3.71 | 3.90 / 3.61 | 5.62 / 5.33 | 4.88 / 4.59 |
| <async> -> refclk_link | none | 3.36 / 3.07 | 4.14 / 3.86 | 4.57 / 4.28 | 3.54 / 3.26 |
| <async> -> sck | 8.00 | 5.19 / 6.09 | 5.67 / 6.97 | 5.51 / 6.18 | 5.33 / 7.65 |
| adc_l -> dp | 10.00 | 3.41 / 3.41 | 3.10 / 3.10 | 2.80 / 2.80 | 3.32 / 3.32 |
| adc_r -> dp | 10.00 | 2.70 / 2.70 | 3.40 / 3.40 | 2.75 / 2.75 | 3.04 / 3.04 |
| dp -> adc_l | 8.00 | 5.75 / 5.65 | 5.17 / 5.07 | 6.37 / 6.27 | 5.10 / 5.00 |
| dp -> adc_r | 8.00 | 3.15 / 3.05 | 4.43 / 4.33 | 4.30 / 4.20 | 2.82 / 2.72 |
| dp -> eclk_adc | 12.50 | - / 4.00 | - / 3.95 | - / 4.32 | - / 4.37 |
| dp -> host_cs_n pin | none | 1.94 / 1.65 | 1.80 / 1.51 | 1.12 / 0.84 | 2.54 / 2.25 |
| dp -> link | 6.00 | 1.63 / 1.63 | 1.32 / 1.51 | 1.82 / 1.82 | 1.60 / 1.60 |
| dp -> mem | 10.00 | 3.69 / 5.03 | 3.75 / 5.18 | 3.71 / 6.62 | 3.92 / 8.07 |
| dp -> sck | 39.00 | 3.14 / 6.17 | 2.84 / 6.04 | 2.37 / 6.02 | 2.80 / 6.30 |
| host_cs_n pin -> sck | 8.00 | 4.41 / 6.09 | 5.28 / 6.97 | 4.64 / 6.18 | 4.58 / 7.65 |
| link -> dp | 12.50 | 1.31 / 1.31 | 1.13 / 1.13 | 1.37 / 1.37 | 1.31 / 1.31 |
| link -> refclk_link | 50.00 | 1.16 / 1.16 | 1.39 / 1.39 | 0.94 / 0.94 | 0.93 / 0.93 |
| mem -> dp | 10.00 | 2.23 / 2.05 | 1.31 / 1.31 | 1.63 / 1.43 | 1.85 / 1.82 |
| refclk_link -> eclk_link | 50.00 | 4.40 / 4.40 | 4.83 / 4.83 | 4.30 / 4.30 | 4.63 / 4.63 |
| refclk_link -> link | 50.00 | 1.39 / 4.13 | 1.84 / 4.49 | 1.71 / 3.98 | 1.39 / 4.10 |
| sck -> dp | 20.00 | 7.99 / 7.99 | 8.53 / 8.53 | 9.82 / 9.82 | 8.49 / 8.49 |

Every seed held every constrained cell in its region, and no crossing exceeded its bound. The
picture placement-seed1.png shows the placement of seed 1.

The left ADC word clock misses on seeds 1, 3 and 4 (106.93 to 109.40 MHz against 120). Its paths
run from the side's training state register through four or five LUTs to the clock enables of
registers that sit along the 90-tile-high left region, with 7.7 to 8.1 ns of the 9.1 to 9.4 ns in
routing:

```
seed 1: adc.left.receiver.state -> ... -> adc.left.receiver.round_set.CE   1.29 ns logic, 8.06 ns routing
seed 3: adc.left.receiver.bad[9] -> ... -> adc.left.receiver.scan_set.CE  1.29 ns logic, 8.04 ns routing
seed 4: adc.left.receiver.state -> ... -> adc.left.receiver.delay.DI      1.48 ns logic, 7.67 ns routing
```

The side's single training engine decides for 19 lanes spread along the whole edge, so each seed
finds another enable of it on the critical path. The fix that follows from the reports is to
give the training engine's per-lane decisions registered copies next to the lanes, as was done
for the step number and the frame counters, or to hold the engine in a compact box in the
middle of the side. Neither was made. clk_mem misses on seed 4 only (94.53 MHz), on the
controller's command decode to the pair write data enables.

## 7. The first run, on df3c8cb

The first clean-checkout run, on commit df3c8cb, passed every stage but seeds (test 1,143 s,
coverage 96.8% of 2,293 lines, netlist smoke, Icarus, long lines, ooc). Its seeds met clk_dp on
all four (88.44 to 100.68 MHz, against 72.0 to 73.5 MHz on commit 10713c0 before the wake
controls fix of runs/pnr-wake-controls), but every seed failed the dp to right ADC crossing bound
(8.77 to 11.07 ns against 8.00), and seed 1 missed the left ADC word clock (113.58 MHz) and clk_mem
(99.54 MHz). The crossing came from the divider controls: the two sides' copies had the same
inputs and were merged into one flop in the left region,

```
adc.left.divider_reset_TRELLIS_FF_Q.Q  routing 10.57 ns  (11,61) -> (126,35)  adc_d[18]$tr_io$IOL.LSR
```

so commit d4a4a02 makes each side's copies separate registers that KEEP_COPIES keeps, and
registers the sweep's delay strobe a word early, which took the left ADC path of df3c8cb seed 1
(state decode through five LUTs to the delay enables). On d4a4a02 the crossing is 2.82 to 4.43 ns
on every seed, and the left ADC word clock is worse on three seeds, on other enables of the same
engine.

### What d4a4a02 left open

* The committed seed misses the left ADC word clock, so the release rule of the seeds (the
  committed seed and one other) is not met, and bitstream and io-timing ran only by hand on that
  seed.
* The whole-table load and the capture sweep are not stages of make results. They ran on a clean
  checkout of commit df3c8cb (runs/table-load, runs/capture-centre).
* The routed I/O table of the Interface Timing Budgets in the specification still holds seed 1
  of commit 3c3536e; the figures above were not put into it.
