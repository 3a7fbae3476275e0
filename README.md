# mweru-bf

Receive beamformer module for 3D matrix ultrasound probes, on an LFE5U-85F speed grade 8 in
CABGA554. Four AFEs digitize an 8x8 tile of elements. For every element and beam a second-order
difference accumulator steps the focusing delay from coefficients fetched out of SDRAM for each
transmit event; even and odd delay-line banks, linear interpolators and a partial-sum tree form
four beams of partial sums at 20 MS/s, which leave on a three-lane 600 Mb/s LVDS link. The RTL is
SystemVerilog, and a bit-exact Python model (model/) evaluates the exact delay law, fits the
coefficients and writes the test cases.

The design is described in doc/: the specification (specification.rst), the ports, registers and
request outcomes (interface.rst), the pin and bank plan (pins.rst, generated with the LPF by
flow/pinplan.py), the floorplan (floorplan.rst) and the design review table (design_review.rst).

## Build and test

The test command, which .ci/run calls, is

```
make test
```

It lints every unit and the whole design with Verilator, runs the model's tests and the flow
script tests, the unit testbenches and probes, the DELAYF model test and the capture measurement,
the top-level testbench (37 runs against the model's frames, with drifting clocks, every reset
alone, phase moves, stalls and errors, five runs with the dynamic aperture on, and the link wire
judged frame by frame in every run),
synthesizes the whole design with synth_ecp5, packs it against constr/bf_top.lpf with nextpnr,
and runs the planted-fault check (flow/mutants.py, table in flow/mutants.tsv). It needs yosys
with read_slang, nextpnr-ecp5 with the Trellis database, Verilator 5, Icarus Verilog and Python 3
with numpy, pytest and docutils (.ci/run installs the Python packages). Make `build/` a link to a
folder outside the checkout if the build should survive it; each stage is redone when the
content of its inputs changes.

Runs outside CI:

| Command | What it makes |
|---|---|
| `make pnr SEED=n` | place and route of the whole design on one seed (static placer with the regions of flow/regions.py before placement and again before routing, router2), with region check, summary and placement picture in build/pnr/seedn |
| `make seeds` | synthesis, seeds 1 to 4 side by side, and the seed table build/pnr/seeds.md, which fails unless seed 1 and one other meet every timing check and the region check |
| `make bitstream` | ecppack of the routed configuration of the committed seed |
| `make io-timing` | routed pad-to-register and register-to-pad delays per interface of the committed seed |
| `make ooc` | out-of-context timing of every unit against its budget clock |
| `make resources` | per-unit synthesis figures beside the estimates (doc/unit_resources.inc) |
| `make accuracy` | delay accuracy over the full 1,024-event table |
| `make event-timing` | coefficient buffer timing at 4.9 kHz with fetch, refresh and host writes |
| `make test-top-long` | six back-to-back 2,048-sample lines at 4.9 kHz through the top-level testbench, once with the aperture off and once on |
| `make test-top-icarus` | four-state run of the short scenario in Icarus, every control output checked from one dp cycle after RESET_N |
| `make coverage` | line coverage of rtl/ over every top-level scenario |
| `make netlist-smoke` | the short scenario on the synthesized netlist with ECP5 cell models |
| `make capture-sweep` | the trained sampling point against the eye centre, 50 seeds at each of three jitters |
| `make test-top-load` | the whole 1,024-record table load at 50 MHz during fetches at 4.9 kHz, the AFEs in standby between the case lines (about 80 min) |
| `make results` | make test and every run above except capture-sweep and the table load, each with its log in build/results, and the figure report build/results/summary.md |

## Status

Release 2 is commit 1bfceed and release 1.0 is commit 87fcb6d. The checkout holds one RTL change
after release 2, the per-lane gearbox flags of the link serializer (known issue 20). `make results` ran on a clean
checkout of each with an empty build folder and an empty HOME (runs/release-2 and
runs/release-1.0), and the figures of each table come from that release's run unless the row
names another. On release 2 every stage passed in one run of 2,368 s. On release 1.0 the test
stage stopped at a missing pytest on the freshly replaced machine; with pytest installed, the
test and ooc stages ran again in the same checkout and passed, and the figure report then passed
every stage. Two release runs are not stages of make results and ran on their own: the capture
sweep, on a clean checkout of commit 51cf8d8, whose ADC receiver RTL and capture testbench are
those of both release commits, and the whole-table load, on a clean checkout of commit df3c8cb
for release 1.0 and of commit a6ef061, whose RTL is that of release 2, for release 2 (known
issue 16).

### Release 1.0

| Requirement | Status | Figure and run |
|---|---|---|
| Delay accuracy, 99.9% of samples beyond the minimum focal depth within 1/8 sample | met | 0 misses of 468,713,472, worst 0.0155 sample (make accuracy) |
| Back-to-back 2,048-sample lines at 4.9 kHz never starve | met | worst margin 140.7 us in the model (make event-timing); six lines through the top-level testbench with no underrun, 83,835 checks passed (make test-top-long) |
| RTL matches the model bit for bit | met | all 31 top-level runs pass with every frame compared (make test on 87fcb6d) |
| Two modules with different lane skews show equal latency | met in simulation | two_modules, frames of both modules in the same link slot |
| Latency identical across resets and retraining | met in simulation | link_reset, dp_reset, link_lock, mem_reset, adc_reset, sys_lock, reset_n, table_lost_during_load and cs_cut pass |
| Realignment within 200 us after AFE standby | met in simulation | worst sequence 196.0 us derived from the RTL constants (100 us side skew, AFE1 and AFE2 25 us late, four scan passes, one failed verification and its rescan), 195.3 us in the ADC testbench, whose planted 10 us of extra lag fails at 205.3 us; 41.5 us with both sides together, 141.6 us at a 100 us skew; WAKE_TIME never reads below the time at the pins (make test, test-adc) |
| Trained sampling point within 0.05 ns of the eye centre | not met at +/-0.20 ns jitter | 0.031 ns without jitter, 0.043 ns at +/-0.06 ns, 0.058 ns at +/-0.20 ns (5 of 7,200 data lane trainings over); frame clock lane up to 0.082 ns (make capture-sweep on a clean checkout of 51cf8d8, whose receiver is that of 87fcb6d; runs/capture-centre; known issue 2) |
| 1,024-event scan loads in under a second | met in simulation | 1,048,576 table words in 0.361 s at 2.906 Mword/s, 0 dropped, 1,769 fetches during 1,768 lines, longest refresh gap 7.80 us, 7,578,879 checks passed with the AFEs in standby after the case lines (make test-top-load on a clean checkout of commit df3c8cb, 5,140 s; runs/table-load) |
| Link frames never cut, slot grid found within a bound | met in simulation except RESET_N and a stopped link clock | every frame on the wire judged whole and on the grid in all 31 runs; first frame at most 1,073.3 ns after a phase move's TRIG edge, 1,042.5 ns after a link release, derived from the RTL and swept in test-link (known issue 8) |
| Drifting clocks, stalls, errors and phase moves in the top-level testbench | met in simulation | drift_within, drift_alarm, host_irregular, host_slow, link_phase, link_phase_late, fifo_full, early, lane_error, phase_move, phase_move_back, arm_phase_move and saturation_hold pass |
| Units a third faster than their clocks out of context | met | gen_group 158.7, gen_sequencer 145.5, dp_unit 180.47, partial_sum_tree 166.42, adc_dp 181.0 MHz against 107; adc_rx 172.1 (left) and 170.7 (right) against 160; mem_top 177.49 against 133; host_top 178.28 against 67 on host_sck; link_core 238.10, 231.11 and 247.83 MHz on three seeds against 200 (make ooc) |
| Every clock met in the routed whole design, hold too, on the committed seed and one of three others, all four reported | met | seeds 1, 2 and 4 meet every check; seed 1: left ADC word clock 132.29, right 130.55 (120.02), clk_dp 91.96 (80), clk_link 163.96 (150), clk_mem 126.06 MHz (100); lowest over the four seeds 125.98, 122.90, 84.73, 163.96 and 110.73 MHz; no hold violation on any seed; seed 3 misses one crossing (runs/release-1.0; known issue 1) |
| Placer holds every constrained cell in its region | met | 0 cells outside their regions on all four seeds, after the pre-route repair of flow/regions.py (runs/pnr-region-hold) |
| Routed design fits the device | met | 48,791 of 83,640 TRELLIS_COMB, 1,360 RAM write slices, 41,615 of 83,640 flip-flops, 143 of 208 EBR, 80 of 156 multipliers (make seeds; doc/unit_resources.inc) |
| Every clock crossing listed, synchronized and bounded | met on seeds 1, 2 and 4 | every crossing inside its bound on seeds 1, 2 and 4 (host_cs_n pin to sck 6.98, 7.37, 7.25 ns against 8.00; sck to dp 8.71 to 9.05 against 20.00); seed 3 misses host_cs_n pin to sck at 8.46 ns (runs/release-1.0) |
| Interface timing budgets with assumed figures marked | met except assumed items | routed I/O delays of seed 1 (host quad-SPI input 1.54 to 6.98 ns, output 3.11 to 3.31 ns, TRIG 2.97 to 3.08 ns, AFE SPI 5.65 to 6.59 ns; make io-timing); the budget table of the specification still holds seed 1 of commit 3c3536e; SDRAM pin registers in the I/O cells, setup margins 2.30 ns commands, 2.35 ns DQ enable, 0.55 ns read data from a routed design of mem alone (make test-sdram-route); no figure for the ADC, link and SD_CLK paths |
| Line coverage of the RTL, 90% | met | 96.9% of 2,355 RTL lines over all 34 scenarios (make coverage, every scenario passed) |
| Netlist smoke test | met | short scenario on the synthesized netlist, 712 frames bit for bit, 19,551 checks passed (make netlist-smoke) |
| Four-state run shows no unknown control output after reset | met | short scenario, 19,616 checks passed, control outputs judged from 12.5 ns after RESET_N at 623,804 changes with 0 unknown, 0 assertion errors (make test-top-icarus) |
| Every port has its pin and I/O standard | met | constr/bf_top.lpf and doc/pins.rst from one plan (make test-pinplan) |
| Equal-register copies equal their originals | met in simulation | every unit dp reset copy and every slot phase, sample index and test pattern copy compared at every dp edge of every top-level run; lane counter and step copies asserted in the ADC receiver |
| Bitstream packs | met | ecppack of seed 1, 1,458,127 bytes (make bitstream; the bitstream is not committed) |

The review table of doc/design_review.rst names the test or run of every row; rows 42 to 53 come
from the review of the changes of this release.

### Release 2

Release 2 adds the dynamic receive aperture (specification, Dynamic Receive Aperture) on the pins
and clocks of release 1.0, and VERSION reads 0x00020000. Its figures come from the clean-checkout
make results of 1bfceed (runs/release-2) unless the row names another run.

| Requirement | Status | Figure and run |
|---|---|---|
| Every stored turn-on sample against the exact law over the 1,024-event table | met | 0 misses of 262,144 element-beam samples, turn-on 163 to 439, enabled share against depth printed (make aperture-check) |
| Delay accuracy, 99.9% of samples beyond the minimum focal depth within 1/8 sample | met | 0 misses of 468,713,472, worst 0.0155 sample (make accuracy) |
| RTL matches the model bit for bit with the aperture on | met in simulation | aperture_lines, aperture_phase_move, aperture_dp_reset, aperture_block3 and aperture_enable_switch pass bit for bit: turn-on mid-line, on a SEG_START, at 0, at the line length and at 2,048 and above, a tree pair half on, a phase move with its hold cycles, a dp reset mid-line, block 3 double-bit errors with the bit clear and set, the bit switched between events and back-to-back lines at length + 96 (make test) |
| Every release 1.0 scenario passes with the bit clear, early and minimum-spacing cases at T_INIT 96 | met in simulation | all 32 release 1.0 runs pass, every initial message asserted to land on its own beam in all 37 runs (make test) |
| Back-to-back 2,048-sample lines at 4.9 kHz never starve | met | long 83,835 and long_aperture 83,837 checks passed, with the aperture off and on (make test-top-long); worst margin 140.69 us in the model (make event-timing) |
| 1,024-event scan loads in under a second | met in simulation | 1,048,576 table words in 0.361 s, 0 dropped, longest refresh gap 7.80 us, 7,578,879 checks passed (make test-top-load on a clean checkout of a6ef061, 4,192 s; runs/table-load) |
| Generator group and partial-sum tree grow by under a tenth, other units by at most 5% | met | group 1,353 LUT sites (+9.0%) and 432 flip-flops (+3.6%), tree 1,399 (+1.7%) and 1,908 (+0.8%), interpolator +2.5% in flip-flops, every other unit within 1.7% (make resources; doc/unit_resources.inc) |
| Units a third faster than their clocks out of context, group and tree at or above 107 MHz | met | gen_group 153.6, gen_sequencer 154.5, dp_unit 175.96, partial_sum_tree 166.42, adc_dp 191.6 MHz against 107; adc_rx 172.1 and 170.7 against 160; link_core 228.57, 227.22 and 215.33 against 200; mem_top 177.49 against 133; host_top 183.59 against 67 (make ooc) |
| Same pins and clocks | met | `git diff 87fcb6d 1bfceed -- constr/` is empty |
| Every clock met in the routed whole design, hold too, on the committed seed and one of three others, all four reported | met | seeds 1, 2 and 3 meet every check; seed 1: left ADC word clock 129.37, right 145.88 (120.02), clk_dp 93.58 (80), clk_link 175.04 (150), clk_mem 131.04 (100), host_sck 163.77 MHz (50); no hold violation on any seed; seed 4 misses clk_link at 147.99 MHz (known issue 20) |
| Every clock crossing within its bound | met | all four seeds; host_cs_n pin to sck 5.29 to 5.97 ns against 8.00, sck to dp 9.22 to 10.87 against 20.00 |
| Placer holds every constrained cell in its region | met | 0 cells outside their regions on all four seeds |
| Interface timing budgets with assumed figures marked | met except assumed items | routed I/O delays of seed 1 in the specification's budget table (host quad-SPI input 1.63 to 5.96 ns, output 2.59 to 3.08 ns, TRIG 2.83 to 3.06 ns, AFE SPI 5.67 to 6.18 ns; make io-timing); no figure for the ADC, link and SD_CLK paths (known issue 7) |
| Line coverage of the RTL, 90% | met | 97.0% of 2,381 RTL lines over all 39 scenarios, every one passed (make coverage) |
| Netlist smoke test | met | short scenario on the synthesized netlist, 712 frames bit for bit, 19,551 checks passed (make netlist-smoke) |
| Four-state run shows no unknown control output after reset | met | 19,616 checks passed, control outputs judged from 12.5 ns after RESET_N at 623,804 changes, 0 unknown, 0 assertion errors (make test-top-icarus) |
| Trained sampling point within 0.05 ns of the eye centre | not met at +/-0.20 ns jitter | 0.058 ns (5 of 7,200 data lane trainings over), as release 1.0 (known issue 2) |
| Planted fault in the new logic | met | M005, and-to-or on the turn-on compare of gen_group, killed by test-gen (make test) |
| Bitstream packs | met | ecppack of seed 1, 1,491,409 bytes (make bitstream; the bitstream is not committed) |

The review table of doc/design_review.rst names the test or run of every row; rows 54 to 57 come
from the review of the aperture and rows 58 to 60 from the review of the late release 1.0
changes, which found the drop guard wrap fixed in this release.

## Known issues

1. Seed 3 of release 1.0 misses the crossing host_cs_n pin -> sck (8.46 ns against 8.00),
   because CS_N gated the enable of every held request bit of the host port. Seeds 1, 2 and 4
   meet every check, so the seeds rule holds for release 1.0. After release 1.0 the gate was
   dropped, as edges and opcode held at 0 make it redundant, and seed 3 then met the crossing
   at 5.35 ns (runs/host-cs-enable). Detours of the left side's training engine enables were
   cleared on four seeds of release 1.0 (runs/pnr-training-commands), and one of that kind can
   come back on another placement.
2. The trained sampling point misses the 0.05 ns allowance of the ADC capture budget at the
   budget's +/-0.20 ns of data jitter: make capture-sweep on a clean checkout of commit 51cf8d8,
   whose ADC receiver RTL is that of both releases, gave up to 0.058 ns on a data lane (5 of
   7,200 trainings over 0.05 ns) and up to 0.078 ns on the frame clock lane (32 of 400), while without jitter and at +/-0.06 ns every data lane is within 0.031 and
   0.043 ns. Jitter moves the ends of a run that a pass of 24 observed word clocks sees, and the
   frame clock lane has only two edges per frame. The remaining eye margin stays positive
   (specification, ADC capture). The capture-sweep target fails as it should, and the seed-43
   case in make test is a listed known miss (runs/capture-centre).
3. The cut-run centre uses 42 taps as half a bit, which rests on the assumed 25 ps DELAYF tap;
   no tap calibration is made, and the DELAYF tap size could not be read from the vendor's
   documentation here. The allowed lag of AFE1 and AFE2 behind the later bit clock (25 us, limit
   29.0 us) is a requirement on the AFEs and the board that no datasheet confirms.
4. The ADC receivers use 3,046 LUT sites per side against 1,600 estimated, because their
   training engines hold per-lane records, eyes and crossings; the host port uses 2,216
   against 1,800, because the 64 gains and 16 AFE command words are registers read through one
   multiplexer (doc/unit_resources.inc).
5. One CLKDIVF per side clocks the IDDRX2F cells of both banks of the side; the routed runs accept
   it, and no hardware has shown it.
6. nextpnr 0.11.1 needs two workarounds: a zero-tap DELAYF on every link output, so that edge
   clocks are promoted in an order that gives the bridged right ADC bit clock ECLK0 of banks 2 and
   3, and an open CLK1 on each ECLKBRIDGECS. nextpnr prints hold violations only when there are
   some, so the summary reads zero from a complete final timing section and cannot tell a hold
   analysis that did not run.
7. The SDRAM pin registers are in the I/O cells and the SDRAM budget holds in a routed design of
   mem alone, with 0.55 ns of setup margin on read data. nextpnr reports neither the clock
   insertion delay nor the I/O register timing, and the SDRAM part is not chosen, so those
   figures stay assumed. nextpnr gives no delay for the ADC capture, link and SD_CLK paths either.
8. A link reset or PLL_LINK lock loss finishes the frame on the wire before rst_link (at most
   126.7 ns after the request). RESET_N, or a lock loss with clk_link stopped or below about a
   fifth of its rate (the link is then reset at once after 800 ns), can still cut a frame. The
   silicon latency of the ODDRX2F cells, against the 5 link cycles left for it, is not known.
   After a phase move the first frame on the new grid leaves at most 1,073.3 ns after the TRIG
   edge (link slot t + 21); no top-level case reaches that longest search, so the one-slot
   margin of the testbench window rests on the unit sweep (runs/link-drain). The receiver model
   relocks at every grid change and hides three frames each time.
9. The frames of a line still running at a TRIG phase move whose link slots fall inside the grid
   search are not sent and are not counted (stated in the Interface Specification). After phase
   moves the element front end can drop one strobe, and every later frame of a line triggered
   before the drop then carries the invalid flag. From reading the RTL, a move back whose cut
   slot holds no window close makes the ADC side take one frame twice, after which the sample
   index runs one ahead; this was not simulated.
10. A trigger that comes while both coefficient buffer halves are held by the two events before
    it gets no half, and its line underruns although its spacing is legal. This happens when
    LATENCY exceeds 2P - n + 17 samples (P the trigger spacing, n the line length), for example
    every third 400-sample line at the minimum spacing with LATENCY 600; lines of 1,799 samples
    or more are not affected. The limit is specified and expected by tb_gen_top.
11. The minimum segment length measured in the RTL is 19 samples against the specified 32, and
    the minimum trigger spacing is the previous line plus 68 slots against the specified 80;
    both leave margin, and the specification keeps its figures.
12. The event numbers restart at 0 after a dp reset, and a dp reset forces a full retrain of the
    lanes (about 41.6 us of invalid frames plus LATENCY + 64 slots).
13. table_loaded is the host's own declaration; the module cannot check that the whole table
    was loaded again. The 50 ns first access after RESET_N (counted from the later of RESET_N
    and the PLL_SYS lock) rests on routed items marked assumed, and a PLL_SYS lock loss that
    slows or stops clk_mem is not timed against the 61.8 us rule of a mem reset. status_irq is
    high after RESET_N until the host clears table_lost.
14. The four-state run covers the short scenario of one module and judges the outputs of bf_top;
    the netlist smoke test is zero-delay and two-state and runs the short scenario only.
15. REFCLK_LINK is specified to carry the same reference as REFCLK_SYS; no frequency offset was
    run.
16. The whole-table load (make test-top-load) puts the AFEs in standby once the case lines are
    over, so the lines during the load are checked on sync, kind and event only; its figures
    come from its own run, not from make results (see the release table).
17. The late changes of release 1.0 (the drop guard, the mem reset loss limit, the shifted scan
    grid, the per-side divider control flops, the early sweep strobe, the training engine
    commands and sums, the eye result write stage, the lane delay copies, the host shift
    register without clear, the registered SDRAM read request and refresh age flags, the split
    link spacing checks) had a review of their own (rows 58 to 60 of the review table). It
    found a 16-bit wrap in the drop guard, fixed with an 8,192-slot limit and test-dp-guard, and
    a scan pass two word clocks longer than the realignment budget said, now 196.0 us in the
    worst sequence with test-adc-pass. Row 60 is not fixed: after a rescan on the other scan
    grid the previous centre gets no run margin (stated in Eye choice of the specification),
    and no testbench drives that lane sequence. The review left open whether the DELAYF allows
    LOADN to be released on the edge that raises MOVE, and the 563 word clocks of eye set,
    alignment and verification were not measured alone.
18. The model's line outcomes take the fetch of an event as starting when its buffer half is
    released, but the SDRAM serves one fetch at a time, so a fetch can wait for the one before
    it. The aperture cases are generated with the fetches in series (serial_fetch) and hold
    with it; the older cases keep the default, whose outcomes hold because a fetch takes about
    945 samples in the RTL against the 1,400 of the model's bound. Turning serial_fetch on for
    every case makes the underrun case depend on SDRAM timing, so it stays off there.
19. test-top-long, the four-state run and the netlist smoke test run the short or long scenario;
    only long_aperture of them has the aperture on. The whole-table load runs with the bit
    clear.
20. Seed 4 of release 2 misses clk_link at 147.99 MHz against 150.01: the decode of the frame
    boundary and frame choice in the link serializer is one LUT shared by the three gearbox
    lanes, and the placer put it seven tiles from them (3.97 ns of routing). Seeds 1 to 3 meet
    it at 172.59 to 187.02 MHz, so the seeds rule holds (runs/release-2). After release 2 each
    lane got its own registered boundary flags and frame choice, proved equal at every output
    and register by yosys, and all four seeds then met every check, seed 4 with clk_link at
    166.11 MHz and seed 3 with the thinnest margin, clk_dp at 81.89 MHz
    (runs/link-gearbox-flags). That change is not part of a release, and make results has not
    run on it.

## Layout

| Path | Content |
|---|---|
| rtl/ | SystemVerilog by unit: adc, gen, dp, link, mem, host, top, shared package and cells |
| sim/ecp5/, sim/netlist/ | simulation models of the ECP5 clock and I/O primitives, and of the block RAM, multiplier and ODDRX1F cells for the netlist run |
| tb/ | unit testbenches, probes, top-level testbench and its models |
| model/ | bit-exact model, scan-table generator, accuracy and event-timing runs |
| tests/ | model tests, pin-plan tests and the generated cases in tests/cases |
| constr/ | the LPF, generated by flow/pinplan.py |
| flow/ | pin plan, utilization and log checks, region script, routed-run summary, seed table, routed I/O delays, unit resources, coverage report, planted faults |
| runs/ | records of the runs that decided something |
| mk/ | the make fragments of each area |
