# Release 2.1 Candidate: Clean-Checkout Runs of 1f779a2

## 1. Run

The first release 2.1 candidate was commit 1f779a2, which the release commit a1b640c replaced after
the seeds fixes of runs/pnr-seeds-2.1. The candidate was cloned into an empty folder, and `make -j12
results` ran there with an empty HOME and an environment holding only PATH, HOME and TMPDIR, for
3,558 s of wall time, while the capture sweep and the two whole-table loads ran from two more clean
clones of the same commit. The LPF and the pin plan are those of release 1.0 (`git diff 87fcb6d
1f779a2 -- constr/` is empty). Three stages failed: seeds, because seed 1 and seed 4 each miss one
clock, resources, because the clocks and resets grew beyond their allowance, and coverage, because
its report refuses a scenario that did not pass, and lock_loss_long is a listed known miss.
flow/results_report.py ended with `FAIL` on these stages and on the two that did not run. The
bitstream and io-timing stages depend on the seeds and did not run inside make results; ecppack and
flow/io_timing.py were run by hand on the routed seed 1, whose timing misses.

| Stage | Exit | Seconds | Figures |
|---|---|---|---|
| test | 0 | 2,290 | 43 of 44 top-level runs passed, lock_loss_long a listed known miss; test-adc-handover 96 moves, 0 failed; every planted fault caught |
| accuracy | 0 | 89 | 0 misses beyond 0.125 sample |
| event-timing | 0 | 17 | worst margin 140.69 us, longest refresh gap 7.80 us |
| aperture-check | 0 | 108 | 0 misses, turn-on 163 to 439 |
| ooc | 0 | 215 | gen_group 153.6, gen_sequencer 139.3, dp_unit 175.96, partial_sum_tree 166.42, adc_dp 189.9 MHz against 107; adc_rx 184.0 and 177.3 against 160; link_core 229.83, 218.25 and 209.64 against 200; mem_top 171.20 against 133; host_top 209.16 on host_sck against 67 |
| synth | 0 | 586 | |
| seeds | 2 | 2,360 | seeds 2 and 3 meet every check; seed 1 misses the left ADC word clock, seed 4 clk_dp (section 2) |
| resources | 2 | 518 | clocks and resets 63 to 91 LUT sites (+44.4%) and 63 to 82 flip-flops (+30.2%) against at most 5% |
| test-top-icarus | 0 | 1,579 | short 19,618 and aperture_lines 12,162 passed, 0 unknown at 623,985 and 373,808 changes, 0 assertion errors |
| test-top-long | 0 | 784 | long 83,836 and long_aperture 83,838 passed |
| netlist-smoke | 0 | 1,626 | short 712 frames, 19,553 passed; aperture_lines 832 frames, 12,097 passed |
| coverage | 2 | 3,558 | 97.0% of 2,451 RTL lines over the 47 scenarios that passed; the report fails because lock_loss_long, a listed known miss, did not pass and is not counted |
| bitstream (by hand) | 0 | | ecppack --compress of seed 1, 1,475,087 bytes |
| io-timing (by hand) | 0 | | host quad-SPI input 1.65 to 5.48 ns, output 2.94 to 3.81 ns, TRIG 2.07 to 3.12 ns, AFE SPI 3.52 to 6.16 ns |

make capture-sweep on its own clean clone gave a worst data lane of 0.031, 0.043 and 0.058 ns at
no jitter, +/-0.06 and +/-0.20 ns (8 of 7,200 over 0.05 ns at +/-0.20 ns), and a frame clock lane
of 0.082, 0.061 and 0.101 ns (1, 2 and 38 of 400 over). The target fails as it should.

make test-top-load, the whole-table loads with the aperture bit clear and set side by side, ran on
its own clean clone at the same time and ended after 2 h 4 min. load_full passed 7,578,880 checks in
7,044 s and load_aperture_full 7,578,882 checks in 6,977 s. The load figures kept from that run are
1,048,576 table words in 0.361 s (2.906 Mword/s), 0 dropped, a longest refresh gap of 7.80 us and
1,769 fetches during 1,768 lines. Its logs were lost with the machine.

## 2. Routed seeds

Fmax per clock in MHz, with the constraint:

| Clock | Constraint | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| $glbnet$adc.left.clk_adc | 120.02 | 117.77 (miss) | 133.89 | 125.64 | 138.01 |
| $glbnet$adc.right.clk_adc | 120.02 | 147.84 | 133.14 | 138.75 | 126.20 |
| $glbnet$clk_dp | 80.00 | 83.98 | 93.19 | 90.64 | 70.70 (miss) |
| $glbnet$clk_link | 150.01 | 166.89 | 169.03 | 164.83 | 160.08 |
| $glbnet$clk_mem | 100.00 | 116.12 | 132.00 | 118.29 | 128.70 |
| $glbnet$host_sck$TRELLIS_IO_IN | 50.00 | 141.60 | 158.63 | 137.21 | 137.32 |
| $glbnet$refclk_link$TRELLIS_IO_IN | 20.00 | 305.16 | 284.90 | 305.72 | 298.24 |
| $glbnet$refclk_sys$TRELLIS_IO_IN | 20.00 | 315.66 | 335.46 | 330.03 | 314.37 |

Hold violations, result and run time:

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| hold violations | 0 | 0 | 0 | 0 |
| summary | FAIL | PASS | PASS | FAIL |
| nextpnr minutes | 38 | 39 | 39 | 35 |
| cells outside their regions | 0 | 0 | 0 | 0 |
| region check | pass | pass | pass | pass |

Every crossing is inside its bound on all four seeds (host_cs_n pin to sck 5.22 to 6.36 ns
against 8.00, sck to dp 7.94 to 9.15 against 20.00, refclk_sys to mem 3.35 to 3.70 against
10.00). No seed has a hold violation or a cell outside its region. The design uses 50,975
TRELLIS_COMB, 42,394 flip-flops, 1,555 RAM write slices, 143 EBR and 80 multipliers.

## 3. Cause of the two misses

Seed 1 misses the left ADC word clock at 117.77 MHz against 120.02. The path is seven LUT levels
of the training engine's state decode, from the state register through all_active, sweep_clean,
observe_sample and snapshot to the reset of begin_scan, all at (12,52), and then 2.68 ns of
routing to the begin_scan flop, which the placer put at (8,87), 35 rows away:

```
Info:    routing  0.69  5.35 Net adc.left.receiver.bad_none_LUT4_D_Z[2] (12,52) -> (8,52)
Info:    routing  2.68  8.20 Net adc.left.receiver.begin_scan_TRELLIS_FF_Q_LSR (8,52) -> (8,87)
Info:      setup  0.29  8.49 Source adc.left.receiver.begin_scan_TRELLIS_FF_Q.LSR
```

Seed 4 misses clk_dp at 70.70 MHz against 80.00, on one net of the sample index from adc_dp to
a front end of quadrant 1, detoured over 13.45 ns:

```
Info:   clk-to-q  0.40  0.40 Source adc.dp.sample_index_TRELLIS_FF_Q_9.Q
Info:    routing 13.45 13.85 Net sample_index[3] (55,50) -> (76,28)
Info:      setup  0.00 14.14 Source datapath.quadrant[1].unit[0].datapath_unit.frontend.hold_index_TRELLIS_FF_Q_4.DI
```

Both paths lie in logic that the routed run of 3c52824 (before the line slot count and the
VERSION change) met on all four seeds, with the left ADC word clock at 127.83 to 139.33 MHz and
clk_dp at 87.97 to 93.45 MHz. The fixes named, not run: register the begin_scan reset condition
one word clock earlier, or give it a region beside the engine, and give each quadrant its own
registered copy of the sample index, as the other dp copies have. Before release 2.1, routed
seed 1 runs of the handover and of the lock-loss timer missed the same left ADC word clock at
119.70 and 119.19 MHz on a path of the same engine (runs/adc-handover-fix, runs/sys-lock-timer).

## 4. Not run or not met

The seeds rule and the growth allowance of the clocks and resets are not met. The bitstream was
packed from a seed that misses timing. The capture point misses its allowance at +/-0.20 ns, and
lock_loss_long is a listed known miss. Nothing was run on hardware.
