# ADC Eye Choice Between Scan Passes

## 1. Run

`make test-adc` was run on the receiver of commit 0b1f525 and again with the eye choice described
below, both times with the testbench of this change, which counts the scan passes of each side
and fails a budgeted wake in which a round takes more than three. `make ooc-adc` (seed 1, 160 MHz)
was run on both.

## 2. Cause

In the wake with both sides returning together, right lane 9 took four passes and the wake took
97 us. Its longest runs of good taps were taps 0 to 36 and 42 to 78, and jitter moved the edge at
tap 36 by one step from pass to pass. With the longest run kept and ties going to the first, the
lane took the runs in turn and its centres were 60, 18, 60 and 60:

```
wake 0: side skew 0.0 us, aligned 97.2 us after the first clock, reported 97 us, phase L1 R1, scan passes L2 R4
FAIL 195431000 ns: wake 0: a round took 4 scan passes, the realignment budget holds 3
```

The bad taps between 80 and 86 that cut this lane's eye are seen on every lane. They come from the
DELAYF simulation model, which under Verilator takes its input at the end of the delay, so a delay
of about one bit period reads the next bit on some edges. The device has no such region, but a
disturbance inside an eye can split it in the same way, so the receiver was changed and the model
was left as it is.

## 3. Fix

The run that holds the lane's centre of the previous pass now counts two steps longer, so a lane
keeps its run while jitter changes the lengths by up to two steps. A lane is also settled when its
centre repeats that of the pass before last, which ends any remaining alternation on the third
pass. The rules and their basis are in the specification, section Eye choice.

The first version added the length margin in the compare of stage B and missed 160 MHz out of
context (124.2 MHz on the left side). The lengths are now subtracted in stage A, and the first
scan tap past the last centre is stored with the centre, so stage B only selects.

## 4. Result

The directed testbench tb_adc_eye drives one side's receiver with scripted tap maps. On the old
receiver lanes 1 to 3 never settled and the round took four passes. On the new one lanes 0 to 2
settle on the second pass and lane 3, whose runs swing by four steps, on the third.

The wakes of the ADC unit testbench are listed below (scan passes left, right).

| Case | Before | After |
|---|---|---|
| Power-up | 76 us, 3, 2 | 56 us, 2, 2 |
| Both sides together | 97 us, 2, 4 | 58 us, 2, 2 |
| Side skew 25 us | 83 us, 2, 2 | 83 us, 2, 2 |
| Side skew 100 us | 158 us, 2, 2 | 158 us, 2, 2 |
| AFE2 40 us late | 90 us, 2, 2 | 90 us, 2, 2 |
| AFE2 90 us late, after the activity limit | 151 us, 4, 3 | 132 us, 3, 3 |
| After afe_cmd_valid, dp reset, adc reset | 56, 58, 56 us, 2, 2 | 56, 58, 56 us, 2, 2 |
| Retrain after a dead lane returned | 75 us, 3, 2 | 56 us, 2, 2 |
| Phase sweep, fast build, 32 wakes | 11 with a four-pass side | none, 6 with a three-pass side |
| Power-up of each sweep run, fast build | 43 us, 4, 2 | 28 us, 2, 2 |

The out-of-context figures and the flat synthesis of adc_top are listed below.

| Figure | Before | After |
|---|---|---|
| adc_rx left side (18 lanes), MHz | 166.8 | 160.7 |
| adc_rx right side (14 lanes), MHz | 170.0 | 169.2 |
| LUT4 | 4,118 | 4,206 |
| CCU2C | 254 | 304 |
| TRELLIS_DPR16X4 | 61 | 76 |
| TRELLIS_FF | 5,894 | 6,013 |
| LUT sites | 4,992 | 5,270 |

The twelve scenarios of `make test-top` passed on commit 2d0f9ea with the change (lane_skew with
19,503 checks and two_modules with 40,902, none failed). The worst left path after the change is
in the word path of a lane, which the change did not touch:

```
Info:   clk-to-q  0.40  0.40 Source write_address_TRELLIS_FF_Q_1.Q
Info:    routing  1.41  1.81 Net write_address[1] (54,6) -> (41,2)
Info: 1.48 ns logic, 4.75 ns routing
Info: Max frequency for clock 'clk': 160.67 MHz (PASS at 160.00 MHz)
```

## 5. Not checked

Only seed 1 was placed out of context, and the left side passes by 0.4%. The unit resource table
of the specification (make resources) was not regenerated, and the whole design was not placed.
The six three-pass wakes of the phase sweep were all for a frame clock lane whose bad taps were
seen in one pass and missed in the next, and the three-pass rounds with AFE2 90 us late were for
the AFE2 lanes, which had no eye in the first pass because they woke during the scan. The centre
of a run cut at tap 0 jumps by about 20 taps where the run end crosses tap 41, so jitter there can
also cost a lane its second-pass repeat. No run showed it.
