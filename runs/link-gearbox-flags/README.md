# Per-Lane Boundary Flags in the Link Gearbox

## 1. Cause

Seed 4 of the routed design missed clk_link at 147.99 MHz against 150.01 MHz. Every lane of the
gearbox decoded half_now == 13 and == 14 and combined the result with send_ring, send_idle and
grid_break. Synthesis shared one decode LUT between the three lanes and placed it away from them,
so the path crossed the link region twice:

```
clk-to-q  0.40  0.40 Source link.core.serializer.half_now_TRELLIS_FF_Q_3.Q
routing   1.91  2.31 Net link.core.serializer.half_now[0] (59,8) -> (60,16)
routing   3.97  6.46 Net link.core.serializer.send_ring_LUT4_C_Z[3] (60,16) -> (66,11)
setup     0.00  6.76 gearbox[0].lane_word_TRELLIS_FF_Q_2.DI
0.75 ns logic, 6.00 ns routing
```

## 2. Fix

Every lane now registers its own at_half_13 and at_half_14 flags, decoded one cycle ahead from the
value that half_now loads next (compare_half_next after a load, half_next otherwise). The frame
choice (send_ring, send_idle) is registered per lane as well. Both processes are kept, so
synthesis cannot merge the copies. Lane 1 has no send_idle because its 30 bits of the idle frame
are zero. The change adds 9 flip-flops.

The cycle behaviour is unchanged. Yosys (equiv_make, equiv_simple -seq 5, equiv_induct -seq 5)
proved all 637 matched outputs and registers of the old and new link_serializer equal.

## 3. Result

All figures come from commit e767818. The whole design was synthesized again (`make synth`, 6
min) and seeds 4 and 1 were placed and routed side by side with `--placer static --router
router2`, in 27 and 24 minutes.

The clocks of the two seeds are listed below in MHz, beside the same seeds of the release 2 run
of 1bfceed (runs/release-2), which is the design before the change.

| Clock | Target | Seed 4 before | Seed 4 after | Seed 1 before | Seed 1 after |
|---|---|---|---|---|---|
| clk_link | 150.01 | 147.99 (miss) | 166.11 | 175.04 | 160.59 |
| clk_dp | 80.00 | 88.03 | 84.76 | 93.58 | 84.70 |
| clk_mem | 100.00 | 124.66 | 107.79 | 131.04 | 123.11 |
| adc.left.clk_adc | 120.02 | 135.21 | 135.76 | 129.37 | 134.10 |
| adc.right.clk_adc | 120.02 | 139.92 | 142.43 | 145.88 | 151.17 |
| host_sck | 50.00 | 155.98 | 161.60 | 163.77 | 158.88 |
| refclk_link | 20.00 | 256.81 | 310.46 | 293.00 | 300.66 |

Every other clock moved with the new placement, both ways, and stays above its constraint; the
lowest, clk_dp on seed 1, keeps 5.9%. placement-seed4.png is the placement of seed 4.

Both summaries ended with `PASS: every clock, hold, crossing and section checked`, with no hold
violation. The clk_link critical path of both seeds now lies in link_grid, from the Gray count
synchronizer through count_changed into grid_break (seed 4: 6.02 ns, 1.48 ns logic, 4.55 ns
routing). The gearbox is off it.

The link core out of context (`make ooc-link`, 200 MHz) is compared below in MHz.

| Seed | Before | After |
|---|---|---|
| 1 | 228.57 | 229.83 |
| 2 | 227.22 | 218.25 |
| 3 | 215.33 | 209.64 |

On seeds 2 and 3 the critical path is the same link_grid path as in the routed design, and both
pass at 200 MHz.

`make lint-link`, `test-link`, `margin-link` and `plant-link` passed (margin-link: late1 pass,
late2 and blank fail at all eight offsets, as listed). The top-level runs short, link_reset,
dp_reset, link_lock, phase_move and phase_move_back each ended with 0 failed.

## 4. Not checked

The equivalence proof ran from a script outside the repository and is not a make target. make
results and the seed table of make seeds were not run on this change; the four seeds were
routed one by one from the same synthesis.

## 5. Seeds 2 and 3

Seeds 2 and 3 were routed afterwards from the same synthesis, side by side, in 24 and 25
minutes. Both summaries ended with `PASS: every clock, hold, crossing and section checked`, so
all four seeds now meet every check. Clocks in MHz, beside the release 2 run:

| Clock | Target | Seed 2 before | Seed 2 after | Seed 3 before | Seed 3 after |
|---|---|---|---|---|---|
| clk_link | 150.01 | 172.59 | 183.25 | 187.02 | 169.55 |
| clk_dp | 80.00 | 93.90 | 97.24 | 94.07 | 81.89 |
| clk_mem | 100.00 | 125.42 | 122.32 | 123.24 | 105.16 |
| adc.left.clk_adc | 120.02 | 138.95 | 140.90 | 123.12 | 137.87 |
| adc.right.clk_adc | 120.02 | 153.52 | 144.40 | 144.45 | 141.78 |
| host_sck | 50.00 | 134.83 | 154.85 | 161.39 | 166.83 |
| refclk_link | 20.00 | 280.11 | 373.27 | 291.12 | 351.62 |

Seed 3 keeps 2.4% on clk_dp and 5.2% on clk_mem, the thinnest margins of the four.

