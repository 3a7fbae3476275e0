# Back-to-Back Full-Length Lines in Verilator

## 1. Run

`make test-top-long` runs the top-level testbench (Verilator 5.046) on tests/cases/long: six
triggers of 2,048-sample lines whose spacings alternate 4,081 and 4,082 REFCLK periods, which is
4,900.2 Hz on average, with three events of the full scan table (records 16 to 18), LATENCY 128,
SHIFT 2 and decision edge 2. It was run on the working tree of commit e0de898 with this case added and with testbench edits
then in progress; the build took about 70 s and the simulation 68 s.

## 2. Result

Every frame of every line matched the model bit for bit, and no line underran.

| Item | Result |
|---|---|
| closing line | `long: 83726 passed, 0 failed, exit 0, 68 s` |
| lines | 6 of 2,048 samples, all valid |
| frames compared | 12,288, none masked, none missed |
| UNDERRUNS, REJECTS | 0, 0 |
| ECC counters, capture alarms, SDRAM model errors | 0 |

A copy of the case with one frame bit flipped gave `83725 passed, 1 failed`, and a copy with the
last trigger moved by one edge failed on every frame of that line, so the check can fail.

## 3. Not checked

No frame of this case saturates, and only one LATENCY and SHIFT are run. At 4.9 kHz a full-length
line frees its buffer more than 5,900 samples before the next trigger needs it, so this run shows
that the fetch keeps up; the margin itself is derived in the event-timing record.
