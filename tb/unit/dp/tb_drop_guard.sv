// ============================================================================
// tb_drop_guard.sv : drop guard over long gaps after a drop
// ============================================================================
`timescale 1ns/1ps
module tb_drop_guard;
  import bf_pkg::*;

  localparam int LATENCY     = 100;
  localparam int DROP_INDEX  = 1000;
  localparam int GUARD_CYCLES = 32768;

  logic        clk;
  logic        rst = 1'b1;
  logic        dropped = 1'b0;
  logic [15:0] sample_index = '0;
  tag_t        tap_tag = '0;
  /* verilator lint_off UNUSEDSIGNAL */
  tag_t        guarded_tag;
  /* verilator lint_on UNUSEDSIGNAL */

  initial clk = 1'b0;
  always #6.25 clk = ~clk;

  drop_guard dut (
    .clk          (clk),
    .rst          (rst),
    .dropped      (dropped),
    .sample_index (sample_index),
    .latency      (12'(LATENCY)),
    .tap_tag      (tap_tag),
    .guarded_tag  (guarded_tag)
  );

  int checks = 0;
  int failed = 0;
  bit plant_expect;

  // ---------------------------------------------------------------- steps
  task automatic restart();
    tap_tag = '0;
    rst = 1'b1;
    repeat (2) @(posedge clk);
    #1 rst = 1'b0;
  endtask

  task automatic drop();
    sample_index = 16'(DROP_INDEX);
    dropped      = 1'b1;
    @(posedge clk);
    #1 dropped = 1'b0;
  endtask

  // dp cycles since the edge that took the last drop
  int since_drop;

  always @(posedge clk) since_drop <= dropped ? 0 : since_drop + 1;

  initial since_drop = 0;

  // One tap of a line triggered at slot trigger, presented in dp cycle target after the drop
  task automatic tap(input string name, input int trigger, input bit first, input int target,
                     input bit expect_invalid);
    #1;
    while (since_drop < target) begin
      @(posedge clk);
      #1;
    end
    tap_tag       = '0;
    tap_tag.valid = 1'b1;
    tap_tag.first = first;
    tap_tag.slot  = 16'(trigger + LATENCY);
    #1;
    checks++;
    if (since_drop != target || guarded_tag.invalid !== expect_invalid) begin
      failed++;
      $display("FAIL %s: cycle %0d, invalid %b, expected %b", name, since_drop, guarded_tag.invalid,
               expect_invalid);
    end else begin
      $display("ok   %s: cycle %0d, invalid %b", name, since_drop, guarded_tag.invalid);
    end
    @(posedge clk);
    #1 tap_tag = '0;
  endtask

  // ---------------------------------------------------------------- cases
  int gaps [7] = '{1, 100, 8191, 32767, 32768, 40000, 65535};

  initial begin
    plant_expect = $test$plusargs("plant_expect");

    // lines triggered after the drop are valid at every gap, 16-bit wrap included
    foreach (gaps[k]) begin
      restart();
      drop();
      tap($sformatf("line %0d slots after the drop", gaps[k]), DROP_INDEX + gaps[k], 1'b1,
          4 * (gaps[k] + LATENCY), plant_expect && gaps[k] == 40000);
    end

    // a line triggered before the drop stays invalid for exactly 32,768 dp cycles
    restart();
    drop();
    tap("earlier line, first cycle after the drop", DROP_INDEX - 10, 1'b0, 0, 1'b1);
    tap("earlier line, 24,000 cycles after the drop", DROP_INDEX - 10, 1'b0, 24000, 1'b1);
    tap("earlier line, last guarded cycle", DROP_INDEX - 10, 1'b0, GUARD_CYCLES - 1, 1'b1);
    tap("earlier line, first cycle after the guard", DROP_INDEX - 10, 1'b0, GUARD_CYCLES, 1'b0);

    // a second drop restarts the limit
    restart();
    drop();
    repeat (20000) @(posedge clk);
    #1 drop();
    tap("earlier line, 30,000 cycles after a second drop", DROP_INDEX - 10, 1'b0, 30000, 1'b1);

    // the first tap of a later line ends the guard before the limit
    restart();
    drop();
    tap("first tap of a later line", DROP_INDEX + 5, 1'b1, 4 * (5 + LATENCY), 1'b0);
    tap("earlier line after it", DROP_INDEX - 10, 1'b0, 4 * (5 + LATENCY) + 8, 1'b0);

    $display("tb_drop_guard: %0d passed, %0d failed", checks - failed, failed);
    $finish;
  end

endmodule
