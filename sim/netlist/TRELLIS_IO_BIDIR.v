// ============================================================================
// TRELLIS_IO_BIDIR.v : bidirectional ECP5 pad for netlist simulation
// ============================================================================
// Modelled: B driven from I while T is low, released while T is high, O
// following B. Not modelled: the pull-down, pad delays. Synthesis turns the
// BBPD cells of bf_top into bidirectional TRELLIS_IO cells, whose library
// model Verilator does not take, so the netlist build renames them to this.
`timescale 1ns / 1ps

module TRELLIS_IO_BIDIR #(
  parameter DIR = "BIDIR"
) (
  input  I,
  input  T,
  output O,
  inout  B
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
