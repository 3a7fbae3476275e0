# Four Seeds with the Static Placer

## 1. Run

`make seeds` on commit 0b3a69d (broadcast and tag copies kept through synthesis; 25,425 LUT4,
5,698 CCU2C, 1,333 DPR16X4, 40,247 flip-flops, 44,848 LUT sites or 53.6%), with the regions of
flow/regions.py at that commit, `--placer static --router router2`, seeds 1 to 4 side by side.
Each seed placed in about 30 minutes.

## 2. Result

Only seed 4 finished routing (router2, 64 iterations, 429 s). Seeds 1 to 3 were stopped after
66, 33 and 69 router2 iterations, left with 552, 1,964 and 1,074 overused wires.

| Clock | Target | Seed 4 routed | Seed 1 estimate | Seed 2 estimate | Seed 3 estimate |
|---|---|---|---|---|---|
| clk_dp | 80 | 61.35 (miss) | 52.94 | 56.63 | 57.46 |
| clk_mem | 100 | 89.46 (miss) | 133.42 | 105.50 | 135.34 |
| clk_link | 150 | 156.35 | 152.30 | 145.43 | 164.74 |
| adc.left.clk_adc | 120 | 127.13 | 171.59 | 134.64 | 160.03 |
| adc.right.clk_adc | 120 | 132.70 | 161.50 | 164.80 | 158.45 |
| host_sck | 50 | 158.08 | 185.60 | 135.04 | 147.38 |

Seed 4 had no hold violation. Its dp to adc_r crossing took 12.89 ns against the 8.00 ns bound of
the crossing table: the left divider reset reaches the IOLOGIC of ADC_D[18] on the right edge.

The region check of seed 4 found 306 of 85,585 constrained cells outside their regions, so the
static placer does not hold every cell to its region:

```
region centre: 150 cells outside, first gen.sequencer.event_table.entries.0.0_DIA14_TRELLIS_FF_Q
region host: 108 cells outside, first host.mem_ready_dp_LUT4_A_Z_LUT4_Z_5_D_LUT4_Z_1_D_...
```

The fill of the quadrant regions was 63.5, 61.4, 54.2 and 51.9% of their LUT sites, and the
picture (placement-seed4.png, generator and datapath cells shaded by quadrant) shows the four
quadrants apart for the first time.

## 3. Cause and fix

The clk_dp critical path of seed 4 was the host read multiplexer. Its LUTs carry the names of
the link and ADC status they read, so the name rules held them in the link and left regions, and
the path crossed the die three times:

```
routing  4.07  4.47 Net host.regs.address[1] (36,9) -> (76,24)
routing  2.44  7.09 Net link.core.grid_alarm_LUT4_B_Z_... (76,24) -> (39,23)
routing  4.05 12.02 Net host.mem_ready_dp_LUT4_A_Z_... (39,23) -> (87,23)
routing  2.43 16.00 Net link.core.valid_synchronizer.stable_... (87,21) -> (39,20)
```

The clk_mem path (mem.high_word to mem.write_data, 11.18 ns) spent 6.26 ns on one route between
neighbouring tiles at X 75, next to the mem region edge.

The next run (commit b1c312f) places with HeAP, which holds cells to their regions, and leaves a
plain LUT free unless the flip-flop it drives or its carry chain takes it into a region.

## 4. Not checked

No I/O delays, no bitstream and no crossing figures other than those of seed 4's summary were
taken from this run.
