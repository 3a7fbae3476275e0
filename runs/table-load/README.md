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

## 4. Run time: cause and fix

The whole-table run had been estimated at about 6 h. A perf profile of the load phase of the tb_top
of `make top-build-load` (16 records, commit badc030) spent most of its time in the Verilator
scheduler rather than in the design. Trigger evaluation and the active region took 34%, and the
timing and coroutine library about a third. The cost therefore follows the number of time slots and
process wake-ups, and the profile alone does not say which model makes them. The bench was then
timed with parts of it switched off, each from the start of the load, in copies of the testbench
outside the repository. The runs were made in two batches of five side by side on a shared host,
each batch with the committed build as reference (168.9 and 168.6 CPU s), so CPU time of the
simulator is compared, not wall time.

| Build and load phase (16 records, 5.94 ms simulated) | CPU s | us per CPU s |
|---|---|---|
| as committed, -Os | 168.6 | 35.2 |
| AFEs in standby, lane processes waiting on the standby level | 150.1 | 39.5 |
| AFEs in standby, lane processes blocked until the standby edge | 100.5 | 59.0 |
| link receiver off | 155.2 | 38.2 |
| unknown-output monitor off | 158.3 | 37.5 |
| AFEs blocked, link receiver and monitor off | 68.6 | 86.5 |
| as committed, -O2 | 130.1 | 45.6 |

The bit-level AFE model is the largest cause, 40% of the load phase. Each of its 36 lane and clock
processes woke at every bit, and in standby it went on scheduling every bit with the outputs held
low. A `wait` on the standby level saved little in Verilator 5.046, so the model now blocks on the
falling edge of standby and restarts at the next REFCLK edge. The monitor of unknown control outputs woke 1 ps after every link edge, which can show
nothing in a two-state simulator, so it now runs in Icarus only. The link receiver stays, because
it carries the frame checks, and the load build is compiled at -O2.

The load_full scenario now puts the AFEs into standby once the case lines are over and wakes them
when the last record has been streamed. The lines, fetches, refreshes and host traffic are
unchanged. What it no longer checks is listed in the specification (Top-Level Tests).

## 5. Whole table on commit 1a40dd5

`make test-top-load` streamed all 1,024 records in 4,822 s of wall time, the first half of it on a
host shared with several other long runs. The same load phase projected from the committed build
would have taken about 10,200 s of CPU time.

```
361692035000 module 0: 1048576 table words in 360.786 ms, 2.906 Mword/s (186.0 Mb/s of payload), 0 dropped
361692035000 module 0: 1769 fetches during the 1768 lines of the load, 1,024-event scan loads in 0.361 s
361693015000 module 0 aligned (after the standby of the load), WAKE_TIME 57 us
361697425000 module 0 load: 1771 fetches, 240765 stream words during a fetch, 10284 during a refresh, 9475 refreshes inside fetches, longest refresh gap 12.96 us
load_full: 7578841 passed, 1 failed, exit 1, 4822 s
load_full: known miss, every failure matches 'capture alarm set \(left 1, right 1\)'
```

| Item | 64 records (section 2) | 1,024 records |
|---|---|---|
| words streamed | 65,536 | 1,048,576 |
| host time | 22.549 ms | 360.786 ms |
| sustained rate | 2.906 Mword/s | 2.906 Mword/s |
| dropped words | 0 | 0 |
| SDRAM words differing after the load | 0 | 0 |
| lines and fetches during the load | 114 fetches | 1,768 lines, 1,769 fetches |
| longest refresh gap (limit 12.99 us) | 12.93 us | 12.96 us |
| 1,024-event load time | 0.361 s | 0.361 s (the whole table took 0.3608 s of host time) |
| realignment after the standby | not run | 57 us, no failed lane |

The only failure is the capture alarm of both sides, set when the AFEs stopped their clocks
after TRIG had set the slot phase. The side's aligned flag is held on the stopped ADC clock, so
the capture windows without a frame count as alarms, which is the cause of the adc_reset miss
as well. load_full is listed as a known miss with that pattern. The new check of one fetch per
line was seen to fail with its bound raised to two fetches above the line count (`5 fetches
during the 4 lines of the load` in the CI load run).

The refresh gap of 12.96 us leaves 0.03 us to the limit. CAPTURE_PHASE read 0 on both sides
after the wake against 3 at power-up, which was read before the first TRIG set the slot phase.
No line runs after the wake, so the latency after it is not checked by this run.

## Whole-table load with the AFEs in standby

make test-top-load ran once in full on a checkout of commit 0206bf6 with an empty build folder,
with the AFE model stopping its clocks in standby once the case lines were over and waking the
AFEs after the last record. It took 4,542 s of wall time on a shared machine and passed:

```
361692035000 module 0: 1048576 table words in 360.786 ms, 2.906 Mword/s (186.0 Mb/s of payload), 0 dropped
361692035000 module 0: 1769 fetches during the 1768 lines of the load, 1,024-event scan loads in 0.361 s
361693015000 module 0 aligned (after the standby of the load), WAKE_TIME 41 us
361697425000 module 0 load: 1771 fetches, 241721 stream words during a fetch, 5289 during a refresh, 14168 refreshes inside fetches, longest refresh gap 7.80 us
load_full: 7578872 passed, 0 failed, exit 0, 4542 s
```

The longest refresh gap is the 7.80 us bound of the refresh rule, against 12.93 us before it. The
capture alarm that an AFE standby set on the commit before the adc reset fix is not set.

The run was repeated on a clean checkout of commit df3c8cb, which adds the table_lost bit, the
mem reset loss limit, the capture models, the link drain and the front-end drop guard, and
differs from the release candidate d4a4a02 only in two timing fixes of the ADC side. It took
5,140 s and gave the same load:

```
361692385000 module 0: 1048576 table words in 360.786 ms, 2.906 Mword/s (186.0 Mb/s of payload), 0 dropped
361692385000 module 0: 1769 fetches during the 1768 lines of the load, 1,024-event scan loads in 0.361 s
361693365000 module 0 aligned (after the standby of the load), WAKE_TIME 42 us
361697775000 module 0 load: 1771 fetches, 241721 stream words during a fetch, 5289 during a refresh, 14168 refreshes inside fetches, longest refresh gap 7.80 us
load_full: 7578879 passed, 0 failed, exit 0, 5140 s
```

## Whole-table load on the release 2 RTL

make test-top-load ran on a clean checkout of commit a6ef061 with an empty build folder and an
empty HOME. Its RTL is that of the release 2 commit 1bfceed (`git diff a6ef061 1bfceed -- rtl
sim constr` is empty); the testbench of 1bfceed adds the aperture runs, which the load does not
use. It took 4,192 s of wall time and passed:

```
361692385000 module 0: 1048576 table words in 360.786 ms, 2.906 Mword/s (186.0 Mb/s of payload), 0 dropped
361692385000 module 0: 1769 fetches during the 1768 lines of the load, 1,024-event scan loads in 0.361 s
361697775000 module 0 load: 1771 fetches, 241721 stream words during a fetch, 5289 during a refresh, 14168 refreshes inside fetches, longest refresh gap 7.80 us
load_full: 7578879 passed, 0 failed, exit 0, 4192 s
```

The load is unchanged from df3c8cb in every figure. The lines of the load run with the aperture
bit clear, so block 3 is read and counted at each of their loads, and nothing of the aperture is
checked by this run.
