# Out-of-Context Timing of the Units

## 1. Run

Each unit was placed and routed alone with nextpnr-ecp5 0.11.1 `--out-of-context`, seed 1, against
its budget clock, which is a third faster than its clock in the device: 107 MHz for dp, 133 MHz for
mem, 160 MHz for the ADC word clocks, 200 MHz for the link and 67 MHz for the host SCK. The command
was `make -k ooc` on commit e55ea07; it re-ran every unit. The pad-bound I/O cells cannot be placed
out of context, so the ADC sides are timed without DELAYF and IDDRX2F, the link core without its
ODDRX2F and DELAYF cells, and the SDRAM controller without its ODDRX1F.

## 2. Result

Every unit met its budget. The table gives the run of `make -k ooc` on commit 559c540 (generator
state in distributed RAM, shared ADC training with the stable eye choice, registered link ring
output), which took 7 min on two jobs; the link core ran seeds 1 to 3, the other units seed 1.
The earlier figures are those of commit e55ea07.

| Unit | Clock | Budget MHz | e55ea07 MHz | 559c540 MHz | Verdict |
|---|---|---|---|---|---|
| gen_group (4 elements x 4 beams) | clk | 107 | 180.70 | 158.7 | pass |
| gen_sequencer (buffer read, SECDED, broadcast) | clk_dp | 107 | 135.80 | 153.3 | pass |
| dp_unit (front end and interpolator, 4 elements) | clk | 107 | 179.24 | 180.41 | pass |
| partial_sum_tree | clk | 107 | 172.95 | 166.42 | pass |
| adc_rx, left side (18 lanes) | clk | 160 | 173.3 | 160.7 | pass |
| adc_rx, right side (14 lanes) | clk | 160 | 162.3 | 169.2 | pass |
| adc_dp (crossing, indexing, patterns) | clk_dp | 107 | 193.2 | 187.1 | pass |
| link_core, seeds 1, 2, 3 | clk_link | 200 | 197.71 (seed 1) | 209.47, 217.20, 228.78 | pass |
| mem_top | clk_mem | 133 | 178.95 | 178.95 | pass |
| host_top | clk_dp | 107 | 133.82 | 134.63 | pass |
| host_top | host_sck | 67 | 189.00 | 173.73 | pass |
| host_top | clk_mem | 133 | 237.59 | 202.47 | pass |

The generator group lost speed with its state in distributed RAM, because the loop now runs from
the asynchronous RAM read through the 34-bit addition to the RAM write, and still leaves 48%
above its budget. The left ADC side clears its budget by 0.4%, on the lane word path.

## 3. Cause and fix

The link core first missed 200 MHz at 198.9 MHz on a path from the grid stamps through the
half-bit decision into the frame position. Commit e55ea07 registers the stamp differences first,
which moved the worst path to the ring read. On that netlist seed 1 reached 197.71 MHz, 1.1% short,
on a path from the block RAM output register through five LUT levels of the slot-match compare:

```
Info: Critical path report for clock 'clk_link' (posedge -> posedge):
Info:   clk-to-q  0.72  0.72 Source ring.block[2].ram.DOB8
Info:      setup  0.00  5.06 Source serializer.read_match_4_TRELLIS_FF_Q.DI
Info: 1.63 ns logic, 3.43 ns routing
```

Commit f358f17 registers the ring output in fabric before the compare. The stored slot bits are
compared from flops, and the result picks the ring frame or an idle frame in the gearbox instead
of on the way into the frame register. The frame reaches the gearbox in the same cycle as before,
so the latency and the frame timing at the pins are unchanged. The link unit test, which checks
the first-bit time of every line frame, gives the same frame counts as before at all five
edge-clock offsets. The worst link path now lies in the grid measurement:

```
Info: Critical path report for clock 'clk_link' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source grid.stamp[4]_TRELLIS_FF_Q.Q
Info:      setup  0.29  4.77 Source grid.spacing_ok_0_TRELLIS_FF_Q.LSR
Info: 1.80 ns logic, 2.97 ns routing
```

The table below compares both netlists on seeds 1 to 3. The earlier netlist was re-run on seeds
2 and 3 for it. `make ooc-link` now runs all three seeds and fails if any of them misses.

| Seed | clk_link before MHz | clk_link after MHz | clk_dp before MHz | clk_dp after MHz |
|---|---|---|---|---|
| 1 | 197.71 | 209.47 | 241.31 | 255.49 |
| 2 | 213.49 | 217.20 | 240.96 | 260.76 |
| 3 | 208.64 | 228.78 | 237.59 | 238.15 |

The link core uses 792 LUT4 and 1,106 flip-flops after the change, against 864 and 1,085 before,
and still 3 DP16KD. A run of seed 2 recorded earlier on the e55ea07 netlist, made while that change
was tested, gave 214.92 MHz, and the re-run above gave 213.49 MHz. In the whole device the link
clock runs at 150 MHz, and the first routed run gave it 177.21 MHz.

## 4. Not checked

Only seed 1 was run for each unit in this pass, except the link core, which was run on seeds 1
to 3. The link core has not been routed in the whole device since its change. The ADC sides are
1.4% (right) and 8% (left) above their budget, the thinnest margins among the units that pass.

## 5. Units changed later

The units whose RTL changed after commit 559c540 were run again with the same targets and
budgets, seed 1, each on the commit named:

| Unit | Clock | Budget MHz | Commit | MHz | Verdict |
|---|---|---|---|---|---|
| gen_group | clk | 107 | 407eb19 (`make ooc-gen`) | 158.65 | pass |
| gen_sequencer (slot timer with phase_next) | clk_dp | 107 | 407eb19 | 135.37 | pass |
| adc_dp (per-side sample logic) | clk_dp | 107 | 407eb19 (`make ooc-adc`) | 173.85 | pass |
| adc_dp (per-side index offset) | clk_dp | 107 | 3c3536e (`make ooc-adc ooc-dp`, 3 min 40 s) | 179.63 | pass |
| adc_rx, left side (per-lane counters and step copies) | clk | 160 | 3c3536e | 181.59 | pass |
| adc_rx, right side | clk | 160 | 3c3536e | 168.58 | pass |
| dp_unit | clk | 107 | 3c3536e | 180.41 | pass |
| partial_sum_tree | clk | 107 | 3c3536e | 166.42 | pass |
| mem_top (pin registers without syn_useioff) | clk_mem | 133 | 3c3536e (`make ooc-memhost`, 49 s) | 175.07 | pass |
| host_top (two-level read multiplexer, registered write strobe) | clk_dp | 107 | 3c3536e | 169.46 | pass |
| host_top | host_sck | 67 | 3c3536e | 192.46 | pass |
| host_top | clk_mem | 133 | 3c3536e | 230.57 | pass |

The per-lane copies of the word address, frame counter and step number raised the left side
from 160.67 MHz (407eb19) to 181.59 MHz, and the two registered levels of the host read
multiplexer raised host_top on clk_dp from 134.63 MHz (559c540) to 169.46 MHz. Out of context
mem_top has no pads, so the target drops the syn_useioff attribute of its pin registers.
