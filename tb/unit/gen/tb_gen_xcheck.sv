// ============================================================================
// tb_gen_xcheck.sv : four-state check of generator control outputs
// ============================================================================
`timescale 1ns / 1ps

module tb_gen_xcheck;
  import bf_pkg::*;

  logic clk_dp;
  logic clk_mem;

  initial begin
    clk_dp = 1'b0;
    forever #6.25 clk_dp = ~clk_dp;
  end

  initial begin
    clk_mem = 1'b0;
    forever #5.0 clk_mem = ~clk_mem;
  end

  // both resets also enter the other domain through reset_sync, which
  // asserts them asynchronously there, as the top level does
  /* verilator lint_off SYNCASYNCNET */
  logic        rst_dp;
  logic        rst_mem;
  /* verilator lint_on SYNCASYNCNET */
  logic        rst_mem_sync;
  logic        rst_dp_sync;
  cfg_t        cfg;
  logic        trig_in;
  logic [3:1]  move_renumber = '0;
  logic        evt_we;
  logic [9:0]  evt_addr;
  logic [35:0] evt_wdata;
  logic [1:0]  phase;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]  phase_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] slot;
  logic [15:0] line_slot;
  logic [15:0] index_offset;
  // taps are data, checked by tb_gen_top
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ELEMENTS-1:0][D_INT-1:0]     tap_addr;
  logic [ELEMENTS-1:0][FRAC_BITS-1:0] tap_frac;
  logic [ELEMENTS-1:0]                tap_off;
  /* verilator lint_on UNUSEDSIGNAL */
  tag_t        tap_tag;
  gen_stat_t   gen_stat;
  logic        table_trusted = 1'b1;
  logic        fetch_req_toggle;
  logic        fetch_half;
  logic [11:0] fetch_record;
  logic        fetch_done_toggle;
  logic        buf_wr_en;
  logic [10:0] buf_wr_addr;
  logic [71:0] buf_wr_data;

  reset_sync mem_to_dp (.clk(clk_dp),  .rst_in(rst_mem), .rst_out(rst_mem_sync));
  reset_sync dp_to_mem (.clk(clk_mem), .rst_in(rst_dp),  .rst_out(rst_dp_sync));

  gen_top dut (.*);

  // ---------------------------------------------------------------- memory side
  // Answers each request with 1024 words of a fixed pattern.
  logic       req_meta;
  logic       req_sync;
  logic       req_seen;
  logic       mem_busy;
  logic [9:0] mem_word;

  always @(posedge clk_mem) begin
    buf_wr_en <= 1'b0;
    if (rst_mem || rst_dp_sync) begin
      req_meta          <= 1'b0;
      req_sync          <= 1'b0;
      req_seen          <= 1'b0;
      mem_busy          <= 1'b0;
      mem_word          <= 10'd0;
      fetch_done_toggle <= 1'b0;
    end else begin
      req_meta <= fetch_req_toggle;
      req_sync <= req_meta;
      if (!mem_busy && req_sync != req_seen) begin
        req_seen <= req_sync;
        mem_busy <= 1'b1;
        mem_word <= 10'd0;
      end else if (mem_busy) begin
        buf_wr_en   <= 1'b1;
        buf_wr_addr <= {fetch_half, mem_word};
        buf_wr_data <= ecc_encode({fetch_record, 42'd0, mem_word});
        mem_word    <= mem_word + 10'd1;
        if (mem_word == 10'd1023) begin
          mem_busy          <= 1'b0;
          fetch_done_toggle <= ~fetch_done_toggle;
        end
      end
    end
  end

  // ---------------------------------------------------------------- unknown check
  int   errors;
  int   checked;
  logic checking;

  initial begin
    forever begin
      @(negedge clk_dp);
      if (checking) check_outputs();
    end
  end

  task automatic check_outputs();
    begin
      checked++;
      // checked one by one, a concatenation of structs is not reliable in Icarus
      if ($isunknown(phase) || $isunknown(slot) || $isunknown(line_slot) || $isunknown(index_offset)
          || $isunknown(tap_tag) || $isunknown(gen_stat)
          || $isunknown({fetch_req_toggle, fetch_half, fetch_record})) begin
        errors++;
        if (errors <= 5)
          $display("%0t ERROR unknown control output: phase %b slot %h tag %h stat %h fetch %b %b %h",
                   $time, phase, slot, tap_tag, gen_stat, fetch_req_toggle, fetch_half, fetch_record);
        if (errors > 100) $fatal(1, "FAIL tb_gen_xcheck");
      end
    end
  endtask

  task automatic trigger_on_grid();
    @(negedge clk_dp);
    while (phase != 2'd2) @(negedge clk_dp);
    trig_in = 1'b1;
    repeat (8) @(negedge clk_dp);
    trig_in = 1'b0;
  endtask

  initial begin
    errors    = 0;
    checked   = 0;
    checking  = 1'b0;
    rst_dp    = 1'b1;
    rst_mem   = 1'b1;
    trig_in   = 1'b0;
    evt_we    = 1'b0;
    evt_addr  = 10'd0;
    evt_wdata = 36'd0;
    cfg       = '0;
    cfg.latency     = 12'd24;
    cfg.event_count = 11'd4;
    cfg.seg_start   = {11'd352, 11'd320, 11'd288, 11'd256, 11'd224, 11'd192,
                       11'd160, 11'd128, 11'd96, 11'd64, 11'd32};

    repeat (6) @(negedge clk_dp);
    rst_dp  = 1'b0;
    rst_mem = 1'b0;
    @(negedge clk_dp);
    checking = 1'b1;

    for (int j = 0; j < 4; j++) begin
      evt_we    = 1'b1;
      evt_addr  = 10'(j);
      evt_wdata = {13'd0, 11'd39, 12'(j)};
      @(negedge clk_dp);
    end
    evt_we     = 1'b0;
    cfg.enable = 1'b1;
    // +inject_x spoils the configuration to show that the check fails
    if ($test$plusargs("inject_x")) cfg.event_count = 'x;

    // first trigger during the first fetch, then two lines from armed events
    repeat (200) @(negedge clk_dp);
    trigger_on_grid();
    repeat (2500) @(negedge clk_dp);
    trigger_on_grid();
    repeat (400) @(negedge clk_dp);

    if (gen_stat.underruns != 16'd1) begin
      errors++;
      $display("ERROR %0d underruns, expected the first trigger only", gen_stat.underruns);
    end

    // dp reset in mid-line
    trigger_on_grid();
    repeat (200) @(negedge clk_dp);
    rst_dp = 1'b1;
    repeat (3) @(negedge clk_dp);
    rst_dp = 1'b0;
    repeat (2500) @(negedge clk_dp);
    trigger_on_grid();
    repeat (400) @(negedge clk_dp);

    if (gen_stat.underruns != 16'd0 || gen_stat.event_number != 10'd1) begin
      errors++;
      $display("ERROR after the dp reset: %0d underruns, next event %0d", gen_stat.underruns,
               gen_stat.event_number);
    end
    $display("%0d cycles checked for unknown control outputs, %0d with unknowns", checked, errors);
    if (errors != 0) $fatal(1, "FAIL tb_gen_xcheck");
    $display("PASS tb_gen_xcheck");
    $finish;
  end

endmodule
