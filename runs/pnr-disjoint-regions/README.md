# Disjoint Regions with HeAP, and the Static Placer

## 1. Runs

All runs placed the netlist of commit 6c3a6aa (one dp reset flop per unit, per-side slot phase,
sample index and sample enables; 25,532 LUT4, 40,528 flip-flops, 143 DP16KD, 80 MULT18X18D) with
nextpnr-ecp5 0.11.1 and the committed LPF. The netlist of commit 407eb19 is the same.

| Run | Regions | Placer | Router | Outcome |
|---|---|---|---|---|
| A | 6c3a6aa: side, mem, link, host and centre regions cut out of the quadrants (addBelToRegion) | HeAP | - | no HeAP iteration finished in 20 minutes on any of four seeds; stopped |
| B | 407eb19: seven rectangles that do not overlap, link, mem and host free | HeAP | router2 | all four seeds placed in about 30 minutes; router2 diverged on all four; stopped |
| C | as B | HeAP, seed 1, no routing | - | placement kept for study |
| D | as B | static, seed 1, no routing | - | placement kept for study |

## 2. Results

Run A kept every seed inside the first strict legalisation of HeAP. The spreader moves the cells
of a region inside the bounding box of its bels, and that box took in the holes cut for the other
regions, so the legaliser searched outward from every cell spread into a hole. Run B uses
rectangles, and its first HeAP iteration took 45 to 52 s.

Run B placed, but no seed routed. Router2 fell to about 4,500 overused wires on the best seed
and then rose again:

| Seed | HeAP s | SA s | Wire after SA | clk_dp estimate MHz | Router2 when stopped |
|---|---|---|---|---|---|
| 1 | 1,011 | 791 | 479,720 | 49.46 | iteration 11, 13,798 overused |
| 2 | 987 | 872 | 462,221 | 49.62 | iteration 34, 6,826 overused (4,545 at 20) |
| 3 | 959 | 672 | 455,881 | 53.22 | iteration 25, 11,670 overused |
| 4 | 1,003 | 749 | 453,752 | 51.35 | iteration 24, 7,853 overused |

Runs C and D compare the two placers on the same regions:

| Run | Placer | Wire after legalisation | Wire after SA | clk_dp estimate MHz | Cells outside regions |
|---|---|---|---|---|---|
| C | HeAP | 616,000 to 714,000 (legal, by iteration) | 459,000 | 49.46 | 23 |
| D | static | 392,660 | 339,197 | 44.55 | 26 |

The static placer used 26% less wire, finished placement in about 15 minutes, and held all but 26
of 63,388 constrained cells to their regions.

## 3. Cause

Neither placement report names a path, so the routed spans of the placed nets were measured on
run D. The longest clk_dp nets were the sample logic of the ADC sides. adc_sample_side was left
free, and the placer put its index and test pattern copies and the test pattern LUTs that
synthesis shares between lanes at the centre (X 55 to 78, Y 37 to 44), while the sample
registers stayed on the die edges next to their frames:

```
 98 fo=  47 adc.dp.out_left.index_copy[0]         (67, 39) -> (8, 78)
 97 fo=  36 adc.dp.out_left.lane_out[3].channel_out[1].test_value_LUT4_Z (65, 39) -> (9, 80)
 96 fo= 138 adc.dp.out_left.test_copy[1]          (67, 42) -> (9, 80)
 82 fo=  15 adc.dp.out_right.lane_out[6].channel_out[0].test_value_LUT4_ (73, 39) -> (116, 78)
```

(span in tiles, fanout, driver and farthest load). Those paths cross half the die twice in one
cycle. Commit 086f488 puts each side's sample logic into that side's region, leaves the
coefficient broadcast root registers free (21 of the 26 cells outside their regions in run D
were those registers, placed next to the groups they feed), and places with the static placer.

## 4. Not checked

No seed of runs A to D was routed, so this record gives no routed clock, crossing or I/O figure.
The nets with the next longest spans were the unit dp reset copies (rst_dp_unit[4], 254 loads,
94 tiles; rst_dp_unit[3], 485 loads, 73 tiles) and rst_cfg (1,758 loads, 100 tiles).
