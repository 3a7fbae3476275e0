// ============================================================================
// BBPD.v : ECP5 bidirectional pad with pull-down for netlist simulation
// ============================================================================
// Modelled: B driven from I while T is low, released while T is high, O
// following B. Not modelled: the pull-down, pad delays. Synthesis turns the
// BBPD cells of bf_top into bidirectional TRELLIS_IO cells, whose library
// model Verilator does not take, so the netlist build maps them back here.
`timescale 1ns / 1ps

module BBPD (
  input  I,
  input  T,
  output O,
  inout  B
);

  parameter DIR = "BIDIR";

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
