// ============================================================================
// IDDRX2F.v : ECP5 4:1 input gearbox, simulation model
// ============================================================================
// Modelled: D sampled on both edges of ECLK, four bits handed over on each
// rising edge of SCLK with Q0 the earliest bit, RST asynchronous and clearing
// every stage.
// Not modelled: ALIGNWD (must stay low, a warning is printed otherwise), GSR,
// setup and hold checks, the hardware's internal update strobe.
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output Q3,
  output Q2,
  output Q1,
  output Q0
);

  reg [3:0] samples;
  reg [3:0] word;

  initial begin
    samples = 4'b0;
    word    = 4'b0;
  end

  // Newest sample enters at bit 3, so after four edges bit 0 is the oldest.
  always @(ECLK or posedge RST)
    if (RST) samples <= 4'b0;
    else     samples <= {D, samples[3:1]};

  always @(posedge SCLK or posedge RST)
    if (RST) word <= 4'b0;
    else     word <= samples;

  always @(posedge ALIGNWD)
    if (!RST) $display("IDDRX2F %m: ALIGNWD is not modelled");

  assign {Q3, Q2, Q1, Q0} = word;

endmodule
