# SDRAM Pin Registers in the I/O Cells

## 1. Cause

Seed 1 of commit 559c540 missed the SDRAM budget on setup by 0.06 ns for commands, 2.00 ns for
the DQ enable and 0.81 ns for read data. The pin registers of sdram_ctrl were fabric flip-flops,
so 1.21 to 4.40 ns of routing sat between them and the pads, where the budget assumed I/O
registers. One enable register drove all 16 DQ pads, through the inverter LUT that nextpnr puts
in front of the tristate input of a tristate assign (nets such as `sd_dq[4]$tr_io$invert_T`).

## 2. Fix

nextpnr-ecp5 packs a TRELLIS_FF that carries syn_useioff into the I/O logic of its pad (pack.cc,
pack_iologic). It takes the register as an input register if its D net comes from the pad and
has no other load, and as an output or tristate register if its Q net drives only the I or T
input of the pad. The clock, the reset and the clock enable are shared by the registers of one
I/O cell, and a register that cannot be packed stops the packer with "Failed to pack flipflop
... with 'syn_useioff' set into IOLOGIC".

The RTL now holds these registers:

| Register | Count | I/O cell register | Reset |
|---|---|---|---|
| command_pin (RAS_N, CAS_N, WE_N) | 3 | OREG | synchronous, to NOP |
| bank_pin, address_pin | 15 | OREG | synchronous, to 0 |
| data_pin | 16 | OREG | none |
| dq_tristate[i].released_pin | 16 | TSREG | folded into D, initial value 1 |
| capture | 16 | IREG | none |

CS_N is low in every command, so synthesis drives it as a constant and no register is left for
it. The 16 release registers carry keep on their process, because yosys otherwise merges them
into one register, which cannot be packed. bf_top instantiates a BBPD cell per DQ pad in
synthesis only, so that T comes straight from the release register, and keeps the tristate
assign for Verilator and Icarus. rtl/mem/bidir_pad_bb.sv declares BBPD for read_slang. A first
version with BB set PULLMODE NONE on the DQ pads, where the pads without a pull mode in the LPF
get the PIO default, DOWN (Trellis database, PIOT0 PULLMODE), so BBPD keeps the pads as they
were.

Two probes showed the failure modes before the fix was settled. With the tristate assign kept,
nextpnr stopped with `ERROR: Failed to pack flipflop 'mem.ctrl.dq_tristate[9].released_pin_TRELLIS_FF_Q'
with 'syn_useioff' set into IOLOGIC.` With four equal marked registers and no keep, yosys left
one TRELLIS_FF.

## 3. Small design

`make test-sdram-route` places and routes tests/cases/sdram_route/sdram_route.sv, which holds
mem_top on the committed SDRAM balls of constr/bf_top.lpf with REFCLK_SYS as clk_mem at 100 MHz
and SD_CLK on the same clock, seed 1. It takes about 25 s.

```
Info: IOLOGIC component sd_we_n_TRELLIS_FF_Q connected to PIO Bel X103/Y0/PIOA
Info: Max frequency for clock '$glbnet$refclk_sys$TRELLIS_IO_IN': 176.37 MHz (PASS at 100.00 MHz)
```

All 66 marked registers left the fabric, and flow/io_timing.py lists every command, address and
DQ pin as driven from or captured by an SIOLOGIC register. nextpnr's report holds no arrival
for the wire between an I/O cell and its pad, so tests/cases/sdram_route/io_cell_wires.py sums
the pip delays of those routed nets after routing.

| Path | Seed 1, commit 559c540, fabric registers (ns) | Small design, I/O registers (ns) |
|---|---|---|
| Command, address and write data register to pad | 1.21 to 2.46 | 0.10 |
| DQ enable register to pad | 2.61 to 4.40 | 0.05 |
| Pad to read capture register | 0.84 to 1.41 | 0.05 |
| SD_CLK ODDRX1F to pad | not timed | 0.10 |
| Setup margin, commands / DQ enable / read data | -0.06 / -2.00 / -0.81 | 2.30 / 2.35 / 0.55 |

The fabric paths into the I/O cells are timed inside clk_mem: 1.03 to 2.62 ns to the output
registers, 2.82 to 3.30 ns from the release LUT to the tristate registers and 1.29 to 2.37 ns
from the capture registers to their first fabric loads.

## 4. Whole design

`make synth pack` on the working tree gave 25,482 LUT4, 40,543 TRELLIS_FF, 143 DP16KD and 80
MULT18X18D. The netlist holds the 66 marked registers, none with a clock enable, and a
TRELLIS_IO per DQ pad with T driven by its release register. The packer placed all of them in
I/O logic and its log is clean (flow/check_log.py), so no register was refused.

Every simulation run kept its result: test-mem 143 passed, test-host 215, test-probe-fetch 105,
test-probe-host 14, test-probe-xstate 6, each with 0 failed, and the 27 top-level runs of make
test-top passed except the two known misses adc_reset and reset_n, which failed only on their
listed causes.

## 5. Failed or not checked

The whole design has not been placed and routed with these registers, so the SDRAM rows of the
specification's routed I/O delays come from the small design. The clock insertion delay to the
I/O cells, the I/O register clock-to-out, setup and hold, and the pad buffer delays are not in
nextpnr's report and stay assumed.

The out-of-context run of mem (make ooc-memhost) now fails, because its mem_top has no pads:
`ERROR: Failed to pack flipflop 'sd_we_n_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC.`
The same commands with `setattr -unset syn_useioff` ahead of synth_ecp5 routed mem at 175.07 MHz
against 133, but that line is not yet in the make target.

The netlist smoke test has not been run. The testbench probe `dut.sd_dq_oe` has no net in the
synthesized netlist any more, because synthesis removes the enable that only the testbench reads.
