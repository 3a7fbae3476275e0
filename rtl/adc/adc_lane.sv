// ============================================================================
// adc_lane.sv : one lane's eye scan, bit slip and framing
// ============================================================================
module adc_lane #(
  parameter logic [23:0] PATTERN = bf_pkg::TRAINING_PATTERN
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  word_in,

  // eye scan
  input  logic        observe_start,
  input  logic        observe_sample,
  input  logic [6:0]  tap,
  input  logic        scan_clear,
  output logic [6:0]  best_start,
  output logic [6:0]  best_end,
  output logic [6:0]  best_length,
  output logic        active,

  // word alignment
  input  logic        snapshot,
  output logic        rotation_found,
  output logic [4:0]  rotation,
  input  logic [4:0]  delay,
  input  logic        latch,
  input  logic        frame_end,
  output logic [23:0] frame
);

  // ---------------------------------------------------------------- raw history
  logic [3:0]  word_prev;
  logic [23:0] history;
  logic [3:0]  word_in_order;

  // history holds the last six words, earliest bit at the top
  assign word_in_order = {word_in[0], word_in[1], word_in[2], word_in[3]};

  always_ff @(posedge clk) begin
    if (rst) begin
      word_prev <= '0;
      history   <= '0;
    end else begin
      word_prev <= word_in;
      history   <= {history[19:0], word_in_order};
    end
  end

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
  logic steady;

  always_ff @(posedge clk) begin
    if (rst)                steady <= 1'b0;
    else if (observe_start) steady <= 1'b1;
    else if (word_in_order != history[23:20]) steady <= 1'b0;
  end

  // ---------------------------------------------------------------- longest good run
  logic [6:0] run_start;
  logic [6:0] run_length;
  logic       good;
  logic       longer;

  assign good   = steady && active;
  assign longer = run_length >= best_length;

  always_ff @(posedge clk) begin
    if (rst || scan_clear) begin
      run_start   <= '0;
      run_length  <= '0;
      best_start  <= '0;
      best_end    <= '0;
      best_length <= '0;
    end else if (observe_sample) begin
      if (good) begin
        if (run_length == 0) run_start <= tap;
        run_length <= run_length + 7'd1;
        if (longer) begin
          best_start  <= (run_length == 0) ? tap : run_start;
          best_end    <= tap;
          best_length <= run_length + 7'd1;
        end
      end else begin
        run_length <= '0;
      end
    end
  end

  // ---------------------------------------------------------------- rotation search
  // The window taken at the snapshot is turned one bit per cycle until it
  // reads as the pattern. The turn count is where the frame starts.
  logic [23:0] window;
  logic [4:0]  turns;
  logic        searching;

  always_ff @(posedge clk) begin
    if (rst) begin
      window         <= '0;
      turns          <= '0;
      searching      <= 1'b0;
      rotation_found <= 1'b0;
      rotation       <= '0;
    end else if (snapshot) begin
      window         <= {history[19:0], word_in_order};
      turns          <= '0;
      searching      <= 1'b1;
      rotation_found <= 1'b0;
    end else if (searching) begin
      if (window == PATTERN) begin
        rotation_found <= 1'b1;
        rotation       <= turns;
        searching      <= 1'b0;
      end else if (turns == 5'd23) begin
        searching <= 1'b0;
      end else begin
        window <= {window[22:0], window[23]};
        turns  <= turns + 5'd1;
      end
    end
  end

  // ---------------------------------------------------------------- bit slip
  logic [7:0] pair;
  logic [3:0] slipped;

  assign pair = {word_in, word_prev};

  always_ff @(posedge clk) begin
    if (rst) slipped <= '0;
    else     slipped <= pair[4 - delay[1:0] +: 4];
  end

  // ---------------------------------------------------------------- word delay
  logic [3:0] stages [7];
  logic [3:0] delayed;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 7; i++) stages[i] <= '0;
    end else begin
      stages[0] <= slipped;
      for (int i = 1; i < 7; i++) stages[i] <= stages[i-1];
    end
  end

  assign delayed = (delay[4:2] < 3'd7) ? stages[delay[4:2]] : stages[6];

  // ---------------------------------------------------------------- framing
  logic [19:0] assembly;
  logic [23:0] assembly_next;

  assign assembly_next = {assembly, delayed[0], delayed[1], delayed[2], delayed[3]};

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
