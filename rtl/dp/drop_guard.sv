// ============================================================================
// drop_guard.sv : invalid taps after a dropped front-end strobe
// ============================================================================
module drop_guard (
  input  logic         clk,
  input  logic         rst,
  input  logic         dropped,
  input  logic [15:0]  sample_index,
  input  logic [11:0]  latency,
  input  bf_pkg::tag_t tap_tag,
  output bf_pkg::tag_t guarded_tag
);

  // A dropped strobe leaves the delay-line word of its index 2,048 samples old. Only a line
  // triggered before the drop can read that index, so every tap is marked invalid from the
  // drop up to the first tap of a line triggered after the dropped index.
  //
  // A line triggered at or before the drop ends within LATENCY + 2,048 slots, at most 6,143,
  // so the guard also ends 8,192 slots (32,768 dp cycles) after the last drop. Without that
  // limit a trigger 32,768 slots or more after the drop would wrap the 16-bit compare and
  // keep every later line invalid.
  logic        stale;
  logic [15:0] stale_index;
  logic [14:0] stale_age;
  logic        line_after;
  logic        stale_expired;

  assign line_after = tap_tag.valid && tap_tag.first
                   && $signed(tap_tag.slot - 16'(latency) - stale_index) > 0;

  assign stale_expired = &stale_age;

  always_ff @(posedge clk) begin
    if (rst)                                stale <= 1'b0;
    else if (dropped)                       stale <= 1'b1;
    else if (line_after || stale_expired)   stale <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst || dropped) stale_age <= '0;
    else if (stale)     stale_age <= stale_age + 1'b1;
  end

  always_ff @(posedge clk)
    if (dropped) stale_index <= sample_index;

  always_comb begin
    guarded_tag         = tap_tag;
    guarded_tag.invalid = tap_tag.invalid || (stale && !line_after);
  end

endmodule
