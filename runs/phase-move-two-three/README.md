# TRIG Moves of Two and Three dp Cycles

## 1. Cause

The slot timer counts a move back (index_offset steps, line_slot holds) when the grid ends at most
two cycles after that of the first trigger. The handover renumbers the samples when the arrival
lies further than the cut from the next window close on the new phase (d > s). The top-level
testbench delivers every frame on tick 0 of the first grid. At DECISION_EDGE 2 that is tick e + 2
and the two rules agree for every move run. At DECISION_EDGE 3 it is tick e + 1, and on the grid
two cycles late the arrival lies on tick e - 1 (d = 1). The move onto that grid is then counted
back while the numbering is kept, so every sample written there carries an index one lower than
the line addressing expects.

The probe below (a bound monitor in the build folder, not committed) shows the move of trigger 2
in phase_move_back2_line at both decision edges. Both cut the slot to two cycles and count back.
At DECISION_EDGE 2 the index less the case edge of the sample steps from 13,746 to 13,747 with
index_offset. At DECISION_EDGE 3 it stays at 13,746, and the take of the trigger slot is cleared
and marked stale (case edge -1 is the cleared zero sample, and the lines are shortened):

```
DECISION_EDGE 2
734975000 PROBE move: phase 1 grid 0 back 1 index_offset 0 | left arrival 0 close_distance 3 renumber 1 cut_closed 0
735000000 PROBE take: sample_index 14586 of case edge 839 (index - edge 13747), index_offset 1 stale 1
735050000 PROBE take: sample_index 14587 of case edge 840 (index - edge 13747), index_offset 1 stale 0
DECISION_EDGE 3
734975000 PROBE move: phase 1 grid 0 back 1 index_offset 0 | left arrival 0 close_distance 0 renumber 0 cut_closed 0
735000000 PROBE take: sample_index 14586 of case edge -1 (index - edge 14587), index_offset 1 stale 1
735050000 PROBE take: sample_index 14587 of case edge 841 (index - edge 13746), index_offset 1 stale 0
```

Line 3, triggered on that grid, then leaves every frame valid with the sample of the next REFCLK
edge. All 100 printed failures equal the model's frames for index i holding edge i + 1, and none
those for edge i - 1:

```
841421000 FAIL module 0 trigger 3 sample 0: frame 2900ceceaecc6ecbdecb0e9, expected 2900cd652d6c4d6efd74928
17677 passed, 200 failed
```

The move off that grid is counted forward while the samples are renumbered (phase_move_early2_line
at DECISION_EDGE 3, trigger 2 at 734,450 ns: grid 2, back 0, renumber 1), which ends the slip.
The line running across either move is marked stale, because at DECISION_EDGE 3 the cut slot
closes no window. No fix was made. The slot timer and the handover need one rule for the
direction of a move that lands two cycles off, for example the handover renumbering whenever the
slot timer counts back.

## 2. Results

Runs of make top-build and make top-run-NAME on the tree of this record. Every new run uses the
lines of phase_move_back_line and +move_epoch_slot=4.

| Run | TRIG skews (trigger: dp cycles) | DECISION_EDGE | Result |
|---|---|---|---|
| phase_move_early2_line | 1: +2 | 2 | 17,858 passed, 0 failed, 50 s |
| phase_move_early3_line | 1: +1 | 2 | 17,857 passed, 0 failed, 52 s |
| phase_move_back2_line | 2: +2, 3: +2 | 2 | 17,877 passed, 0 failed, 51 s |
| phase_move_back3_line | 1: -1, 2: +2, 3: +2 | 2 | 17,863 passed, 0 failed, 49 s |
| phase_move_forward3_line | 1: +2, 2: -1, 3: -1 | 2 | 17,861 passed, 0 failed, 53 s |
| phase_move_early2_line_edge3 | 1: +2 | 3 | 17,829 passed, 29 failed (known miss, line 1 samples 0 to 37) |
| phase_move_back2_line_edge3 | 2: +2, 3: +2 | 3 | 17,677 passed, 200 failed (known miss, line 3) |
| phase_move_back3_line_edge3 | 1: -1, 2: +2, 3: +2 | 3 | 17,663 passed, 200 failed (known miss, line 3) |
| phase_move_back_line | 1: -1 | 2 | 17,857 passed, 0 failed, as before the change |
| phase_move, phase_move_back, phase_move_slot12 | | 2 | 18,288, 18,264 and 18,277 passed, 0 failed |
| saturation_hold, arm_phase_move, aperture_phase_move | | 2 | 15,436, 18,880 and 18,498 passed, 0 failed |

The first runs of phase_move_early2_line and phase_move_back2_line failed one check each, "first frame on the
new grid in link slot t + 12 ... expected t + 13", because the testbench took the REFCLK edge of
the move from current_edge(), which rounds a TRIG 28 ns after its edge up to the next one. It now
takes the case edge, and the first frame arrives in t + 13 (668.7 ns) as the rule gives.

Two planted expectations were run against the DECISION_EDGE 2 binary. phase_move_back2_line with
the frames of line 3 taken from samples one index ahead failed 200 of 200 frames of line 3, and
with the frames of line 1 taken from samples one index behind it failed the 25 frames of line 1
that are compared before the move. Every frame of line 1 after the move is invalid in all cases
run, through a front-end drop or a stale mark, so the index of the running line after a move is
judged only through line 3.

## 3. Not checked

The arrival was on tick 0 of the first grid in every run, so DECISION_EDGE 2 covers an arrival on
tick e + 2 only and DECISION_EDGE 3 one on tick e + 1 only. Modules whose two sides arrive on
different ticks, the two-module build, the netlist and four-state runs, and make test as a whole
were not run on this change.

## 4. Fix

The slot timer now takes a move onto the grid two cycles off as back exactly when the handover of
the left ADC side renumbers. adc_capture registers, for each cut s, whether a move of that cut
would renumber (move_renumber), from the arrival tick that the next cycle holds and with the same
function as the handover, and the slot timer picks the bit of its cut. The grid offset runs from
-2 to 2, so the move off the halfway grid is back from -2 and forward from +2, as the handover
gives it. With the arrival on tick e + 2 of the first grid the halfway grid is +2 as before. With
tick e + 1 it is -2, so a TRIG 25 ns after one edge is counted 25 ns before the next. The handover
cannot follow the slot timer instead, because the window that takes each frame on the new phase,
and with it the index, is set by the arrival tick. The handover only decides the take of the
trigger slot.

The _edge3 cases send the same TRIG as before. scangen gives each halfway trigger on the later
edge with trig_skew -2, and the top-level testbench accepts -2. With the regenerated samples,
line 1 holds one saturated frame after the move, which the stale mark makes invalid, so the
testbench now leaves the frames that it accepts as invalid after a drop out of SATURATIONS.

The old rule was built with the new cases as a check. Line 3 then passes, because a line that
reads the sample of the next edge and leaves 25 ns late in its link slot is, at the link, the line
of the later edge 25 ns early. The running line fails, with valid frames one link slot off:

```
735021000 FAIL module 0 trigger 1 sample 33: frame 2a004c8dec647c789ca5a29, expected 2a004db5ad88ad5e3d1c442
753371000 FAIL module 0 unexpected frame in slot 1228 after case edge 0: 2b006000000000000000012
```

The unit testbenches check the rule directly. tb_gen_top moves onto the halfway grid once with
each verdict, the other cuts' verdicts opposite, and off it again. On the old rule it failed with
"ERROR 5 moves back counted by the slot timer, expected 4", and the taps of the line triggered on
that grid one sample off. tb_adc_handover now checks after every move that the left side keeps its offset from
index_offset. On the old rule 4 of its 96 moves failed ("index offset 2 of the slot timer against
the left side"). Its two sides arrive on different ticks in every run, and 8 moves, each onto the
halfway grid, leave the right side one index off with its alarm set, as specified.

| Run | Before, listed miss | Old rule on the new case | Fix |
|---|---|---|---|
| phase_move_early2_line_edge3 | 17,829 passed, 29 failed | 17,848 passed, 7 failed | 17,856 passed, 0 failed, 51 s |
| phase_move_back2_line_edge3 | 17,677 passed, 200 failed | 17,873 passed, 2 failed | 17,874 passed, 0 failed, 53 s |
| phase_move_back3_line_edge3 | 17,663 passed, 200 failed | 17,854 passed, 9 failed | 17,862 passed, 0 failed, 50 s |
| tb_gen_top | | halfway grid fails | 49 lines, 62,167 samples, PASS |
| tb_adc_handover | 96 moves, 0 failed | 96 moves, 4 failed | 96 moves, 0 failed, planted offset 88 failed |

The other runs on the fix: phase_move_early2_line 17,858, phase_move_early3_line 17,857,
phase_move_back2_line 17,877, phase_move_back3_line 17,863, phase_move_forward3_line 17,861,
phase_move_back_line 17,857, phase_move 18,288, phase_move_back 18,264, phase_move_slot12 18,277,
arm_phase_move 18,880, saturation_hold 15,436, aperture_phase_move 18,498, short 19,617, dp_reset
19,367 and two_modules 40,475 passed, each with 0 failed. make test-gen, test-gen-x,
test-adc-handover, test-adc, test-probe-status, model-test-python (143 passed), lint and test-doc
pass.

Not run on the fix: the routed design, where the verdict crosses from the left capture to the
slot timer in one dp cycle, the netlist and four-state top-level runs, a top-level case whose two
sides arrive on different ticks, and make test as a whole.
