// ============================================================================
// ECLKSYNCB.v : ECP5 edge clock gate, simulation model
// ============================================================================
// Modelled: STOP sampled on two falling edges of ECLKI and the output gated
// while ECLKI is low, so the stop and the restart never cut a pulse.
// Not modelled: insertion delay, the exact number of edges the hardware
// takes to act on STOP.
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  reg stop_meta;
  reg stop_gate;

  initial begin
    stop_meta = 1'b0;
    stop_gate = 1'b0;
  end

  always @(negedge ECLKI) begin
    stop_meta <= STOP;
    stop_gate <= stop_meta;
  end

  assign ECLKO = ECLKI & ~stop_gate;

endmodule
