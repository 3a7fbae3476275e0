// ============================================================================
// tb_probe_datapath.sv : saturation count and short-slot probes of dp
// ============================================================================
`timescale 1ns/1ps

module tb_probe_datapath;

  import bf_pkg::*;

  // ---------------------------------------------------------------- checks
  int checks = 0;
  int failures = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("%t FAIL: %s", $realtime, message);
    end else begin
      $display("%t ok:   %s", $realtime, message);
    end
  endtask

  // ---------------------------------------------------------------- DUT
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #6.25 clk = ~clk;

  cfg_t                                 cfg;
  logic                                 sample_valid = 1'b0;
  logic [15:0]                          sample_index = '0;
  logic [ELEMENTS-1:0][SAMPLE_BITS-1:0] sample_data = '0;
  logic [ELEMENTS-1:0][D_INT-1:0]       tap_addr = '0;
  logic [ELEMENTS-1:0][FRAC_BITS-1:0]   tap_frac = '0;
  tag_t                                 tap_tag = '0;
  logic [15:0]                          beam_sum;
  logic                                 beam_sat;
  tag_t                                 beam_tag;
  dp_stat_t                             dp_stat;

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
    .tap_off      ('0),
    .tap_tag      (tap_tag),
    .beam_sum     (beam_sum),
    .beam_sat     (beam_sat),
    .beam_tag     (beam_tag),
    .dp_stat      (dp_stat)
  );

  // last output of each beam
  logic [15:0] last_sum [4];
  logic        last_sat [4];
  always @(posedge clk)
    if (beam_tag.valid) begin
      last_sum[beam_tag.beam] = beam_sum;
      last_sat[beam_tag.beam] = beam_sat;
    end

  // ---------------------------------------------------------------- helpers
  task automatic strobe(input int index, input logic [11:0] value, input logic [63:0] mask, input int gap);
    sample_index <= 16'(index);
    for (int e = 0; e < ELEMENTS; e++) sample_data[e] <= mask[e] ? value : 12'd0;
    sample_valid <= 1'b1;
    @(posedge clk);
    sample_valid <= 1'b0;
    repeat (gap - 1) @(posedge clk);
  endtask

  // one slot of taps, all elements on one address, beams 0 to 3
  task automatic tap_slot(input int address);
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < ELEMENTS; e++) begin
        tap_addr[e] <= 11'(address);
        tap_frac[e] <= '0;
      end
      tap_tag       <= '0;
      tap_tag.valid <= 1'b1;
      tap_tag.beam  <= 2'(b);
      tap_tag.slot  <= 16'(address);
      @(posedge clk);
    end
    tap_tag <= '0;
    repeat (30) @(posedge clk);
  endtask

  // One frame of taps on one address, with the valid gap that the hold cycles of a
  // phase jump leave after beam split (none when gap is 0), and the invalid flag.
  task automatic tap_frame(input int address, input int slot, input int split, input int gap,
                           input logic invalid);
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < ELEMENTS; e++) begin
        tap_addr[e] <= 11'(address);
        tap_frac[e] <= '0;
      end
      tap_tag         <= '0;
      tap_tag.valid   <= 1'b1;
      tap_tag.beam    <= 2'(b);
      tap_tag.slot    <= 16'(slot);
      tap_tag.invalid <= invalid;
      @(posedge clk);
      if (b == split && gap != 0) begin
        tap_tag <= '0;
        repeat (gap) @(posedge clk);
      end
    end
    tap_tag <= '0;
  endtask

  // ---------------------------------------------------------------- sequence
  initial begin
    cfg = '0;
    cfg.gain  = {ELEMENTS{12'd1024}};
    cfg.shift = 3'd0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);

    // ------------------------------------------------------------ saturation count
    // Interface Specification, Register map: SATURATIONS counts frames with a clipped beam.
    for (int n = 0; n < 8; n++) strobe(n, 12'h7FF, '1, 4);
    repeat (20) @(posedge clk);
    tap_slot(3);
    check(last_sat[0] && last_sat[1] && last_sat[2] && last_sat[3], "all four beams of one frame clipped");
    check(dp_stat.saturations == 16'd1,
          $sformatf("SATURATIONS %0d after one frame with four clipped beams, expected 1", dp_stat.saturations));

    // ------------------------------------------------------------ saturation count across hold cycles
    // A phase jump of skew 1 to 3 holds the taps for skew cycles after beam skew - 1. Each
    // frame with every beam clipped must still count once, and an invalid frame not at all.
    for (int skew = 1; skew <= 3; skew++) begin
      int count_before;
      count_before = int'(dp_stat.saturations);
      tap_frame(3, 10 * skew, skew - 1, skew, 1'b0);
      tap_frame(3, 10 * skew + 1, 0, 0, 1'b0);
      tap_frame(3, 10 * skew + 2, skew - 1, skew, 1'b1);
      repeat (30) @(posedge clk);
      check(int'(dp_stat.saturations) - count_before == 2,
            $sformatf("SATURATIONS stepped by %0d over two clipped frames and an invalid one, skew %0d hold, expected 2",
                      int'(dp_stat.saturations) - count_before, skew));
    end

    // ------------------------------------------------------------ held: interpolation at frac 0 and unity gain
    for (int n = 40; n < 70; n++) strobe(n, 12'd7, '1, 4);
    repeat (20) @(posedge clk);
    tap_slot(45);
    check(last_sum[0] == 16'(64 * 7 * 16), $sformatf("tile sum %0d of 64 elements at 7", last_sum[0]));

    // ------------------------------------------------------------ held: x1 of address 2047 is sample 2048 mod 2048
    for (int n = 2044; n < 2052; n++) strobe(n, (n == 2047) ? 12'd10 : (n == 2048) ? 12'd20 : 12'd3, '1, 4);
    repeat (20) @(posedge clk);
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < ELEMENTS; e++) begin
        tap_addr[e] <= 11'd2047;
        tap_frac[e] <= 8'd128;
      end
      tap_tag       <= '0;
      tap_tag.valid <= 1'b1;
      tap_tag.beam  <= 2'(b);
      @(posedge clk);
    end
    tap_tag <= '0;
    repeat (30) @(posedge clk);
    check(last_sum[0] == 16'(64 * 240), $sformatf("tap 2047 at half a sample reads %0d, expected %0d", last_sum[0], 64 * 240));

    // ------------------------------------------------------------ SHIFT written inside a frame
    // Interface Specification, When Writes Take Effect: SHIFT is applied to the next slot, so
    // the four beams of one frame share one shift. The write lands between beams 1 and 2.
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < ELEMENTS; e++) begin
        tap_addr[e] <= 11'd45;
        tap_frac[e] <= '0;
      end
      tap_tag       <= '0;
      tap_tag.valid <= 1'b1;
      tap_tag.beam  <= 2'(b);
      @(posedge clk);
    end
    tap_tag <= '0;
    repeat (12) @(posedge clk);
    cfg.shift = 3'd1;
    repeat (30) @(posedge clk);
    check(last_sum[0] == last_sum[1] && last_sum[1] == last_sum[2] && last_sum[2] == last_sum[3],
          $sformatf("one frame carries beams %0d %0d %0d %0d after a SHIFT write",
                    last_sum[0], last_sum[1], last_sum[2], last_sum[3]));
    cfg.shift = 3'd0;

    // ------------------------------------------------------------ short slot at a trigger phase jump
    // The first TRIG after a dp reset moves the slot phase, so the adc strobe comes 1 to 3
    // dp cycles after the previous one. Every element of both samples must still be written.
    for (int gap = 1; gap <= 3; gap++) begin
      int first;
      first = 100 * gap;
      for (int n = first - 4; n < first + 6; n++) strobe(n, 12'd7, '1, 4);
      strobe(first, 12'd20, 64'hFFFF_FFFF_FFFF_FFFF, gap);
      strobe(first + 1, 12'd30, 64'hFFFF_FFFF_FFFF_FFFF, 4);
      for (int n = first + 2; n < first + 8; n++) strobe(n, 12'd0, '0, 4);
      repeat (20) @(posedge clk);
      tap_slot(first);
      check(last_sum[0] == 16'(64 * 20 * 16),
            $sformatf("strobe %0d cycles before the next: sample %0d reads %0d, expected %0d",
                      gap, first, last_sum[0], 64 * 20 * 16));
      tap_slot(first + 1);
      check(last_sum[0] == 16'(64 * 30 * 16),
            $sformatf("strobe %0d cycles after the previous: sample %0d reads %0d, expected %0d",
                      gap, first + 1, last_sum[0], 64 * 30 * 16));
    end

    $display("tb_probe_datapath: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) $fatal(1, "tb_probe_datapath failed");
    $finish;
  end

endmodule
