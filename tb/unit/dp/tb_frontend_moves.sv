// ============================================================================
// tb_frontend_moves.sv : front-end strobes across pairs of phase moves
// ============================================================================
`timescale 1ns/1ps
module tb_frontend_moves;

  // Index offset of adc_dp with AFE_PIPE 0 and a decision edge other than 0,
  // the one that brings the sample index closest to the trigger slot.
  localparam int INDEX_OFFSET = -2;
  localparam int WAIT_EDGES   = dp_pkg::WAIT_EDGES;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic trig = 1'b0;

  always #6.25 clk = ~clk;

  // ---------------------------------------------------------------- slot timer and strobes
  logic [1:0]  phase;
  logic [1:0]  phase_next;
  logic [15:0] slot;
  logic        trigger;
  logic [1:0]  skew;
  logic        phase_error;

  gen_slot_timer timer (
    .clk         (clk),
    .rst         (rst),
    .trig_in     (trig),
    .phase       (phase),
    .phase_next  (phase_next),
    .slot        (slot),
    .trigger     (trigger),
    .skew        (skew),
    .phase_error (phase_error)
  );

  // as adc_dp: taken on phase 0, indexed from the slot of the cycle before
  logic        sample_valid;
  logic [15:0] sample_index;
  logic [15:0] index_next;
  logic        quiet = 1'b0;

  always_ff @(posedge clk) begin
    index_next <= slot + 16'(INDEX_OFFSET);
    if (rst) begin
      sample_valid <= 1'b0;
      sample_index <= '0;
    end else begin
      sample_valid <= phase == 2'd0 && !quiet;
      if (phase == 2'd0) sample_index <= index_next;
    end
  end

  logic [3:0][15:0] even_data;
  logic [3:0][15:0] odd_data;

  element_frontend frontend (
    .clk          (clk),
    .rst          (rst),
    .sample_valid (sample_valid),
    .sample_index (sample_index[10:0]),
    .sample_data  ('0),
    .gain         ('0),
    .even_word    ('0),
    .odd_word     ('0),
    .even_data    (even_data),
    .odd_data     (odd_data)
  );

  // ---------------------------------------------------------------- monitor
  int          cycle = 0;
  int          strobes;
  int          drops;
  int          writes;
  int          longest_wait;
  int          waiting_since;
  int          errors = 0;
  logic [15:0] trigger_slot;
  logic        trigger_last;
  logic [10:0] accepted [$];
  logic [10:0] written;
  string       run_name;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    trigger_last <= trigger;
    if (trigger) trigger_slot <= slot;
    if (rst) begin
      accepted.delete();
      strobes       <= 0;
      drops         <= 0;
      writes        <= 0;
      longest_wait  <= 0;
      waiting_since <= 0;
    end else begin
      writes <= writes + $countones(frontend.write_even) + $countones(frontend.write_odd);

      // element 0 of every accepted sample is written in strobe order
      if (frontend.write_even[0] || frontend.write_odd[0]) begin
        written = {frontend.write_word, frontend.write_odd[0]};
        if (accepted.size() == 0 || accepted[0] != written) begin
          errors++;
          $display("FAIL %s: index %0d written, %0d expected", run_name, written,
                   accepted.size() ? accepted[0] : 11'h7ff);
        end
        if (accepted.size() != 0) void'(accepted.pop_front());
      end
      if (frontend.free && frontend.waiting) begin
        longest_wait <= cycle - waiting_since > longest_wait ? cycle - waiting_since : longest_wait;
        if (cycle - waiting_since > WAIT_EDGES) begin
          errors++;
          $display("FAIL %s: a sample waited %0d cycles", run_name, cycle - waiting_since);
        end
      end
      if (sample_valid) begin
        strobes <= strobes + 1;
        if (frontend.waiting && !frontend.free) begin
          drops <= drops + 1;
          // The first trigger after a reset never loses a sample (Beamformer Module Specification,
          // Element Front End and Delay Lines).
          if (trigger_slots.size() <= 1) begin
            errors++;
            $display("FAIL %s: strobe of index %0d dropped at the first trigger after the reset", run_name,
                     sample_index);
          end
          // Only the strobe taken on the first cycle of a trigger slot may be dropped, and its
          // index must lie before the trigger slot, where no tap of the new line reads.
          if (!trigger_last || $signed(sample_index - trigger_slot) >= 0) begin
            errors++;
            $display("FAIL %s: strobe of index %0d dropped, trigger slot %0d", run_name, sample_index,
                     trigger_slot);
          end
        end else begin
          accepted.push_back(sample_index[10:0]);
          if (!frontend.free || frontend.waiting) waiting_since <= cycle;
        end
      end
    end
  end

  // ---------------------------------------------------------------- lines and drop guard
  // Line 1 runs from the first trigger up to the index before the last trigger, so it spans
  // the early trigger and the last move. Line 2 starts at the last trigger. A tap of index i is
  // issued in slot i + LATENCY (zero delay law), once per slot.
  localparam int LATENCY = 24;

  bf_pkg::tag_t tap_tag;
  bf_pkg::tag_t guarded_tag;
  logic [15:0]  trigger_slots [$];
  logic [15:0]  tap_index;
  int           tap_line;
  bit           stale_word [2048];
  int           line_invalid [2];

  drop_guard guard (
    .clk          (clk),
    .rst          (rst),
    .dropped      (frontend.dropped),
    .sample_index (sample_index),
    .latency      (12'(LATENCY)),
    .tap_tag      (tap_tag),
    .guarded_tag  (guarded_tag)
  );

  always_comb begin
    tap_index = slot - 16'(LATENCY);
    tap_line  = 0;
    if (trigger_slots.size() >= 1 && $signed(tap_index - trigger_slots[0]) >= 0)
      tap_line = 1;
    if (trigger_slots.size() >= 3 && $signed(tap_index - trigger_slots[2]) >= 0)
      tap_line = $signed(tap_index - trigger_slots[2]) <= 30 ? 2 : 0;
    tap_tag              = '0;
    tap_tag.valid        = phase == 2'd1 && tap_line != 0;
    tap_tag.first        = tap_index == (tap_line == 2 ? trigger_slots[2] : trigger_slots[0]);
    tap_tag.slot         = slot;
    tap_tag.event_number = 10'(tap_line);
  end

  always @(posedge clk) begin
    if (rst) begin
      trigger_slots.delete();
      stale_word   = '{default: 1'b0};
      line_invalid = '{default: 0};
    end else begin
      if (trigger) trigger_slots.push_back(slot);
      if (sample_valid && frontend.dropped) stale_word[sample_index[10:0]] = 1'b1;
      if (frontend.write_even[0] || frontend.write_odd[0]) stale_word[{frontend.write_word, frontend.write_odd[0]}] = 1'b0;
      if (tap_tag.valid) begin
        if (guarded_tag.invalid) line_invalid[tap_line - 1]++;
        if (stale_word[tap_index[10:0]] && !guarded_tag.invalid) begin
          errors++;
          $display("FAIL %s: line %0d reads dropped index %0d in slot %0d with a valid tag", run_name, tap_line,
                   tap_index, slot);
        end
        if (tap_line == 2 && guarded_tag.invalid) begin
          errors++;
          $display("FAIL %s: tap of index %0d of the line after the drop marked invalid", run_name, tap_index);
        end
      end
    end
  end

  // ---------------------------------------------------------------- stimulus
  // TRIG rises so that the slot timer sees the edge in a cycle of the given
  // free-running phase; phase 3 is a trigger on the grid.
  task automatic fire(input int rise_phase);
    do @(posedge clk); while (phase != 2'(rise_phase - 1));
    trig <= 1'b1;
    repeat (8) @(posedge clk);
    trig <= 1'b0;
  endtask

  // the lines run out, then the strobes stop, so that every accepted sample has been written
  task automatic drain();
    repeat (4 * (LATENCY + 40)) @(posedge clk);
    quiet <= 1'b1;
    repeat (4 * WAIT_EDGES + 16) @(posedge clk);
    quiet <= 1'b0;
  endtask

  task automatic run(input string name, input int first_phase, input int second_phase);
    run_name = name;
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (37) @(posedge clk);

    fire(first_phase);
    repeat (80) @(posedge clk);
    // one dp cycle early, so the edge is seen on phase 2
    fire(2);
    repeat (80) @(posedge clk);
    fire(second_phase);
    drain();

    if (writes != 4 * (strobes - drops)) begin
      errors++;
      $display("FAIL %s: %0d element writes for %0d strobes and %0d drops", name, writes, strobes, drops);
    end
    $display("%s, first trigger on phase %0d: longest wait %0d cycles, %0d of %0d strobes dropped, %0d taps of line 1 invalid",
             name, first_phase, longest_wait, drops, strobes, line_invalid[0]);
  endtask

  // A reset that comes while a sample waits: the move before it leaves a wait of three cycles in
  // every slot, and the reset begins in a cycle in which a sample is held back. No sample of
  // before the reset may be written after it, and the first trigger after it, which cuts the
  // slot to 1 to 3 cycles, may drop no strobe. Line 1 starts at that trigger.
  task automatic reset_run(input string name, input int rise_phase);
    run_name = name;
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (37) @(posedge clk);

    fire(0);
    repeat (80) @(posedge clk);
    do @(posedge clk); while (!frontend.waiting);
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (37) @(posedge clk);
    fire(rise_phase);
    drain();

    if (drops != 0 || writes != 4 * strobes) begin
      errors++;
      $display("FAIL %s: %0d element writes for %0d strobes and %0d drops since the reset", name, writes, strobes,
               drops);
    end
    $display("%s: longest wait %0d cycles, %0d of %0d strobes dropped", name, longest_wait, drops, strobes);
  endtask

  // ---------------------------------------------------------------- runs
  // The second move follows a move one dp cycle forward. Moving back by s cycles and forward by
  // 4 - s cycles leave the slot timer the same edge, so each line names both.
  initial begin
    for (int first = 0; first < 4; first++) begin
      run("back 1 (forward 3)", first, 0);
      run("back 2 (forward 2)", first, 1);
      run("back 3 (forward 1)", first, 2);
    end
    reset_run("reset while a sample waits, then back 1 (forward 3)", 0);
    reset_run("reset while a sample waits, then back 2 (forward 2)", 1);
    reset_run("reset while a sample waits, then back 3 (forward 1)", 2);
    if (errors != 0) $fatal(1, "tb_frontend_moves: %0d failed", errors);
    $display("tb_frontend_moves: 15 runs, 0 failed");
    $finish;
  end

endmodule
