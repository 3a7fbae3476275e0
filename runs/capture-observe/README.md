# Longer Tap Observation Against the Realignment Budget

## 1. Cause

At +/-0.20 ns of data jitter, the trained point of release 2.1 misses the 0.05 ns allowance of
the ADC capture budget on 8 of 7,200 data lane trainings (0.058 ns) and on 38 of 400 frame clock
lane trainings (0.101 ns). Each tap is observed for 24 word clocks, and jitter decides whether
the taps at the two ends of a run see a bad sample within them, so the two ends of one pass move
by different amounts. A longer observation should settle both ends on the jittered extremes of
the data edges.

## 2. Run

A clean clone of commit 03f98fb, whose receiver is that of release 2.1, was changed outside the
repository to observe each tap for 48 word clocks (OBSERVE_CYCLES 48 in adc_rx and adc_side, and
in the full build of tb_adc). make capture-sweep ran the 150 seeds and jitters of the release
sweep, and the full build of tb_adc ran the worst realignment case (`+test=worst`). Nothing of
the change was committed.

## 3. Result

The table compares the release sweep of a1b640c (runs/release-2.1) with the 48-cycle copy.

| Jitter | Data lanes, 24 cycles | Data lanes, 48 cycles | Frame clock lane, 24 cycles | Frame clock lane, 48 cycles |
|---|---|---|---|---|
| None | 0.031 ns, 0 over | 0.031 ns, 0 over | 0.082 ns, 1 of 400 over | 0.014 ns, 0 over |
| +/-0.06 ns | 0.043 ns, 0 over | 0.034 ns, 0 over | 0.061 ns, 2 over | 0.037 ns, 0 over |
| +/-0.20 ns | 0.058 ns, 8 of 7,200 over | 0.048 ns, 0 over | 0.101 ns, 38 over | 0.088 ns, 18 over |

```
capture-sweep: 150 of 150 runs, 21600 data lanes, worst 0.048 ns, frame clock lane worst 0.088 ns
```

The data lanes meet the allowance, and the frame clock lane still misses it at +/-0.20 ns. Every
pass grows by 32 x 24 word clocks (6.4 us), and the worst sequence holds five passes, so the worst
realignment moves from 195.838 us to 227.838 us:

```
worst case: side skew 100.0 us, aligned 227.838 us after the first clock, reported 228 us, counted 227.9375 us, phase L2 R2, scan passes L5 R2, failed verifications L1 R0
FAIL 302494000 ns: worst case: aligned 227.838 us after the first clock, above 200.0 us
```

## 4. Outcome

The receiver keeps 24 observed word clocks, because the realignment limit of 200 us is a
requirement and the worst sequence leaves 4.2 us, room for three more word clocks per tap. The
trained point stays a listed miss. A longer observation confined to the taps at the run ends was
not tried.
