// ============================================================================
// partial_sum_tree.sv : unit, subgroup and tile sums with scaling
// ============================================================================
module partial_sum_tree (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [2:0]             shift,
  input  logic [15:0][3:0][15:0] unit_value,
  input  bf_pkg::tag_t           value_tag,
  output logic [15:0]            beam_sum,
  output logic                   beam_sat,
  output bf_pkg::tag_t           beam_tag
);

  localparam int STAGES      = dp_pkg::TREE_EDGES;
  // tag of the sum that enters tile_sum on the edge that loads shift_reg
  localparam int SHIFT_STAGE = STAGES - 4;

  // ---------------------------------------------------------------- tag
  // Only the valid bit is reset. The array is packed and the bit is cleared
  // through a function, because Icarus can select a member neither of an
  // unpacked array element nor of a packed one under a variable index.
  function automatic bf_pkg::tag_t cleared(input bf_pkg::tag_t tag);
    cleared       = tag;
    cleared.valid = 1'b0;
  endfunction

  bf_pkg::tag_t [STAGES-1:0] tag_pipe;

  always_ff @(posedge clk) begin
    tag_pipe[0] <= rst ? cleared(value_tag) : value_tag;
    for (int s = 1; s < STAGES; s++) tag_pipe[s] <= rst ? cleared(tag_pipe[s-1]) : tag_pipe[s-1];
  end

  assign beam_tag = tag_pipe[STAGES-1];

  // ---------------------------------------------------------------- quadrants
  // Each sum is registered once more before it leaves its region, because
  // the unit outputs and the quadrant outputs travel across the die.
  logic signed [19:0] subgroup_sum [4];

  for (genvar q = 0; q < 4; q++) begin : quadrant
    logic signed [17:0] unit_sum [4];

    for (genvar r = 0; r < 4; r++) begin : unit
      logic signed [16:0] pair_low;
      logic signed [16:0] pair_high;
      logic signed [17:0] total;

      always_ff @(posedge clk) begin
        pair_low    <= 17'(signed'(unit_value[4*q+r][0])) + 17'(signed'(unit_value[4*q+r][1]));
        pair_high   <= 17'(signed'(unit_value[4*q+r][2])) + 17'(signed'(unit_value[4*q+r][3]));
        total       <= 18'(pair_low) + 18'(pair_high);
        unit_sum[r] <= total;
      end
    end

    logic signed [18:0] pair_low;
    logic signed [18:0] pair_high;
    logic signed [19:0] total;

    always_ff @(posedge clk) begin
      pair_low        <= 19'(unit_sum[0]) + 19'(unit_sum[1]);
      pair_high       <= 19'(unit_sum[2]) + 19'(unit_sum[3]);
      total           <= 20'(pair_low) + 20'(pair_high);
      subgroup_sum[q] <= total;
    end
  end

  // ---------------------------------------------------------------- tile
  logic signed [20:0] tile_low;
  logic signed [20:0] tile_high;
  logic signed [21:0] tile_sum;

  always_ff @(posedge clk) begin
    tile_low  <= 21'(subgroup_sum[0]) + 21'(subgroup_sum[1]);
    tile_high <= 21'(subgroup_sum[2]) + 21'(subgroup_sum[3]);
    tile_sum  <= 22'(tile_low) + 22'(tile_high);
  end

  // ---------------------------------------------------------------- scaling
  // The shift is taken with beam 0 of each frame, so the four beams of a
  // frame are scaled alike when SHIFT is written inside a slot.
  logic [2:0] shift_reg;

  always_ff @(posedge clk) begin
    if (tag_pipe[SHIFT_STAGE].beam == 2'd0) shift_reg <= shift;
  end

  // Round with one extra bit, because the largest tile sum plus 64 reaches 2^21.
  logic signed [22:0] rounding;
  logic signed [22:0] scaled;

  assign rounding = shift_reg == 3'd0 ? 23'sd0 : 23'sd1 <<< (shift_reg - 3'd1);

  always_ff @(posedge clk) begin
    scaled <= (23'(tile_sum) + rounding) >>> shift_reg;
  end

  always_ff @(posedge clk) begin
    if (scaled > 23'sd32767) begin
      beam_sum <= 16'h7fff;
      beam_sat <= 1'b1;
    end else if (scaled < -23'sd32768) begin
      beam_sum <= 16'h8000;
      beam_sat <= 1'b1;
    end else begin
      beam_sum <= scaled[15:0];
      beam_sat <= 1'b0;
    end
  end

endmodule
