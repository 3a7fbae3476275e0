# Four Seeds Meeting Timing on the Committed Seed and Two Others

## 1. Run

`make seeds` on commit 3c3536e (a dp reset copy per datapath quadrant, each ADC lane's own copy of
the scan step number; 25,860 LUT4, 41,135 flip-flops, 143 DP16KD, 80 MULT18X18D), with
flow/regions.py at that commit, `--placer static --router router2`, seeds 1 to 4 side by side,
20 minutes in all. Seed 1 is the committed seed. Router2 converged on every seed in 44 to 107
iterations.

## 2. Result

Seeds 1, 2 and 4 met every clock with no hold violation, so the release rule of the seed table
holds:

```
PASS: seeds [1, 2, 4] meet every check, the committed seed 1 among them
```

Seed 3 missed the left ADC word clock and clk_link. The region check failed on every seed (17,
10, 14 and 9 cells outside their regions), which is not part of the seed table's rule and is
listed below.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dp | 80 | 85.81 | 90.97 | 90.17 | 83.60 |
| clk_mem | 100 | 128.90 | 105.03 | 136.54 | 121.86 |
| clk_link | 150 | 160.59 | 173.88 | 146.54 (miss) | 164.88 |
| adc.left.clk_adc | 120 | 122.97 | 125.13 | 113.91 (miss) | 127.18 |
| adc.right.clk_adc | 120 | 137.95 | 145.67 | 139.55 | 146.76 |
| host_sck | 50 | 139.33 | 151.75 | 160.85 | 151.95 |
| nextpnr minutes | | 19 | 17 | 17 | 16 |

The crossings of the four seeds, in ns (nextpnr path / largest arrival), against the bounds of
the crossing table, from build/pnr/seeds.md:

| Crossing | Bound | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| <async> -> dp | 12.00 | 7.26 / 6.97 | 6.32 / 6.04 | 7.63 / 7.34 | 5.82 / 5.54 |
| <async> -> sck | 8.00 | 5.96 / 7.18 | 5.80 / 6.71 | 5.19 / 6.62 | 5.86 / 6.62 |
| adc_l -> dp | 10.00 | 2.97 | 3.16 / 3.15 | 2.78 | 3.35 |
| adc_r -> dp | 10.00 | 2.52 | 2.41 | 2.47 | 2.61 |
| dp -> adc_l | 8.00 | 4.04 / 3.94 | 3.46 / 3.36 | 3.24 / 3.14 | 3.55 / 3.45 |
| dp -> adc_r | 8.00 | 3.24 / 3.14 | 3.40 / 3.39 | 3.19 / 3.09 | 3.82 / 3.72 |
| dp -> eclk_adc | 12.50 | - / 1.96 | - / 1.71 | - / 1.85 | - / 1.72 |
| dp -> link | 6.00 | 3.19 / 4.80 | 3.68 / 5.12 | 3.16 / 4.01 | 2.83 / 3.96 |
| dp -> mem | 10.00 | 3.90 / 5.95 | 4.17 / 5.57 | 3.80 / 5.02 | 4.22 / 5.43 |
| dp -> sck | 39.00 | 2.81 / 6.22 | 3.06 / 6.27 | 3.47 / 6.22 | 2.86 / 6.43 |
| host_cs_n pin -> sck | 8.00 | 4.43 / 7.18 | 4.80 / 6.71 | 4.43 / 6.62 | 5.41 / 6.62 |
| link -> dp | 12.50 | 1.37 | 1.31 | 1.37 | 1.31 |
| mem -> dp | 10.00 | 2.07 / 1.81 | 1.50 | 1.70 | 2.01 / 1.72 |
| refclk_link -> eclk_link | 50.00 | 1.37 | 1.41 | 1.25 | 1.64 |
| sck -> dp | 20.00 | 8.92 | 8.66 | 9.07 | 8.77 |

Seed 1 used 48,208 TRELLIS_COMB, 1,348 RAM write slices, 41,069 flip-flops, 143 of 208 EBR and 80
of 156 multipliers. Its bitstream packed (make bitstream, ecppack --compress, 1,448,814 bytes, not
committed), and make io-timing placed every SDRAM pin register in its I/O cell. Its region fill
was:

```
left          2898    6800  42.6 %
right         2344    6800  34.5 %
centre        3734    5016  74.4 %
q0           10336   17472  59.2 %
q1           11603   17472  66.4 %
q2            9174   13464  68.1 %
q3            9429   13728  68.7 %
region centre: 11 cells outside, first gen.sequencer.word_data_TRELLIS_FF_Q_49
region left: 3 cells outside, first adc.left.fabric_reset_TRELLIS_FF_Q
region q0: 3 cells outside, first datapath.quadrant[0].unit[0].datapath_unit.interp.tag_pipe_TRELLIS_FF_Q_190
```

The picture placement-seed1.png shows the generator and datapath cells shaded by quadrant, with
the quadrant and centre regions outlined.

## 3. Cause and margin

The datapath's dp reset, which limited seed 1 of commit e5b30ab (80.99 MHz), and the shared
scan count of the left ADC side, which limited seeds 2 and 3 there, are off the critical paths.
The worst clk_dp path of seed 1 is now the first read level of the host register file, the
address into the gain selection, with 6.45 ns on one route across the middle of the die:

```
clk-to-q  0.40  0.40 Source host.regs.address_TRELLIS_FF_Q.Q
routing   6.45  6.84 Net host.regs.address[0] (67,33) -> (84,40)
setup     0.00 11.65 Source host.regs.gain_read_TRELLIS_FF_Q_4.DI
1.29 ns logic, 10.36 ns routing
```

Seed 1 keeps 7% on clk_dp and 2.5% on the left ADC word clock. On seed 3 the left side again
missed on its scan controller.

## 4. Not checked

Seed 3 misses two clocks, so one seed in four does not close. The region check fails on every
seed. The ADC capture, SDRAM, link and SD_CLK I/O paths sit in I/O cells, which nextpnr does not
time.
