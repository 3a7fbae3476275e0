# Release 2 Line: Routed Seeds, I/O Delays and Bitstream

## 1. Run

`make seeds` ran on the working tree of commit 8736f20 merged with the release 1.0 record
(commit bbe795e), whose RTL, LPF and flow scripts are those of commit ca064ff on main: the
release 2 aperture RTL with VERSION 0x00020000. The LPF is the release 1.0 LPF (`git diff
87fcb6d ca064ff -- constr/` is empty), and the clocks are the same. Four seeds ran side by side
with the static placer, router2 and the region scripts, 20 to 21 nextpnr minutes each. `make
bitstream io-timing` followed on seed 1. This is not a clean-checkout run, and make results was
not run on the release 2 line.

## 2. Seeds

Fmax per clock in MHz, with the constraint:

| Clock | Constraint | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| $glbnet$adc.left.clk_adc | 120.02 | 127.08 | 132.63 | 130.58 | 139.82 |
| $glbnet$adc.right.clk_adc | 120.02 | 142.31 | 149.25 | 143.86 | 137.87 |
| $glbnet$clk_dp | 80.00 | 90.32 | 88.47 | 80.15 | 94.50 |
| $glbnet$clk_link | 150.01 | 177.68 | 167.28 | 157.55 | 175.59 |
| $glbnet$clk_mem | 100.00 | 126.52 | 138.56 | 135.85 | 124.38 |
| $glbnet$host_sck$TRELLIS_IO_IN | 50.00 | 150.78 | 127.02 | 146.84 | 137.70 |
| $glbnet$refclk_link$TRELLIS_IO_IN | 20.00 | 312.01 | 310.85 | 309.12 | 293.17 |

Hold violations, result and run time:

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| hold violations | 0 | 0 | 0 | 0 |
| summary | PASS | PASS | PASS | PASS |
| nextpnr minutes | 21 | 21 | 21 | 20 |
| cells outside their regions | 0 | 0 | 0 | 0 |
| region check | pass | pass | pass | pass |

Clock crossings, routed delay in ns (nextpnr path / largest arrival) against the bound:

| Crossing | Bound | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| <async> -> dp | 12.00 | 7.46 / 7.17 | 6.58 / 6.29 | 6.61 / 6.33 | 7.52 / 7.24 |
| <async> -> link | none | 3.69 / 3.40 | 3.49 / 3.20 | 3.17 / 2.88 | 3.88 / 3.59 |
| <async> -> mem | none | 5.29 / 5.00 | 4.72 / 4.43 | 3.83 / 3.94 | 3.76 / 3.47 |
| <async> -> refclk_link | none | 3.91 / 3.62 | 3.60 / 3.31 | 3.38 / 3.09 | 4.44 / 4.16 |
| <async> -> sck | 8.00 | 5.50 / 6.63 | 5.06 / 7.14 | 5.67 / 6.64 | 7.10 / 7.41 |
| adc_l -> dp | 10.00 | 3.05 / 3.05 | 3.15 / 3.15 | 3.24 / 3.24 | 3.43 / 3.43 |
| adc_r -> dp | 10.00 | 3.14 / 3.14 | 3.49 / 3.49 | 2.72 / 2.72 | 2.65 / 2.64 |
| dp -> adc_l | 8.00 | 5.37 / 5.27 | 3.55 / 3.45 | 5.31 / 5.21 | 3.80 / 3.70 |
| dp -> adc_r | 8.00 | 4.23 / 4.13 | 3.03 / 2.93 | 2.91 / 2.81 | 4.53 / 4.43 |
| dp -> eclk_adc | 12.50 | - / 4.33 | - / 3.76 | - / 3.66 | - / 3.68 |
| dp -> host_cs_n pin | none | 1.36 / 1.08 | 1.19 / 0.90 | 1.13 / 0.84 | 3.10 / 2.81 |
| dp -> link | 6.00 | 1.54 / 1.54 | 1.43 / 1.43 | 1.66 / 1.65 | 1.26 / 1.41 |
| dp -> mem | 10.00 | 4.38 / 5.78 | 3.71 / 5.36 | 4.23 / 5.15 | 3.68 / 6.45 |
| dp -> sck | 39.00 | 3.50 / 6.01 | 2.78 / 7.48 | 2.74 / 6.80 | 3.46 / 7.07 |
| host_cs_n pin -> sck | 8.00 | 3.99 / 6.63 | 4.27 / 7.14 | 4.82 / 6.64 | 4.71 / 7.41 |
| link -> dp | 12.50 | 1.34 / 1.34 | 1.53 / 1.53 | 2.02 / 2.02 | 1.65 / 1.65 |
| link -> refclk_link | 50.00 | 1.02 / 1.02 | 1.02 / 1.02 | 0.91 / 0.91 | 0.97 / 0.97 |
| mem -> dp | 10.00 | 1.64 / 1.38 | 1.34 / 1.34 | 1.44 / 1.45 | 1.87 / 1.59 |
| refclk_link -> eclk_link | 50.00 | 4.28 / 4.28 | 4.63 / 4.62 | - / 4.15 | - / 4.17 |
| refclk_link -> link | 50.00 | 1.68 / 3.81 | 1.66 / 3.94 | 4.17 / 4.17 | 4.18 / 4.18 |
| sck -> dp | 20.00 | 9.24 / 9.24 | 8.75 / 8.75 | 7.92 / 7.92 | 8.95 / 8.95 |

Utilization:

| Cell | Available | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| CLKDIVF | 4 | 3 | 3 | 3 | 3 |
| DCCA | 56 | 8 | 8 | 8 | 8 |
| DP16KD | 208 | 143 | 143 | 143 | 143 |
| ECLKBRIDGECS | 2 | 2 | 2 | 2 | 2 |
| ECLKSYNCB | 10 | 3 | 3 | 3 | 3 |
| EHXPLLL | 4 | 2 | 2 | 2 | 2 |
| IOLOGIC | 224 | 38 | 38 | 38 | 38 |
| MULT18X18D | 156 | 80 | 80 | 80 | 80 |
| SIOLOGIC | 141 | 35 | 35 | 35 | 35 |
| TRELLIS_COMB | 83640 | 50669 | 50669 | 50669 | 50669 |
| TRELLIS_FF | 83640 | 42290 | 42290 | 42290 | 42290 |
| TRELLIS_IO | 365 | 97 | 97 | 97 | 97 |
| TRELLIS_RAMW | 10455 | 1552 | 1552 | 1552 | 1552 |

PASS: seeds [1, 2, 3, 4] meet every check, the committed seed 1 among them

All four seeds meet every clock, hold and crossing bound with every cell in its region. The
lowest clock margin is clk_dp on seed 3 (80.15 MHz against 80.00). The picture
placement-seed1.png shows the placement of seed 1.

## 3. Bitstream and routed I/O delays of seed 1

ecppack packed seed 1 into 1,488,620 bytes (the bitstream is not committed). make io-timing:

```
SDRAM                                  output      2        2.67        2.95  clk_mem
Host quad-SPI                          input       5        2.15        6.63  host_sck
Host quad-SPI                          output      4        3.34        3.82  host_sck
Host quad-SPI                          enable      4        3.62        4.42  host_sck
TRIG                                   input       1        2.60        2.99  clk_dp
AFE control SPI                        output      6        5.68        6.43  clk_dp
```

The SDRAM row is DQM, which leaves a fabric register; the other SDRAM pins are registered in
their I/O cells and are not timed by nextpnr.
