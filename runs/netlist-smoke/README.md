# Netlist Smoke Test

## 1. Run

The synthesized netlist of bf_top replaces the RTL under the top-level testbench, which runs
the short scenario against the model's frames. `make netlist-smoke` takes the JSON netlist of
the synth target (synth_ecp5 -nowidelut), reads it back into yosys 0.69 and writes it as
Verilog, builds that with Verilator 5.046 together with the cell models, tb/top/tb_top.sv and
its models, and runs `+case=tests/cases/short +scenario=short`. The run passes only with exit
code 0 and a closing line with 0 failed.

```
make netlist-smoke
```

The figures below come from the working tree of commit b61c5e9, with edits of other units then
in progress. With the netlist already synthesized the run took 16 min 43 s: 11 s to write the
Verilog, 13 min 34 s for the Verilator build (465 s of it C++ compilation on three jobs) and
178 s of simulation. Synthesis adds about 5.5 min when the RTL has changed. A first build with
the default three output files and -Os took 66 min, so the build now spreads the model over 30
files and compiles them at -O1.

## 2. Cell models

The netlist holds 68,924 cells. Each cell type is simulated with the model below.

| Cell | Count | Model | Reason |
|---|---|---|---|
| LUT4 | 25,531 | yosys ecp5/common_sim.vh | the model synth_ecp5 maps to |
| TRELLIS_FF | 35,956 | yosys ecp5/common_sim.vh | as above |
| TRELLIS_DPR16X4 | 1,339 | yosys ecp5/common_sim.vh | as above |
| CCU2C | 5,768 | yosys ecp5/ccu2c_sim.vh | as above |
| $_TBUF_ | 20 | yosys simcells.v | write_verilog keeps the SD_DQ and HOST_IO drivers as tristate cells |
| EHXPLLL, IDDRX2F, DELAYF, ECLKSYNCB, CLKDIVF, ECLKBRIDGECS, ODDRX2F | 86 | sim/ecp5 | yosys has black boxes only, and the RTL runs use the same models, so a difference comes from the netlist |
| DP16KD | 143 | sim/netlist/DP16KD.v | yosys has a black box, and the link-ring model in tb/unit/link covers only the three 36-bit OUTREG cells |
| MULT18X18D | 80 | sim/netlist/MULT18X18D.v | no yosys model, and all 80 are unregistered |
| ODDRX1F | 1 | sim/netlist/ODDRX1F.v | no yosys model, and the RTL runs replace it with a wire |

The yosys files are read where they are installed. cells_sim.v itself is not read, because it
declares DP16KD as a black box, which would clash with the block RAM model, so the two files it
includes are read instead. The block RAMs come in four forms, which sim/netlist/DP16KD.v models
and checks at start-up: 130 cells of 18 bits and 8 of 9 bits in READBEFOREWRITE mode, 2 of 36
bits without output register, and the 3 link-ring cells of 36 bits with OUTREG.

## 3. Result

The netlist gave the same log as the RTL build of the same tree, line for line, so every one of
the 712 frames matched the model bit for bit.

| Item | RTL | Netlist |
|---|---|---|
| closing line | 19505 passed, 0 failed | 19505 passed, 0 failed |
| frames compared | 712, none masked or missed | 712, none masked or missed |
| lanes aligned after power-up | 554.02 us, WAKE_TIME 55 us | 554.02 us, WAKE_TIME 55 us |
| first frame in its link slot | 20.000 ns | 20.000 ns |
| idle frames | 17,964 | 17,964 |
| control outputs unknown | 0 of 617,515 changes | 0 of 617,515 changes |
| simulation time | 31 s | 178 s |

A copy of the short case with one bit flipped in the expected frame of trigger 1, sample 35,
failed on the netlist with exit code 1:

```
764444000 FAIL module 0 trigger 1 sample 35: frame 2a004f13eee6bf1d6efe778, expected 2a004f13eee6bf1d6eee778
19504 passed, 1 failed
```

## 4. Probes inside bf_top

The testbench reads some nets below the top of bf_top. In the netlist these carry escaped,
flattened names, and nets absorbed into LUTs are gone. tb_top.sv therefore reaches them through
macros, and BF_NETLIST, which the netlist build defines, selects the netlist form.

| Macro | RTL form | Netlist form |
|---|---|---|
| DUT_LINK_LOCKED | clocks.link_locked | \clocks.link_locked |
| DUT_DP_RESET_IN | clocks.dp_reset.rst_in | \clocks.dp_reset.rst_in |
| DUT_HOST_IO_OE | host.host_io_oe | host_io_oe of bf_top, the same net |
| DUT_WRITE_ARRIVE, DUT_READ_ARRIVE, DUT_STREAM_ARRIVE | host.regs.write_arrive and the like | rebuilt from the level and seen flops and rst_cfg |

The top-level nets sd_dq_oe, host_io_oe, clk_dp, rst_dp, rst_cfg and rst_link are read by name
in both builds. The fifo_full scenario forces table_valid, which the netlist does not keep, so
under BF_NETLIST that scenario fails with a message. A new probe below the top of bf_top needs
a macro, or the netlist build stops with "Can't find definition".

## 5. Not checked

Only the short scenario runs on the netlist. Resets, lock losses, drift, stalls, errors and the
two-module case are run on the RTL alone. The simulation has zero delay, so it says nothing
about timing. Verilator is two-state, and TRELLIS_FF starts at its reset value while the RTL
flops start at 0, so unknown states after reset are left to the four-state Icarus run.

The DP16KD, MULT18X18D and ODDRX1F models are written by the project and are checked only by
this run, not against vendor models. A read that meets a write to the same word on the other
port returns the old word in the model, where the hardware returns undefined data. The RTL
assertion that catches such a read (dp_unit.sv, under `ifndef SYNTHESIS`) is not in the
netlist. This run is the only simulation of the block RAM form of link_ring and the ODDRX1F
form of sdram_clock_out, which the RTL builds replace under VERILATOR.

## Repeat on commit d405557

`make netlist-smoke` on commit d405557 (SDRAM pin registers in the I/O cells behind BBPD pads,
per-unit dp reset copies, per-side ADC sample logic, host read multiplexer in two levels) built
in 14 min and passed:

```
941828000 module 0: 712 frames compared (0 on sync and kind only), 0 missed in reset windows, 17964 idle
netlist short: 19505 passed, 0 failed, exit 0, 102 s
```

Synthesis turns the BBPD pads into bidirectional TRELLIS_IO cells, and Verilator rejects the
tristate of the library's TRELLIS_IO model, so the netlist build renames those cells to
TRELLIS_IO_BIDIR (sim/netlist/TRELLIS_IO_BIDIR.v). The ECP5 library's own BBPD is a wrapper of
TRELLIS_IO, so a model under that name could not be used.
