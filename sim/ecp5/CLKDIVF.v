// ============================================================================
// CLKDIVF.v : ECP5 edge clock divider, simulation model
// ============================================================================
// Modelled: DIV "2.0" only, CDIVX toggling on each rising edge of CLKI,
// RST asynchronous and holding CDIVX low, the first rising edge of CLKI after
// RST is released giving the first rising edge of CDIVX, ALIGNWD (a rising
// edge makes the divider skip one input cycle).
// Not modelled: DIV "3.5", GSR, insertion delay.
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);

  reg divided;
  reg skip;
  reg align_seen;

  initial begin
    divided    = 1'b0;
    skip       = 1'b0;
    align_seen = 1'b0;
    if (DIV != "2.0") $display("CLKDIVF %m: DIV %s is not modelled", DIV);
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      divided    <= 1'b0;
      skip       <= 1'b0;
      align_seen <= 1'b0;
    end else begin
      align_seen <= ALIGNWD;
      if (ALIGNWD && !align_seen) skip <= 1'b1;
      if (skip) skip <= 1'b0;
      else      divided <= ~divided;
    end
  end

  assign CDIVX = divided;

endmodule
