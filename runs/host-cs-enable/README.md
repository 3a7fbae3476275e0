# Host Port: Held Requests Without the CS_N Gate

## 1. Cause

Seed 3 of release 1.0 (87fcb6d) missed the crossing host_cs_n pin -> sck at 8.46 ns against its
8.00 ns bound. The held requests of host_spi (write, read and stream words, their toggles and
stream_first) were loaded under `else if (!clear)`, with clear = CS_N or a closed access gate, so
CS_N reached the enable of about 130 flip-flops through one LUT, and the spread of that enable
set the arrival. On the release 2 line the same crossing read 6.63 to 7.41 ns over four seeds.

## 2. Fix

The gate is dropped. While clear is high, edges and opcode are held at 0 by their asynchronous
clear, so next_edge is 1 and no load condition of the held requests can be true; the gate was
redundant in every cycle, and an access that began inside RESET_N still leaves them untouched.
make test-host passed with the change. CS_N now reaches only the asynchronous clears of edges,
opcode, nibble, first_word and the output shift register.

## 3. Run

make pnr SEED=3 ran on the release 2 line (fb27313) with this change, with the static placer,
router2 and the region scripts, in 1,635 s. Every clock and crossing passes, with no hold
violation and no cell outside its region. The path that remains is the clear into an LSR input:

```
Info: Critical path report for cross-domain path 'negedge host_cs_n$TRELLIS_IO_IN' -> 'posedge $glbnet$host_sck$TRELLIS_IO_IN':
Info:    routing  1.82  3.77 Net host.spi.clear (68,23) -> (71,37)
Info:      setup  0.29  4.06 Source host.spi.status_taken_toggle_..._TRELLIS_FF_Q.LSR
```

| Seed 3 | 87fcb6d | release 2 line (fb27313) | with the fix |
|---|---|---|---|
| host_cs_n pin -> sck, path / arrival (ns) | 4.75 / 8.46 (miss) | 4.82 / 6.64 | 4.06 / 5.35 |
| clk_dp (MHz) | 91.70 | 80.15 | 87.64 |
| left ADC word clock (MHz) | 135.65 | 130.58 | 137.95 |
| summary | FAIL | PASS | PASS |

placement-seed3.png is the placement of this run. Seeds 1, 2 and 4 were not routed with this
change alone; they run with the release commit.
