// ============================================================================
// adc_lane.sv : one lane's bit slip, framing and pattern checks
// ============================================================================
module adc_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  word_in,
  input  logic [3:0]  write_address,
  input  logic        frame_end,

  // eye scan
  input  logic        observe_start,
  output logic        active,
  output logic        steady,

  // word check against the side's expected word, earliest bit first
  input  logic [3:0]  expected,
  input  logic        check_first,
  output logic        clean,

  // alignment and framing
  input  logic [4:0]  delay,
  input  logic        latch,
  output logic [23:0] frame
);

  // ---------------------------------------------------------------- delay copy
  // The receiver's delay is taken into a flop beside the lane, so that its
  // route from the training engine ends at a flop. A change takes effect one
  // word later, inside the settle or fill time that follows every change.
  logic [4:0] delay_held;

  always_ff @(posedge clk) begin
    if (rst) delay_held <= '0;
    else     delay_held <= delay;
  end

  // ---------------------------------------------------------------- bit slip
  logic [3:0] word_prev;
  logic [7:0] pair;
  logic [3:0] slipped;

  assign pair = {word_in, word_prev};

  always_ff @(posedge clk) begin
    if (rst) begin
      word_prev <= '0;
      slipped   <= '0;
    end else begin
      word_prev <= word_in;
      slipped   <= pair[4 - delay_held[1:0] +: 4];
    end
  end

  // ---------------------------------------------------------------- word delay
  // Distributed RAM written at the side's address every cycle. The word
  // written n + 1 cycles ago is read with n words of delay. The RAM has no
  // reset, and its content is replaced within 16 cycles of any reset.
  logic [3:0] line [16];
  logic [3:0] read_address;
  logic [3:0] delayed;
  logic [3:0] delayed_in_order;

  always_ff @(posedge clk) line[write_address] <= slipped;

  assign read_address     = write_address + {1'b1, ~delay_held[4:2]};
  assign delayed          = line[read_address];
  assign delayed_in_order = {delayed[0], delayed[1], delayed[2], delayed[3]};

  // ---------------------------------------------------------------- activity
  // A lane is active when a frame's worth of words holds both levels.
  logic transition;
  logic transitions_seen;

  assign transition = (word_in != 4'b0000 && word_in != 4'b1111) || (word_in[0] != word_prev[3]);

  always_ff @(posedge clk) begin
    if (rst) begin
      active           <= 1'b0;
      transitions_seen <= 1'b0;
    end else if (frame_end) begin
      active           <= transitions_seen || transition;
      transitions_seen <= 1'b0;
    end else if (transition) begin
      transitions_seen <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- tap observation
  // The receiver sets a delay of four words while it scans, so the delayed
  // word is the one of six clocks ago, one frame back.
  always_ff @(posedge clk) begin
    if (rst)                     steady <= 1'b0;
    else if (observe_start)      steady <= 1'b1;
    else if (word_in != delayed) steady <= 1'b0;
  end

  // ---------------------------------------------------------------- word check
  // clean covers the words from check_first up to the cycle before
  logic miss;
  logic missed;

  assign miss  = delayed_in_order != expected;
  assign clean = !missed;

  always_ff @(posedge clk) begin
    if (rst)              missed <= 1'b0;
    else if (check_first) missed <= miss;
    else                  missed <= missed || miss;
  end

  // ---------------------------------------------------------------- framing
  logic [19:0] assembly;
  logic [23:0] assembly_next;

  assign assembly_next = {assembly, delayed_in_order};

  always_ff @(posedge clk) begin
    if (rst) begin
      assembly <= '0;
      frame    <= '0;
    end else begin
      assembly <= assembly_next[19:0];
      if (latch) frame <= assembly_next;
    end
  end

endmodule
