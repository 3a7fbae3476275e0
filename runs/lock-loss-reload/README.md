# Table Reload After a Long PLL_SYS Lock Loss

## 1. Cause

lock_loss_long lost the last 40 frames of trigger 6 because the testbench stopped that line
itself. After the lock loss the dp reset numbers the events from 0 again at trigger 3, so
trigger 6 runs event 3 (200 samples). The reload waited for line_end(6), which took the event
from the case numbering (trigger 6, event 2, 128 samples) and so ended 72 slots early. The
enable write of the load then landed in the middle of the line. A trace of gen_sequencer in the
top-level testbench, built in the build folder and not committed, showed it:

```
826363000 TRACE running 1 event 3 sample 0 of 200
833975000 TRACE trigger 6 at 820.775 us, tb line_end 833.575 us, event_of 2, restart event 3
833975000 TRACE CONTROL 2 write starts
834350000 TRACE enabled 0, running 1 event 3 sample 159 of 200
834363000 TRACE running 0 event 3 sample 160 of 200
902244000 FAIL module 0 frame of trigger 6 sample 160 missing
```

A falling enable stops the running line and sends only the frames already formed, as the
Interface Specification gives in section When Writes Take Effect, so the RTL was right and the
expectation of samples 160 to 199 was wrong.

## 2. Fix

tb_top takes the event of a line from the numbering after the last restart (line_event) in
line_end and line_middle. The reload now waits until 837.575 us, and enable falls at
837.950 us, after the line has ended.

That end starts the fetch of the next event, and the fetches of events 0 and 1 that the new
enable requests wait for it. Each of the next two lines therefore starts before its event has
been fetched and underruns, and the first event armed is event 2. The same trace, on the fixed
testbench:

```
836363000 TRACE running 0 event 3 valid 1 sample 199 of 200
836490000 TRACE fetch_open 1
837950000 TRACE enabled 0
838613000 TRACE enabled 1
883530000 TRACE fetch_open 0
883790000 TRACE fetch_open 1
901363000 TRACE running 1 event 0 valid 0 sample 0 of 64
931090000 TRACE fetch_open 1
976363000 TRACE running 1 event 1 valid 0 sample 0 of 256
1029663000 TRACE armed 1
1030775000 TRACE armed read
1051363000 TRACE running 1 event 2 valid 1 sample 0 of 128
```

With three tail triggers no trigger came after the arm, and the run judged no valid frame:

```
986035000 FAIL module 0 lock loss run judged 648 invalid and 0 valid frames
18354 passed, 1 failed
```

Four tail triggers gave the same failure. lock_loss_long now runs with five. The lines of
triggers 7 and 8 underrun before STATUS armed is read and are not judged, and the line of
trigger 9 is valid. Before the fix the cut line left no fetch in flight, so trigger 7 found
event 0 armed and gave the 64 valid frames of the old run. TOP_MISS_lock_loss_long is removed.

A new check before the load counts the expected frames of lines already triggered whose slots
are still to come, and must find none. With line_end put back on the case numbering, in a copy
built in the build folder, it failed at the old load time:

```
833975000 FAIL module 0 table load starts with 63 frames of a running line to come
20893 passed, 41 failed
```

## 3. Results

The runs were made with make top-build and make top-run-NAME.

| Run | Before | After |
|---|---|---|
| lock_loss_long | 16,678 passed, 40 failed (known miss), 51 s | 21,053 passed, 0 failed, 67 s |
| lock_loss_long, frames judged | 608 invalid, 64 valid | 648 invalid, 128 valid |
| lock_loss_long, enable falls | 834.350 us, line 6 at sample 159 | 837.950 us, line 6 ended at 836.363 us |
| lock_loss_short | pass | 20,946 passed, 0 failed |
| sys_lock | pass | 20,379 passed, 0 failed |
| short | pass | 19,617 passed, 0 failed |
| reset_n, table_lost_during_load, dp_reset | pass | 41,692, 40,403 and 19,367 passed, 0 failed |

## 4. Not checked

No RTL changed, so no unit test was run. make test as a whole, two_modules, the Icarus runs and
coverage were not run. The Icarus build of tb_top compiles.
