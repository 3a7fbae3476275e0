# Release 2.1: Clean-Checkout Release Runs of a1b640c

## 1. Run

Release 2.1 is commit a1b640c. Its RTL is that of d7a2f6f, on which the seeds runs of
runs/pnr-seeds-2.1 were made, and it replaced the first candidate 1f779a2
(runs/release-2.1-candidate). The commit was cloned into an empty folder on a freshly replaced
machine, and `make -j12 results` ran there with an empty HOME, for 1,333 s of wall time. The
capture sweep and the two whole-table loads ran at the same time from two more clean clones of
the same commit. The LPF and the pin plan are those of release 1.0 (`git diff 87fcb6d a1b640c --
constr/` is empty). Every stage passed except resources, because the clocks and resets grew beyond
their allowance, and flow/results_report.py ended with `FAIL resources: exit 2`.

The stages and their figures are listed in the table below.

| Stage | Exit | Seconds | Figures |
|---|---|---|---|
| test | 0 | 825 | all 52 top-level runs passed bit for bit, lock_loss_long 21,053 checks and the eight two- and three-cycle phase moves among them; test-adc-handover 96 moves, 0 failed (planted offset 88 failed); worst realignment 195.838 us, WAKE_TIME 196 us; every planted fault caught |
| accuracy | 0 | 25 | 0 misses of 468,713,472 beyond 0.125 sample, worst 0.0155 sample |
| event-timing | 0 | 5 | worst margin 140.69 us, longest refresh gap 7.80 us |
| aperture-check | 0 | 31 | 0 misses of 262,144, turn-on 163 to 439 |
| ooc | 0 | 74 | gen_group 153.6, gen_sequencer 139.0, dp_unit 175.96, partial_sum_tree 166.42, adc_dp 188.2 MHz against 107; adc_rx 178.8 and 180.3 against 160; link_core 229.83, 218.25 and 209.64 against 200; mem_top 171.20 against 133; host_top 209.16 on host_sck against 67 |
| synth | 0 | 158 | |
| seeds | 0 | 830 | seeds 1, 2 and 4 meet every check, seed 3 misses clk_dp (section 2) |
| bitstream | 0 | 2 | ecppack --compress of seed 1, 1,475,023 bytes |
| io-timing | 0 | 4 | host quad-SPI input 1.74 to 7.39 ns, output 2.90 to 3.34 ns, enable 3.09 to 3.82 ns, TRIG 2.68 to 3.14 ns, AFE SPI 3.52 to 5.72 ns, SDRAM outputs 3.55 to 3.64 ns |
| resources | 2 | 145 | clocks and resets 63 to 91 LUT sites (+44.4%) and 63 to 82 flip-flops (+30.2%) against at most 5% |
| test-top-icarus | 0 | 444 | short 19,618 and aperture_lines 12,162 passed, 0 unknown at 623,985 and 373,808 changes, 0 assertion errors |
| test-top-long | 0 | 244 | long 83,836 and long_aperture 83,838 passed |
| netlist-smoke | 0 | 591 | short 712 frames, 19,553 passed; aperture_lines 832 frames, 12,097 passed |
| coverage | 0 | 1,333 | 97.0% of 2,471 RTL lines over all 56 scenarios, every one passed |

The resources report ends with these lines:

```
Clocks and resets                           63        91    +44.4% 63     82    +30.2% at most 5%
MISS growth Clocks and resets: sites 63 to 91 (+44.4%), allowed at most 5%
MISS growth Clocks and resets: ff 63 to 82 (+30.2%), allowed at most 5%
FAIL: 2 unit figures grew beyond their allowance over release 1.0
```

## 2. Routed seeds

The table gives Fmax per clock in MHz after routing, with the constraint.

| Clock | Constraint | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| $glbnet$adc.left.clk_adc | 120.02 | 149.48 | 148.52 | 136.56 | 141.16 |
| $glbnet$adc.right.clk_adc | 120.02 | 139.78 | 141.76 | 132.68 | 135.85 |
| $glbnet$clk_dp | 80.00 | 93.31 | 91.80 | 73.02 (miss) | 89.24 |
| $glbnet$clk_link | 150.01 | 171.23 | 182.28 | 169.98 | 169.75 |
| $glbnet$clk_mem | 100.00 | 114.80 | 111.20 | 122.61 | 143.47 |
| $glbnet$host_sck$TRELLIS_IO_IN | 50.00 | 130.48 | 165.04 | 157.46 | 174.46 |
| $glbnet$refclk_link$TRELLIS_IO_IN | 20.00 | 322.27 | 300.03 | 333.11 | 294.03 |
| $glbnet$refclk_sys$TRELLIS_IO_IN | 20.00 | 328.95 | 273.00 | 288.93 | 315.56 |

No seed has a hold violation or a cell outside its region, and nextpnr took 12 to 14 minutes per
seed. Every crossing is inside its bound on all four seeds (host_cs_n pin to sck 5.32 to 6.85 ns
against 8.00, sck to dp 8.63 to 10.16 against 20.00, refclk_sys to mem 2.93 to 3.69 against
10.00). The design uses 51,120 TRELLIS_COMB, 42,480 flip-flops, 1,555 RAM write slices, 143 EBR
and 80 multipliers. The four seeds gave the same Fmax figures as the seeds run of d7a2f6f, and
the seed 1 placement picture is the same file (placement-seed1.png).

The seed table ends with this line:

```
PASS: seeds [1, 2, 4] meet every check, the committed seed 1 among them
```

Seed 3 misses clk_dp on the coefficient broadcast inside quadrant 1. A local bus register of
group 3 drives the distributed RAM of an element of group 0, 22 columns away:

```
Info:   clk-to-q  0.40  0.40 Source gen.quadrant[1].group[3].generators.local_bus_TRELLIS_FF_Q_91.Q
Info:    routing  7.61  8.01 Net gen.quadrant[1].group[3].generators.local_bus[22] (96,23) -> (74,16)
Info:                          Sink gen.quadrant[1].group[0].generators.element[1].turn_on.0.1$DPRAM_COMB2.D
Info: 1.29 ns logic, 12.40 ns routing
```

## 3. Capture sweep and table load

make capture-sweep on its own clean clone gave a worst data lane of 0.031, 0.043 and 0.058 ns at
no jitter, +/-0.06 and +/-0.20 ns (8 of 7,200 trainings over 0.05 ns at +/-0.20 ns), and a frame
clock lane of 0.082, 0.061 and 0.101 ns (1, 2 and 38 of 400 over). These are the figures of
1f779a2, whose receiver is the same. The target fails as it should:

```
capture-sweep: 150 of 150 runs, 21600 data lanes, worst 0.058 ns, frame clock lane worst 0.101 ns
make: *** [mk/capture.mk:134: capture-sweep] Error 1
```

make test-top-load ran the whole-table loads with the aperture bit clear and set side by side on
a third clean clone. Both passed, load_full with 7,578,880 checks in 3,333 s and
load_aperture_full with 7,578,882 checks in 3,312 s, and both gave the same load figures:

```
module 0: 1048576 table words in 360.786 ms, 2.906 Mword/s (186.0 Mb/s of payload), 0 dropped
module 0: 1769 fetches during the 1768 lines of the load, 1,024-event scan loads in 0.361 s
module 0 load: 1771 fetches, 241721 stream words during a fetch, 5289 during a refresh, 14168 refreshes inside fetches, longest refresh gap 7.80 us
module 0: link wire 7233881 whole frames, 0 cut or corrupt, 0 off the slot grid
```

The AFEs were in standby during the load, so its 112,896 frames were checked on sync, kind and
event only (known issue 16), and the module realigned after the standby with WAKE_TIME 42 us.

## 4. Not run or not met

The growth allowance of the clocks and resets is not met, and the capture point misses its
allowance at +/-0.20 ns. Seed 3 misses clk_dp, which the seeds rule allows. Nothing was run on
hardware.
