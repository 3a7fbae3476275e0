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
script tests, the unit testbenches and probes, the top-level testbench (27 runs against the
model's frames, with drifting clocks, every reset alone, stalls and errors; two of them are known
misses that pass only while they fail exactly as listed), synthesizes the whole design with
synth_ecp5, packs it against constr/bf_top.lpf with nextpnr, and runs the planted-fault check
(flow/mutants.py, table in flow/mutants.tsv). It needs yosys with read_slang, nextpnr-ecp5 with the
Trellis database, Verilator 5, Icarus Verilog and Python 3 with numpy, pytest and docutils
(.ci/run installs the Python packages). Make `build/` a link to a folder outside the checkout if
the build should survive it; each stage is redone when the content of its inputs changes.

Runs outside CI:

| Command | What it makes |
|---|---|
| `make pnr SEED=n` | place and route of the whole design on one seed (static placer with the regions of flow/regions.py, router2), with region check, summary and placement picture in build/pnr/seedn |
| `make seeds` | synthesis, seeds 1 to 4 side by side, and the seed table build/pnr/seeds.md, which fails unless seed 1 and one other meet every timing check |
| `make bitstream` | ecppack of the routed configuration of the committed seed |
| `make io-timing` | routed pad-to-register and register-to-pad delays per interface of the committed seed |
| `make ooc` | out-of-context timing of every unit against its budget clock |
| `make resources` | per-unit synthesis figures beside the estimates (doc/unit_resources.inc) |
| `make accuracy` | delay accuracy over the full 1,024-event table |
| `make event-timing` | coefficient buffer timing at 4.9 kHz with fetch, refresh and host writes |
| `make test-top-long` | six back-to-back 2,048-sample lines at 4.9 kHz through the top-level testbench |
| `make test-top-icarus` | four-state run of the short scenario in Icarus with every control output checked |
| `make coverage` | line coverage of rtl/ over every top-level scenario |
| `make netlist-smoke` | the short scenario on the synthesized netlist with ECP5 cell models |
| `make test-top-load` | the whole 1,024-record table load at 50 MHz during fetches at 4.9 kHz (about 6 h) |
| `make results` | all of the above except the table load, from committed files |

## Status

Figures come from the runs named, each recorded in runs/ with the commit it was made from. The
routed figures come from commit 3c3536e (runs/pnr-closure).

| Requirement | Status | Figure and source |
|---|---|---|
| Delay accuracy, 99.9% of samples beyond the minimum focal depth within 1/8 sample | met | 0 misses of 468,713,472, worst 0.0155 sample (runs/accuracy) |
| Back-to-back 2,048-sample lines at 4.9 kHz never starve | met | worst margin 140.8 us in the model (runs/event_timing); six lines in Verilator with no underrun, 12,288 frames bit for bit (runs/long-lines) |
| RTL matches the model bit for bit on short scans | met | the frames of every top-level run match the model, 712 frames of the short case; the two known misses fail on other checks (make test-top) |
| Two modules with different lane skews show equal latency | met in simulation | two_modules run, frames of both modules in the same link slot |
| Latency identical across resets and retraining | met in simulation except adc and RESET_N | link_reset, dp_reset, link_lock, mem_reset, sys_lock and cs_cut runs pass; adc_reset and reset_n are known misses (known issues 12 to 14) |
| Realignment within 200 us after AFE standby | met in simulation | 58 us with both sides together, 158 us with a 100 us side skew, at most three scan passes (make test-adc, runs/adc-eye-choice) |
| 1,024-event scan loads in under a second | met in simulation | 0.361 s at 2.906 Mword/s with fetches at 4.9 kHz, 0 words dropped, 64 of 1,024 records run (runs/table-load) |
| Drifting clocks, stalls and errors in the top-level testbench | met in simulation | drift_within, drift_alarm, host_irregular, host_slow, link_phase, fifo_full, early, lane_error runs |
| Units a third faster than their clocks out of context | met | every unit on commit 559c540; gen again on 407eb19 (gen_group 158.7, gen_sequencer 135.4 MHz), adc and dp on 3c3536e (adc_dp 179.63, left side 181.59, right side 168.58, dp_unit 180.41, partial_sum_tree 166.42 MHz); host_top 169.46 MHz on clk_dp and mem_top 175.07 MHz on 3c3536e; link core 209.5, 217.2 and 228.8 MHz on seeds 1 to 3 against 200 (runs/ooc) |
| Every clock met in the routed whole design, hold too | met | seed 1 of commit 3c3536e meets every clock (clk_dp 85.81 MHz against 80, left ADC word clock 122.97 against 120), no hold violation (runs/pnr-closure) |
| Committed seed and one of three others, all four reported | met | make seeds on 3c3536e: seeds 1, 2 and 4 meet every clock with no hold violation; seed 3 misses the left ADC word clock (113.91 MHz) and clk_link (146.54 MHz) (runs/pnr-closure) |
| Routed design fits the device | met | 48,208 of 83,640 TRELLIS_COMB, 1,348 RAM write slices, 41,069 of 83,640 flip-flops, 143 of 208 EBR, 80 of 156 multipliers on seed 1 of 3c3536e (runs/pnr-closure, doc/unit_resources.inc) |
| Line coverage of the RTL, 90% | met on passing runs | 95.9% of 2,142 lines over 26 passing runs; make coverage itself has not completed, known issue 16 (runs/coverage) |
| Netlist smoke test | met | short scenario on the synthesized netlist of commit d405557, 712 frames bit for bit, 19,505 checks passed (runs/netlist-smoke) |
| Four-state run shows no unknown control output after reset | met | short scenario in Icarus on commit 086f488, 19,569 checks passed, 621,038 control-output changes with 0 unknown (make test-top-icarus, 12 min; runs/icarus-four-state) |
| Every port has its pin and I/O standard | met | constr/bf_top.lpf and doc/pins.rst from one plan (make test-pinplan) |
| Every clock crossing listed, synchronized and bounded | met on routed seeds | every crossing has a row and a bound; every crossing of all four seeds of 3c3536e is inside its bound, dp to mem 3.90 ns against 10.00 on seed 1 (runs/pnr-closure) |
| Interface timing budgets with assumed figures marked | met except assumed items | routed I/O delays of seed 1 of 3c3536e in the budgets, every margin positive; SDRAM pin registers in the I/O cells of the whole design, setup margins 2.30 ns commands, 2.35 ns DQ enable, 0.55 ns read data from a routed design of mem alone (runs/sdram-io-registers); no figure for the ADC, link and SD_CLK paths (specification, Routed I/O delays) |
| Equal-register copies equal their originals | met in simulation | every unit dp reset copy and every slot phase, sample index and test pattern copy compared at every dp edge of every RTL scenario, 0 differences; four planted differences each failed the short scenario (tb/top/copy_monitor.sv) |
| Bitstream packs | met | ecppack of seed 1 of commit 3c3536e, 1,448,814 bytes (make bitstream; the bitstream is not committed) |
| Placer holds every constrained cell in its region | not met | 17 of 63,440 constrained cells outside their regions on seed 1 of 3c3536e, 9 to 14 on the others (runs/pnr-closure) |
| Dynamic receive aperture (release 2) | not built | |

Release 1.0 is not made. The routed design now meets every clock on the committed seed and two
of the other three seeds, but the region check fails on every seed, the review findings listed
below are open, make results has not been run from a clean checkout, and the dynamic receive
aperture of release 2 is not built. The figures of this table come from the commits named in
their runs; the routed figures from commit 3c3536e.

## Known issues

1. Seed 3 of commit 3c3536e misses the left ADC word clock (113.91 MHz against 120) and clk_link
   (146.54 MHz against 150), while seeds 1, 2 and 4 meet every clock. The left side shares its
   scan controller with 18 lanes along the whole left edge, and its margin on the committed seed
   is 2.5% (122.97 MHz); clk_dp keeps 7% (85.81 MHz), limited by the first read level of the host
   register file, whose gains are spread over the middle of the die. The attempts that led here,
   from 47.58 MHz on clk_dp, are in runs/pnr-regions, runs/pnr-release, runs/pnr-static-regions,
   runs/pnr-host-pipeline, runs/pnr-lane-counters and runs/pnr-closure.
2. The region check fails on every routed seed: the static placer left 9 to 17 registers outside
   their regions on commit 3c3536e, sequencer, subgroup sum and tag pipeline registers at the edge
   between a quadrant and the centre, a coefficient buffer EBR, and three wake control registers
   beside the left region. HeAP on the same
   rectangles held regions no better (23 cells outside) and router2 diverged on all four of its
   seeds, and regions cut out of the quadrants stalled HeAP's legalisation
   (runs/pnr-disjoint-regions).
3. The ADC receivers use 2,503 LUT sites per side against 1,600 estimated, after their training
   engines were shared per side; the dp side of the unit retimes every lane frame in flip-flops.
   The host port uses 2,279 against 1,800, because the 64 gains and 16 AFE command words are
   registers read through one multiplexer (doc/unit_resources.inc).
4. One CLKDIVF per side clocks the IDDRX2F cells of both banks of the side; the routed runs accept
   it, and no hardware has shown it.
5. nextpnr 0.11.1 needs two workarounds: a zero-tap DELAYF on every link output, so that edge
   clocks are promoted in an order that gives the bridged right ADC bit clock ECLK0 of banks 2 and
   3, and an open CLK1 on each ECLKBRIDGECS.
6. The SDRAM pin registers are in the I/O cells and the SDRAM budget holds in a routed design of
   mem alone, with 0.55 ns of setup margin left on read data. nextpnr reports neither the clock
   insertion delay nor the I/O register timing, and the SDRAM part is not chosen, so those figures
   stay assumed; the whole design's I/O delay table has not been taken again from a routed run
   with the registers in the I/O cells.
7. After a link reset the link stays low until the slot grid is found, which took 27.6 to 34.8
   slots in the unit runs but has no proven bound; a grid reload after a dp reset or a TRIG phase
   move can still cut the frame on the wire.
8. The four-state run covers the short scenario of one module, judges the outputs of bf_top only
   and starts 2 us after RESET_N; the netlist smoke test is zero-delay and two-state, and runs the
   short scenario only.
9. Verilator 5.046 evaluates the right-hand side of a delayed non-blocking assignment when the
   delay ends, so the DELAYF model gives wrong samples at taps of about one bit period and the
   delayed REFCLK_LINK of link_phase_late is 12.1 ns instead of 37.1 ns. In simulation the frames
   stay exact up to 0.5 ns of clock-to-data drift and fail at 0.7 ns, so the trained sampling
   point sits 0.35 to 0.55 ns off centre against the 0.05 ns of the capture budget.
10. The minimum segment length measured in the RTL is 19 samples against the specified 32, and
    the minimum trigger spacing is the previous line plus 68 slots against the specified 80; both
    leave margin, and the specification keeps its figures.
11. The event numbers restart at 0 after a dp reset, and a dp reset forces a full retrain of the
    lanes (about 58 us of invalid frames plus LATENCY + 64 slots).
12. An adc reset sets the capture alarms of both sides once TRIG has set the slot phase, because
    the side's aligned flag is cleared on the adc clock that the wake controller has stopped
    (adc_reset run, a known miss).
13. An access whose CS_N falls one dp cycle after RESET_N rises is ignored, because rst_cfg is
    released 25 to 37 ns after the pin; the required lead is not specified (reset_n run, a known
    miss).
14. RESET_N repeats the 100 us SDRAM power-up wait without refresh, so the table does not survive
    it and the SDRAM model reports 8 refreshes owed (reset_n run, a known miss).
15. The whole-table load run (make test-top-load, about 6 h) has not been run; the load time comes
    from 64 of the 1,024 records. The longest refresh gap during that load was 12.93 us against
    the 12.99 us limit.
16. make coverage has not completed a passing run: adc_reset and reset_n fail as listed above,
    and the load_full scenario alone runs for hours. Its 95.9% counts only the 26 runs that passed.
17. A fourth ADC scan pass is still possible when a lane's third centre lies more than 8 taps from
    both earlier ones or its eye is missing in one pass; it takes realignment to 114.2 us after
    the second clock return, which fits a side skew of up to 85.8 us only. Review findings 31 to
    35 (AFE lag behind the later bit clock, an underrun after a phase move during an arm, a double
    SATURATIONS count around hold cycles, an unbudgeted verification retry and the rounding of
    WAKE_TIME) are open.
18. nextpnr 0.11.1 prints hold violations only when there are some, so the summary reads zero
    from a complete final timing section and cannot tell a hold analysis that did not run.
19. REFCLK_LINK is specified to carry the same reference as REFCLK_SYS; no frequency offset was
    run.
20. make results has not been run from a clean checkout; its figures come from the separate runs
    named above.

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
