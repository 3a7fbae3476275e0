# Four Seeds with the Host Register File Pipelined

## 1. Run

`make seeds` on commit d405557 (host read multiplexer in two registered levels, writes applied
one dp cycle after arrival, per-side index offset, centre column X 54 to 72; 25,480 LUT4, 40,655
flip-flops, 143 DP16KD, 80 MULT18X18D), with flow/regions.py at that commit, `--placer static
--router router2`, seeds 1 to 4 side by side, 24 minutes in all. Seed 1 is the committed seed.
Router2 converged on every seed, in 37 to 61 iterations.

## 2. Result

clk_dp met 80 MHz on all four seeds, and seed 2 met every clock. The committed seed 1 missed the
left ADC word clock by 1.3%, so the release rule (the committed seed and one other meet every
check) is not met. There was no hold violation and every crossing was inside its bound on every
seed.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dp | 80 | 91.46 | 90.06 | 80.17 | 82.86 |
| clk_mem | 100 | 126.47 | 111.54 | 123.70 | 139.53 |
| clk_link | 150 | 157.06 | 152.49 | 151.22 | 147.99 (miss) |
| adc.left.clk_adc | 120 | 118.44 (miss) | 122.80 | 108.78 (miss) | 113.66 (miss) |
| adc.right.clk_adc | 120 | 131.22 | 128.70 | 130.53 | 142.67 |
| host_sck | 50 | 128.12 | 124.61 | 124.52 | 147.36 |
| nextpnr minutes | | 20 | 19 | 18 | 18 |

The crossings of seed 1, in ns (nextpnr path / largest arrival), against the bounds of the
crossing table:

| Crossing | Seed 1 | Bound |
|---|---|---|
| adc_l -> dp, adc_r -> dp | 2.79, 2.50 | 10.00 |
| dp -> adc_l, dp -> adc_r | 3.64, 3.23 | 8.00 |
| dp -> eclk_adc | 1.99 | 12.50 |
| dp -> link | 3.15 / 4.11 | 6.00 |
| dp -> mem | 3.73 / 5.41 | 10.00 |
| dp -> sck | 3.13 / 7.32 | 39.00 |
| sck -> dp | 9.55 | 20.00 |
| link -> dp, mem -> dp | 1.15, 1.45 | 12.50, 10.00 |
| host_cs_n pin -> sck | 4.77 / 6.81 | 8.00 |
| pins and lock outputs -> dp | 6.26 / 5.97 | 12.00 |

The bitstream of seed 1 packed (ecppack --compress, 1,443,477 bytes, not committed), and `make
io-timing` on seed 1 placed every SDRAM pin register in its I/O cell. Seed 1 used 47,894
TRELLIS_COMB, 1,348 RAM write slices, 40,589 flip-flops, 143 EBR and 80 multipliers, and its
region fill was:

```
left          2645    6800  38.9 %
right         2192    6800  32.2 %
centre        3589    5016  71.6 %
q0           10394   17472  59.5 %
q1           11844   17472  67.8 %
q2            9125   13464  67.8 %
q3            9366   13728  68.2 %
region centre: 4 cells outside, first datapath.tree.tag_pipe_TRELLIS_FF_Q_170
```

The region check failed on every seed, with 4, 18, 2 and 5 tag pipeline registers of the tile
adder outside the centre column.

## 3. Cause

The host register file, which limited clk_dp on commit 086f488 (76.63 MHz), is off the critical
path. The left ADC word clock misses on the counters and control that the side shares with its
18 lanes, which lie along the whole left edge (Y 11 to 92). The path differs by seed: on seed 1
the shared word address of the lane delay RAMs, on seed 3 the scan counter into the lane move
enables.

```
clk-to-q  0.40  0.40 Source adc.left.receiver.write_address_TRELLIS_FF_Q.Q
routing   3.38  3.77 Net adc.left.receiver.write_address[0] (4,32) -> (4,64)
setup     0.00  8.44 Source adc.left.receiver.lane[12].receiver.steady_TRELLIS_FF_Q.CE
1.48 ns logic, 6.97 ns routing
```

The next commit gives each lane its own copy of the word address and frame counters, and frees
the tile adder's tag pipeline from the centre region.

## 4. Not checked

The lane move enables of the seed 3 path are not changed by that commit. The SDRAM, ADC capture,
link and SD_CLK I/O paths sit in I/O cells, which nextpnr does not time.
