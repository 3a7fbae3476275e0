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

It lints every unit and the whole design with Verilator, runs the model's tests and the flow script
tests, the unit testbenches and probes, the DELAYF model test and the capture measurement, the ADC
handover over every phase-move cut position, the top-level testbench (64 runs against the model's
frames, with drifting clocks, every reset alone, phase moves of one to three dp cycles, lines that
read words written before their move, stalls and errors, LATENCY at both ends of its window and
above it, the buffer release at the largest LATENCY, PLL_SYS lock losses against refresh, wakes
after a time-out, five runs with the dynamic aperture on, and the link wire judged frame by frame
in every run),
synthesizes the whole design with synth_ecp5, packs it against constr/bf_top.lpf with nextpnr, and
runs the planted-fault check (flow/mutants.py, table in flow/mutants.tsv). It needs yosys with
read_slang, nextpnr-ecp5 with the Trellis database, Verilator 5, Icarus Verilog and Python 3 with
numpy, pytest and docutils (.ci/run installs the Python packages). Make `build/` a link to a folder
outside the checkout if the build should survive it; each stage is redone when the content of its
inputs changes.

Runs outside CI:

| Command | What it makes |
|---|---|
| `make pnr SEED=n` | place and route of the whole design on one seed (static placer with the regions of flow/regions.py before placement and again before routing, router2, and the PLL lock net delays of flow/lock_timing.py after routing), with region check, summary, pad check and placement picture in build/pnr/seedn |
| `make seeds` | synthesis, seeds 1 to 4 side by side, and the seed table build/pnr/seeds.md, which fails unless seed 1 and one other meet every timing check and the region check |
| `make bitstream` | ecppack of the routed configuration of the committed seed |
| `make io-timing` | routed pad-to-register and register-to-pad delays per interface of the committed seed, judged against the pad limits of the specification, and the SDRAM pin registers checked in their I/O cells |
| `make ooc` | out-of-context timing of every unit against its budget clock |
| `make resources` | per-unit synthesis figures beside the estimates (doc/unit_resources.inc) |
| `make accuracy` | delay accuracy over the full 1,024-event table |
| `make event-timing` | coefficient buffer timing at 4.9 kHz with fetch, refresh and host writes |
| `make test-top-long` | six back-to-back 2,048-sample lines at 4.9 kHz through the top-level testbench, once with the aperture off and once on |
| `make test-top-icarus` | four-state runs of the short scenario and aperture_lines in Icarus, side by side under make -j, every control output checked from one dp cycle after RESET_N |
| `make coverage` | line coverage of rtl/ over every top-level scenario |
| `make netlist-smoke` | the short scenario and aperture_lines on the synthesized netlist with ECP5 cell models |
| `make capture-sweep` | the trained sampling point against the eye centre, 50 seeds at each of three jitters |
| `make test-top-load` | the whole 1,024-record table load at 50 MHz during fetches at 4.9 kHz, the AFEs in standby between the case lines, once with the aperture bit clear and once set (55 min each on the release 2.1 run, side by side under make -j2) |
| `make results` | make test and every run above except capture-sweep and the table load, each with its log in build/results, and the figure report build/results/summary.md |

## Status

Release 2.2 is commit 80bb129, release 2.1 is commit a1b640c, release 2 is commit 1bfceed and
release 1.0 is commit 87fcb6d. `make results` ran on a clean checkout of each with an empty build
folder and an empty HOME (runs/release-2.2, runs/release-2.1, runs/release-2 and runs/release-1.0),
and the figures of each table come from that release's run unless the row names another. On
release 2.2 (1,819 s) every stage passed except resources, where the clocks and resets still
exceed their allowance (known issue 20). The checkout after 80bb129 holds documents, run
records and testbench changes, and no RTL change: the top-level run reach_dp_reset_wait resets dp
while the element front end holds a sample back, the runs whose lines read words before their
move allow an invalid frame only at or below the bound of a move's mark or of a drop that the
front end's wait calls for, and count its drops against that wait, test-dp-moves resets while a
sample waits, and planted faults M010 and M011 (the wait kept through a reset) are caught by
test-dp-moves and by reach_dp_reset_wait in make test. These runs are not part of the release
2.2 figures below. On release 2.1 (1,333 s on a freshly replaced
machine) every stage passed except resources, where the clocks and resets grew beyond their
allowance (known issue 20). The first release 2.1 candidate, 1f779a2, also missed the seeds rule
and coverage (runs/release-2.1-candidate), and a1b640c holds the fixes of runs/lock-loss-reload,
runs/phase-move-two-three and runs/pnr-seeds-2.1. The checkout after a1b640c holds documents, run
records and two more planted faults of test-adc, and no RTL change. On release 2 every stage passed
in one run of 2,368 s. On release 1.0 the test stage stopped at a missing pytest on the freshly
replaced machine; with pytest installed, the test and ooc stages ran again in the same checkout and
passed, and the figure report then passed every stage. Two release runs are not stages of make
results and ran on their own clean checkouts: the capture sweep (of a1b640c for releases 2.1 and
2.2, and of 51cf8d8, whose ADC receiver is that of 87fcb6d and 1bfceed, for the earlier releases)
and the whole-table load (of 80bb129, a1b640c, a6ef061 and df3c8cb, see each table; known issue
16).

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
| Every clock met in the routed whole design, hold too, on the committed seed and one of three others, all four reported | met | seeds 1, 2 and 3 meet every check; seed 1: left ADC word clock 129.37, right 145.88 (120.02), clk_dp 93.58 (80), clk_link 175.04 (150), clk_mem 131.04 (100), host_sck 163.77 MHz (50); no hold violation on any seed; seed 4 misses clk_link at 147.99 MHz, which the per-lane gearbox flags of release 2.1 cleared (runs/link-gearbox-flags) |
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

### Release 2.1

Release 2.1 runs the cases that release 2 listed as read from the RTL and never run, and fixes
what they found: the ADC-to-dp handover at every phase-move cut position, a running line's link
slots across moves of one to three dp cycles, the rescan on the other scan grid, the release of
LOADN before MOVE, the LATENCY window and its clamp, and PLL_SYS lock losses against refresh. It
carries the per-lane gearbox flags of the link serializer, and VERSION reads 0x00020100. Its
figures come from the clean-checkout make results of a1b640c (runs/release-2.1) unless the row
names another run.

| Requirement | Status | Figure and run |
|---|---|---|
| Latency identical across modules after a phase move | met in simulation | test-adc-handover: 96 side moves over every decision edge, cut length and quiet arrival tick, 0 failed (a planted offset fails 88); phase_move_back_line and eight moves of two and three dp cycles back, early and forward at DECISION_EDGE 2 and 3: every frame of a line running across the move in link slot t + m + LATENCY and bit exact (make test; runs/phase-move-two-three); both sides on tick 0 at top level (known issue 9) |
| Longest grid search at top level | met in simulation | phase_move_slot12: first frame 1,066.2 ns after the TRIG edge against 1,073.3 ns, link slot t + 21, and a window of 20 slots fails (runs/phase-move-handover) |
| Rescan on the other grid keeps the run margin | met in simulation | eye rescan in test-adc: lane 0 set to tap 20 inside taps 2 to 54 (tap 102 before the fix); the 8-bit crossing tap wrap planted in eye7:crossing fails (make test) |
| DELAYF LOADN released a word clock before the first MOVE | met in simulation | the DELAYF model stops any run whose MOVE rises less than 8.0 ns after LOADN is released, and every ADC, capture and top-level run passes it; test-delayf raises MOVE in the time step that releases LOADN and sees the model stop; no device document gives the figure (known issue 3) |
| Realignment within 200 us after AFE standby | met in simulation | worst sequence 196.0 us derived (564 word clocks per eye set, alignment and verification, 553 measured as the longest round); worst case in the ADC testbench 195.838 us, WAKE_TIME 196 us, bounds of 195.5 and 195.9 us and 10 us of extra AFE lag fail (make test) |
| LATENCY at both ends of its window, and above it | met in simulation | latency_max at 2,035 and latency_min at 86 bit for bit on the corner tile table, a LATENCY of 2,036 stops on the delay-line assertion; latency_clamp: writes of 4,095 and 2,075 read back 2,074 and two lines run bit for bit at 2,074 (make test); a LATENCY above the table's own window is accepted (known issue 17) |
| PLL_SYS lock loss against SDRAM refresh | met in simulation | lock_loss_short (20 us, clk_mem eight times slower) keeps the table and passes; lock_loss_long (150 us, clk_mem stopped) loses the table, restarts the SDRAM once with no refresh error, gives invalid lines and delivers every frame of the line before the reload (make test; runs/lock-loss-reload); limit 53.55 us kept, 53.70 us lost (runs/sys-lock-timer) |
| RTL matches the model bit for bit | met in simulation | all 52 top-level runs pass with every frame compared (make test) |
| Back-to-back 2,048-sample lines at 4.9 kHz never starve | met | long 83,836 and long_aperture 83,838 checks passed (make test-top-long); worst margin 140.69 us in the model (make event-timing) |
| Delay accuracy, 99.9% of samples beyond the minimum focal depth within 1/8 sample | met | 0 misses of 468,713,472, worst 0.0155 sample (make accuracy) |
| Every stored turn-on sample against the exact law | met | 0 misses of 262,144, turn-on 163 to 439 (make aperture-check) |
| 1,024-event scan loads in under a second, aperture bit clear and set | met in simulation | 1,048,576 table words in 0.361 s (2.906 Mword/s) with the bit clear and set, 0 dropped, 1,769 fetches during 1,768 lines, longest refresh gap 7.80 us, load_full 7,578,880 and load_aperture_full 7,578,882 checks passed, the link wire whole and on the grid (make test-top-load on a clean checkout of a1b640c, 3,333 and 3,312 s side by side; runs/release-2.1) |
| Units a third faster than their clocks out of context | met | gen_group 153.6, gen_sequencer 139.0, dp_unit 175.96, partial_sum_tree 166.42, adc_dp 188.2 MHz against 107; adc_rx 178.8 and 180.3 against 160; link_core 229.83, 218.25 and 209.64 against 200; mem_top 171.20 against 133; host_top 209.16 against 67 (make ooc) |
| Generator group and partial-sum tree grow by under a tenth, other units by at most 5% | not met for the clocks and resets | group 1,353 LUT sites (+9.0%) and 432 flip-flops (+3.6%), tree 1,462 (+6.2%) and 1,916 (+1.2%); the REFCLK_SYS lock-loss timer takes the clocks and resets from 63 to 91 LUT sites (+44.4%) and from 63 to 82 flip-flops against at most 5%, so make resources fails (make resources; doc/unit_resources.inc; known issue 20) |
| Same pins and clocks | met | `git diff 87fcb6d a1b640c -- constr/` is empty |
| Every clock met in the routed whole design, hold too, on the committed seed and one of three others, all four reported | met | seeds 1, 2 and 4 meet every check; seed 1: left ADC word clock 149.48, right 139.78 (120.02), clk_dp 93.31 (80), clk_link 171.23 (150), clk_mem 114.80 (100), host_sck 130.48 MHz (50); seed 3 misses clk_dp at 73.02 MHz; no hold violation on any seed (make seeds; known issue 19) |
| Every clock crossing within its bound | met | all four seeds; host_cs_n pin to sck 5.32 to 6.85 ns against 8.00, sck to dp 8.63 to 10.16 against 20.00, refclk_sys to mem 2.93 to 3.69 against 10.00 |
| Placer holds every constrained cell in its region | met | 0 cells outside their regions on all four seeds |
| Interface timing budgets with assumed figures marked | met except assumed items | routed I/O delays of seed 1 (host quad-SPI input 1.74 to 7.39 ns, output 2.90 to 3.34 ns, TRIG 2.68 to 3.14 ns, AFE SPI 3.52 to 5.72 ns; make io-timing); the specification's budget table still holds seed 1 of release 2; no figure for the ADC, link and SD_CLK paths (known issue 7) |
| Line coverage of the RTL, 90% | met | 97.0% of 2,471 RTL lines over all 56 scenarios, every one passed (make coverage) |
| Netlist smoke test | met | short and aperture_lines on the synthesized netlist, 712 and 832 frames bit for bit, 19,553 and 12,097 checks passed (make netlist-smoke) |
| Four-state run shows no unknown control output after reset | met | short 19,618 and aperture_lines 12,162 checks passed, control outputs judged from 12.5 ns after RESET_N at 623,985 and 373,808 changes, 0 unknown, 0 assertion errors (make test-top-icarus) |
| Trained sampling point within 0.05 ns of the eye centre | not met at +/-0.20 ns jitter | data lanes 0.031, 0.043 and 0.058 ns at no jitter, +/-0.06 and +/-0.20 ns (8 of 7,200 over at +/-0.20 ns); frame clock lane 0.082, 0.061 and 0.101 ns (1, 2 and 38 of 400 over) (make capture-sweep on a clean checkout of a1b640c; known issue 2) |
| Bitstream packs | met | ecppack --compress of seed 1, 1,475,023 bytes (make bitstream; the bitstream is not committed) |

The review table of doc/design_review.rst names the test or run of every row; rows 61 to 81 come
from this release, and row 60 is closed by the eye rescan test.

### Release 2.2

Release 2.2 mends what driving bf_top at its ports found: valid frames with other REFCLK edges'
samples in lines triggered at a phase move or first after a dp reset, no wake after a time-out,
the buffer release at the largest LATENCY, CAPTURE_PHASE after a dp reset in standby, and two
flow checks that passed too much. VERSION reads 0x00020200. Its figures come from the
clean-checkout make results of 80bb129 (runs/release-2.2) unless the row names another run.

| Requirement | Status | Figure and run |
|---|---|---|
| Lines at or after a phase move, and the first after a dp reset, exact or invalid | met in simulation | reach_move, reach_cleared, reach_dp_reset and reach_dp_reset_edge3 pass: every frame exact, or invalid with beam data 0 only where a tap reads a word from before the move (28, 30, 10 and 22 failures on the release 2.1 RTL); test-dp-stale 35,474 frames, 0 failed, 13,282 wrong without the guard (make test; review row 82; known issue 9) |
| Realignment within 200 us after a wake, also after a time-out | met in simulation | wake_clock_timeout and wake_train_timeout, three variants each, align with no host access within 200 us of the first return at the pins, WAKES steps and WAKE_TIME is never below the time at the pins (36 and 39 failures on the release 2.1 RTL); worst sequence in the ADC testbench 195.838 us, WAKE_TIME 196 (make test; review row 83; known issue 21) |
| Every line armed up to LATENCY 2P - n + 17 | met in simulation | spacing_limit (1,200-sample lines, LATENCY 1,409) and spacing_limit_1500 (LATENCY 1,709) with every frame valid and UNDERRUNS 0 (2,401 and 3,001 failures on the release 2.1 RTL); test-gen at 609 and 610 (make test; review row 84) |
| CAPTURE_PHASE cleared by dp | met in simulation | standby_capture reads 0 after a dp reset in standby with the frame toggles at 1 (0xA on the release 2.1 RTL), and the arrival ticks again after the wake (make test; review row 85) |
| RTL matches the model bit for bit | met in simulation | all 63 top-level runs pass with every frame compared (make test) |
| Every clock met in the routed whole design, hold too, on the committed seed and one of three others, all four reported | met | seeds 1 to 4 meet every check; seed 1: left ADC word clock 143.47, right 146.35 (120.02), clk_dp 90.69 (80), clk_link 166.11 (150), clk_mem 114.44 (100), host_sck 138.89 MHz (50); lowest clk_dp 84.60 MHz on seed 2; no hold violation on any seed (make seeds) |
| Every clock crossing listed, synchronized and bounded | met | all four seeds; a bound of none accepted only at an asynchronous set or clear; host_cs_n pin to sck 5.05 to 5.27 ns and host_io pins to sck 5.11 to 6.60 ns against 8.00, sck to dp 8.43 to 12.20 against 20.00, PLL locks to dp 5.35 to 6.30 against 12.00, lock nets judged on their post-route delays (review row 86) |
| Interface timing budgets with assumed figures marked | met except assumed items | every pad figure of every seed within its pad limit and every SDRAM pin register in its I/O cell (pad check); seed 1 host input 1.65 to 5.26 ns, output 2.90 to 3.28 ns, enable 2.92 to 3.41 ns, TRIG 2.27 to 3.30 ns, AFE SPI 4.52 to 5.62 ns (make io-timing); no figure for the ADC, link and SD_CLK paths (known issues 7 and 22) |
| Placer holds every constrained cell in its region | met | 0 cells outside their regions on all four seeds |
| Units a third faster than their clocks out of context | met | gen_group 153.6, gen_sequencer 145.5, dp_unit 175.96, partial_sum_tree 166.42, read_guard 185.60, adc_dp 188.6 MHz against 107; adc_rx 178.8 and 180.3 against 160; link_core 229.83, 218.25 and 209.64 against 200; mem_top 171.20 against 133; host_top 192.90 against 67 (make ooc) |
| Generator group and partial-sum tree grow by under a tenth, other units by at most 5% | not met for the clocks and resets | group 1,353 LUT sites (+9.0%), tree 1,464 (+6.4%), every other unit of release 1.0 within 3.5%; clocks and resets 91 LUT sites (+44.4%) and 82 flip-flops (+30.2%), as in release 2.1; the stale read guard is a new unit of 1,673 LUT sites and 1,000 flip-flops (make resources; doc/unit_resources.inc; known issue 20) |
| Routed design fits the device | met | 53,365 of 83,640 TRELLIS_COMB, 42,789 flip-flops, 1,555 RAM write slices, 143 of 208 EBR, 80 of 156 multipliers (make seeds) |
| Same pins and clocks | met | `git diff 87fcb6d 80bb129 -- constr/` is empty |
| Delay accuracy, 99.9% of samples beyond the minimum focal depth within 1/8 sample | met | 0 misses of 468,713,472, worst 0.0155 sample (make accuracy) |
| Back-to-back 2,048-sample lines at 4.9 kHz never starve | met | long 83,836 and long_aperture 83,838 checks passed (make test-top-long); worst margin 140.69 us in the model (make event-timing) |
| 1,024-event scan loads in under a second, aperture bit clear and set | met in simulation | 1,048,576 table words in 0.361 s (2.906 Mword/s) with the bit clear and set, 0 dropped, 1,769 fetches during 1,768 lines, longest refresh gap 7.80 us, load_full 7,578,880 and load_aperture_full 7,578,882 checks passed (make test-top-load on a clean checkout of 80bb129, 3,717 and 3,805 s side by side with make results; runs/release-2.2) |
| Line coverage of the RTL, 90% | met | 98.1% of 2,538 RTL lines over all 67 scenarios, every one passed (make coverage) |
| Netlist smoke test | met | short and aperture_lines on the synthesized netlist, 712 and 832 frames bit for bit, 19,553 and 12,097 checks passed (make netlist-smoke) |
| Four-state run shows no unknown control output after reset | met | short 19,618 and aperture_lines 12,162 checks passed, control outputs judged from 12.5 ns after RESET_N at 623,985 and 373,808 changes, 0 unknown, 0 assertion errors (make test-top-icarus) |
| Trained sampling point within 0.05 ns of the eye centre | not met at +/-0.20 ns jitter | the receiver's training is that of release 2.1, whose capture sweep stands (known issue 2); not run again |
| Bitstream packs | met | ecppack --compress of seed 1, 1,508,750 bytes (make bitstream; the bitstream is not committed) |

The review table of doc/design_review.rst names the test or run of every row; rows 82 to 88 come
from this release.

## Known issues

1. Seed 3 of release 1.0 misses the crossing host_cs_n pin -> sck (8.46 ns against 8.00),
   because CS_N gated the enable of every held request bit of the host port. Seeds 1, 2 and 4
   meet every check, so the seeds rule holds for release 1.0. The gate was dropped in release 2
   (runs/host-cs-enable). Detours of the left side's training engine enables were cleared on
   four seeds of release 1.0 (runs/pnr-training-commands), and one of that kind can come back on
   another placement: two routed seed 1 runs of single changes before release 2.1 missed the
   left ADC word clock at 119.19 and 119.70 MHz against 120.02, on a path from a lane's write
   address copy or the eye register to the training engine (runs/sys-lock-timer,
   runs/adc-handover-fix).
2. The trained sampling point misses the 0.05 ns allowance of the ADC capture budget at the
   budget's +/-0.20 ns of data jitter. make capture-sweep on a clean checkout of the release 2.1
   commit gave up to 0.058 ns on a data lane (8 of 7,200 trainings over 0.05 ns) and up to 0.101 ns
   on the frame clock lane (38 of 400), while without jitter and at +/-0.06 ns every data lane is
   within 0.031 and 0.043 ns (runs/release-2.1). Release 2 gave 0.058 ns (5 over) and 0.078 ns (32
   over); the receiver with only the crossing-tap change repeated those figures, so the difference
   comes from the extra word clock after LOADN, which moves each scan against the random jitter.
   Jitter moves the ends of a run that a pass of 24 observed word clocks sees, and the frame clock
   lane has only two edges per frame. A copy that observes each tap for 48 word clocks kept every
   data lane within 0.048 ns, with the frame clock lane still up to 0.088 ns, but took the worst
   realignment to 227.8 us against 200 us, so the receiver keeps 24 (runs/capture-observe). The
   remaining eye margin stays positive (specification, ADC capture). The capture-sweep target fails
   as it should, and seed 1 at +/-0.20 ns in make test is the listed known miss
   (runs/capture-centre, runs/adc-rescan-grid).
3. The cut-run centre uses 42 taps as half a bit, which rests on the assumed 25 ps DELAYF tap;
   no tap calibration is made, and the DELAYF tap size could not be read from the vendor's
   documentation here. No document read here gives a time from the release of LOADN to the
   first MOVE, so the one word clock that the receiver leaves and that the DELAYF model demands
   is the design's own rule. The allowed lag of AFE1 and AFE2 behind the later bit clock (25 us,
   limit 29.0 us) is a requirement on the AFEs and the board that no datasheet confirms.
4. The ADC receivers use more LUT sites per side than estimated, because their training engines
   hold per-lane records, eyes and crossings, and the host port more than estimated, because the
   64 gains and 16 AFE command words are registers read through one multiplexer
   (doc/unit_resources.inc).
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
   edge (link slot t + 21). phase_move_slot12 moves onto slot 12 of an epoch and measured
   1,066.2 ns in link slot t + 21, and the testbench window has no slot to spare there (a copy
   with 20 slots fails it, runs/phase-move-handover). The receiver model relocks at every grid
   change and hides three frames each time.
9. The frames of a line still running at a TRIG phase move whose link slots fall inside the grid
   search are not sent and are not counted (stated in the Interface Specification). Every other
   frame keeps its link slot t + m + LATENCY after a move of one, two or three dp cycles in either
   direction (phase_move_back_line and the eight two- and three-cycle runs at DECISION_EDGE 2
   and 3). A line triggered at or after a move, or first after a dp reset, is exact except for
   the frames with a tap that reads a word the move left wrong, which carry the invalid flag with
   beam data 0 (review row 82). The guard keeps one mark for both sides, so a renumbering on one
   side also flags the older words of the other, and a second mark within 2,048 samples widens
   the first to a range, so good words between the two are flagged as well. A write of AFE_PIPE
   or DECISION_EDGE while lines run renumbers the samples without a mark. The top-level runs
   whose lines read words before their trigger slot (reach_move, reach_cleared, reach_dp_reset,
   reach_dp_reset_edge3 and reach_dp_reset_wait) move by one dp cycle only, and their dp reset
   does not retrain the lanes. They take a cleared or dropped word as a range, so they accept an
   invalid frame that reads only words below it. Only these runs count the element front end's
   drops against the wait that the cuts call for; test-dp-moves checks that a drop comes only in
   the first cycle of a trigger slot and never at the first trigger after a reset, and that no
   sample waits longer than one slot. In the other top-level runs with a line across a move, the
   testbench takes the front end's own drop as the reason for the invalid frames that follow it. A module whose phase stays on the grid of the move flags nothing, so the invalid frames
   can differ between the tiles of one system. A line triggered before a move carries the
   invalid flag with beam data 0 on every later frame when the element front end
   drops a strobe, or when the handover renumbers the samples or clears the sample of the
   trigger slot (specification, Sample handover at a phase move). A TRIG halfway between two
   REFCLK edges is counted on the edge that the left side's handover gives. A right side that
   arrives on another tick keeps a numbering one index off the slot count on that grid, with its
   alarm raised (review row 79). Every top-level run delivers the frames of both sides on tick 0
   of the first grid, so only test-adc-handover has the two sides on different ticks.
10. A trigger that comes while both coefficient buffer halves are held by the two events before
    it gets no half, and its line underruns although its spacing is legal. This happens when
    LATENCY exceeds 2P - n + 17 samples (P the trigger spacing, n the line length), for example
    every third 1,200-sample line at the minimum spacing with LATENCY 1,410 or more; lines of
    1,826 samples or more are not affected at the largest LATENCY of the corner tile table. Lines
    shorter than 1,172 samples at the minimum spacing underrun on the fetch time at any LATENCY.
    A TRIG one dp cycle early at the limit moves the phase forward, which ends line k a slot later,
    so its line underruns. The limit is specified, and spacing_limit and spacing_limit_1500 run it
    at top level.
11. The minimum segment length measured in the RTL is 19 samples against the specified 32, and
    the minimum trigger spacing is the previous line plus 68 slots against the specified 80;
    both leave margin, and the specification keeps its figures.
12. The event numbers restart at 0 after a dp reset, and a dp reset forces a full retrain of the
    lanes (about 41.6 us of invalid frames plus LATENCY + 64 slots).
13. table_loaded is the host's own declaration; the module cannot check that the whole table
    was loaded again. The 50 ns first access after RESET_N (counted from the later of RESET_N
    and the PLL_SYS lock) rests on routed items marked assumed. A PLL_SYS lock loss is timed on
    REFCLK_SYS (the table is kept up to 53.55 us and lost from 53.70 us, runs/sys-lock-timer).
    A stop of REFCLK_SYS itself is not timed, and the rule assumes that clk_mem keeps its rate
    until LOCK falls. status_irq is high after RESET_N until the host clears table_lost.
14. The four-state run covers the short scenario and aperture_lines of one module and judges
    the outputs of bf_top; the netlist smoke test is zero-delay and two-state and runs the same
    two. The other aperture cases, the resets, stalls and the two-module build run in the
    Verilator RTL builds only.
15. REFCLK_LINK is specified to carry the same reference as REFCLK_SYS; no frequency offset was
    run.
16. The whole-table loads (make test-top-load, with the aperture bit clear and set) put the AFEs
    in standby once the case lines are over, so the lines during the load are checked on sync,
    kind and event only. With the bit set, the aperture is checked bit for bit on the five case
    lines only, and the block 3 words of the later fetches only through the closing ECC counters
    and UNDERRUNS. The load figures come from their own run, not from make results.
17. A LATENCY above the window of the loaded table but at most the clamp of 2,074 is accepted,
    so the deepest taps read replaced delay-line words and the frames are sent valid (2,036 to
    2,074 for the corner tile table). The host must keep LATENCY inside the window of its table,
    and only the simulation assertion of dp_unit reports such a read. The clamp assumes AFE_PIPE
    8; with AFE_PIPE p below 8 the largest LATENCY of the zero delay law is 2,066 + p (review
    rows 69 and 70).
18. The model's line outcomes take the fetch of an event as starting when its buffer half is
    released, but the SDRAM serves one fetch at a time, so a fetch can wait for the one before
    it. The aperture cases are generated with the fetches in series (serial_fetch) and hold
    with it; the older cases keep the default, whose outcomes hold because a fetch takes about
    945 samples in the RTL against the 1,400 of the model's bound. Turning serial_fetch on for
    every case makes the underrun case depend on SDRAM timing, so it stays off there.
19. All four seeds of release 2.2 meet every check, with clk_dp at 84.60 MHz on seed 2 the lowest.
    Seed 3 of release 2.1 missed clk_dp at 73.02 MHz against 80.00, on the coefficient broadcast
    inside quadrant 1: a generator group's local bus register 22 columns from the distributed RAM
    of another group's element (7.61 ns of routing). Seeds 1, 2 and 4 meet every check, so the
    seeds rule holds (runs/release-2.1). The first release 2.1 candidate, 1f779a2, missed it with
    seed 1 (left ADC word clock 117.77 MHz) and seed 4 (clk_dp 70.70 MHz). Three further runs, each
    fixing the path of the last, missed the left ADC word clock on other paths of the left training
    engine, whose rows were over 90% full of LUTs, until the left region was widened by two columns
    (runs/pnr-seeds-2.1).
20. make resources fails on releases 2.1 and 2.2: the REFCLK_SYS lock-loss timer takes the clocks and
    resets from 63 to 91 LUT sites (+44.4%) and from 63 to 82 flip-flops (+30.2%) against the
    5% that the aperture upgrade allows every unit but the generator group and the partial-sum
    tree. The timer counts up to 1,073 REFCLK_SYS periods in 11 bits, and that count alone is
    more than the 3 flip-flops that 5% of 63 allows. No timer that judges a loss against the
    refresh limit on a clock outside PLL_SYS fits the allowance, so no smaller form was tried.
    The allowance is kept, and the growth is listed.
21. WAKE_TIMEOUT counts from the first bit clock return, so a WAKE_TIMEOUT shorter than the wake
    itself (up to 196 us in the worst sequence the budget allows) ends a wake that would have
    aligned in time. A clock that returns before a time-out belongs to the wake that timed out
    and starts no new one. The closest wakes of wake_clock_timeout and wake_train_timeout align
    8.9 and 12.0 us before their WAKE_TIMEOUT (runs/release-2.2).
22. The pad limits are the budget items with their margins. The host enable is judged against the
    data limit, the host inputs against the 10 ns CS_N lead with no host clock-to-out, and no
    figure holds the pad buffers or the clock insertion (known issue 7). The PLL lock nets are
    judged on their route delay alone, without the setup of the flop. RESET_N drives the
    synchronous reset of the rst_link synchronizer in refclk_link (review row 88).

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
