// ============================================================================
// tb_datapath.sv : datapath_top against precomputed expected beams
// ============================================================================
module tb_datapath;
  import bf_pkg::*;

  localparam int MAX_CYCLES = 16384;
  localparam int WORD_BITS  = 2872;
  localparam int LATENCY    = dp_pkg::TAP_LATENCY;

  // ---------------------------------------------------------------- vectors
  logic [WORD_BITS-1:0] stim_mem   [MAX_CYCLES];
  logic [18:0]          expect_mem [MAX_CYCLES];

  // ---------------------------------------------------------------- design
  logic                                  clk;
  logic                                  rst;
  cfg_t                                  cfg;
  logic                                  sample_valid;
  logic [15:0]                           sample_index;
  logic [ELEMENTS-1:0][SAMPLE_BITS-1:0]  sample_data;
  logic [ELEMENTS-1:0][D_INT-1:0]        tap_addr;
  logic [ELEMENTS-1:0][FRAC_BITS-1:0]    tap_frac;
  logic [ELEMENTS-1:0]                   tap_off;
  tag_t                                  tap_tag;
  logic [TRIM_BITS-1:0]                  beam_sum;
  logic                                  beam_sat;
  tag_t                                  beam_tag;
  dp_stat_t                              dp_stat;

  datapath_top dut (
    .clk_dp       (clk),
    .rst_dp       (rst),
    .rst_dp_quadrant ({4{rst}}),
    .cfg          (cfg),
    .sample_valid (sample_valid),
    .sample_index (sample_index),
    .sample_index_copy ({4{sample_index[10:0]}}),
    .sample_stale (1'b0),
    .sample_renumbered (1'b0),
    .sample_cleared (1'b0),
    .index_offset (16'd0),
    .sample_data  (sample_data),
    .tap_addr     (tap_addr),
    .tap_frac     (tap_frac),
    .tap_off      (tap_off),
    .tap_tag      (tap_tag),
    .beam_sum     (beam_sum),
    .beam_sat     (beam_sat),
    .beam_tag     (beam_tag),
    .dp_stat      (dp_stat)
  );

  initial begin
    clk = 1'b0;
    forever #6.25 clk = ~clk;
  end

  // ---------------------------------------------------------------- drive
  // The top bits of a stimulus word are padding.
  /* verilator lint_off UNUSEDSIGNAL */
  task automatic drive(input logic [WORD_BITS-1:0] word);
    sample_valid = word[0];
    sample_index = word[16:1];
    sample_data  = word[784:17];
    tap_addr     = word[1488:785];
    tap_frac     = word[2000:1489];
    tap_tag      = word[2032:2001];
    cfg.shift    = word[2035:2033];
    cfg.gain     = word[2803:2036];
    rst          = word[2804];
    tap_off      = word[2868:2805];
  endtask
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------- check
  int    errors;
  int    beams;
  int    cycles;
  int    saturations;
  string stim_path;
  string expect_path;
  int    collide_from;
  int    collide_cycle;
  logic [10:0] collide_addr;

  task automatic check(input int tap_cycle);
    tag_t        sent;
    logic [18:0] expected;
    if (tap_cycle < 0) begin
      sent     = '0;
      expected = '0;
    end else begin
      sent     = stim_mem[tap_cycle][2032:2001];
      expected = expect_mem[tap_cycle];
    end

    // invalid flag as set by the drop guard
    sent.invalid = expected[18];

    // a tap that meets a reset in the pipeline is expected to vanish
    if (beam_tag.valid !== expected[17] || (expected[17] && !sent.valid)) begin
      errors++;
      if (errors <= 10)
        $display("MISMATCH tap cycle %0d: tag valid %b, sent %b, expected %b",
                 tap_cycle, beam_tag.valid, sent.valid, expected[17]);
    end else if (expected[17]) begin
      beams++;
      if (beam_tag !== sent || beam_sum !== expected[15:0] || beam_sat !== expected[16]) begin
        errors++;
        if (errors <= 10)
          $display("MISMATCH tap cycle %0d: sum %h sat %b tag %h, expected %h %b %h",
                   tap_cycle, beam_sum, beam_sat, beam_tag, expected[15:0], expected[16], sent);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("stim=%s", stim_path) || !$value$plusargs("expect=%s", expect_path) ||
        !$value$plusargs("cycles=%d", cycles) || !$value$plusargs("saturations=%d", saturations))
      $fatal(1, "missing plusarg, need +stim +expect +cycles +saturations");
    if (cycles <= LATENCY || cycles > MAX_CYCLES)
      $fatal(1, "cycle count %0d out of range", cycles);
    // +collide=N makes the first strobe after cycle N be read on its write edge,
    // and N must be a strobe that did not wait (the vectors pick one)
    if (!$value$plusargs("collide=%d", collide_from)) collide_from = -1;
    collide_cycle = -1;
    for (int i = 0; i < cycles; i++) expect_mem[i] = 'x;
    $readmemh(stim_path, stim_mem, 0, cycles - 1);
    $readmemh(expect_path, expect_mem, 0, cycles - 1);
    if ($isunknown(expect_mem[cycles - 1]))
      $fatal(1, "expected file shorter than %0d cycles", cycles);

    cfg          = '0;
    errors       = 0;
    beams        = 0;
    drive('0);
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // outputs seen in cycle k belong to the tap of cycle k - LATENCY
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      check(k - LATENCY);
      drive(stim_mem[k]);
      if (collide_from >= 0 && k >= collide_from && collide_cycle < 0 && sample_valid) begin
        collide_cycle = k + dp_pkg::WRITE_EDGES - dp_pkg::READ_EDGES;
        collide_addr  = sample_index[10:0];
      end
      if (k == collide_cycle) begin
        tap_addr[0]     = collide_addr;
        tap_tag.valid   = 1'b1;
        tap_tag.invalid = 1'b0;
      end
    end
    for (int k = cycles; k < cycles + LATENCY; k++) begin
      @(negedge clk);
      check(k - LATENCY);
      tap_tag.valid = 1'b0;
      sample_valid  = 1'b0;
      rst           = 1'b0;
    end

    // stimulus ends with idle cycles, so every beam has left the tree
    if (dp_stat.saturations !== 16'(saturations)) begin
      errors++;
      $display("MISMATCH saturation count %0d, expected %0d", dp_stat.saturations, saturations);
    end
    if (beams == 0) begin
      errors++;
      $display("MISMATCH no valid beam compared");
    end

    if (errors != 0) $fatal(1, "FAIL %0d mismatches over %0d beams", errors, beams);
    $display("PASS %0d beams over %0d cycles, %0d saturations", beams, cycles, saturations);
    $finish;
  end

endmodule
