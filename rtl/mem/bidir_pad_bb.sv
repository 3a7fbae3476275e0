// ============================================================================
// bidir_pad_bb.sv : BBPD bidirectional pad cell declaration for synthesis
// ============================================================================
// Synthesis reads this declaration for the SDRAM data pads of bf_top, which
// simulation replaces with a tristate assign.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNDRIVEN */
(* blackbox *)
module BBPD (
  input  I,
  input  T,
  output O,
  inout  B
);
endmodule
/* verilator lint_on UNDRIVEN */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on DECLFILENAME */
