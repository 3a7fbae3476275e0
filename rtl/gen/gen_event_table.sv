// ============================================================================
// gen_event_table.sv : 1024-entry event table, host write, sequencer read
// ============================================================================
module gen_event_table (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [9:0]  wr_addr,
  input  logic [35:0] wr_data,
  input  logic [9:0]  rd_addr,
  output logic [35:0] rd_data
);

  logic [35:0] entries [1024];

  always_ff @(posedge clk) begin
    if (wr_en) entries[wr_addr] <= wr_data;
    rd_data <= entries[rd_addr];
  end

endmodule
