# Trained Sampling Point Against the Eye Centre

## 1. Run

The receiver of one side (adc_side with 18 data lanes and the frame clock lane) was trained at
known clock-to-data offsets in tb/unit/capture/tb_capture.sv, and each lane's tap was compared
with the nearest delay that puts the centre of its bit on a bit clock edge. The same testbench
was built with the DELAYF and IDDRX2F models and adc_rx.sv of commit badc030 swapped in, one at
a time, to separate the causes. The figures of section 4 come from commits 38b5588 to 06f5e81.
The commands were `make test-delayf`, `make test-capture`, `make capture-sweep` (50 seeds at each
of three jitters, 18 min 45 s on four processes), `make test-adc`, `make ooc-adc` and nextpnr
seeds 2 and 3 by hand on the same netlists, `make -j4 test-top`, and the drift runs named in
section 4 on the single builds of 06f5e81 and badc030.

## 2. Cause

Three faults put the trained point off the eye centre, two in the simulation models and one in
the eye choice of adc_rx.

The DELAYF model wrote `z_out <= #(tap * TAP_NS) A`. Verilator 5.046 evaluates the right-hand
side when the delay ends, so at taps near one bit period the sample depends on whether the next,
jittered edge has already come, and above one bit whole bits are lost. With jitter these taps
look bad and split real eyes, and a lane set above tap 83 can fail word alignment. Icarus
evaluates the same line at the edge, so the four-state run did not show it.

The IDDRX2F model had no sampling window and the top-level AFE model has no jitter. No tap was
ever bad, so every lane of the top-level testbench trained at the middle of the scan (tap 63),
0.51 ns from the centre at zero lane skew and up to 1.03 ns at other offsets. This is the 0.35 to
0.55 ns of the top-level runs, and why frames failed at 0.7 ns of clock drift.

With edges visible, a run cut by the tap range was centred 41 taps from its last good tap. That
is half the gap of bad taps too close to the data change: 0.15 to 0.18 ns with the 0.30 ns window
alone, and 0.38 ns with +/-0.20 ns of jitter.

```
round 0 lane 13 offset 1.425 ns tap  19 error -0.183 ns  over budget
round 0 lane 16 offset 1.754 ns tap 103 error  0.163 ns  over budget
```

## 3. Fix

The DELAYF model forks one process per edge of A, which takes the level and the tap with it. The
IDDRX2F model returns a random bit when D changes within 0.15 ns of an ECLK edge, the 0.30 ns
window of the capture budget. In adc_rx each lane record also keeps the end of the run before the
present one and the start of the first run after tap 0, and a cut run is centred 42 taps from the
middle of the gap beside it. A lane whose centre repeats within TOLERANCE of the pass before is
set to the mean of the two. The candidate centres take a pipeline stage of their own, because
the first version put the gap sums, the compare and the choice in one stage and missed 160 MHz on
seed 2 (right side, 153.47 MHz, path from pick_end through the gap sum to next_centre).

The REFCLK_LINK delay of tb_top.sv had the same delayed assignment and now forks per edge too.
The link_phase runs check the measured lag. With the old line that check fails:

```
945748000 module 0: REFCLK_LINK 37.100 ns after REFCLK (rises 12.100 ns after a REFCLK rise), grid phase 6, alarm 1, first frame 22.100 ns into its slot
945748000 FAIL module 0 REFCLK_LINK rises 12.100 ns after REFCLK, set to 37.100 ns
```

With the fix the lag is 37.100 ns, the grid phase 4, no alarm, and the first frame 20.433 ns into
its slot, and the run passes (19,581 checks).

## 4. Result

The worst data lane of 72, trained in four rounds with seed 1, is listed below for each step. The
frame clock lane is listed in the specification, section ADC capture.

| Models and receiver | No jitter (ns) | +/-0.06 ns (ns) | +/-0.20 ns (ns) |
|---|---|---|---|
| badc030: old DELAYF, no window, old choice | 1.029 | 0.505 | 0.491 |
| New DELAYF only | 1.029 | 0.090 | 0.230 |
| New DELAYF and window, old choice | 0.183 | 0.243 | 0.378 |
| Old DELAYF and window, new choice | 4 of 4 rounds not aligned | 0.457 | 0.441 |
| All three fixes | 0.030 | 0.026 | 0.028 |

make capture-sweep gave the figures below, 7,200 data-lane and 400 frame clock lane trainings at
each jitter.

| Jitter | Worst data lane (ns) | Mean (ns) | Data lanes over 0.05 ns | Worst frame clock lane (ns) |
|---|---|---|---|---|
| None | 0.031 | 0.009 | 0 | 0.034 |
| +/-0.06 ns | 0.035 | 0.008 | 0 | 0.048 |
| +/-0.20 ns | 0.051 | 0.010 | 2 | 0.073 (19 over 0.05) |

The two data lanes over the allowance were set two taps and 0.04 tap (0.051 ns) from their
centres. One scan step is the resolution of each run end, and jitter moves the ends a pass sees.
The capture budget now carries 0.051 ns for the trained point, a miss of 1 ps against its 0.05 ns
allowance. The frame clock lane changes twice a frame, so jitter hides more of its gap ends; it
is read only during training.

The clock drift that the top-level testbench carries with every frame bit exact (drift scenario,
drift_rate 10) is listed below.

| Drift | badc030 | 06f5e81 |
|---|---|---|
| 0.5 ns | 19,590 passed, 0 failed | 19,590 passed, 0 failed |
| 0.7 ns | 596 failed | 19,590 passed, 0 failed |
| 0.85 ns | not run | 19,590 passed, 0 failed |
| 1.0 ns | not run | 392 failed |

The eye is 2.083 ns less the 0.30 ns window, so a centred lane holds up to 0.89 ns either way.

The out-of-context runs of adc_rx at 160 MHz are listed below.

| Seed | badc030 left (MHz) | badc030 right (MHz) | e49733f left (MHz) | e49733f right (MHz) |
|---|---|---|---|---|
| 1 (make ooc-adc) | 181.59 | 168.58 | 164.61 | 167.25 |
| 2 | 161.97 | 174.52 | 175.56 | 176.96 |
| 3 | 175.99 | 182.22 | 169.43 | 178.89 |

Four of the six new worst paths end at sweep_delay, from the sweep candidate or the frame clock
rotation, which the change did not touch. The others are the record write of stage B (left, seed
2), which now carries the gap fields, and the settled flag after the earlier-pass distance (left,
seed 3). The flat synthesis of adc_top went from 4,531 to 4,726 LUT4, 307 to 340 CCU2C, 76 to 88
TRELLIS_DPR16X4 and 6,270 to 6,477 TRELLIS_FF.

`make test-adc` passed every case and caught all three planted faults. The wake times are those
of the specification's realignment table (58 us with both sides together, 158 us with a 100 us
side skew), and all 32 wakes of the phase sweep now take two passes on each side, where six took
three before. `make test-delayf` passed in both simulators (2,175 edges each) and failed the copy
with the old assignment:

```
planted model caught: FAIL 3578678: tap 41: 196 edges in, 184 out
```

`make -j4 test-top` on 06f5e81 passed all 27 runs, adc_reset and reset_n as their listed misses
(short 19,569 checks, link_phase_late 19,581, two_modules 41,024, none failed).

`make test-top-icarus` on 767be38 ran the short scenario to the end with the new models, with
every control output known, but failed on assertion errors:

```
icarus short: 19569 passed, 0 failed, exit 0, 34 assertion errors, 1038 s
945258000 module 0: control outputs checked at 621087 changes after the settling time, 0 unknown
```

All 34 are the lane counter copy assertion of adc_rx (line 134), once per lane of both sides at
3.0 us, the first word clock after the adc reset. The same assertion fails at the same time on
badc030, so it comes from the lane counter copies of commit e5b30ab, which the earlier four-state
run (commit 086f488) did not contain, and not from this change. Commit 06f5e81 itself did not elaborate in
Icarus, because the new pipeline assertion read the training state before its declaration;
767be38 moves it.

## 5. Not run

The netlist smoke test was not run with the new models. The whole design was not synthesized or routed again, so the routed ADC word clock
margins of runs/pnr-closure come from the old receiver. The tap step of 25 ps is assumed; a
different tap moves the centre of a cut run by half the difference over 84 taps, and no tap
calibration is made.

## 6. Four-Tap Scan With Shifted Passes

The realignment change (runs/adc-realignment) made the scan step four taps. With the receiver
of this record, a run end is then known to 0.1 ns, the centre of one pass can be up to half a
step off, and the mean of two repeating centres kept that resolution, because both passes used
the same taps. On commit 10713c0, make test-capture failed without jitter:

```
jitter-0ps-seed-1: capture: 72 data lanes measured, worst 0.055 ns (lane 15, offset 1.672 ns), mean 0.020 ns, ...
FAIL 62901000 ns: round 1 lane 15: tap 102 is 0.055 ns from the eye centre, budget 0.050 ns
```

Every other pass now scans taps 2, 6, ... 126 instead of 0, 4, ... 124. It enters the step
state halfway after the load, so it moves two taps first and takes four word clocks more. The
first tap and last tap of the pass set the cut-run rules, the start of the record and the
fallback limit, and the crossing tap of each lane is taken on the grid of the next pass. The
flag that selects the grid turns at every decision and is cleared by the word domain reset, so
the rescan after a failed verification is on the other grid as well. The mean of two repeating
centres from the two grids resolves two taps.

The runs below were made on commit 10713c0 (before) and on the change (after), with the same
testbench. make capture-sweep took 5 min 43 s on four processes.

| Run | Before | After |
|---|---|---|
| test-capture, no jitter, seed 1 | 0.055 ns, 2 lanes over, fails | 0.030 ns, passes |
| test-capture, +/-0.06 ns, seed 1 | 0.048 ns | 0.023 ns |
| test-capture, +/-0.20 ns, seed 43 (known miss) | 0.052 ns, frame clock lane 0.062 ns | 0.039 ns, frame clock lane 0.054 ns, still a miss |
| capture-sweep, no jitter | 0.055 ns, mean 0.020 ns, 150 lanes over | 0.031 ns, mean 0.009 ns, 0 over |
| capture-sweep, +/-0.06 ns | 0.058 ns, mean 0.016 ns, 10 over | 0.043 ns, mean 0.008 ns, 0 over |
| capture-sweep, +/-0.20 ns | 0.064 ns, mean 0.019 ns, 36 over | 0.057 ns, mean 0.012 ns, 6 over |
| Frame clock lane, none, 0.06 and 0.20 ns | 0.082, 0.063, 0.086 ns | 0.082, 0.048, 0.091 ns |
| adc_rx left side, seed 1, MHz against 160 | 176.4 | 172.4 |
| adc_rx right side, seed 1, MHz against 160 | 179.9 | 165.4 |
| LUT4, CCU2C, TRELLIS_FF of adc_top | 4,730, 352, 6,513 | 4,744, 356, 6,521 |
| Worst wake of make test-adc | 194.588 us | 195.238 us |

Each sweep row covers 7,200 data lane trainings. The worst paths of both sides after the change
are in logic it did not touch, from the write address copy of lane 16 to its steady flag on the
left and from the sweep candidate to sweep_delay on the right. The capture-sweep target still fails, on the six data lanes of
the +/-0.20 ns runs:

```
round 4 lane 16 offset 1.809 ns tap  92 error -0.057 ns  over budget
capture-sweep: 150 of 150 runs, 21600 data lanes, worst 0.057 ns, frame clock lane worst 0.091 ns
```

In that lane the two passes saw runs 64 to 120 and 66 to 118, and both centred at tap 92 against
an eye centre at 94.3. With +/-0.20 ns of jitter a tap near the edge of the eye is bad only when
one of the rare late or early edges falls in its 24 observed word clocks, so each run end moves
by a few taps from pass to pass whatever the grid. Only a longer observation or more passes
would narrow this, and both slow the scan. The frame clock lane of seed 23 without jitter was
set 0.082 ns off: its unshifted pass found tap 124 good, took the run as cut by the range and
centred it from a gap of one bad tap (tap 94), and the shifted pass gave 88.

The capture testbench now also checks, at every observed tap, that the DELAYF of each scanned
lane holds the receiver's tap on the grid of its pass (4,864 lane taps in the seed 1 runs, half
of them shifted). A copy of adc_rx whose shifted pass entered the step state at count 0, and so
moved a whole step, failed it 611 times in one round:

```
FAIL 16626000 ns: lane 0: DELAYF at tap 4, receiver at tap 2 of the grid from tap 2
```

make test-adc passed every case and caught its four planted faults. Its wake times are in the
specification, section Realignment budget, where the shifted passes add 0.1 us to the worst
sequence (95.8 us after the second return). make test-delayf and make lint passed. The table of
wake times and the WAKE_TIME detection bound of that section had been lost from the
specification in the merge of commit 10713c0 and are restored with the new figures.

`make -j4 test-top` on commit 70b5ae0 ran 31 scenarios in 12 min 41 s, and only lane_skew (19,614
checks) and two_modules (40,474) passed. Every other run, short included, lost its frames on the
link wire from 6.8 us on, before the ADC training, while every module still aligned with
WAKE_TIME 40 us:

```
short: 1723 passed, 3 failed, exit 1, 34 s
959198000 FAIL module 0 link wire: 12 frames cut or corrupt, the first from 6.812 us
```

Commit 10713c0 without this change fails short in the same way (1,723 passed, 3 failed). With the
DELAYF model of commit 461a9cc put back in a copy of this change, short, adc_reset, drift_alarm,
drift_within, train_window and dp_reset passed (19,615, 19,624, 19,649, 19,636, 18,487 and 19,365
checks, none failed), and lane_skew failed 716 checks on the bad taps of that model near one bit
period. The top-level failures therefore come from the new DELAYF model in the whole design, not
from the shifted scan. A second copy kept the new model but passed A straight to Z at tap 0, the
zero-tap DELAYF of every link output. With it all seven runs passed: short 19,615, lane_skew
19,614, adc_reset 19,624, drift_alarm 19,649, drift_within 19,636, train_window 18,487 and
dp_reset 19,365 checks, none failed. The forked zero-delay edges of the link outputs are the
likely cause. The top-level runs of this change with the committed models remain open. The netlist smoke test, the four-state run, synthesis and routing of the whole design were
not run.

## Capture sweep on a clean checkout of df3c8cb

make capture-sweep ran on a clean checkout of commit df3c8cb (the shifted scan grid, the DELAYF
model passing its input through at tap 0) in 1,024 s on a shared machine. It ends
`capture-sweep: 150 of 150 runs, 21600 data lanes, worst 0.060 ns, frame clock lane worst
0.102 ns` and fails, as it must while a data lane is over 0.05 ns.

| Jitter | Data lanes | Worst (ns) | Mean (ns) | Data lanes over 0.05 ns | Frame clock lane worst (ns) |
|---|---|---|---|---|---|
| none | 7,200 | 0.031 | 0.009 | 0 | 0.082 (1 of 400 over) |
| +/-0.06 ns | 7,200 | 0.043 | 0.008 | 0 | 0.048 |
| +/-0.20 ns | 7,200 | 0.060 | 0.012 | 7 | 0.102 (39 of 400 over) |

The figures at +/-0.20 ns are a little worse than the 0.057 and 0.091 ns of the run on 9e3663f,
which came before the grid check and the DELAYF tap-0 change; the other rows are unchanged. The
specification's ADC capture section now holds these figures.

## Capture sweep on a clean checkout of 51cf8d8

make capture-sweep ran on a clean checkout of commit 51cf8d8 with an empty HOME, in 340 s on four
processes. The ADC receiver RTL, the primitive models and the capture testbench of that commit are
those of the release 1.0 commit 87fcb6d (`git diff 87fcb6d 51cf8d8 -- rtl/adc rtl/common sim
tb/unit/capture` is empty), so these figures stand for both releases. It ends `capture-sweep: 150
of 150 runs, 21600 data lanes, worst 0.058 ns, frame clock lane worst 0.082 ns` and fails, as it
must while a data lane is over 0.05 ns. The per-jitter figures below were read from the 150 run
logs.

| Jitter | Data lanes | Worst (ns) | Mean (ns) | Data lanes over 0.05 ns | Frame clock lane worst (ns) |
|---|---|---|---|---|---|
| none | 7,200 | 0.031 | 0.009 | 0 | 0.082 (1 of 400 over) |
| +/-0.06 ns | 7,200 | 0.043 | 0.008 | 0 | 0.053 (2 of 400 over) |
| +/-0.20 ns | 7,200 | 0.058 | 0.012 | 5 | 0.078 (32 of 400 over) |

Against df3c8cb the data lanes at +/-0.20 ns moved from 0.060 ns (7 over) to 0.058 ns (5 over),
and the frame clock lane from 0.102 to 0.078 ns at that jitter, while at +/-0.06 ns it went from
0.048 to 0.053 ns. The training engine changes between the two commits (commands, sums and eye
results taken from flops) move decisions by whole word clocks, and with jitter the ends that a
pass sees change with them. The miss of the 0.05 ns allowance stays, by 8 ps on the data lanes.
