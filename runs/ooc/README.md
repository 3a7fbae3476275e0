# Out-of-Context Timing of the Units

## 1. Run

Each unit was placed and routed alone with nextpnr-ecp5 0.11.1 `--out-of-context`, seed 1, against
its budget clock, which is a third faster than its clock in the device: 107 MHz for dp, 133 MHz for
mem, 160 MHz for the ADC word clocks, 200 MHz for the link and 67 MHz for the host SCK. The command
was `make -k ooc` on commit e55ea07; it re-ran every unit. The pad-bound I/O cells cannot be placed
out of context, so the ADC sides are timed without DELAYF and IDDRX2F, the link core without its
ODDRX2F and DELAYF cells, and the SDRAM controller without its ODDRX1F.

## 2. Result

Every unit met its budget except the link core on seed 1.

| Unit | Clock | Budget MHz | Achieved MHz | Verdict |
|---|---|---|---|---|
| gen_group (4 elements x 4 beams) | clk | 107 | 180.70 | pass |
| gen_sequencer (buffer read, SECDED, broadcast) | clk_dp | 107 | 135.80 | pass |
| dp_unit (front end and interpolator, 4 elements) | clk | 107 | 179.24 | pass |
| partial_sum_tree | clk | 107 | 172.95 | pass |
| adc_rx, left side (18 lanes) | clk | 160 | 173.3 | pass |
| adc_rx, right side (14 lanes) | clk | 160 | 162.3 | pass |
| adc_dp (crossing, indexing, patterns) | clk_dp | 107 | 193.2 | pass |
| link_core | clk_link | 200 | 197.71 | fail |
| link_core | clk_dp | 107 | 241.31 | pass |
| mem_top | clk_mem | 133 | 178.95 | pass |
| host_top | clk_dp | 107 | 133.82 | pass |
| host_top | host_sck | 67 | 189.00 | pass |
| host_top | clk_mem | 133 | 237.59 | pass |

The link core's worst path runs from the ring's block RAM output register through the slot-match
compare:

```
Info: Critical path report for clock 'clk_link' (posedge -> posedge):
Info:   clk-to-q  0.72  0.72 Source ring.block[2].ram.DOB8
Info:      setup  0.00  5.06 Source serializer.read_match_4_TRELLIS_FF_Q.DI
Info: 1.63 ns logic, 3.43 ns routing
```

## 3. Cause and fix

The link core first missed 200 MHz at 198.9 MHz on a path from the grid stamps through the
half-bit decision into the frame position. Commit e55ea07 registers the stamp differences first,
which moved the worst path to the ring read above. A run of seed 2 on the same netlist, made while
that change was tested, reached 214.92 MHz. The ring-read path is not yet split, so the target stays
missed on seed 1 by 1.1%. In the whole device the link clock runs at 150 MHz, and the first routed
run gave it 177.21 MHz.

## 4. Not checked

Only seed 1 was run for each unit in this pass. The ADC sides are 1.4% (right) and 8% (left)
above their budget, the thinnest margins among the units that pass.
