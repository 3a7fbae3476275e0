# Release 2.2: Clean-Checkout Release Runs of 80bb129

## 1. Run

Release 2.2 is commit 80bb129. The commit was cloned into an empty folder, and `make -j12 results`
ran there with an empty HOME, for 1,819 s of wall time. The whole-table loads ran at the same time
from a second clean clone of the same commit (section 4). The LPF and the pin plan are those of
release 1.0 (`git diff 87fcb6d 80bb129 -- constr/` is empty). Every stage passed except resources,
where the clocks and resets still exceed their allowance as in release 2.1, and
flow/results_report.py ended with `FAIL resources: exit 2`.

The stages and their figures are listed in the table below.

| Stage | Exit | Seconds | Figures |
|---|---|---|---|
| test | 0 | 1,548 | all 63 top-level runs passed bit for bit, the 11 runs of this release among them; test-adc-handover 96 moves, 0 failed (planted offset 88 failed); worst realignment 195.838 us, and its 195.5 us bound planted fails; every planted fault caught, M006 to M009 included |
| accuracy | 0 | 27 | 0 misses of 468,713,472 beyond 0.125 sample, worst 0.0155 sample |
| event-timing | 0 | 6 | worst margin 140.69 us, longest refresh gap 7.80 us |
| aperture-check | 0 | 32 | 0 misses of 262,144, turn-on 163 to 439 |
| ooc | 0 | 82 | gen_group 153.6, gen_sequencer 145.5, dp_unit 175.96, partial_sum_tree 166.42, read_guard 185.60, adc_dp 188.6 MHz against 107; adc_rx 178.8 and 180.3 against 160; link_core 229.83, 218.25 and 209.64 against 200; mem_top 171.20 against 133; host_top 192.90 on host_sck against 67 |
| seeds | 0 | 1,086 | seeds 1 to 4 meet every check (section 2) |
| bitstream | 0 | 2 | ecppack --compress of seed 1, 1,508,750 bytes |
| io-timing | 0 | 5 | every pad figure within its limit and every SDRAM pin register in its I/O cell; host input 1.65 to 5.26 ns, output 2.90 to 3.28 ns, enable 2.92 to 3.41 ns, TRIG 2.27 to 3.30 ns, AFE SPI 4.52 to 5.62 ns |
| resources | 2 | 167 | clocks and resets 63 to 91 LUT sites (+44.4%) and 63 to 82 flip-flops (+30.2%) against at most 5%; the stale read guard is a new unit of 1,673 LUT sites and 1,000 flip-flops |
| test-top-icarus | 0 | 518 | short 19,618 and aperture_lines 12,162 passed, 0 unknown at 623,985 and 373,808 changes, 0 assertion errors |
| test-top-long | 0 | 251 | long 83,836 and long_aperture 83,838 passed |
| netlist-smoke | 0 | 690 | short 712 frames, 19,553 passed; aperture_lines 832 frames, 12,097 passed |
| coverage | 0 | 1,606 | 98.1% of 2,538 RTL lines over all 67 scenarios, every one passed |

The resources report ends with these lines:

```
Clocks and resets                           63        91    +44.4% 63     82    +30.2% at most 5%
Stale read guard                            -         1,673 new    -      1,000 new    new unit
MISS growth Clocks and resets: sites 63 to 91 (+44.4%), allowed at most 5%
MISS growth Clocks and resets: ff 63 to 82 (+30.2%), allowed at most 5%
FAIL: 2 unit figures grew beyond their allowance over release 1.0
```

## 2. Routed seeds

The table gives Fmax per clock in MHz after routing, with the constraint.

| Clock | Constraint | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| $glbnet$adc.left.clk_adc | 120.02 | 143.47 | 142.84 | 140.83 | 145.03 |
| $glbnet$adc.right.clk_adc | 120.02 | 146.35 | 137.01 | 141.78 | 146.97 |
| $glbnet$clk_dp | 80.00 | 90.69 | 84.60 | 88.53 | 86.51 |
| $glbnet$clk_link | 150.01 | 166.11 | 163.51 | 166.53 | 163.27 |
| $glbnet$clk_mem | 100.00 | 114.44 | 111.20 | 123.61 | 119.60 |
| $glbnet$host_sck$TRELLIS_IO_IN | 50.00 | 138.89 | 131.18 | 136.71 | 137.38 |
| $glbnet$refclk_link$TRELLIS_IO_IN | 20.00 | 298.60 | 284.09 | 346.38 | 262.67 |
| $glbnet$refclk_sys$TRELLIS_IO_IN | 20.00 | 311.24 | 283.85 | 272.11 | 315.96 |

No seed has a hold violation or a cell outside its region, and every seed passes the pad check.
nextpnr took 15 to 18 minutes per seed. The design uses 53,365 TRELLIS_COMB (2,245 more than
release 2.1, mostly the carry chains of the read guard), 42,789 flip-flops, 1,555 RAM write
slices, 143 EBR and 80 multipliers. A seeds run of the same RTL in the working checkout before the
release commit gave the same figures. Every crossing is inside its bound on all four seeds, among
them host_cs_n pin to sck 5.05 to 5.27 ns and host_io pins to sck 5.11 to 6.60 ns against 8.00,
sck to dp 8.43 to 12.20 against 20.00, and the PLL locks to dp 5.35 to 6.30 against 12.00.

The seed table ends with this line:

```
PASS: seeds [1, 2, 3, 4] meet every check, the committed seed 1 among them
```

The lock nets of seed 1, which nextpnr does not time, are judged from the post-route delays:

```
lock end point                                     kind        route ns    bound ns   verdict
clocks.lock_sync.meta_TRELLIS_FF_Q_1.M             data            3.69       12.00   PASS
clocks.pll_link.LOCK                               set/clear          -        none   PASS (7 inputs)
clocks.lock_sync.meta_TRELLIS_FF_Q.M               data            3.45       12.00   PASS
clocks.sys_lock_ref_sync.meta_TRELLIS_FF_Q.M       data            3.28       50.00   PASS
clocks.pll_sys.LOCK                                set/clear          -        none   PASS (16 inputs)
```

## 3. Causes and fixes

Each fix of this release came with a test that failed on the RTL of release 2.1 and passes on
80bb129. The figures before are from runs of the same tests on the release 2.1 RTL.

| Finding | Test | Release 2.1 RTL | 80bb129 |
|---|---|---|---|
| Lines at or after a move, or first after a dp reset, read words written before the move | reach_move, reach_cleared, reach_dp_reset, reach_dp_reset_edge3 | 28, 30, 10 and 22 failures, valid frames with other REFCLK edges' samples | 0 failed |
| The same at the datapath | test-dp-stale | 13,282 of 35,474 frames wrong | 0 failed, planted run 1 failed |
| No wake after a time-out | wake_clock_timeout, wake_train_timeout | 36 and 39 failures: no alignment 260 us after the return, WAKES not stepped | 0 failed |
| The same in the ADC testbench | test-adc full:stopped, full:timeout | not aligned, WAKES stepped by 0 | pass |
| Every third line underruns at LATENCY 2P - n + 17 | spacing_limit, spacing_limit_1500 | 2,401 and 3,001 failures, UNDERRUNS 2 | 0 failed |
| CAPTURE_PHASE after a dp reset in standby | standby_capture, test-adc full:standby | reads 0xA where 0 is due | 0 failed |
| The crossing check passes unclocked pins | test-flow-scripts | an edited seed 1 netlist with a DQ capture register in the fabric passed | fails on that netlist and on planted report lines |

The wakes after a time-out in the two top-level runs aligned as listed below, each counted from
the first bit clock return at the pins after the time-out.

| Run and variant | WAKE_TIMEOUT us | Aligned after us | WAKE_TIME us |
|---|---|---|---|
| wake_clock_timeout 0, left first | 50 | 41.119 | 42 |
| wake_clock_timeout 1, right first | 100 | 57.469 | 58 |
| wake_clock_timeout 2, left first | 70 | 57.469 | 58 |
| wake_train_timeout 0, lane 5 stuck | 140 | 97.469 | 98 |
| wake_train_timeout 1, lane 20 stuck | 100 | 88.019 | 89 |
| wake_train_timeout 2, lane 12 stuck | 60 | 46.119 | 47 |

The stale read guard keeps the index range that a renumbering leaves wrong, or the single word of
a cleared take or a front-end drop, and compares every tap address with it. A frame with a tap
that reads such a word carries the invalid flag with beam data 0, and so does each later beam of
that frame, because the framer takes the flag from beam 3. The wake controller no longer compares
the elapsed time of the old wake in the cycle that starts the timer, and FAILED starts a new wake
on the first bit clock return of either side. The sequencer assigns a free buffer half before it
takes a trigger. The toggle synchronizer of the capture has no reset, so leaving a dp reset is
never an arrival. The crossing check accepts a bound of none only at an asynchronous set or clear,
every seed judges its pad figures and SDRAM I/O registers, and a post-route script gives the lock
nets a figure.

## 4. Whole-table load

`make -j2 test-top-load` ran on a second clean clone of 80bb129 with an empty HOME, beside make
results, for 66 minutes of wall time. Both runs passed.

| Run | Checks passed | Seconds | Figures |
|---|---|---|---|
| load_full | 7,578,880 | 3,717 | 1,048,576 table words in 360.786 ms, 2.906 Mword/s, 0 dropped, 1,769 fetches during 1,768 lines, longest refresh gap 7.80 us |
| load_aperture_full | 7,578,882 | 3,805 | the same figures with the aperture bit set |

The figures equal those of the release 2.1 loads (runs/release-2.1).

## 5. Not run or not met

- The capture sweep was not repeated. The receiver's training logic is that of release 2.1, so
  its figures stand, and the miss of known issue 2 stays.
- The resources stage fails on the clocks and resets, as in release 2.1 (known issue 20).
- The reach runs move by one dp cycle only, and the testbench's dp reset does not retrain the
  lanes. The first TRIG after a dp reset was placed on a cut of one and three cycles by timing
  the COMMAND write, and no delay gave a cut of two.
