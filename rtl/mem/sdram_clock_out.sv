// ============================================================================
// sdram_clock_out.sv : forwarded SDRAM clock through an output DDR cell
// ============================================================================
module sdram_clock_out (
  input  logic clk,
  output logic q
);

`ifdef VERILATOR
  assign q = clk;
`elsif __ICARUS__
  assign q = clk;
`else
  // D0 high, D1 low: the pin copies clk with the same output path as the commands
  ODDRX1F forward (
    .SCLK (clk),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (q)
  );
`endif

endmodule
