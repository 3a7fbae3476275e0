// ============================================================================
// dual_clock_fifo.sv : Gray-pointer FIFO with first-word fall-through
// ============================================================================
module dual_clock_fifo #(
  parameter int WIDTH      = 65,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  output logic [DEPTH_LOG2:0]   wr_free,

  input  logic                  rd_clk,
  input  logic                  rd_rst,
  input  logic                  rd_pop,
  input  logic                  rd_release,
  output logic                  rd_valid,
  output logic [WIDTH-1:0]      rd_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] value);
    logic [DEPTH_LOG2:0] result;
    result[DEPTH_LOG2] = value[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  logic [DEPTH_LOG2:0] wr_ptr;
  logic [DEPTH_LOG2:0] wr_gray;
  logic [DEPTH_LOG2:0] release_gray_sync;
  logic [DEPTH_LOG2:0] rd_ptr;
  logic [DEPTH_LOG2:0] rd_gray;
  logic [DEPTH_LOG2:0] wr_gray_sync;
  logic [DEPTH_LOG2:0] release_ptr;
  logic [DEPTH_LOG2:0] release_gray;
  logic                fetch;

  // ---------------------------------------------------------------- write side
  always_ff @(posedge wr_clk) begin
    if (wr_en) storage[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else if (wr_en) begin
      wr_ptr  <= wr_ptr + 1'b1;
      wr_gray <= to_gray(wr_ptr + 1'b1);
    end
  end

  sync_bit #(.WIDTH(DEPTH_LOG2 + 1)) release_to_wr (
    .clk (wr_clk),
    .rst (wr_rst),
    .d   (release_gray),
    .q   (release_gray_sync)
  );

  always_ff @(posedge wr_clk) begin
    if (wr_rst) wr_free <= (DEPTH_LOG2 + 1)'(DEPTH);
    else        wr_free <= (DEPTH_LOG2 + 1)'(DEPTH) - (wr_ptr - from_gray(release_gray_sync)) - (DEPTH_LOG2 + 1)'(wr_en);
  end

  // ---------------------------------------------------------------- read side
  sync_bit #(.WIDTH(DEPTH_LOG2 + 1)) wr_gray_to_rd (
    .clk (rd_clk),
    .rst (rd_rst),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

  assign fetch = (rd_gray != wr_gray_sync) && (!rd_valid || rd_pop);

  always_ff @(posedge rd_clk) begin
    if (fetch) rd_data <= storage[rd_ptr[DEPTH_LOG2-1:0]];
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_ptr   <= '0;
      rd_gray  <= '0;
      rd_valid <= 1'b0;
    end else begin
      if (fetch) begin
        rd_ptr  <= rd_ptr + 1'b1;
        rd_gray <= to_gray(rd_ptr + 1'b1);
      end
      rd_valid <= fetch || (rd_valid && !rd_pop);
    end
  end

  // ---------------------------------------------------------------- release
  // The write side frees an entry only when rd_release reports that its word has left the
  // stages behind rd_data, so wr_free still counts the words in those stages and a reset of
  // the read end that loses them can be seen in the write domain.
  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      release_ptr  <= '0;
      release_gray <= '0;
    end else if (rd_release) begin
      release_ptr  <= release_ptr + 1'b1;
      release_gray <= to_gray(release_ptr + 1'b1);
    end
  end

endmodule
