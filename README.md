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

It lints every unit and the whole design with Verilator, runs the model's tests, the unit
testbenches and probes, the top-level testbench (twelve scenarios against the model's frames),
synthesizes the whole design with synth_ecp5, packs it against constr/bf_top.lpf with nextpnr, and
runs the planted-fault check (flow/mutants.py, table in flow/mutants.tsv). It needs yosys with
read_slang, nextpnr-ecp5 with the Trellis database, Verilator 5, Icarus Verilog and Python 3 with
numpy, pytest and docutils (.ci/run installs the Python packages). Make `build/` a link to a folder
outside the checkout if the build should survive it.

Runs outside CI:

| Command | What it makes |
|---|---|
| `make pnr SEED=n` | full place and route of the whole design on one seed, with a summary and a placement picture in build/pnr/seedn |
| `make seeds` | synthesis and seeds 1 to 4 side by side |
| `make ooc` | out-of-context timing of every unit against its budget clock |
| `make accuracy` | delay accuracy over the full 1,024-event table |
| `make event-timing` | coefficient buffer timing at 4.9 kHz with fetch, refresh and host writes |
| `make results` | all of the above from committed files |
| `make bitstream SEED=n` | ecppack of a routed seed |
| `make test-top-long` | six back-to-back 2,048-sample lines at 4.9 kHz through the top-level testbench |

## Status

Figures come from the runs named, each recorded in runs/ with the commit it was made from.

| Requirement | Status | Figure and source |
|---|---|---|
| Delay accuracy, 99.9% of samples beyond the minimum focal depth within 1/8 sample | met | 0 misses of 468,713,472, worst 0.0155 sample (runs/accuracy) |
| Back-to-back 2,048-sample lines at 4.9 kHz never starve | met | worst margin 140.8 us in the model (runs/event_timing); six lines in Verilator with no underrun, 12,288 frames bit for bit (runs/long-lines) |
| RTL matches the model bit for bit on short scans | met | every top-level scenario passes, 712 frames of the short case bit for bit (make test-top) |
| Two modules with different lane skews show equal latency | met in simulation | two_modules scenario, frames of both modules in the same link slot |
| Latency identical across link, dp and lock-loss resets | met in simulation | link_reset, dp_reset, link_lock scenarios |
| Realignment within 200 us after AFE standby | met in simulation | 57.6 us with both sides together, 157.6 us with a 100 us side skew (make test-adc) |
| Units a third faster than their clocks out of context | met except the link | see runs/ooc |
| Every clock met in the routed whole design | open | first routed run: all clocks met except clk_mem at 99.93 MHz, no hold violation (runs/pnr-first-route); the four seeds with the fix did not finish routing (runs/pnr-seeds) |
| Seed robustness (committed seed and one of three others) | open | router1 converged on one of three attempts so far (runs/pnr-seeds) |
| I/O timing budgets | assumed figures only | doc/specification.rst; not checked against routed delays |
| 90% line coverage, netlist smoke test, Icarus four-state run of the whole design, bitstream | open | release items; coverage and the netlist smoke test not run, the four-state run fails (known issue 8) |
| Dynamic receive aperture (release 2) | not built | |

## Known issues

1. The only routed run of the whole design (seed 1 of the first netlist) missed clk_mem by
   0.07 ns; the register stage that fixes that path is in, but its four seeds had not finished
   routing (router1 still had about 50,000 arcs in conflict after 88 minutes, and router2 was
   left with 8,480 overused wires after nine iterations). Routing congestion is the open problem:
   next are quadrant regions and the generator rings in distributed RAM.
2. The link core misses its out-of-context budget of 200 MHz on seed 1 (197.7 MHz on the ring
   read into the slot match; seed 2 reaches 214.9 MHz). In the whole design the link clock met
   150 MHz with 177.2 MHz.
3. The ADC receiver uses about 2.8 times its LUT estimate (about 8,860 LUTs), the host port
   exceeds its estimate, and the delay generators hold about 25,900 flip-flops in their
   accumulator rings; the whole design uses 70% of the flip-flops.
4. One CLKDIVF per side clocks the IDDRX2F cells of both banks of the side; the routed run
   accepted it, and no hardware has shown it.
5. nextpnr 0.11.1 needs two workarounds: a zero-tap DELAYF on every link output, so that edge
   clocks are promoted in an order that gives the bridged right ADC bit clock ECLK0 of banks 2 and
   3, and an open CLK1 on each ECLKBRIDGECS.
6. The SDRAM read capture relies on assumed pad and board delays (0.6 ns setup margin in the
   budget); the SDRAM part is not chosen.
7. After PLL_LINK locks, the link can send a few misaligned frames before idle frames; receivers
   see them as CRC errors.
8. Icarus 13 cannot yet build the whole design: four tag-array constructs in rtl/dp stop its
   elaborator. With temporary copies of those files the four-state run of the short scenario
   reached its end with every control output known after reset, but every frame came out invalid
   and the coefficient words decoded with ECC errors (700 corrected, 1,945 uncorrectable), a
   fault between the SDRAM and the generators that Verilator does not show and that is not yet
   found. Four-state runs exist and pass for the host, mem, link and gen units alone.
9. The minimum segment length measured in the RTL is 19 samples against the specified 32, and the
    minimum trigger spacing is the previous line plus 68 slots against the specified 80; both
    leave margin, and the specification keeps its figures.
10. The event numbers restart at 0 after a dp reset, and a dp reset forces a full retrain of the
    lanes (about 57 us of invalid frames plus LATENCY + 64 slots).

## Layout

| Path | Content |
|---|---|
| rtl/ | SystemVerilog by unit: adc, gen, dp, link, mem, host, top, shared package and cells |
| sim/ecp5/ | simulation models of the ECP5 clock and I/O primitives |
| tb/ | unit testbenches, probes, top-level testbench and its models |
| model/ | bit-exact model, scan-table generator, accuracy and event-timing runs |
| tests/ | model tests, pin-plan tests and the generated cases in tests/cases |
| constr/ | the LPF, generated by flow/pinplan.py |
| flow/ | pin plan, utilization and log checks, routed-run summary, planted faults |
| runs/ | records of the runs that decided something |
| mk/ | the make fragments of each area |
