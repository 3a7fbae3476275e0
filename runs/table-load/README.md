# Table Load Rate at 4.9 kHz

## 1. Run

The load scenario of the top-level testbench (Verilator 5.046) streams table records through the
host port at the full 50 MHz SCK, 16 words per access after a status read, with one TABLE_ADDR
write per record. Meanwhile tests/cases/load runs 64-sample lines at 4.9 kHz (spacings of 4,081
and 4,082 REFCLK periods), and past the case triggers the testbench repeats that spacing for as
long as the load runs. Each line fetches its record, so one fetch of 46.5 us or more holds the
SDRAM every 204 us. The records go to 1,024 and up, which no line fetches.

Two runs were made on the RTL of commit fb37707 with the testbench that landed after it, and the
whole-table target was not run.

| Run | Command | Records | Simulated | Wall time |
|---|---|---|---|---|
| CI fraction | `make test-top` (run load) | 2 | 1.6 ms | 60 to 120 s |
| 1/16 of the table | tb_top of `make top-build-load` with `+load_records=64` | 64 | 23.5 ms | 1,348 s |
| whole table | `make test-top-load` | 1,024 | not run | about 5.8 h estimated |

## 2. Result

The sustained rate is the same in both runs that finished, and it loads a 1,024-event table in
0.361 s, under the second of the requirement.

| Item | CI fraction | 1/16 of the table |
|---|---|---|
| words streamed | 2,048 | 65,536 |
| host time | 0.705 ms | 22.549 ms |
| sustained rate | 2.906 Mword/s (186.0 Mb/s of payload) | 2.906 Mword/s (186.0 Mb/s of payload) |
| dropped words | 0 | 0 |
| SDRAM words differing after the load | 0 | 0 |
| fetches during the load | 7 | 114 |
| stream words during a fetch | 543 | 15,116 |
| longest refresh gap (limit 12.99 us) | 12.55 us | 12.93 us |
| frames compared, all bit exact | 320 | 7,168 |
| 1,024-event load time | 0.361 s | 0.361 s |

The load time is 1,048,576 words at the sustained rate plus 1,024 EVENT_DATA writes of 0.32 us.
The host protocol sets the rate. A word takes 16 SCK, and every 16 words add a status read, an
opcode and two CS_N gaps, so 5.5 us carries 16 words, and the FIFO absorbs every fetch without
refusing a word.

```
module 0: 65536 table words in 22.549 ms, 2.906 Mword/s (186.0 Mb/s of payload), 0 dropped
module 0: 114 fetches during the load, 1,024-event scan loads in 0.361 s
module 0 load: 114 fetches, 15116 stream words during a fetch, 665 during a refresh, 611 refreshes inside fetches, longest refresh gap 12.93 us
482349 passed, 0 failed
```

The load time check was seen to fail with the limit set to 0.1 s, and the SDRAM compare with one
loaded word overwritten in the SDRAM model.

## 3. Not checked

The whole table was not streamed, because the simulation runs at about 17 us per second on this
machine. The rate of a run depends only on the host protocol and on the fetch pattern, which
repeats every 204 us, so the 64-record run covers 110 periods of it. The lines of the load read
zero samples past the case, so their frames are checked against zero beams and not against the
model, and a slower host, which the requirement does not name, was not timed.
