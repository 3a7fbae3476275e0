// ============================================================================
// ECLKBRIDGECS.v : ECP5 edge clock bridge, simulation model
// ============================================================================
// Modelled: SEL choosing CLK0 (low) or CLK1 (high) onto ECSOUT.
// Not modelled: the glitch-free switch-over, bridge insertion delay.
module ECLKBRIDGECS (
  input  CLK0,
  input  CLK1,
  input  SEL,
  output ECSOUT
);

  assign ECSOUT = SEL ? CLK1 : CLK0;

endmodule
