// ============================================================================
// BBPD.v : ECP5 bidirectional pad with pull-down for netlist simulation
// ============================================================================
// Modelled: B driven from I while T is low, released while T is high, O
// following B. Not modelled: the pull-down, pad delays.
`timescale 1ns / 1ps

module BBPD (
  input  I,
  input  T,
  output O,
  inout  B
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
