// ============================================================================
// coef_buffer.sv : double coefficient buffer, dual-clock block RAM
// ============================================================================
module coef_buffer (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [10:0] wr_addr,
  input  logic [71:0] wr_data,
  input  logic        rd_clk,
  input  logic [10:0] rd_addr,
  output logic [71:0] rd_data
);

  // halves 0 and 1 are addr[10] = 0 and 1
  logic [71:0] words [2048];

  always_ff @(posedge wr_clk) begin
    if (wr_en) words[wr_addr] <= wr_data;
  end

  always_ff @(posedge rd_clk) begin
    rd_data <= words[rd_addr];
  end

endmodule
