// ============================================================================
// ODDRX2F.v : simulation model of the ECP5 4:1 output DDR cell
// ============================================================================
// Modelled: D0..D3 are taken on the SCLK rising edge and leave Q one SCLK
// period later, D0 in the first half of the first ECLK period (from the ECLK
// rising edge that meets the next SCLK rising edge), then D1, D2, D3 on the
// following ECLK edges. SCLK must be ECLK divided by two with its rising edge
// on an ECLK rising edge. RST high clears the cell and drives Q low.
// Not modelled: the silicon latency beyond this one SCLK period, output delay,
// setup and hold checks, GSR, the ECLKSYNC and CLKDIVF start-up sequence, and
// any behaviour with SCLK not locked to ECLK.
module ODDRX2F (
  input  SCLK,
  input  ECLK,
  input  RST,
  input  D0,
  input  D1,
  input  D2,
  input  D3,
  output Q
);

  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED";
  /* verilator lint_on UNUSEDPARAM */

  reg [3:0] taken;
  reg [3:0] staged;
  /* verilator lint_off UNUSEDSIGNAL */
  reg [3:0] sending;
  /* verilator lint_on UNUSEDSIGNAL */
  reg       first_half;
  reg       out_bit;
  reg       rise_bit;

  // capture on the slow clock
  always @(posedge SCLK or posedge RST) begin
    if (RST) taken <= 4'b0000;
    else     taken <= {D3, D2, D1, D0};
  end

  // SCLK is stable at a falling ECLK edge, so its level tells the ECLK
  // period: high in the first period after an SCLK rising edge, low in the
  // second. The capture register is read there to avoid a race with SCLK.
  always @(negedge ECLK or posedge RST) begin
    if (RST) begin
      staged     <= 4'b0000;
      first_half <= 1'b0;
      out_bit    <= 1'b0;
    end else begin
      first_half <= SCLK;
      if (SCLK) begin
        staged  <= taken;
        out_bit <= sending[1];
      end else begin
        out_bit <= sending[3];
      end
    end
  end

  always @(posedge ECLK or posedge RST) begin
    if (RST) begin
      sending  <= 4'b0000;
      rise_bit <= 1'b0;
    end else if (!first_half) begin
      sending  <= staged;
      rise_bit <= staged[0];
    end else begin
      rise_bit <= sending[2];
    end
  end

  // Q shows the bit of the latest ECLK edge
  assign Q = RST ? 1'b0 : (ECLK ? rise_bit : out_bit);

endmodule
