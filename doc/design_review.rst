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
the test or run that covers it. A cover marked open has no test yet.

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
     - tb_top scenario trig_parity
   * - 2
     - The 18/14 split puts two lanes of AFE2 on the left. With one wake sequence per side, the
       right side ends the pattern while the left still scans those lanes, and both drive the one
       AFE SPI.
     - high
     - One wake controller in dp trains all 32 lanes, switches the pattern on once and off after
       both sides align. The 200 us count starts at the first return, and the allowed skew is
       60 us.
     - tb_adc test wake (side skew 0, 25 and 60 us)
   * - 3
     - A two-flop reset release on the gated SCK eats the first two SCK edges of the next access,
       the whole opcode in 4-4-4 mode, so the first access after a reset is decoded wrongly.
     - high
     - Shift logic cleared asynchronously while CS_N is high, resets and busy kept in dp, and 8
       dummy cycles for the read round trip.
     - tb_top scenario first_access, tb_host_top
   * - 4
     - An occupancy-driven dp to link FIFO reset at write pointer 11, read pointer 10 restarts
       reading at 0, sends 10 stale frames, and from then on every frame leaves 20 samples late
       without an alarm.
     - high
     - Slot-addressed ring, flushed by a reset of either side, read at a fixed slot offset on a
       grid measured from the dp slot counter.
     - tb_top scenarios link_reset, dp_reset
   * - 5
     - A trigger 20 us after enable underruns while event 0 is fetched. If it does not use up
       event 0, every later line is formed with the previous event's coefficients. A trigger
       1,500 samples into a line overwrites accumulators that still have 548 samples to run.
     - high
     - Every trigger uses up one event number and carries it in the line marker. Fetch and
       release follow event numbers. A trigger before the end of the line plus the initial load
       is rejected and counted.
     - tb_gen_top (underrun at the first trigger, rejects inside a line), and the tb_top
       scenarios are open
   * - 6
     - A PLL_LINK lock loss inside the power-on reset resets dp, mem and the registers, clears the
       AFE command words and the latency, stops SDRAM refresh and can leave a burst open.
     - medium
     - Each lock resets only its own domains and is latched in STATUS. Configuration is reset by
       RESET_N alone. After a mem reset the controller ends the burst and refreshes first.
     - tb_top scenario link_lock, and PLL_SYS lock loss is open
   * - 7
     - With the alarm on the capture tick and its two neighbours, three of four phases alarm, and
       a module 2 ns from a tick boundary reads two phases on different wakes although its sample
       index never changes.
     - medium
     - Decision edge between two ticks, alarm only on the two ticks next to it, leaving a 25 ns
       quiet window for the 4.17 ns wake shift and the spread between modules.
     - tb_adc test sweep (two wakes per step of the arrival phase)
   * - 8
     - The serializer takes its slot grid only at the end of its own reset. After the first TRIG
       or a dp reset the dp slot counter has moved, so frames are read from the wrong ring
       entries for good.
     - high
     - The serializer measures slot phase and number every 16 slots and reloads them when two
       measurements agree, so it follows every dp reset and every TRIG phase change.
     - tb_top scenarios trig_parity and dp_reset, link_tb
   * - 9
     - The tap scan starts when the AFEs with routed clocks are awake, while an AFE without them
       still holds its lanes low or is starting, so the scan finds a false eye centre on those
       lanes.
     - high
     - Wait for steady training activity on every lane, scan again any lane whose result does
       not repeat, and budget the wake spread in the realignment time.
     - tb_adc test late (AFE2 wakes late)
   * - 10
     - A lane that cannot align keeps the training running for ever, and at power-up training
       starts before the host has loaded the command words, so the AFEs never get the pattern.
     - high
     - Power-up training waits until afe_cmd_valid is set. Training ends after WAKE_TIMEOUT with
       align_failed and FAILED_LANES, and starts again at the next clock return or on command.
     - tb_adc tests nocmd and dead (time-out, then retrain)
   * - 11
     - A reset of mem alone loses a fetch request when the toggle parity of the two ends
       disagrees after the reset, and a reset of dp alone makes mem see a request that was never
       made.
     - high
     - Either reset reinitializes both ends of every dp-mem handshake, mem ignores the request
       toggle for 16 cycles after it, and dp requests every incomplete fetch again.
     - tb_gen_top (mem resets in mid-fetch at both toggle parities, dp reset), tb_top
       scenario dp_reset
   * - 12
     - A line built from an uncorrectable coefficient word was sent with valid frames.
     - high
     - An uncorrectable initial word makes the line invalid from its start, a segment word from
       the start of its segment, and the frame status carries the flag.
     - tb_gen_top (uncorrectable initial and segment-2 words), and the tb_top case is open
   * - 13
     - During a fetch the SDRAM controller serves table writes between the nine page reads.
       Pair 56 of a record straddles the first page boundary, so a write of that pair between
       the reads of pages 0 and 1 gives word 113 with 56 old and 16 new bits. Three or more
       differing bits can alias to a single-error syndrome and be miscorrected without a flag.
     - medium
     - No table write between the page reads of one fetch. The host FIFO of 512 words holds the
       149 words that arrive during a whole fetch. Open in the RTL.
     - open (tb_top scenario host_during_fetch rewrites with the same data, so it cannot show
       a torn word)
   * - 14
     - A trigger accepted while the receivers train forms a line from stale delay-line contents
       or from the training pattern, and the line is sent valid.
     - medium
     - Frames formed while aligned is low carry the invalid flag. Open in the contract and the
       RTL.
     - open
   * - 15
     - Two ECLKSYNCB cells fed by one ECLKBRIDGECS are placed on one site by nextpnr 0.11.1 and
       the placement fails. If the link ODDRX2F cells are promoted before the right bit clock,
       they take edge clock 0 of bank 2 and nextpnr aborts.
     - high
     - One ECLKSYNCB per side after its bridge, and the right bit clock promoted before the link.
     - make pinplan-route on a stub, and the full design run is open
   * - 16
     - With LATENCY above 97 plus the length of a short line, the next trigger at the legal
       spacing arrives before the previous line has started and is rejected.
     - low
     - None in the RTL. The limit is stated as the maximum latency.
     - open
