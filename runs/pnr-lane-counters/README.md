# Four Seeds with Per-Lane ADC Counters

## 1. Run

`make seeds` on commit e5b30ab (per-lane copies of the ADC word address and frame counter, the
tile adder's tag pipeline free; 25,776 LUT4, 40,893 flip-flops, 143 DP16KD, 80 MULT18X18D), with
flow/regions.py at that commit, `--placer static --router router2`, seeds 1 to 4 side by side,
about 20 minutes in all. Seed 1 is the committed seed. Router2 converged on every seed in 75 to
102 iterations.

## 2. Result

The committed seed 1 met every clock, with no hold violation and every crossing inside its bound.
Seeds 2, 3 and 4 missed the left ADC word clock and seed 4 also clk_link, so the release rule
(the committed seed and one other meet every check) is not met.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dp | 80 | 80.99 | 93.78 | 85.47 | 85.17 |
| clk_mem | 100 | 104.90 | 113.15 | 110.77 | 129.62 |
| clk_link | 150 | 162.65 | 153.96 | 155.88 | 135.76 (miss) |
| adc.left.clk_adc | 120 | 124.30 | 107.76 (miss) | 103.80 (miss) | 102.39 (miss) |
| adc.right.clk_adc | 120 | 127.05 | 141.22 | 131.41 | 135.03 |
| host_sck | 50 | 152.28 | 158.50 | 152.32 | 146.74 |
| nextpnr minutes | | 17 | 16 | 18 | 16 |

The crossings of seed 1, in ns (nextpnr path / largest arrival), against the bounds of the
crossing table:

| Crossing | Seed 1 | Bound |
|---|---|---|
| adc_l -> dp, adc_r -> dp | 3.75, 2.56 | 10.00 |
| dp -> adc_l, dp -> adc_r | 3.23, 3.03 | 8.00 |
| dp -> eclk_adc | 1.63 | 12.50 |
| dp -> link | 3.77 / 4.96 | 6.00 |
| dp -> mem | 3.84 / 5.83 | 10.00 |
| dp -> sck | 2.31 / 6.57 | 39.00 |
| sck -> dp | 8.39 | 20.00 |
| link -> dp, mem -> dp | 1.31, 1.21 | 12.50, 10.00 |
| host_cs_n pin -> sck | 5.07 / 7.76 | 8.00 |
| pins and lock outputs -> dp | 5.88 / 5.59 | 12.00 |

Seed 1 used 48,164 TRELLIS_COMB, 1,348 RAM write slices, 40,827 flip-flops, 143 EBR and 80
multipliers, and its bitstream packed (ecppack --compress, 1,447,915 bytes, not committed). Its
region fill was:

```
left          2846    6800  41.9 %
right         2302    6800  33.9 %
centre        3671    5016  73.2 %
q0           10228   17472  58.5 %
q1           11565   17472  66.2 %
q2            9311   13464  69.2 %
q3            9459   13728  68.9 %
region centre: 2 cells outside, first datapath.tree.subgroup_sum[0]_TRELLIS_FF_Q_9
region q0: 2 cells outside, first datapath.quadrant[0].unit[0].datapath_unit.interp.tag_pipe_TRELLIS_FF_Q_39
```

The region check failed on every seed, with 4, 9, 20 and 5 cells outside their regions, most of
them subgroup sum and tag pipeline registers at the edge between a quadrant and the centre.

## 3. Cause

The per-lane counters removed the seed 1 path of commit d405557 (the shared word address into
the lane delay RAMs), and the left side met 124.30 MHz on seed 1. On seeds 2 and 3 the left side
misses on the scan controller: the shared scan count passes an adder and a 4 ns route to the
comparators that clear each lane's move enable in SET_STEP.

```
clk-to-q  0.40  0.40 Source adc.left.receiver.count_TRELLIS_FF_Q_1.Q
routing   4.12  6.83 Net adc.left.receiver.moving_TRELLIS_FF_Q_18_CE_LUT4_Z_C_..._CCU2C_S1_S0[3]
1.80 ns logic, 7.48 ns routing
```

The step number can be registered once per cycle from the count, because the comparison is used
only on odd counts and the count rises by one each cycle of SET_STEP, and each lane can hold its
own copy of it. clk_dp on seed 1 now ends on the datapath's dp reset copy, one flop with 254
loads in all four quadrants (10.48 ns of routing); a copy per quadrant is the next step there.

```
clk-to-q  0.40  0.40 Source clocks.dp_reset.stage[4].rst_copy_TRELLIS_FF_Q.Q
routing  10.48 10.88 Net rst_dp_unit[4] (80,30) -> (29,29)
setup     0.29 12.35 Source datapath.quadrant[0].unit[1]...even_bank.write_enable_TRELLIS_FF_Q.LSR
```

## 4. Not checked

Neither fix named above was made or run. `make io-timing` was taken from seed 1 (host, TRIG and
AFE rows of the specification); the SDRAM, ADC capture, link and SD_CLK paths sit in I/O cells,
which nextpnr does not time.
