.. ============================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ============================================================================

============================
mweru-bf Design Review Table
============================

.. sectnum::
   :suffix: .

Review of the Plan
==================

The architecture plan was reviewed against the requirements before design work started. Each
finding below was shown with a concrete failing case, and the plan was fixed without easing any
requirement. The budgets that were recomputed and found consistent are the 40 A/B pairs, the
PLL and PCLK input pins, the 39 SDRAM balls of bank 1, the edge clock resources per side, the
EBR, multiplier and LUT totals, the 361 Mb/s fetch, the 0.34 s table load, the 71% link load,
the 4,608 SDRAM words per event and the 16-bit second difference over twelve segments.

Findings
========

Each finding is given with its failing case, its severity, the fix or the reason for none, and
the test or run that covers it. Tests are named by their make target, and tb_top scenarios run
under test-top. A cover marked open has no test yet.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Frames packed as 2-sample superframes. TRIG on an odd REFCLK edge lands mid-superframe, so
       the line leaves half a superframe early or late, and modules whose link left reset on
       different parities differ by one sample.
     - high
     - One 90-bit frame per slot, packed by a gearbox of 2-bit steps, so a frame starts on any
       slot.
     - tb_top scenarios short (odd and even TRIG spacings) and two_modules
   * - 2
     - The 18/14 split puts two lanes of AFE2 on the left. With one wake sequence per side, the
       right side ends the pattern while the left still scans those lanes, and both drive the one
       AFE SPI.
     - high
     - One wake controller in dp trains all 32 lanes, switches the pattern on once and off after
       both sides align. The 200 us count starts at the first return, and the allowed skew is
       100 us.
     - test-adc, run wake (side skew 0, 25 and 100 us)
   * - 3
     - A two-flop reset release on the gated SCK eats the first two SCK edges of the next access,
       the whole opcode in 4-4-4 mode, so the first access after a reset is decoded wrongly.
     - high
     - Shift logic cleared asynchronously while CS_N is high, resets and busy kept in dp, and 8
       dummy cycles for the read round trip.
     - tb_top scenarios first_access and reset_n (CS_N 50 ns after RESET_N at eight phases,
       refused 30 ns after it), test-memhost (writes in the first cycles after a dp reset and
       after RESET_N), test-probe-xstate
   * - 4
     - An occupancy-driven dp to link FIFO reset at write pointer 11, read pointer 10 restarts
       reading at 0, sends 10 stale frames, and from then on every frame leaves 20 samples late
       without an alarm.
     - high
     - Slot-addressed ring, flushed by a reset of either side, read at a fixed slot offset on a
       grid measured from the dp slot counter.
     - tb_top scenarios link_reset and dp_reset
   * - 5
     - A trigger 20 us after enable underruns while event 0 is fetched. If it does not use up
       event 0, every later line is formed with the previous event's coefficients. A trigger
       1,500 samples into a line overwrites accumulators that still have 548 samples to run.
     - high
     - Every trigger uses up one event number and carries it in the line marker. Fetch and
       release follow event numbers. A trigger before the end of the line plus the initial load
       is rejected and counted.
     - test-gen (underrun at the first trigger, rejects inside a line), tb_top scenarios
       underrun and first_fetch
   * - 6
     - A PLL_LINK lock loss inside the power-on reset resets dp, mem and the registers, clears the
       AFE command words and the latency, stops SDRAM refresh and can leave a burst open.
     - medium
     - Each lock resets only its own domains and is latched in STATUS. Configuration is reset by
       RESET_N alone. After a mem reset the controller ends the burst and refreshes first. A mem
       reset longer than the 8 catch-up refreshes cover restarts the SDRAM and clears
       table_loaded, so no line uses a table that missed refresh.
     - tb_top scenarios link_lock and first_access (lock losses, configuration kept),
       test-probe-clock-reset (PLL_SYS and PLL_LINK lock loss), test-mem (54 us mem reset
       keeps the table, 63 us restarts the SDRAM and reports it lost)
   * - 7
     - With the alarm on the capture tick and its two neighbours, three of four phases alarm, and
       a module 2 ns from a tick boundary reads two phases on different wakes although its sample
       index never changes.
     - medium
     - Decision edge between two ticks, alarm only on the two ticks next to it, leaving a 25 ns
       quiet window for the 4.17 ns wake shift and the spread between modules.
     - test-adc, runs sweep (two wakes per step of the arrival phase)
   * - 8
     - The serializer takes its slot grid only at the end of its own reset. After the first TRIG
       or a dp reset the dp slot counter has moved, so frames are read from the wrong ring
       entries for good.
     - high
     - The serializer measures slot phase and number every 16 slots, drops its grid at a count
       jump or stop or a disagreeing measurement, finishing the frame on the wire, and loads
       the next measurement, so it follows every dp reset and every TRIG phase change within
       21 slots. A TRIG phase move is also flagged from phase_next, so the break has one link
       cycle of margin, and a link reset or PLL_LINK lock loss finishes the frame on the wire
       before rst_link.
     - tb_top scenarios short, dp_reset, link_reset and link_lock, test-link (five edge-clock
       offsets with a phase move, and a sweep of 64 link reset requests, 48 phase moves and
       16 dp resets at eight offsets), margin-link, test-probe-clock-reset
   * - 9
     - The tap scan starts when the AFEs with routed clocks are awake, while an AFE without them
       still holds its lanes low or is starting, so the scan finds a false eye centre on those
       lanes.
     - high
     - Wait for steady training activity on every lane, scan again any lane whose result does
       not repeat, and budget the wake spread in the realignment time.
     - test-adc, run late (AFE2 40 and 90 us late)
   * - 10
     - A lane that cannot align keeps the training running for ever, and at power-up training
       starts before the host has loaded the command words, so the AFEs never get the pattern.
     - high
     - Power-up training waits until afe_cmd_valid is set. Training ends after WAKE_TIMEOUT with
       align_failed and FAILED_LANES, and starts again at the next clock return or on command.
     - test-adc, runs nocmd and dead (time-out, then retrain)
   * - 11
     - A reset of mem alone loses a fetch request when the toggle parity of the two ends
       disagrees after the reset, and a reset of dp alone makes mem see a request that was never
       made.
     - high
     - Either reset reinitializes both ends of every dp-mem handshake, mem ignores the request
       toggle for 16 cycles after it, and dp requests every incomplete fetch again.
     - test-gen (mem resets in mid-fetch at both toggle parities, dp reset),
       test-probe-fetch, tb_top scenario dp_reset
   * - 12
     - A line built from an uncorrectable coefficient word was sent with valid frames.
     - high
     - An uncorrectable initial word makes the line invalid from its start, a segment word from
       the start of its segment, and the frame status carries the flag.
     - test-gen (uncorrectable initial and segment-2 words), tb_top scenario ecc
   * - 13
     - During a fetch the SDRAM controller serves table writes between the nine page reads.
       Pair 56 of a record straddles the first page boundary, so a write of that pair between
       the reads of pages 0 and 1 gives word 113 with 56 old and 16 new bits. Three or more
       differing bits can alias to a single-error syndrome and be miscorrected without a flag.
     - medium
     - No table write while a fetch is in progress. The host FIFO of 512 entries holds the 300
       entries that arrive during two back-to-back fetches (288 measured).
     - test-memhost (no SDRAM write between the page reads of a fetch, seen to fail with the
       old arbitration), tb_top scenario host_during_fetch
   * - 14
     - A trigger accepted while the receivers train forms a line from stale delay-line contents
       or from the training pattern, and the line is sent valid.
     - medium
     - Frames carry the invalid flag until the lanes have been aligned for LATENCY + 64
       slots, the age of the oldest sample a tap can read.
     - tb_top scenario train_window (trigger 48 slots after an adc reset realigns the lanes)
   * - 15
     - Two ECLKSYNCB cells fed by one ECLKBRIDGECS are placed on one site by nextpnr 0.11.1 and
       the placement fails. If the link ODDRX2F cells are promoted before the right bit clock,
       they take edge clock 0 of bank 2 and nextpnr aborts.
     - high
     - One ECLKSYNCB per side after its bridge. Every link output passes a zero-tap DELAYF, so
       nextpnr promotes the right bit clock first and the link takes ECLK1 of bank 2.
     - pinplan-route on a stub, pack on the whole design, and the four routed seeds of commit
       d405557 (runs/pnr-host-pipeline), which placed both sides' ECLKSYNCB cells and the link
   * - 16
     - With LATENCY above 97 plus the length of a short line, the next trigger at the legal
       spacing arrives before the previous line has started and is rejected.
     - low
     - Accepted lines wait in a queue of 64 entries and start LATENCY - 16 slots after their
       triggers, so any 12-bit LATENCY is sequenced.
     - test-gen (LATENCY 600 with two lines waiting at once)

Reading of the Units
====================

After the units were built, their RTL was read independently of its design against this
specification and the Interface Specification. Each fault found was shown by a directed test
under tb/probe and fixed, or, where the RTL was right, the documents were fixed. They are
listed below. The targets test-probe-xstate, test-probe-fetch and test-probe-dp run in CI.
test-probe-host and test-probe-clock-reset run under make test-probe only, and test-probe-host
still checks the read-data edge and TABLE_ADDR against the earlier text of the documents (open).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - A mem reset after 4 of the 9 column writes of a pair leaves word 2i with new data and old
       check bits. The next fetch decodes it as a corrected error and delivers a wrong word.
     - high
     - A pair cut by a mem reset keeps its request and is written again whole before any fetch.
     - test-probe-host
   * - 18
     - A pair waiting behind a fetch, with the FIFO already empty, is lost by a mem reset and
       the dropped flag stays clear.
     - medium
     - The pair taken from the FIFO and a held even word are cleared only by RESET_N, and the
       pair is written after the SDRAM restart.
     - test-probe-host
   * - 19
     - The first TRIG after a dp reset shortens one slot, so sample_valid comes 1 to 3 cycles
       after the previous one, and the front end dropped the samples of 1 to 3 elements.
     - high
     - The front end holds the second sample and writes it after the first. MIN_AGE rises to 10
       dp cycles and the minimum latency to 87 samples.
     - test-probe-dp, test-dp (waits of 1 to 4 cycles), tb_top scenario dp_reset
   * - 20
     - A PLL lock drop of 4 ns falls between two samples of the two-flop synchronizer, so the
       domains are reset but no lock loss is reported.
     - medium
     - The lock loss sets its flag asynchronously and is then synchronized.
     - test-probe-clock-reset
   * - 21
     - The first lock of a PLL after RESET_N is reported as a lock loss.
     - low
     - A flag counts only after its PLL has held lock for 8 dp cycles after RESET_N.
     - test-probe-clock-reset, tb_top (no pll_sys_lost at the end of every scenario)
   * - 22
     - A read whose CS_N falls while RESET_N is low drives host_io for 8 SCK edges, against the
       released state of the port table.
     - medium
     - A gate flop set by CS_N falling and cleared by rst_cfg ignores such an access whole.
     - test-probe-host, test-probe-xstate, tb_top scenario reset_n
   * - 23
     - A stream word reaching dp 0 or 1 cycles after rst_dp is released is dropped, although an
       access in the first cycle after a reset must be served.
     - low
     - The dp end of the stream FIFO is released with rst_dp itself.
     - test-probe-host, test-memhost
   * - 24
     - Read data change just after the SCK rising edge, while the Interface Specification said
       they are launched on the falling edge.
     - low
     - None in the RTL. A falling-edge launch fails the 50 MHz budget by 2.5 to 4.5 ns, so the
       rising edge is the design, and both documents now say so with its budget.
     - test-probe-host (read data change after rising SCK edges only)
   * - 25
     - TABLE_ADDR reads odd after a stream of an odd number of words, while the register map
       said bit 0 reads 0.
     - low
     - None in the RTL. The Interface Specification now says that a write forces bit 0 to 0 and
       that TABLE_ADDR advances per accepted word.
     - test-probe-host (TABLE_ADDR after a three-word stream)
   * - 26
     - A stream to record 3,641 lands at SDRAM address 512, inside record 0, because records
       above 3,071 wrap, and no flag is set.
     - low
     - Stream words to records 3,072 and above are refused with the rest of the access and
       flagged. A fetch of such a record delivers words that decode as uncorrectable.
     - test-probe-host, test-memhost (fetch of a refused record)
   * - 27
     - SATURATIONS counted clipped beams, up to four per frame, while the register map counts
       frames.
     - low
     - One count per valid frame with at least one clipped beam.
     - test-probe-dp
   * - 28
     - A SHIFT write in the middle of a slot scales some beams of one frame with the old value
       and the others with the new one.
     - low
     - SHIFT is loaded at beam 0, so it applies from the next frame.
     - test-probe-dp

Review of the Changes
=====================

Three later changes alter the architecture and were reviewed in the same way, against the
requirements and the specification only: the generator state moved from register rings into
distributed RAM, the ADC training engines shared per side, and the host table FIFO freeing a
word only when mem takes it. The cases worked through without a fault were phase moves of skew 1
to 3 inside a running line, at a segment boundary and while the next event was armed (5 lines,
5,088 samples bit exact), the read-during-write behaviour of the RAM, a dp reset in mid-line,
the unknown RAM contents before the first line, the realignment budget recomputed from the RTL
constants (75.4 us nominal after the second clock return, matching simulation), the shared
record engine fitting one tap (21 of 36 word clocks), and the FIFO full, mem reset, dp reset and
CS_N cases of the table stream. Faults found while the register map was written are listed with
them.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - A PLL_SYS lock loss resets dp in the cycle of the FIFO write of stream word 3. The word
       is lost, but drop_now tests fifo_free, which does not count that write yet, so bit 3
       stays clear while TABLE_ADDR has stepped by 4.
     - high
     - A FIFO write in a reset cycle counts as a drop.
     - test-probe-stream-reset (3 of 5 cases failed before the fix)
   * - 30
     - Right bit clock 100 us after the left, 16 command words. A lane with two equally long
       runs of good taps alternates between them, needs a fourth scan pass and aligns at
       213.6 us.
     - high
     - A stable eye choice between equal runs. A fourth pass is inside the worst sequence of the
       Realignment budget of the specification.
     - test-adc (tb_adc_eye, test worst)
   * - 31
     - Left clock at 0, right at 100 us, AFE2 (no routed clock) active 150 us after the left:
       aligned at 200.6 us, because the activity step assumes every AFE is active when the
       pattern starts.
     - medium
     - AFE1 and AFE2 must be active within 25 us of the later bit clock. The lag is in the worst
       sequence of the Realignment budget, 196.0 us at a 100 us skew with scan passes of 10.9
       us (row 59).
     - test-adc (test worst, 195.2 us, and 205.2 us with a planted 10 us of further lag)
   * - 32
     - LATENCY 600, 400-sample lines, an accepted off-grid trigger 100 cycles into the arm of
       the next event restarts the arm, and the queued line starts before the restarted arm
       ends. It underruns although its spacing was legal.
     - low
     - A phase move no longer restarts an arm. The sequencer sends each initial message with
       its own beam as ring beam and without hold, so the arm ends on time (see Phase moves and
       hold cycles of the specification).
     - test-gen (moves of skew 1 and 3 inside the arm underran before the fix), tb_top scenario
       arm_phase_move (failed before the fix)
   * - 33
     - All elements at +2047 with SHIFT 0 and a phase move of skew 1 to 3 inside a slot:
       SATURATIONS steps by 2 for one frame, because the hold gap restarts the frame count.
     - low
     - SATURATIONS gathers a frame by beam index from beam 0 to beam 3, as the framer does, and
       counts it once at beam 3.
     - test-probe-dp (skew 1 to 3 each counted 3 for 2 frames before the fix), test-dp, tb_top
       scenario saturation_hold (failed before the fix)
   * - 34
     - A lane that fails the 8-frame verification is scanned again, which adds at least
       24.1 us; at a 100 us side skew that ends at 199.5 us after two-pass rounds.
     - low
     - The rescan after a failed verification ends after one pass, and the worst sequence holds
       four passes, one failed verification and its rescan.
     - test-adc (test worst)
   * - 35
     - WAKE_TIME rounds down to whole microseconds and the ADC testbench judges the 200 us
       limit on it, so a 200.6 us wake passes.
     - low
     - WAKE_TIME is rounded up, so 200.6 us reads 201. The ADC testbench judges the limit on the
       time measured at the pins and checks WAKE_TIME against it.
     - test-adc (every wake), test-top
   * - 36
     - The interface document said stream entries wait past the FIFO only behind a fetch. They
       also wait behind refreshes and pair writes.
     - low
     - Document corrected.
     - tb_top scenario host_during_fetch (stream words arrive during fetches and refreshes,
       none dropped)
   * - 37
     - After the host clears STATUS bit 2, later phase moves are not reported until a dp
       reset, because phase_error stayed high.
     - medium
     - A one-cycle pulse per phase move.
     - test-probe-status, test-gen
   * - 38
     - A second training time-out in a row does not set STATUS bit 8 again.
     - medium
     - align_failed clears while waiting for the clocks.
     - test-probe-status
   * - 39
     - TRIG still high at the first dp edge after a dp reset is taken as an off-grid trigger
       and, with enable set, uses up event 0.
     - medium
     - The TRIG samples reset high.
     - test-probe-status, test-gen
   * - 40
     - A mem reset while two words wait in the register stage in front of mem loses up to
       three entries without setting bit 3.
     - high
     - The FIFO frees a word only when mem takes it, and the stage is flushed with the FIFO's
       read end.
     - test-probe-status
   * - 41
     - A status read cut by CS_N after its request edge clears bit 3 before the host has seen
       it.
     - medium
     - Bit 3 is cleared only when the whole status byte has been taken.
     - test-probe-status
   * - 42
     - A wake that ends 200.05 us after the first bit clock return at the pins, with the return
       seen in dp 0.1 us late: the timer counts 199.95 us and WAKE_TIME reads 200, so a missed
       limit reads as met.
     - low
     - The WAKE_TIME timer is preloaded with 16 dp cycles (200 ns), above the 149.2 ns bound
       from the pins to its start (Realignment budget of the specification).
     - test-adc (every wake: WAKE_TIME at least the time at the pins rounded up and at most one
       more, and its count at least the time at the pins; the count fell short on every wake
       before the fix)
   * - 43
     - PLL_SYS loses lock for 80 us halfway through a table load, between two stream accesses
       with the FIFO empty. mem restarts the SDRAM, table_loaded is already 0 and no word is
       dropped, so the write of enable and table_loaded that ends the load trusts a table whose
       first half was lost.
     - medium
     - A sticky STATUS bit table_lost, set by RESET_N and by every loss report from mem, keeps
       table_loaded at 0 until the host clears it. The load procedure clears it first and reads
       it after the final write.
     - tb_top scenario table_lost_during_load (table_valid 1 before the fix), test-host
   * - 44
     - After RESET_N a scan enabled without table_loaded, with a trigger 20 us after enable,
       steps UNDERRUNS, and on an SDRAM that holds arbitrary words after the restart also
       ECC_UNCORRECTABLE and LAST_BAD_EVENT, although the documents say untrusted lines are not
       counted. The SDRAM model read lost contents as zero, a clean codeword, which hid it.
     - low
     - gen_sequencer steps UNDERRUNS and the ECC counters and sets LAST_BAD_EVENT only while the
       table is trusted. The SDRAM model reads lost contents as A5A5, which decodes as
       uncorrectable (all ones, like all zeros, is a clean codeword).
     - tb_top scenario reset_n (an underrun line and a line on lost contents leave the counters,
       LAST_BAD_EVENT and their STATUS bits at 0)
   * - 45
     - PLL_SYS lock chatters with 62.0 us resets 0.3 us apart. Each ends within 62.4 us of the
       last refresh, but only 3 of the 8 catch-up refreshes fit between them, and three resets
       use up the 102 us of slack in the 64 ms row period without a report.
     - low
     - A catch-up refresh restarts the refresh age only when it is the last one owed, so the
       debt of back-to-back resets adds up and the loss is reported.
     - test-mem (three 61.0 us resets 0.3 us apart)
   * - 46
     - RESET_N rises before PLL_SYS locks. A write whose CS_N falls 50 ns after the pin is
       dropped with bit 3 set, where the Interface Specification said it is served, and without
       clk_dp the access is ignored whole.
     - low
     - The 50 ns counts from the later of the RESET_N rise and the PLL_SYS lock. After RESET_N
       the host reads the status byte until bit 0 reads 1 with bits 7:4 at 0.
     - tb_top scenario reset_n (PLL_SYS locking 20 us after RESET_N)
   * - 47
     - The Open Items of the specification still called the CS_N lead after RESET_N and the
       table reload after RESET_N not stated, so a verifier would write no check for either.
     - low
     - Both items replaced by what stays open, the assumed routed items of the 50 ns and the
       clk_mem frequency during a lock loss.
     - tb_top scenario reset_n (the first access and the table after RESET_N, as now stated)
   * - 48
     - A TRIG phase move of skew 3 steps the dp slot count from 4k+2 to 4k+4. With one Gray bit
       of the count seen late in the link domain, the sampler reads 4k+3 and then 4k+4, two
       steps of +1, so no grid break is raised and frames leave on the old grid until the next
       measurement.
     - medium
     - A phase move is also flagged by grid_move, a one-bit pulse of one dp cycle taken from
       phase_next, which the link samples whatever the count bits do.
     - test-link (sweep of 48 phase moves at eight edge-clock offsets), margin-link, tb_top
       scenario phase_move; the skewed count bits themselves are not simulated
   * - 49
     - LATENCY 200 and 1,000-sample lines at the minimum spacing: a phase move during line n
       drops its frames 880 to 900, inside the grid search, while the request-outcome table
       said the running line survives, and no counter steps.
     - low
     - None in the RTL. The Interface Specification states that the frames of a running line
       inside the grid search after a phase move are not sent and not counted.
     - tb_top scenario phase_move (frames of line 1 inside the search missing, the rest bit
       exact)
   * - 50
     - A trigger one dp cycle early and a later one on its REFCLK edge move the slot phase
       forward and back. Each move shortens a slot, and the element front end keeps the wait it
       adds, so the second move brought a strobe while a sample waited. The simulation stopped on
       the front-end assertion, and the synthesized front end replaced the waiting sample.
     - medium
     - A strobe that comes while a sample waits and the multiplier is busy is dropped, which keeps
       the wait within one slot. Only the strobe of the first cycle of a trigger slot can be
       dropped, and its index lies before the trigger slot.
     - tb_top scenario phase_move_back (failed before the fix), test-dp-moves (a forward move
       followed by moves of skew 1 to 3 from every first-trigger wait, and a reset while a sample
       waits followed by a first trigger that cuts the slot to one, two and three cycles, with no
       drop and no sample of before the reset written after it), test-dp (dropped strobes),
       reach_dp_reset_wait in test-top (a dp reset while a sample waits, judged at the link
       frames, with the front-end drops counted against the wait that the cuts call for),
       planted faults M010 and M011 (the wait kept through a reset)
   * - 51
     - A mem reset ending 62.4 us after the last refresh kept the contents, but the 8 catch-up
       refreshes take 60 more cycles, so the 8 intervals across it were 0.6 us longer than 8
       normal ones. About 170 such resets in 64 ms used up the row slack without a report. A
       reset in the cycle after a REFRESH was issued also turned it into a NOP at the pins while
       the refresh age restarted.
     - low
     - The loss limit is CATCH_UP x REFRESH_INTERVAL less the 60 cycles to the last catch-up
       refresh (6,180 cycles, 61.8 us), and the refresh age restarts only when the REFRESH
       passes the pin register with no reset.
     - test-mem (resets ending at refresh age 6,180 and 6,181, the catch-up span against
       62.4 us, and a 3-cycle reset right after a REFRESH issue); repeated maximal resets
       against a 64 ms row check are not run
   * - 52
     - A rejected TRIG off the free-running phase inside a line moves the slot phase, and the
       element front end can drop the strobe of the trigger slot. The running line later reads
       the dropped index, whose words are 102.4 us old, and its frames went out with the invalid
       flag clear.
     - medium
     - The front end reports a drop, and drop_guard marks every tap after it invalid up to the
       first tap of a line triggered after the dropped index, so those frames carry the invalid
       flag with beam data 0.
     - test-dp-moves (a line running across the moves reads the dropped index only with
       invalid taps, and the line of the last trigger keeps every tap valid; failed with the
       guard passing tags through)
   * - 53
     - With the scan on every fourth tap, a run cut by the tap range is centred from gap ends
       known to four taps. Lane 15 at a 1.672 ns clock-to-data offset without jitter has bad
       taps 53 to 64, and the longer run 68 to 124 is centred at tap 102 against 99.78, so the
       trained point lay 0.055 ns from the eye centre against the 0.05 ns allowance.
     - medium
     - Alternate scan passes take taps 2, 6, ... 126, so the mean of two repeating centres has
       a resolution of two taps (see Eye choice of the specification). At +/-0.20 ns of data
       jitter the trained point still misses by up to 0.007 ns.
     - test-capture (failed at 0.055 ns without jitter before the fix), capture-sweep

Review of the Dynamic Receive Aperture
======================================

The dynamic receive aperture of release 2 was reviewed in the same way, against the
requirements, the plan and the release 1.0 specification. The broadcast cycles, T_INIT, the
minimum trigger spacing, the fetch window and the unit sizes were recomputed from the per-unit
synthesis table. Elements turning on mid-line, at sample 0, never, at a segment boundary, during
a phase move and its hold cycles, a dp reset and back-to-back lines were worked through without a
fault, on condition that the enable bit travels in the tap pipeline.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 54
     - The generator group may grow by a tenth (41.7 of 417 flip-flops, 124.1 LUT sites). Sixteen
       12-bit turn-on samples in flip-flops are 192 FF and 96 LUT4 of read multiplexers. In
       distributed RAM with a 12-bit magnitude compare the group needs 124 to 132 sites, and 148
       to 156 with 16-bit fields.
     - high
     - Turn-on samples in distributed RAM beside the accumulator state, the line sample count on
       the bus, a narrow compare and a kept enable bit per element and beam. The group size is
       derived in the specification and the group is synthesized alone before the other release
       2 RTL.
     - make resources (release 2 per-unit table against the clean release 1.0 run of 87fcb6d:
       group +9.0% LUT sites and +3.6% flip-flops, tree unchanged)
   * - 55
     - With the bit clear and T_INIT 96, lines every 2,128 samples, legal in release 1.0, have
       every second trigger rejected. A double-bit error in a block 3 word, or a release 1.0
       table that never wrote block 3, invalidates a line that release 1.0 sends valid. If
       T_INIT followed the bit, setting it between events left the next load 4 slots short and
       all 2,048 frames of that line invalid.
     - medium
     - Block 3 read at every load and T_INIT 96 in both modes. With the bit clear, turn-on 0 is
       sent and block 3 ECC errors are counted without invalidating the line. Compatibility is
       stated for spacings of at least length + 96.
     - tb_top scenarios aperture_block3, aperture_enable_switch and aperture_lines (lines at
       length + 96 with the bit set, a trigger at length + 95), every release 1.0 scenario with
       the bit clear, early and the minimum-spacing cases moved to T_INIT 96
   * - 56
     - A group writes an initial message into the state word of the beam in service. With five
       words per element, the message of beam b of element e arrives while beam (b + e) mod 4 is
       in service, so 48 of 64 elements load swapped beam states.
     - medium
     - The generators are idle during the load, so the sequencer drives the bus beam index with
       the beam of each message.
     - make aperture-check (stored turn-on sample of every element, beam and event of the table
       against the law); tb_top scenario aperture_lines (distinct states per beam, bit for bit
       against the model, turn-on on a SEG_START and at the edges of the line); the assertion in
       the group that every initial message lands on its own beam holds in every top-level run
       of make test
   * - 57
     - The first tree registers hold pair sums, so clearing one removes two elements. A
       64 x 16-bit input register costs 1,024 FF against a tree limit of 189, and gating the
       adder inputs about 1,024 LUT4.
     - low
     - The enable bit clears the interpolator output register through its synchronous reset and
       travels beside the fraction (24 FF per interpolator unit). The tree is unchanged.
     - tb_top scenarios aperture_lines (elements 12 and 13 of beam 3 on and off over 180
       samples), aperture_phase_move and aperture_dp_reset

Review of the Late Release 1.0 Changes
======================================

The changes made after the second review round of release 1.0 were reviewed against the
requirements and the specification: the front-end strobe drop and its guard, the mem reset loss
limit with the catch-up time, the shifted grid of alternate scan passes, the per-side divider
control flops and the early sweep strobe, the training commands and sums taken from flops, the
registered SDRAM read request and refresh age flags, the split link spacing checks, the eye
result write stage, the per-lane delay copies and the host shift register without clear. Each
change was traced through resets in any order, clock stops, phase moves and counter wrap, and
each registered decision against every reader. The mem loss limit (6,180 cycles), the refresh
bounds (780 and 263 cycles), the copies and the registered decisions were found consistent. Two
questions stay open: no DELAYF figure bounds the release of LOADN against MOVE on the same word
clock edge, which the set path has always done, and the 563 word clocks of eye set, alignment
and verification were added up from the state lengths and not measured alone. Both were settled
in release 2.1 (rows 65 and 66).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 58
     - drop_guard compares the trigger slot with the dropped index in 16 bits. A trigger 32,768
       or more slots (1.64 ms) after a drop reads as earlier, so every line triggered in the
       following 32,768 slots is sent invalid, for example after a phase move that drops a
       strobe while the host holds enable low for a table load.
     - medium
     - The guard also ends 32,768 dp cycles (8,192 slots) after the last drop. A line triggered
       at or before the drop ends within LATENCY + 2,048 slots, and inside that time the 16-bit
       compare cannot wrap. The dp vector model follows the same rule.
     - test-dp-guard (lines 32,768, 40,000 and 65,535 slots after the drop and the first cycle
       after the limit failed before the fix), test-dp, test-dp-moves
   * - 59
     - The realignment budget gave 1,301 and 1,305 word clocks per scan pass, while loading,
       evaluating the last lane and deciding take 31 word clocks, not 29, so a pass is 1,303
       and a shifted pass 1,307. The worst sequence is 96.0 us after the second return, not
       95.9 us, and the AFE lag limit 29.0 us.
     - low
     - The budget, the skew margin (4.0 us) and the lag limit are recomputed. The RTL is
       unchanged, and the ADC testbench worst case (195.3 us) already ran the real pass length.
     - test-adc-pass (two passes on each grid against 1,303 and 1,307, failed against 1,301),
       test-adc (test worst)
   * - 60
     - A lane that settles in pass 2, on the shifted grid, keeps its crossing tap on the unshifted
       grid. If another lane needs pass 3 and the first lane then fails verification, its rescan
       runs on the shifted grid, the crossing tap is never sampled, and the run holding the
       previous centre gets no margin. In the eye testbench the run of taps 66 to 126 won over
       taps 2 to 54, and lane 0 was set to tap 102, one bit from its centre 22.
     - low
     - Fixed in release 2.1. Each lane keeps its crossing tap for both scan grids, and the record
       engine compares the tap of the grid being scanned, so the run of the previous centre gets
       its margin in every pass, the rescan included.
     - test-adc (eye rescan: set to tap 102 before the fix, to tap 20 inside taps 2 to 54 after
       it)

Review of Release 2.1
=====================

Release 2.1 ran the cases that release 2 had only read from the RTL: phase moves on every cut
position of the ADC-to-dp handover and across a running line, the rescan on the other scan grid,
the DELAYF set path, the whole LATENCY range, a PLL_SYS lock loss against refresh and the longest
grid search, and it put the aperture into the four-state, netlist and load runs. Moves of two and
three dp cycles at top level and the routed seeds of the first candidate gave rows 78 to 80, and
the capture sweep of the release gave row 81. Each finding below came from a run or from reading
the RTL, as its cover states.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 61
     - A phase move whose cut slot closes a window that the new phase would not close, or misses
       one that it would, hands the wrong frame to the trigger slot. With the arrival on a quiet
       tick, 6 of the 48 positions of decision edge, cut length and tick took the window before
       the move a second time under the next index, valid and without the capture alarm, and
       the next window held two frames. The probe over all positions found 20 of 48 wrong,
       including takes one index high followed by an empty window. A running line read one
       wrong sample and one zero with its invalid flag clear.
     - medium
     - Each side decides at the move from its last arrival tick whether the samples are
       renumbered. A cut slot with a close repeats the last sample and skips the next close, a
       cut slot without one clears the trigger slot's sample and closes at the take. Renumbered
       and cleared moves mark the trigger-slot strobe stale, and drop_guard takes it as a drop
       of the cut slot's number (specification, Sample handover at a phase move).
     - test-adc-handover (96 side moves, 12 failed before the fix), phase_move_back_line,
       runs/adc-handover-fix
   * - 62
     - The specification gave the sample index as s + 1 - 4 - AFE_PIPE for every decision edge,
       while adc_dp adds one for DECISION_EDGE 1 to 3. Tick 2 is quiet for edges 0 and 1, and
       edge 1 numbers it one higher.
     - low
     - The specification and the adc_dp comment are corrected. No constant offset can make all
       four edges agree, and DECISION_EDGE is set once per product.
     - test-adc-handover, the top-level runs at DECISION_EDGE 2
   * - 63
     - No top-level case reached the longest grid search, a move onto slot 12 of an epoch, so
       a receiver window one slot short passed every top-level run.
     - low
     - phase_move_slot12 moves onto slot 12, and every run with a phase move checks the first
       frame on the new grid. The frame leaves 1,066.2 ns after the TRIG edge against the
       1,073.3 ns bound, in link slot t + 21, and a copy of the testbench with 20 slots in its
       window fails.
     - phase_move_slot12 (a bound of 1,060 ns failed once)
   * - 64
     - The crossing tap of the eye choice is added up in 7 bits. A centre of 125 to 127 before an
       unshifted pass, or of 127 before a shifted one, wraps to tap 0 or 2, so the run at the
       first tap, one bit away, gets the margin.
     - low
     - The tap is added up in 8 bits and held at the last tap of the grid.
     - test-adc eye:crossing (a pass 2 centre of 126 before an unshifted pass 3 keeps taps 88 to
       124 with the margin, trained tap 126), caught on eye7:crossing:wrap, a copy with the sum
       cut to 7 bits that sets the centre to 0
   * - 65
     - The set path and the first step of every shifted scan pass release LOADN on the word clock
       edge that raises MOVE. No ECP5 document read here gives a time between the two, so the
       first step can be lost, and a lane then sits one tap short of its centre or a shifted
       pass scans off its grid.
     - medium
     - LOADN is released a word clock before the first MOVE on both paths. A shifted pass takes
       1,308 word clocks and an eye set 293, and the worst realignment stays 196.0 us. The
       DELAYF model stops a run whose MOVE rises less than 8.0 ns after LOADN is released, and
       an assertion in adc_rx does the same.
     - test-delayf (same edge and MOVE while LOADN is low), test-adc and test-capture (stopped at
       the order check on the receiver before the fix), test-adc-pass (1,308)
   * - 66
     - The realignment budget held 563 word clocks for eye set, alignment and verification,
       added up from the state lengths and never measured, and the worst case of the ADC
       testbench ran rounds of 522 and 521 word clocks without judging WAKE_TIME against
       200 us.
     - low
     - The budget holds 564 word clocks after the LOADN change, and the longest round over all
       576 lead pairs measures 553. The worst case spreads the left lanes and delays the frames,
       so its rounds take 553 and 551 word clocks, and it judges the time at the pins and
       WAKE_TIME (195.84 us, 196 us).
     - test-adc (eye align against 553, failed against 552; worst, with bounds of 195.5 us and
       195.9 us failing)
   * - 67
     - The maximum LATENCY of 1,976 samples took a 32-sample pipeline margin off the 2,048-sample
       depth of the delay line instead of shifting the window by it, and the minimum of 87
       counted the x1 sample twice. Derived cycle by cycle from the RTL, the corner tile table
       allows 86 to 2,035.
     - low
     - The window is derived from the write and read cycles of the RTL in the specification
       (Latency window), and the model and make event-timing follow it.
     - latency_max at 2,035 and latency_min at 86 (a LATENCY of 2,036 stops on the delay line
       assertion), tests/test_model_latency.py, make accuracy
   * - 68
     - A LATENCY above the largest value was taken as written. Values from 4,033 to 4,095 kept
       every frame invalid, because the count of aligned slots stops at 4,096, below
       LATENCY + 64.
     - low
     - A write above 2,074, the largest LATENCY of the zero delay law, is stored as 2,074 and
       reads back as 2,074.
     - latency_clamp (writes of 4,095 and 2,075 read back 2,074, and two lines run bit for bit
       at 2,074), test-host
   * - 69
     - A LATENCY above the window of the loaded table but at most 2,074 is accepted, so the
       deepest taps read replaced delay-line words and the frames are sent valid. For the corner
       tile table these are 2,036 to 2,074.
     - medium
     - None in the RTL. The host must keep LATENCY inside the window of its table, as the
       specification and the Interface Specification state. Only the simulation assertion of
       dp_unit reports such a read.
     - open: probes at 2,036 and 2,037 stop on the dp_unit assertion
   * - 70
     - The clamp of 2,074 assumes AFE_PIPE 8. With AFE_PIPE p below 8 the largest LATENCY of the
       zero delay law is 2,066 + p, so the clamp lets a zero-law tap outlive its sample.
     - low
     - None. The specification states that the window moves with AFE_PIPE.
     - open: derived only
   * - 71
     - A PLL_SYS lock loss that stops or slows clk_mem leaves the refresh age counted in mem
       cycles. After a loss of 150 us with clk_mem stopped, table_lost stayed 0 and table_valid
       1, the SDRAM model reported 20 refreshes owed, and the fetches read 320 uncorrectable
       words.
     - high
     - The loss is timed on REFCLK_SYS, and rst_mem is held until the verdict. A loss of at most
       53.55 us keeps the table, and one of 53.70 us or more restarts the SDRAM and sets
       table_lost. The refresh age is held over the loss and then set so that a mem reset before
       the eighth catch-up refresh is taken as lost.
     - lock_loss_long (150 us, clk_mem stopped) and lock_loss_short (20 us, clk_mem eight times
       slower), test-mem, test-probe-clock-reset (1,072 and 1,073 REFCLK periods)
   * - 72
     - A stop of REFCLK_SYS itself gives the lock-loss timer no edges, so a long loss can be
       judged short, and the rule assumes that clk_mem keeps its rate until LOCK falls.
     - low
     - None. Both are stated in the specification's open items.
     - open: derived only
   * - 73
     - The refresh check of the SDRAM model counted the refresh rate with eight refreshes of
       slack, so a 60 us gap followed by refreshes every 7.8125 us passed, while rows then waited
       64.05 ms.
     - low
     - The model also checks every row against 64 ms, with the refreshes still to come taken
       7.80 us apart.
     - test-top-models (the planted gap fails)
   * - 74
     - Release 2 ran the four-state run, the netlist smoke test and the whole-table load with
       APERTURE_ENABLE clear, so the turn-on compare of gen_group and the enable through the
       interpolator were never simulated in four states or as a netlist, and no load line used
       block 3.
     - medium
     - aperture_lines runs beside short in the four-state and netlist runs, and make
       test-top-load also runs load_aperture_full with the bit set.
     - make test-top-icarus, make netlist-smoke, make test-top-load (a case with the bit clear
       failed each once), runs/aperture-release-runs
   * - 75
     - A TRIG on its REFCLK edge after one that came a dp cycle early (a move back with a cut of
       one cycle) while a 400-sample line ran. The slot counter steps at the cut and then runs
       one slot ahead of the REFCLK count, so the frames of the running line, those already in
       the ring included, left one link slot early, and the slot of sample 399 stayed empty.
     - high
     - The slot timer takes each move by the nearest REFCLK edge of TRIG and keeps a line slot
       count that holds at a move back. The sequencer, the ring and the link count in line
       slots, line_base adds index_offset, and drop_guard takes the dropped index less
       index_offset.
     - phase_move_back_line (frames of samples 32 to 37 in the slots of 31 to 36 before the
       fix), test-gen (a two-cycle move counted forward and a line_base without index_offset
       fail), runs/phase-move-line-slots
   * - 76
     - With the LOADN order check in the DELAYF model, a PLL_SYS lock drop that resets the
       receiver in the time step in which MOVE falls stopped first_access, because the model
       saw MOVE end with LOADN low. The reset reloads DEL_VALUE whichever edge is seen first.
     - low
     - The model waits one delta step for LOADN before it judges the end of MOVE, so only a MOVE
       that ends with LOADN already low is an error.
     - first_access, test-delayf: a reset that lowers LOADN in the step in which MOVE falls,
       from one block and from two processes, reloads DEL_VALUE, and a model copy without the
       delta wait stops all four runs (same edge and MOVE while LOADN is low still stop the run)
   * - 77
     - In lock_loss_long the last 40 frames of the line triggered before the table is loaded
       again do not arrive. The testbench timed the end of that line by the case's event
       numbering, while the dp reset of the lock loss had restarted the event numbers, so it
       took trigger 6 as a 128-sample line, not 200, and cleared enable at sample 159. The RTL
       stopped the line as specified for a falling enable.
     - low
     - The testbench takes each line's event in the numbering after the last restart, checks
       that no expected frame of a running line is still to come when the load starts (63 on
       the old timing), and sends five tail triggers, because the fetch that the end of line 6
       starts makes triggers 7 and 8 underrun.
     - lock_loss_long (21,053 checks, 648 invalid and 128 valid frames), runs/lock-loss-reload
   * - 78
     - A TRIG halfway between two REFCLK edges puts the slot grid two dp cycles off, where the
       slot timer counted every move as back while the handover renumbers only when d on the new
       phase exceeds the cut. With the arrival on tick e + 1 of the first grid (DECISION_EDGE 3
       with the frames on tick 0) they disagreed on the move onto that grid and off it, and every
       line triggered there read the sample of the next REFCLK edge with its frames valid.
     - high
     - adc_capture of the left side registers for each cut whether a move would renumber
       (move_renumber), and the slot timer counts a move onto the halfway grid as back exactly
       when that bit is set. The grid offset runs from -2 to 2, so the move off the halfway grid
       keeps the same side.
     - phase_move_early2_line_edge3, phase_move_back2_line_edge3, phase_move_back3_line_edge3
       (29, 200 and 200 failed before the fix), five more two- and three-cycle moves at
       DECISION_EDGE 2, tb_gen_top (the old rule counts 5 moves back, expected 4),
       test-adc-handover (4 of 96 moves failed on the old rule), runs/phase-move-two-three
   * - 79
     - When the two sides arrive on different ticks, only the left side's verdict sets the
       direction of a move onto the halfway grid, so the right side can keep a numbering one
       index off the slot count there, with its alarm raised, until the move off that grid.
     - low
     - None. Both ticks next to the decision edge raise the alarm, and the specification allows
       one index off only while the side's alarm is raised (specification, Sample indexing and
       Sample handover at a phase move).
     - test-adc-handover (8 moves onto the halfway grid leave the right side one index off, each
       with its alarm set); no top-level case has sides on different ticks
   * - 80
     - Release 2.1 candidate 1f779a2 missed the left ADC word clock on seed 1 (117.77 MHz) and
       clk_dp on seed 4 (70.70 MHz). On seed 1 the begin_scan flop sat by the lanes, 35 rows from
       its eight-LUT decode, and on seed 4 one sample index net from adc_dp to a quadrant 1 front
       end detoured over 13.45 ns. Runs with each fix then missed the left ADC word clock on
       other training-engine paths: the scan_set read of the eye engine (7.09 ns of routing),
       the REPORT decode into the enable of failed and the CHECK decode into the enable of pass,
       six LUTs deep with routes of up to 2.7 ns inside one tile.
     - medium
     - Each dp quadrant takes its own kept copy of the sample index. The scan start is a one-LUT
       decode with a flop of its own, the eye engine reads its own copy of the scan set, and the
       lane verdicts take a REPORT flop of their own, each asserted equal to its source. The
       left region is two columns wider, because the engine's rows of the left strip held over
       90% of their LUTs.
     - make seeds on each step (runs/pnr-seeds-2.1) and on release 2.1 (seeds 1, 2 and 4 meet
       every check, seed 3 misses clk_dp at 73.02 MHz, runs/release-2.1), the copy monitor of
       every top-level run (a planted quadrant copy one high fails short with 528 failures),
       tb_adc (every quadrant's index copy against adc_dp at each dp edge), and the scan set
       copy and REPORT flop assertions of adc_rx in every ADC testbench and top-level run
       (test-adc plants a scan set copy without lane 0 and a REPORT flop one cycle early, and
       each stops on its assertion)
   * - 81
     - At +/-0.20 ns of data jitter the release 2.1 receiver trains 8 of 7,200 data lanes up to
       0.058 ns and 38 of 400 frame clock lanes up to 0.101 ns from the eye centre, against the
       0.05 ns allowance of the ADC capture budget. Each tap is observed for 24 word clocks, and
       jitter moves the two run ends of a pass by different amounts.
     - low
     - None. Observing each tap for 48 word clocks keeps every data lane within 0.048 ns, but
       the worst realignment then takes 227.8 us against the 200 us limit, which rules. The eye
       margin stays positive, and the miss is a known issue.
     - capture-sweep on a clean checkout of a1b640c (fails at 0.058 ns), capture-sweep and the
       worst case of tb_adc on a 48-cycle copy (runs/capture-observe)
   * - 82
     - A line triggered at or after a phase move, or first after a dp reset, reads words written
       before its trigger slot wherever floor(d) - m < 0. After a renumbering handover they hold
       the sample of the next REFCLK edge, after a cleared take the word of the trigger slot
       holds 0, and after a front-end drop the dropped word is 2,048 samples old. With
       floor(d) - m from -21 to 41 the first ten frames of such lines left valid with other
       edges' samples (reach_move 28, reach_cleared 30, reach_dp_reset 10 and
       reach_dp_reset_edge3 22 failures on release 2.1).
     - high
     - read_guard marks the index range that a renumbering leaves wrong, or the single word of a
       cleared take or a drop, and compares every tap address with it, so a frame any of whose
       taps reads such a word carries the invalid flag with beam data 0. The marks also cover
       the kept words of the other side and the good words between two marks less than 2,048
       samples apart, so some frames that read only good words are flagged too, which is a
       known issue. Every frame that reads no suspect word stays valid and exact
       (specification, Element Front End and Delay Lines).
     - test-dp-stale (13,282 of 35,474 frames fail without the guard), reach_move,
       reach_cleared, reach_dp_reset, reach_dp_reset_edge3 and reach_dp_reset_wait in test-top,
       each frame allowed to be invalid only at or below the bound of a move's mark or drop,
       planted fault M008
   * - 83
     - After a training that timed out, the next clock return started no wake. timed_out
       compared the elapsed time of the old wake in the cycle that started the timer, so
       WAIT_CLOCKS fell to FAILED at once, and FAILED waited for a clock loss. With only that
       masked, the wake was timed from the later clock (WAKE_TIME 56 for 92.3 us at the pins).
     - high
     - timed_out is held low while the timer starts, and FAILED starts the timer and the wake on
       the first bit clock return of either side after the time-out, or on retrain or adc reset
       (specification, Wake and training).
     - test-adc (stopped, timeout), wake_clock_timeout and wake_train_timeout in test-top (three
       variants each, judged at the pins against 200 us with no host access), planted fault M009
   * - 84
     - At LATENCY 2P - n + 17 every third line at the minimum spacing underran (spacing_limit:
       triggers 2 and 5, UNDERRUNS 2), because the fetch assignment skipped a trigger cycle and
       the half freed in the cycle before went to the next event.
     - medium
     - The fetch assignment comes ahead of the trigger, so a trigger in the first dp cycle of
       the slot after line k ends takes the half that line k frees (specification, Event and line
       rules).
     - test-gen (400-sample lines at LATENCY 609 armed, 610 underrun), spacing_limit,
       spacing_limit_below and spacing_limit_1500 in test-top, planted fault M006
   * - 85
     - A dp reset taken in standby made CAPTURE_PHASE report 0xA where 0 is due, because the
       toggle synchronizer left reset at 0 while the stopped side's frame toggle held 1, and dp
       took the difference as an arrival.
     - medium
     - The toggle synchronizer has no reset, and the seen flop follows it in every cycle, so
       leaving a reset is never an arrival at either toggle level.
     - test-adc (standby), standby_capture and standby_capture_low in test-top
   * - 86
     - The crossing check passed any unclocked pin into mem, link, refclk_sys and refclk_link,
       because nextpnr gives every pin and lock the one start point <async>, and io_timing.py
       judged no pad figure. An SDRAM capture register that left its I/O cell would have passed
       every seed.
     - medium
     - A bound of none is accepted only at an asynchronous set or clear. Every routed seed judges
       its pad figures against the pad limits and requires the SDRAM pin registers in their I/O
       cells. A post-route script times the PLL lock nets, which nextpnr does not time.
     - test-flow-scripts (planted report lines and netlists), test-sdram-route, planted fault
       M007, make seeds
   * - 87
     - Three lint waivers on CS_N gave reasons that stopped being true when CS_N left the held
       requests, and would have hidden the return of the gate that made seed 3 of release 1.0
       miss the host_cs_n crossing.
     - low
     - The waivers are deleted, and lint-top-rtl and lint-memhost report nothing without them.
     - make lint
   * - 88
     - RESET_N drives the synchronous reset of the stable stage of the rst_link synchronizer in
       refclk_link, so both of its flops can go metastable when RESET_N changes.
     - low
     - None in this release. The flops settle at the next REFCLK edge, and the crossing is bounded
       at 50 ns, one REFCLK period, in the routed runs.
     - make seeds (RESET_N to refclk_link row)
