// ============================================================================
// ODDRX1F.v : ECP5 2:1 output DDR cell for netlist simulation
// ============================================================================
// Modelled: D0 and D1 taken on the SCLK rising edge, Q showing D0 while SCLK
// is high and D1 while it is low, RST asynchronous and driving Q low.
// Not modelled: output delay, setup and hold checks, GSR.
`timescale 1ns / 1ps

module ODDRX1F (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  parameter GSR = "ENABLED";

  reg rise_bit = 1'b0;
  reg fall_bit = 1'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise_bit <= 1'b0;
      fall_bit <= 1'b0;
    end else begin
      rise_bit <= D0;
      fall_bit <= D1;
    end
  end

  assign Q = RST ? 1'b0 : (SCLK ? rise_bit : fall_bit);

endmodule
