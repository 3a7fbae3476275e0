# First Routed Run of the Whole Design

## 1. Run

The whole design was placed and routed once with the real LPF on seed 1, using nextpnr-ecp5 0.11.1
with `--85k --package CABGA554 --speed 8 --placer static`. The netlist came from `make synth` on
the working tree of commit c297b87, which then also held the unfinished mem and host fixes that
landed in commit 1586b76. Two runs before this one decided the changes that it needed:

| Attempt | Outcome | Fix |
|---|---|---|
| pack, two ECLKSYNCB per side | aborted, `std::out_of_range` after edge-clock promotion | one ECLKSYNCB per side behind the bridge, and a zero-tap DELAYF on every link output so that the right bit clock gets ECLK0 of banks 2 and 3 (commit c297b87) |
| place and route, same netlist | placed, then routing stopped: `Unable to route edge clock source '$PACKER_GND_NET' to pin 'adc.right.bridge.CLK1'` | the bridge's CLK1 left open; for this run the connection was deleted from the netlist, the same change as commit b53c572 |

Placement took about 28 minutes and routing about 47 minutes on one core. A second seed of the
same netlist was still routing 85,000 arcs after 46 minutes and was stopped, so only seed 1 is
recorded here.

## 2. Result

Every clock met its constraint except clk_mem, which missed by 0.07 ns. nextpnr printed no hold
violation.

| Clock | Constraint MHz | Achieved MHz | Verdict |
|---|---|---|---|
| clk_dp | 80.00 | 82.77 | pass |
| clk_mem | 100.00 | 99.93 | fail |
| clk_link | 150.01 | 177.21 | pass |
| adc.left.clk_adc | 120.02 | 140.63 | pass |
| adc.right.clk_adc | 120.02 | 143.02 | pass |
| host_sck | 50.00 | 181.29 | pass |
| refclk_link | 20.00 | 581.73 | pass |

The utilization was 48,509 of 83,640 logic cells (TRELLIS_COMB, 58%), 58,543 flip-flops (70%), 143
of 208 DP16KD, 80 of 156 MULT18X18D, 38 IOLOGIC, 2 PLLs, 3 ECLKSYNCB, 3 CLKDIVF and both
ECLKBRIDGECS.

The longest routed path of each clock pair that crosses domains is listed below, as printed by
`flow/pnr_summary.py` (delays in ns). Every crossing is synchronized in the RTL. Each delay is
below one period of its faster clock, and the held-data crossings (adc to dp, dp to sck) keep
their data for at least 50 ns.

```
posedge adc.left.clk_adc  -> posedge clk_dp             2.87
posedge adc.right.clk_adc -> posedge clk_dp             3.50
posedge clk_dp            -> posedge adc.left.clk_adc   5.98
posedge clk_dp            -> posedge adc.right.clk_adc  6.70
posedge clk_dp            -> posedge clk_link           2.81
posedge clk_dp            -> posedge clk_mem            3.26
posedge clk_dp            -> posedge host_sck           2.33
posedge clk_link          -> posedge clk_dp             1.12
posedge clk_mem           -> posedge clk_dp             2.56
posedge host_sck          -> posedge clk_dp             6.66
negedge host_cs_n         -> posedge host_sck           4.07
```

The excerpt below is the failing clk_mem path.

```
Info: Critical path report for clock '$glbnet$clk_mem' (posedge -> posedge):
Info:   clk-to-q  4.26  4.26 Source host.table_fifo.storage.0.1.DOB10
Info:    routing  3.88  8.14 Net table_entry[64] (84,70) -> (96,6)
Info:    routing  0.37  10.01 Net mem.low_valid_TRELLIS_FF_Q_CE (96,6) -> (94,6)
Info:      setup  0.00  10.01 Source mem.low_valid_TRELLIS_FF_Q.CE
```

The clk_dp path ran from the AFE_PIPE register through the sample-index adder into the ADC
test-pattern logic, 1.97 ns of logic and 10.12 ns of routing.

The placement picture colours each tile by the unit that owns most of its cells: ADC receivers
orange, generators and sequencer blue, datapath green, link magenta, SDRAM controller brown and
host port grey.

![placement](placement.png)

## 3. Cause and fix

The stream FIFO's block RAM was placed 64 rows from the SDRAM controller, and its unregistered
output (4.26 ns clock to out) drove four levels of logic there. A two-entry register stage now sits
between the FIFO and the controller. The ADC sample index is registered, which takes the adder off
the clk_dp path. Both changes are in commit 5d5677a, and the next run records their effect.

## 4. Not checked

The I/O timing of the ADC capture window, the SDRAM, the host port, TRIG and the link is not
computed by nextpnr and was not checked in this run. No bitstream was packed from it, because a
clock failed.
