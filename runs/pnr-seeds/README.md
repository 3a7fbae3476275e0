# Four Seeds of the Whole Design

## 1. Run

`make seeds` synthesized commit 5d5677a, which adds the stream register stage and the registered
ADC sample index after the first routed run, and placed and routed seeds 1 to 4 side by side with
nextpnr-ecp5 0.11.1 (`--placer static`, the real LPF, no allow-fail option). Synthesis gave 48,633
logic cells, 58,718 flip-flops, 143 DP16KD and 80 MULT18X18D after packing.

## 2. Result

Every seed placed in about 25 minutes. None had finished routing when this record was written,
after 53 minutes of routing; the router was still left with 91,000 to 119,000 of its 242,000 arcs
in conflict and was clearing fewer than 20,000 per 10 minutes. No routed figure, hold check or
bitstream exists from this run, so the requirement that every clock meet on the committed seed and
one of three others stays open.

The placer's estimates, which the first routed run showed to be pessimistic (clk_dp 57.7 MHz
estimated, 82.8 MHz routed), are given below in MHz.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dp | 80 | 68.54 | 69.51 | 67.30 | 69.14 |
| clk_mem | 100 | 77.62 | 79.15 | 81.55 | 76.16 |
| clk_link | 150 | 123.30 | 127.10 | 164.91 | 118.44 |
| adc.left.clk_adc | 120 | 109.79 | 107.60 | 105.49 | 113.66 |
| adc.right.clk_adc | 120 | 115.29 | 122.38 | 110.55 | 120.45 |
| host_sck | 50 | 136.80 | 162.95 | 137.87 | 145.18 |

For comparison, the first routed run's netlist placed with clk_dp at 57.66 MHz and clk_mem at
78.08 MHz, so the estimates of this netlist are no worse; the change is in routing congestion.

```
Info: Routing 242264 arcs.
Info:    IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
Info:     479000 |    97721     380054 |   48   952 |     99563|      21.99    3187.64|
```

## 3. Router2 on the same placements

Seeds 2 and 4 of router1 were then stopped, and seeds 1 and 2 were placed again (the static placer
gives the same placement for the same seed) and routed with `--router router2`. Router2 cut the
overused wires from 80,775 to 8,480 in nine iterations on seed 1, but its last iterations removed
only about 6% each, and neither seed had finished when this record was written. Router1's seeds 1
and 3 were still left with 53,275 and 48,186 arcs after 88 minutes.

```
Info:     iter=1 wires=1134523 overused=80775 overuse=96676 archfail=NA
Info:     iter=5 wires=1205774 overused=14623 overuse=14866 archfail=NA
Info:     iter=9 wires=1225846 overused=8480 overuse=8561 archfail=NA
```

## 4. Cause and next step

The first routed run converged on seed 1 in 47 minutes, while its seed 2 stalled in the same way as
all four seeds here, so router1 on this design depends on the placement. The design uses 70% of the
flip-flops, most of them in the accumulator rings of the delay generators (about 25,900), and the
datapath and generators fill the centre of the die. Router2 alone does not clear it. The next run should
lower the congestion itself: quadrant regions for the generator groups and their datapath units as
planned in the floorplan, and keeping the accumulator rings in distributed RAM, which the generator
figures put at about 19,000 flip-flops fewer for about 4,900 LUTs.

## 5. Not checked

No hold, cross-domain or I/O figure was produced. The placement pictures were not drawn, because
they need the routed netlist.
