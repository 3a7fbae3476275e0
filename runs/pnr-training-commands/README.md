# Training Engine Commands and Registered Arbitration

## 1. Runs

The release candidate d4a4a02 missed the left ADC word clock on seeds 1, 3 and 4 and clk_mem on
seed 4 (runs/release-1.0). Two `make seeds` runs followed on the working tree, each with the
static placer, router2 and the region scripts of flow/regions.py, four seeds side by side:

| Run | RTL | nextpnr minutes |
|---|---|---|
| A | training engine commands, registered refresh age limits | 23 to 25 |
| B | A, plus the registered read request, the write pair taken in IDLE and the split link spacing checks | 20 |

Run B is commit dbd64e0 except for one edit made after it, which moves the default clearing of the
command flops ahead of the reset branch and gives the same logic. The release run of dbd64e0 itself
is in runs/release-1.0.

## 2. Left ADC word clock

On d4a4a02 every failing seed ran from the training sequence's state through four or five LUTs
of state decode and lane verdict sums into the enable of a lane vector, with 8 ns of routing:

```
clk-to-q  0.40  0.40 Source adc.left.receiver.state_TRELLIS_FF_Q_10.Q
routing   2.40  2.80 Net adc.left.receiver.bad_TRELLIS_FF_Q_1_CE_LUT4_Z_C_LUT4_Z_1_C[0] (5,54) -> (6,54)
routing   3.39  9.35 Net adc.left.receiver.aligned_TRELLIS_FF_Q_CE_LUT4_C_Z (5,49) -> (5,52)
setup     0.00  9.35 Source adc.left.receiver.round_set_TRELLIS_FF_Q_14.CE
1.29 ns logic, 8.06 ns routing
```

The sequence wrote scan_set, round_set, moving, delay and bad for all 19 lanes from many states,
so synthesis merged the state decode and the sums over the lanes into every lane's enable. The
sequence now decides each change into a one-cycle command flop (begin_scan, narrow_scan,
end_scan, retry_scan, load_scan_delay, load_set, prepare_sweep, check_lanes, with step_check and
verify_latch beside them), and the lanes apply it in the next cycle from flops only. The sums
that the sequence reads (no lane bad, every lane settled, sweep clean, last candidate) are
registered, and the states that read them wait one word clock more: EVALUATE by one per pass
and CHECK by one. An assertion checks each registered sum against its source where it is read.
The realignment budget of the specification gains these word clocks and keeps its 95.8 us.

## 3. clk_mem and clk_link

Seed 4 of d4a4a02 and seeds 1 and 4 of run A missed clk_mem on the same path: the page count in
mem_top, the combinational read request, the refresh age compare and the arbitration in IDLE,
ending on the enable of the 144-bit write pair register spread over 30 tiles:

```
clk-to-q  0.40  0.40 Source mem.pages_left_TRELLIS_FF_Q_1.Q
routing   1.45  4.35 Net mem.read_request (74,9) -> (94,6)
routing   2.97 10.51 Net mem.ctrl.pair_left_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_C_1_Z (70,5) -> (88,5)
1.65 ns logic, 8.85 ns routing
```

The read request is now a flop beside the page count (it still shows the page just taken in the
cycle of read_accept, when the controller has left IDLE), the refresh age limits are compared on
the next age into flops, and the write pair loads in every IDLE cycle, so its enable is one state
bit. Seed 3 of run A missed clk_link on the slot grid search, whose eleven stamp spacing checks
were summed before their register. Each check now has its own flop and the sum moves into
valid_a, so the search keeps its latency. Assertions compare the read request and the age limits
with their sources in every cycle. make test passed with all four changes, and mem_top reached
177.49 MHz out of context against 155.96 before.

## 4. Before and after

Fmax in MHz against the constraint:

| Clock | Constraint | d4a4a02 seeds 1 / 2 / 3 / 4 | run A | run B |
|---|---|---|---|---|
| left ADC word clock | 120.02 | 106.93 / 122.74 / 107.09 / 109.40 | 132.40 / 131.08 / 121.08 / 132.64 | 135.92 / 87.60 / 135.04 / 123.00 |
| right ADC word clock | 120.02 | 137.76 / 129.79 / 127.02 / 124.27 | 152.63 / 138.33 / 135.59 / 133.80 | 143.55 / 131.56 / 135.83 / 134.16 |
| clk_dp | 80.00 | 84.02 / 91.93 / 87.54 / 91.10 | 93.02 / 90.69 / 89.77 / 98.69 | 92.89 / 86.56 / 89.05 / 90.70 |
| clk_link | 150.01 | 172.18 / 166.94 / 187.16 / 168.75 | 157.90 / 164.88 / 143.18 / 150.11 | 175.75 / 173.01 / 183.79 / 188.82 |
| clk_mem | 100.00 | 120.76 / 124.77 / 115.39 / 94.53 | 95.16 / 107.85 / 112.16 / 97.03 | 109.33 / 117.04 / 130.21 / 116.14 |

Run B met every clock with no hold violation and every cell in its region on seeds 1, 3 and 4,
so the seeds rule holds (`PASS: seeds [1, 3, 4] meet every check, the committed seed 1 among
them`). The picture is seed 1 of run B.

## 5. Run C: eye result write stage, lane delay copies and the host shift register

The clean-checkout release run of dbd64e0 (runs/release-1.0) passed seed 1 only: seeds 3 and 4
missed the left ADC word clock at 117.63 and 118.75 MHz, on the eye result written into the
lanes' centre settings (4.5 ns of route from the result to the lane vectors) and on the delay
that feeds the lane's slip and read address and from there the steady check's enable. Seed 2
missed the crossing host_cs_n pin -> sck at 8.28 ns against 8.00 on the fan-out of the access
clear to the 57-bit input shift register. Three changes followed:

- adc_rx: the eye result passes a write stage (a one-hot lane select, the setting and the two
  verdicts in flops) before it is written into the lanes; EVALUATE waits LANES + 7 word clocks.
  The activity sum read in ACTIVITY is registered, with an assertion at every frame end.
- adc_lane: each lane takes the receiver's delay into a flop beside it and uses that copy for
  its slip and its read address. A change takes effect one word later, inside the settle time
  that follows every change.
- host_spi: the input shift register has no clear. Every bit that is used was shifted in during
  the same access, so the clear's fan-out is the control flops only.

`make lint`, `make test-adc`, `make test-host` and `make test-mem` passed on these changes before
the run. `make seeds` on them (run C), four seeds side by side, 19 to 20 nextpnr minutes:

| Clock | Constraint | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| left ADC word clock | 120.02 | 132.29 | 139.12 | 135.65 | 125.98 |
| right ADC word clock | 120.02 | 130.55 | 122.90 | 135.34 | 140.51 |
| clk_dp | 80.00 | 91.96 | 84.73 | 91.70 | 97.29 |
| clk_link | 150.01 | 163.96 | 184.03 | 172.35 | 180.31 |
| clk_mem | 100.00 | 126.06 | 134.54 | 110.73 | 117.14 |

No seed has a hold violation or a cell outside its region. Seed 3 misses the crossing
host_cs_n pin -> sck at 8.46 ns against 8.00: the largest arrival is the enable of
host.spi.stream_data, reached from CS_N through the asynchronously set first_word flop and one
LUT. Seeds 1, 2 and 4 meet every check (`PASS: seeds [1, 2, 4] meet every check, the committed
seed 1 among them`). The picture is seed 1 of run B; run C is the release commit's run, recorded
with its own picture in runs/release-1.0.

## 6. Open

- The CS_N to stream_data enable path of seed 3 of run C is not fixed; it is a listed miss of
  seed 3 only.
- Seed 2 of run B missed the left ADC word clock at 87.60 MHz on a path with one LUT:

```
clk-to-q  0.40  0.40 Source adc.left.receiver.begin_scan_TRELLIS_FF_Q.Q
routing   3.37  3.77 Net adc.left.receiver.begin_scan (10,86) -> (5,51)
routing   7.47 11.41 Net adc.left.receiver.retry_scan_LUT4_D_Z[2] (5,51) -> (5,47)
0.57 ns logic, 10.84 ns routing
```

A 7.47 ns route over four tiles is a detour in a congested part of the left region, not logic
depth. No fix was made for it. The command flops are free to move anywhere in the region, and
one of them landed 35 tiles from its lanes on this seed. Seed 2 of run C met the clock at
139.12 MHz; no change was aimed at this path, so a detour of this kind can come back.
