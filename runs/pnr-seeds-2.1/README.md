# Seeds of Release 2.1: Index Copies, Training Engine Flops and the Left Region

## 1. Runs

The first release 2.1 candidate 1f779a2 missed the seeds rule (runs/release-2.1-candidate).
Four `make seeds` runs followed, each with the static placer, router2 and flow/regions.py, four seeds side by side.
The left ADC word clock (constraint 120.02 MHz) and clk_dp (80.00 MHz) are the clocks that moved.

| Run | Commit | Change | Left ADC word clock, seeds 1 to 4 | clk_dp, seeds 1 to 4 |
|---|---|---|---|---|
| first candidate | 1f779a2 | | 117.77, 133.89, 125.64, 138.01 | 83.98, 93.19, 90.64, 70.70 |
| A | 266ab99 | quadrant index copies, begin_scan behind one more flop | 127.91, 116.78, 129.33, 120.16 | 91.98, 85.88, 91.60, 91.56 |
| B | d1ffbbe | A, begin_request as its own decode, engine copy of scan_set | 117.01, 143.31, 136.86, 129.17 | 84.43, 89.64, 81.33, 82.59 |
| C | 2ce8323 | B, REPORT flop for the lane verdicts | 128.34, 113.95, 119.62, 117.55 | 88.68, 94.32, 91.70, 88.53 |
| D | d7a2f6f | C, left region two columns wider, slot timer tie rule | 149.48, 148.52, 136.56, 141.16 | 93.31, 91.80, 73.02, 89.24 |

Runs A and D meet the seeds rule (seeds 1, 3 and 4, and seeds 1, 2 and 4). B and C do not,
because seed 1 of B and seeds 2 to 4 of C miss the left ADC word clock. No run had a hold
violation, a crossing over its bound or a cell outside its region. The netlist of D is that of
the release commit.

## 2. Sample index and scan start

On seed 4 of 1f779a2 one sample index bit from adc_dp to a front end of quadrant 1 was routed
over 13.45 ns:

```
clk-to-q  0.40  0.40 Source adc.dp.sample_index_TRELLIS_FF_Q_9.Q
routing  13.57 ...   Sink datapath.quadrant[1].unit[0].datapath_unit.frontend.hold_index_TRELLIS_FF_Q_4.DI
0.57 ns logic, 13.57 ns routing
```

adc_dp now registers one copy of the index for each quadrant (sample_index_copy), kept apart by
flow.mk with the original. The copy monitor of the top-level testbench compares the four copies
with sample_index at every dp edge, and tb_adc does the same. A copy planted one high on quadrant
2 made short fail with 528 failures, the first of them "quadrant index copies ff3febfcff9,
sample_index 7f9". After the change clk_dp never again ran through the index.

On seed 1 of 1f779a2 the begin_scan flop sat beside the lanes, 35 rows from its decode:

```
routing  2.68  8.20 Net adc.left.receiver.begin_scan_TRELLIS_FF_Q_LSR (8,52) -> (8,87)
1.94 ns logic, 6.55 ns routing
```

In run A the decode ends in begin_request, and begin_scan is its registered copy. The placer put
begin_request beside the lanes in its turn (2.61 ns), so in run B it is a one-LUT decode of the
state on its own. An assertion checks that the scan start reaches the lanes before the first
scan load.

## 3. Training engine and the left region

Each run then missed the left ADC word clock on another path of the training engine: the eye
engine's read of scan_set (7.09 ns of routing, seed 2 of A), the REPORT decode into the enable of
failed (seed 1 of B), the CHECK decode into the enable of pass and the crossing tap compare
(seeds 2 to 4 of C). The engine reads its own copy of scan_set from run B on, and the lane
verdicts take a REPORT flop of their own from run C on, each asserted equal to its source. On
seed 2 of C one route stayed inside a single tile and still took 2.72 ns:

```
routing  2.72  4.00 Net adc.left.receiver.all_active_..._LUT4_Z_A[2] (8,56) -> (8,56)
routing  0.79  8.78 Net adc.left.receiver.pass_TRELLIS_FF_Q_CE (8,51) -> (6,51)
1.48 ns logic, 7.30 ns routing
```

The left region was ten columns wide (X 2 to 11), and the rows of the training engine (Y 47 to
57) held 64 to 79 of their 80 LUT sites, while the region as a whole was 45% full. The left side
has 19 lanes against 15 on the right, whose engine passed on every seed. Run D widens the left
region to X 2 to 13 and starts the left quadrants at X 14 (doc/floorplan.rst). The left word
clock then reached 136.56 to 149.48 MHz on all four seeds.

## 4. Open

Seed 3 of run D misses clk_dp at 73.02 MHz on the coefficient broadcast inside quadrant 1, a
generator group's local bus register 22 columns from the distributed RAM of another group's
element (7.61 ns of routing). Quadrant 1 did not change. clk_dp reaches 81.33 to 94.32 MHz on
the other seeds of these runs, and the broadcast is not changed here.

Placement of seed 1 of run D:

![placement of seed 1](placement-seed1.png)
