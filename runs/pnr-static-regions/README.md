# Static Placer on Disjoint Regions, Four Seeds

## 1. Run

`make seeds` on commit 086f488 (SDRAM pin registers in the I/O cells, per-side sample logic in
the side regions, broadcast root registers free; 25,482 LUT4, 40,543 flip-flops, 143 DP16KD, 80
MULT18X18D), with the rectangular regions of flow/regions.py at that commit, `--placer static
--router router2`, seeds 1 to 4 side by side. Seed 1 is the committed seed. The static placer
took about 15 minutes per seed and router2 converged on seeds 1, 2 and 4 in 101 to 146
iterations.

## 2. Result

Every crossing met its bound on the three routed seeds, there was no hold violation, and the dp to
mem crossing fell from 12.11 ns to 3.80 ns. clk_dp improved from 64.56 MHz (seed 1 of 559c540) to
76.63 MHz, still 4% short, and the left ADC word clock missed 120 MHz on all three seeds. Seed 3
went down to about 85 overused wires after 268 router2 iterations and back up to 518 by
iteration 481, where it was stopped; it counts as failed.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| clk_dp | 80 | 76.63 (miss) | 75.04 (miss) | 71.41 (miss) |
| clk_mem | 100 | 138.31 | 126.58 | 134.03 |
| clk_link | 150 | 169.98 | 156.27 | 145.67 (miss) |
| adc.left.clk_adc | 120 | 100.93 (miss) | 111.09 (miss) | 110.47 (miss) |
| adc.right.clk_adc | 120 | 135.10 | 130.50 | 125.53 |
| host_sck | 50 | 134.93 | 127.75 | 148.10 |
| nextpnr time | | 18 min | 20 min | 19 min |

The crossings of seed 1, in ns (nextpnr path / largest arrival), against the bounds of the
crossing table:

| Crossing | Seed 1 | Bound |
|---|---|---|
| adc_l -> dp, adc_r -> dp | 2.73, 2.56 | 10.00 |
| dp -> adc_l, dp -> adc_r | 3.40, 3.38 | 8.00 |
| dp -> link | 3.71 / 3.42 | 6.00 |
| dp -> mem | 3.80 / 5.15 | 10.00 |
| sck -> dp | 10.14 / 11.89 | 20.00 |
| host_cs_n pin -> sck | 5.87 / 7.10 | 8.00 |
| pins and lock outputs -> dp | 5.11 / 5.40 | 12.00 |

The region check failed on every routed seed: the static placer left 33 (seed 1), 49 and 37
constrained cells outside their regions, nearly all of them sequencer and tree registers just
outside the centre column, which filled to 77 to 80% of its LUT sites. The quadrants filled to
60 to 71%.

## 3. Cause

The clk_dp paths that miss are the read multiplexer and the write decode of the host register
file, which is placed freely over the middle of the die, and the sample index adder of the left
side:

```
clk-to-q  0.40  0.40 Source host.regs.address_TRELLIS_FF_Q.Q
routing   5.50 10.63 Net host.mem_ready_dp_LUT4_A_Z_LUT4_Z_13_D_... (56,39) -> (57,43)
setup     0.00 13.05 Source host.regs.read_value_TRELLIS_FF_Q_3.DI
1.65 ns logic, 11.39 ns routing
```

On seed 2 the worst path ran from rst_cfg through the write strobe into the clock enables of the
gains (13.33 ns), and on seed 4 the index copies of the left side took the index sum from the
centre (13.07 ns). The left ADC word clock misses on the control of the lane delays: the side's
training state machine drives the clock enables of the delay registers of all 18 lanes, which lie
along the whole left edge, through six LUT levels and 8.25 ns of routing:

```
clk-to-q  0.40  0.40 Source adc.left.receiver.state_TRELLIS_FF_Q_18.Q
routing   1.27  8.71 Net adc.left.receiver.load_pulse_TRELLIS_FF_Q_DI_LUT4_C_Z[1] (5,49) -> (5,33)
setup     0.00  9.91 Source adc.left.receiver.delay_TRELLIS_FF_Q_70.CE
```

Out of context the same logic reaches 160.67 MHz, because its lanes are not pinned along the edge.

## 4. Not checked

Seed 3 did not finish routing. The bitstream and the I/O delays were not taken from this run,
and no seed meets every check, so the release rule is not met.
