# Review of the Late Release 1.0 Changes

## 1. Scope

The RTL changes made after the second review round of release 1.0 were read against the
requirements and the specification at commit 51cf8d8: d96931b and dcfcb55 (front-end strobe drop
and drop_guard), 357d4a4 and 8d9709f (mem reset loss limit), 9e3663f (shifted scan grid), 9ef2b1d
and d4a4a02 (per-side divider controls, early sweep strobe), dbd64e0 (training commands and sums,
registered mem and link decisions) and 87fcb6d (eye result write stage, lane delay copies, host
shift register). Two directed testbenches were run during the review, on the drop guard alone
and on one receiver. The findings are rows 58 to 60 of the design review table.

## 2. Drop guard wrap (row 58)

drop_guard marks taps invalid after a dropped strobe until the first tap of a line whose trigger
slot lies after the dropped index, judged by `$signed(slot - latency - stale_index) > 0` in 16
bits. A trigger 32,768 slots or more after the drop reads as earlier, so the guard stays set and
every tap of those lines is invalid. The dp vector model had the same half-range rule, so test-dp
could not see it. The guard now also ends 32,768 dp cycles (8,192 slots) after the last drop,
with a 15-bit age count; a line triggered at or before the drop ends within LATENCY + 2,048 slots
(at most 6,143). The model takes the same limit.

The new test-dp-guard presents lines at gaps of 1 to 65,535 slots after a drop, an earlier line
at the last guarded cycle and the first cycle after it, a second drop, and a later line ending
the guard. Before and after the fix:

| Case | 51cf8d8 | Fixed |
|---|---|---|
| lines 1 to 32,767 slots after the drop | valid | valid |
| lines 32,768, 40,000 and 65,535 slots after | invalid (FAIL) | valid |
| earlier line, dp cycle 32,767 after the drop | invalid | invalid |
| earlier line, dp cycle 32,768 after the drop | invalid (FAIL) | valid |
| result | 10 passed, 4 failed | 14 passed, 0 failed |

The planted wrong expectation (+plant_expect) fails with `13 passed, 1 failed`. test-dp,
test-dp-model, test-dp-moves and lint-dp passed with the fix and the model change.

## 3. Scan pass length (row 59)

The realignment budget gave 1,301 word clocks per pass and 1,305 for a shifted pass. The new
test-adc-pass counts SCAN_LOAD to DECIDE on one receiver with every lane toggling, so every pass
runs:

```
ok   pass 0, shifted 0: 1303 word clocks
ok   pass 1, shifted 1: 1307 word clocks
tb_scan_pass: 2 unshifted and 2 shifted passes, 0 failed
```

Loading takes 3 word clocks, the evaluation of the last lane 27 and the decision 1, which is 31
where the budget counted 29. The RTL is unchanged. The budget now gives 10.9 us per pass, 96.0 us
for the worst sequence after the second return, 196.0 us at a 100 us skew, a skew margin of
4.0 us and a lag limit of 29.0 us. The ADC testbench worst case (195.3 us) already ran the real
passes. A planted figure one word clock long fails with `2 failed`.

## 4. Rescan grid (row 60)

A lane's crossing tap, which gives the run holding its previous centre the run margin, is kept on
the grid of the pass after the lane's last evaluation. A rescan that runs on the other grid never
samples it. This was found by reading the RTL, was not simulated, and is not fixed; the
specification states it in Eye choice. It decides only between two runs one bit apart, and the
verification judges the result.

## 5. Not checked

No figure was found that lets the DELAYF release LOADN on the edge that raises MOVE; the set path
has always done so. The 563 word clocks of eye set, alignment and verification were added up from
the state lengths. The per-side divider control flops were taken as kept from the release 1.0
routed runs, without a new synthesis.
