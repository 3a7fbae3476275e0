// ============================================================================
// tb_stale_read.sv : datapath taps that read words of an older numbering
// ============================================================================
`timescale 1ns/1ps
module tb_stale_read;
  import bf_pkg::*;

  localparam int LATENCY = 100;
  localparam int FIRST   = 61440;
  localparam int ZERO    = -1;
  localparam int UNSET   = -2;

  logic clk;
  initial clk = 1'b0;
  always #6.25 clk = ~clk;

  logic                                 rst = 1'b1;
  cfg_t                                 cfg;
  logic                                 sample_valid = 1'b0;
  logic [15:0]                          sample_index = '0;
  logic                                 sample_stale = 1'b0;
  logic                                 sample_renumbered = 1'b0;
  logic                                 sample_cleared = 1'b0;
  logic [ELEMENTS-1:0][SAMPLE_BITS-1:0] sample_data = '0;
  logic [ELEMENTS-1:0][D_INT-1:0]       tap_addr = '0;
  logic [ELEMENTS-1:0]                  tap_off = '0;
  tag_t                                 tap_tag = '0;
  logic [TRIM_BITS-1:0]                 beam_sum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                                 beam_sat;
  dp_stat_t                             dp_stat;
  tag_t                                 beam_tag;
  /* verilator lint_on UNUSEDSIGNAL */

  datapath_top dut (
    .clk_dp            (clk),
    .rst_dp            (rst),
    .rst_dp_quadrant   ({4{rst}}),
    .cfg               (cfg),
    .sample_valid      (sample_valid),
    .sample_index      (sample_index),
    .sample_index_copy ({4{sample_index[10:0]}}),
    .sample_stale      (sample_stale),
    .sample_renumbered (sample_renumbered),
    .sample_cleared    (sample_cleared),
    .index_offset      (16'd0),
    .sample_data       (sample_data),
    .tap_addr          (tap_addr),
    .tap_frac          ('0),
    .tap_off           (tap_off),
    .tap_tag           (tap_tag),
    .beam_sum          (beam_sum),
    .beam_sat          (beam_sat),
    .beam_tag          (beam_tag),
    .dp_stat           (dp_stat)
  );

  // ---------------------------------------------------------------- model
  // Indices are kept unwrapped. A word holds the sample of one REFCLK edge (its id), and
  // index n stands for id n - shift under the present numbering. A strobe reaches the model
  // two cycles after it is taken, which every tap inside the latency window agrees with.
  int cycle;
  int newest;
  int shift;
  int word_id [2048];
  int index_at [int];
  int pending_cycle [$];
  int pending_index [$];
  int pending_id [$];

  // every tap of the open range [range_low, range_high] may be flagged although its word holds
  // the right sample, because the guard has widened two marks into one range
  int range_low;
  int range_high;

  function automatic int sample_value(input int id, input int element);
    if (id == ZERO) return 0;
    return 1 + (((id * 5 + element * 3) % 31) + 31) % 31;
  endfunction

  function automatic bit word_bad(input int index);
    return word_id[index & 2047] != index - shift;
  endfunction

  // small deterministic generator, the same in every simulator
  int unsigned state = 32'h1234_5678;

  function automatic int unsigned draw(input int unsigned bound);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state % bound;
  endfunction

  // ---------------------------------------------------------------- strobes
  int next_strobe;
  int gap_before [int];
  bit renumber_at [int];
  bit clear_at [int];
  int drops;
  int mark_cycle;
  int mark_index;

  task automatic take_strobe();
    int id;
    newest++;
    if (renumber_at.exists(newest)) shift++;
    id = clear_at.exists(newest) ? ZERO : newest - shift;
    sample_valid      = 1'b1;
    sample_index      = 16'(newest);
    sample_stale      = renumber_at.exists(newest) || clear_at.exists(newest);
    sample_renumbered = renumber_at.exists(newest);
    sample_cleared    = clear_at.exists(newest);
    for (int e = 0; e < ELEMENTS; e++) sample_data[e] = 12'(sample_value(id, e));
    #1;
    if (dut.unit_dropped[0]) begin
      drops++;
      $display("cycle %0d: strobe of index %0d dropped", cycle, newest);
    end else begin
      pending_cycle.push_back(cycle + 2);
      pending_index.push_back(newest);
      pending_id.push_back(id);
    end
    if (sample_stale || dut.unit_dropped[0]) begin
      mark_cycle = cycle;
      mark_index = newest;
    end
    if (gap_before.exists(newest + 1)) next_strobe = cycle + gap_before[newest + 1];
    else                               next_strobe = cycle + 4;
  endtask

  // ---------------------------------------------------------------- taps
  typedef struct {
    int  slot;
    int  beam;
    int  line;
    bit  must;
    bit  may;
    int  sum;
  } expect_t;

  expect_t expected [$];
  int line;
  int line_trigger;
  int line_start;
  int line_sample;
  bit line_fresh;
  bit taps_on;
  int checks;
  int failed;
  int flagged;
  int plant_line;
  bit planted;
  bit frame_must;
  bit frame_may;

  function automatic int newest_by(input int at);
    for (int c = at; c > at - 64; c--) if (index_at.exists(c)) return index_at[c];
    return FIRST - 1;
  endfunction

  task automatic start_line();
    line++;
    line_trigger = newest + 8;
    line_start   = cycle;
    line_sample  = 0;
    line_fresh   = 1'b1;
  endtask

  // The framer takes the invalid flag of beam 3, so a beam that must be invalid makes the
  // later beams of its frame invalid too. A line starts on beam 0, as the generators start it.
  task automatic drive_tap();
    int oldest;
    int youngest;
    int probe;
    int pick;
    int address [ELEMENTS];
    bit sparse;
    expect_t entry;
    if (line_fresh && (cycle & 3) != 0) return;
    // the legal window of x0 for a tap in this cycle
    youngest = newest_by(cycle - 10) - 1;
    oldest   = newest_by(cycle - 2) - 2047;
    pick     = int'(draw(8));
    for (int e = 0; e < ELEMENTS; e++) begin
      if (pick == 6) address[e] = oldest + int'(draw(32'(youngest - oldest + 1)));
      else           address[e] = youngest - int'(draw(40));
    end
    if (pick == 4 || pick == 5) begin
      probe = mark_index - 3 + int'(draw(6));
      if (probe < oldest)   probe = oldest;
      if (probe > youngest) probe = youngest;
      address[draw(ELEMENTS)] = probe;
    end else if (pick == 7) begin
      address[draw(ELEMENTS)] = oldest + int'(draw(2));
    end
    entry.slot = (line_trigger + line_sample + LATENCY) & 32'hffff;
    entry.beam = cycle & 3;
    entry.line = line;
    entry.must = 1'b0;
    entry.may  = 1'b0;
    entry.sum  = 0;
    // a quarter of the taps leave a quarter of the elements outside the aperture, whose words
    // then do not count
    sparse = draw(4) == 0;
    for (int e = 0; e < ELEMENTS; e++) begin
      tap_addr[e] = 11'(address[e]);
      tap_off[e]  = sparse && draw(4) == 0;
      if (tap_off[e]) continue;
      entry.sum  += 16 * sample_value(address[e] - shift, e);
      if (word_bad(address[e]) || word_bad(address[e] + 1)) entry.must = 1'b1;
      if (address[e] + 1 >= range_low && address[e] <= range_high) entry.may = 1'b1;
    end
    // a line triggered before the last mark is invalid from the mark on
    if (line_start <= mark_cycle && cycle > mark_cycle) entry.must = 1'b1;
    entry.may |= entry.must;
    if (!planted && $test$plusargs("plant_expect") && line == plant_line && entry.must) begin
      entry.must = 1'b0;
      entry.may  = 1'b0;
      planted    = 1'b1;
    end
    frame_must = entry.beam == 0 ? entry.must : frame_must || entry.must;
    frame_may  = entry.beam == 0 ? entry.may  : frame_may  || entry.may;
    entry.must = frame_must;
    entry.may  = frame_may;
    tap_tag              = '0;
    tap_tag.valid        = 1'b1;
    tap_tag.beam         = 2'(cycle & 3);
    tap_tag.first        = line_fresh;
    tap_tag.event_number = 10'(line);
    tap_tag.slot         = 16'(entry.slot);
    expected.push_back(entry);
    line_fresh = 1'b0;
    if ((cycle & 3) == 3) line_sample++;
  endtask

  task automatic check_output();
    expect_t entry;
    if (!beam_tag.valid) return;
    checks++;
    if (expected.size() == 0) begin
      failed++;
      $display("FAIL cycle %0d: a frame that no tap asked for", cycle);
      return;
    end
    entry = expected.pop_front();
    if (int'(beam_tag.slot) != entry.slot || int'(beam_tag.beam) != entry.beam
        || int'(beam_tag.event_number) != (entry.line & 1023)) begin
      failed++;
      $display("FAIL cycle %0d: frame of line %0d slot %0d beam %0d out of order", cycle,
               beam_tag.event_number, beam_tag.slot, beam_tag.beam);
    end else if (entry.must && !beam_tag.invalid) begin
      failed++;
      $display("FAIL line %0d slot %0d beam %0d: reads an older word, invalid flag clear (sum %0d, exact %0d)",
               entry.line, entry.slot, entry.beam, $signed(beam_sum), entry.sum);
    end else if (!entry.may && beam_tag.invalid) begin
      failed++;
      $display("FAIL line %0d slot %0d beam %0d: reads only good words, invalid flag set", entry.line,
               entry.slot, entry.beam);
    end else if (!beam_tag.invalid && int'($signed(beam_sum)) != entry.sum) begin
      failed++;
      $display("FAIL line %0d slot %0d beam %0d: valid frame %0d, exact %0d", entry.line, entry.slot,
               entry.beam, $signed(beam_sum), entry.sum);
    end
    if (beam_tag.invalid) flagged++;
  endtask

  // ---------------------------------------------------------------- cycle loop
  task automatic step();
    @(posedge clk);
    #1;
    cycle++;
    check_output();
    while (pending_cycle.size() > 0 && pending_cycle[0] <= cycle) begin
      word_id[pending_index[0] & 2047] = pending_id[0];
      void'(pending_cycle.pop_front());
      void'(pending_index.pop_front());
      void'(pending_id.pop_front());
    end
    // the index is read only with its strobe
    tap_tag           = '0;
    sample_index      = 16'(draw(65536));
    sample_valid      = 1'b0;
    sample_stale      = 1'b0;
    sample_renumbered = 1'b0;
    sample_cleared    = 1'b0;
    if (taps_on) drive_tap();
    if (cycle == next_strobe) take_strobe();
    index_at[cycle] = newest;
  endtask

  task automatic run_until(input int index);
    while (newest < index) step();
  endtask

  task automatic run_slots(input int slots);
    repeat (4 * slots) step();
  endtask

  // ---------------------------------------------------------------- scenario
  int renumber_index;
  int clear_index;
  int drop_index;
  int widen_index;

  initial begin
    cfg = '0;
    cfg.latency = 12'(LATENCY);
    for (int e = 0; e < ELEMENTS; e++) cfg.gain[e] = 12'd1024;
    foreach (word_id[k]) word_id[k] = UNSET;
    newest      = FIRST - 1;
    shift       = 0;
    cycle       = 0;
    next_strobe = 2;
    mark_cycle  = -1;
    mark_index  = FIRST;
    range_low   = 1;
    range_high  = 0;
    plant_line  = 3;

    // a renumbering cut of one cycle, a cleared take after a cut of two, a drop after two cuts
    // of one, and a renumbering followed by a cleared take 30 samples later
    renumber_index = FIRST + 2300;
    clear_index    = renumber_index + 2200;
    drop_index     = clear_index + 2100;
    widen_index    = drop_index + 2200;
    gap_before[renumber_index] = 1;
    renumber_at[renumber_index] = 1'b1;
    gap_before[clear_index] = 2;
    clear_at[clear_index] = 1'b1;
    gap_before[drop_index] = 1;
    gap_before[drop_index + 1] = 1;
    gap_before[widen_index] = 3;
    renumber_at[widen_index] = 1'b1;
    gap_before[widen_index + 30] = 2;
    clear_at[widen_index + 30] = 1'b1;

    repeat (4) @(posedge clk);
    #1 rst = 1'b0;

    // fill every word, then a line that reads only good words
    run_until(FIRST + 2060);
    start_line();
    taps_on = 1'b1;

    // that line runs across the renumbering, then a line triggered after it
    run_until(renumber_index);
    run_slots(4);
    start_line();
    run_until(clear_index);
    run_slots(4);
    start_line();
    run_until(drop_index);
    run_slots(4);
    start_line();
    run_until(widen_index);
    run_slots(4);
    start_line();
    run_until(widen_index + 30);
    range_low  = widen_index;
    range_high = widen_index + 29;
    run_slots(4);
    start_line();
    run_slots(2100);
    taps_on = 1'b0;
    run_slots(8);

    // The front end still holds a wait from the earlier cuts, so the cleared takes drop their
    // strobes as well as the second of the two cuts of one.
    if (drops != 3) begin
      failed++;
      $display("FAIL %0d strobes dropped, 3 planned", drops);
    end
    if (expected.size() != 0) begin
      failed++;
      $display("FAIL %0d taps without a frame", expected.size());
    end
    $display("tb_stale_read: %0d frames, %0d flagged invalid", checks, flagged);
    $display("tb_stale_read: %0d passed, %0d failed", checks - failed, failed);
    $finish;
  end

endmodule
