# Four Seeds with HeAP and the Quadrant Regions

## 1. Run

`make seeds` on commit 559c540 (status copies for the host read multiplexer, stable ADC eye
choice, per-side ADC divider controls and the broadcast and tag copies kept through synthesis;
25,449 LUT4, 40,484 flip-flops, 143 DP16KD, 80 MULT18X18D), with flow/regions.py at that commit,
`--placer heap --router router2`, seeds 1 to 4 side by side. Seed 1 is the committed seed.

## 2. Result

Seed 1 placed in about 30 minutes and routed in 539 s. Every clock met its constraint except
clk_dp, there was no hold violation, and the bitstream packed from its configuration (ecppack
--compress, 1,464,991 bytes, not committed). Seed 3 stopped in placement ("Unable to find legal
placement for cell 'adc.dp.capture_right.alarm_seen_TRELLIS_FF_Q' ... after 10001 attempts").
Seeds 2 and 4 were still in router2 when this record was written, at iterations 15 and 17 with
11,740 and 13,140 overused wires and no downward trend, and are counted as failed.

| Clock | Target MHz | Seed 1 MHz |
|---|---|---|
| clk_dp | 80 | 64.56 (miss) |
| clk_mem | 100 | 116.70 |
| clk_link | 150 | 173.82 |
| adc.left.clk_adc | 120 | 132.45 |
| adc.right.clk_adc | 120 | 130.79 |
| host_sck | 50 | 159.41 |
| refclk_link | 20 | 651.47 |

The routed crossings of seed 1 against the bounds of the crossing table, in ns (nextpnr path /
largest arrival):

| Crossing | Seed 1 | Bound | Verdict |
|---|---|---|---|
| adc_l -> dp, adc_r -> dp | 2.10, 2.33 | 10.00 | pass |
| dp -> adc_l, dp -> adc_r | 3.67, 3.56 | 8.00 | pass |
| dp -> eclk_adc | 3.22 | 12.50 | pass |
| dp -> link | 2.93 / 3.78 | 6.00 | pass |
| dp -> mem | 12.11 / 11.82 | 10.00 | miss |
| dp -> sck | 4.52 / 6.21 | 40.00 | pass |
| sck -> dp | 11.25 / 12.85 | 20.00 | pass |
| link -> dp | 1.16 | 12.50 | pass |
| mem -> dp | 2.73 | 10.00 | pass |
| host_cs_n pin -> sck | 4.33 / 6.82 | 8.00 | pass |
| pins and lock outputs -> dp | 4.06 / 5.38 | 12.00 | pass |
| refclk_link -> eclk_link, link | 1.09, 0.89 | 50.00 | pass |

The region check counted 172 of the constrained cells outside their regions, 144 of them from
the centre region, whose area all four quadrant regions share. The LUT sites used inside each
region were:

```
q0           13039   21328  61.1 %
q1           15172   21672  70.0 %
q2           10859   21824  49.8 %
q3           11417   22176  51.5 %
centre        7495    9984  75.1 %
region centre: 144 cells outside, first gen.sequencer.slot_timer.phase_TRELLIS_FF_Q_1
```

## 3. Cause

The clk_dp critical path is the dp reset: one flip-flop drives the synchronous resets of the dp
logic across the die.

```
clk-to-q  0.40  0.40 Source adc.dp.capture_left.rst_TRELLIS_FF_Q.Q
routing  14.81 15.20 Net rst_dp (28,17) -> (85,36)
setup     0.29 15.49 Source adc.dp.sample_index_TRELLIS_FF_Q.LSR
```

The local reset registers of the units are equal registers, so synthesis merged them into the
one above, as it had merged the broadcast copies (runs/pnr-regions). The path of the dp to mem
crossing miss was not examined. The fix is the one already made for the broadcast copies: keep a
reset register per unit and quadrant through synthesis, so that each region has its own copy.
It was not run.

The host read multiplexer, the clk_dp path of the run before (59.93 MHz on commit b1c312f),
no longer appears in the critical path.

## 4. Not checked

Seeds 2 and 4 did not finish, seed 3 did not place, so the release rule (the committed seed and
one other meet every check) is not met. The I/O delays of seed 1 are in the specification's
interface budgets. The picture placement-seed1.png shows the generator and datapath cells
shaded by quadrant, with the quadrant and centre regions outlined.
