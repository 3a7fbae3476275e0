# Regions, Placers and Routers on Seed 1

## 1. Runs

All runs placed and routed the netlist of commit 842b6d0 (generator state in distributed RAM:
29,092 LUT4, 6,013 CCU2C, 1,272 DPR16X4, 39,784 flip-flops, 143 DP16KD, 80 MULT18X18D) on seed 1
with nextpnr-ecp5 0.11.1 and the committed LPF. They differ in the region script (flow/regions.py
at the commit named), the placer and the router. None of them is the release run; they decided
the settings of it.

| Run | Regions | Placer | Router | Outcome |
|---|---|---|---|---|
| A | 842b6d0, renamed carry cells unconstrained | static | router1, router2 | strict legalisation of 55,166 cells did not end within 20 minutes; stopped |
| B | same, and 3734a3e (chains grouped by FCO) | HeAP | router2 | stopped: "Unable to find legal placement for cell '$nextpnr_CCU2C_472$CCU2_COMB0'" |
| C | cbcdecd, chains grouped with the flip-flops on their sums | HeAP | router2 | overuse flat at 2,372 wires after 23 iterations; stopped |
| D | same | static | router2 | overuse 439 at iteration 32, then rising to 1,134 at iteration 67; stopped |
| E | same, with the router2 heat map | static | router2 | as D; heat map below |
| F | same placement as E | static | router1 | 172,584 of about 242,000 arcs left after 742 s; stopped |
| G | no regions | static | router2 | routed in 1,157 s (80 iterations), clk_dp 47.58 MHz |

## 2. Causes and fixes

Run B showed why run A stalled. The packer renames some carry cells, and a chain whose sum
flip-flops carried another region than the chain could not be placed at all: synthesis had
merged the slot counters of the sequencer and the link framer into one chain, whose flip-flops
were named for the centre region and whose carry cells for the link region. The region script
now groups every carry chain with the flip-flops its sums drive and gives the group the region
of most of its members (commit cbcdecd).

The static placer bounds cells only by the die in its global placement; the regions act in its
legalisation and refinement. It still gave the shorter wire and the better estimates of the
two placers:

| Run | Placer | HPWL after legalisation | clk_dp estimate | clk_mem estimate | clk_link estimate |
|---|---|---|---|---|---|
| D, E | static, regions | 437,253 | 73.38 | 128.85 | 152.30 |
| C | HeAP, regions | 538,138 (legal wire) | 65.88 | 82.38 | 198.69 |
| G | static, no regions | 459,717 | 64.83 | 102.87 | 129.23 |

Router2's heat map of run E put its last 440 to 850 overused wires at X 31 to 37, Y 18 to 28,
the edge of the host region nearest the quadrants, on the host register address and write-data
nets and the gain read path:

```
host.regs.address[0],20
host.regs.address[1],16
host.write_data[1],15
host.write_data[7],12
```

The host register file was therefore taken out of the regions (commit 12c4efc); the SPI, FIFO
and trigger logic stay in the host region. Router1 on the same placement (run F) was far behind
router2 after the same time, so router2 is the router of make pnr.

Run G routed but missed clk_dp by far. Its critical path started at one flip-flop of the
broadcast copy in group 15 and crossed the die to an element RAM read address of group 14:

```
clk-to-q  0.40  0.40 Source gen.quadrant[3].group[3].generators.local_bus_TRELLIS_FF_Q_7.Q
routing  16.40 16.80 Net gen.quadrant[0].group[0].generators.local_bus[12] (57,20) -> (89,91)
```

Synthesis had merged the 4 quadrant copies and the 16 group copies of the generator bus, and
the 16 per-unit tag pipelines of the datapath, into single registers, because they are equal.
The synthesis script now keeps those copies (commit 0b3a69d). The merged copies also explain
much of the congestion of the earlier seeds, since single registers drove nets that spanned the
die.

| Run G figure | Value |
|---|---|
| clk_dp | 47.58 MHz (80 required) |
| clk_link | 125.75 MHz (150 required) |
| clk_mem | 117.11 MHz |
| adc.left / adc.right | 126.14 / 133.98 MHz |
| hold violations | 0 |
| dp -> adc_r crossing | 8.14 ns against 8.00 ns |

## 3. Not checked

Only seed 1 was run, and only run G finished routing. Its placement picture, with generator and
datapath cells shaded by quadrant, is placement-no-regions.png; it shows the quadrants mixed
across the die. No region run finished, so the region check of a routed design was first made in
the release run.
