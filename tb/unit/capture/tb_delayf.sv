// ============================================================================
// tb_delayf.sv : DELAYF model delay and tap control check
// ============================================================================
// The directive sets the unit of the model, which is read after this file.
`timescale 1ns / 1ps

module tb_delayf;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real TAP_NS    = 0.025;
  localparam real BIT_NS    = 50.0 / 24.0;
  localparam real WORD_NS   = 4.0 * BIT_NS;
  localparam int  DEL_VALUE = 0;

  // half a picosecond either way covers the rounding to the time precision
  localparam real SLACK_NS = 0.0005;

  // ---------------------------------------------------------------- device under test
  logic a         = 1'b0;
  logic loadn     = 1'b1;
  logic move      = 1'b0;
  logic direction = 1'b0;
  logic z;
  logic cflag;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DEL_VALUE)) dut (
    .A         (a),
    .LOADN     (loadn),
    .MOVE      (move),
    .DIRECTION (direction),
    .Z         (z),
    .CFLAG     (cflag)
  );

  // ---------------------------------------------------------------- checking
  int errors = 0;
  int checks = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) $display("FAIL %0t: %s", $realtime, text);
  endtask

  // ---------------------------------------------------------------- edge records
  real  in_time  [$];
  logic in_level [$];
  real  out_time [$];
  logic out_level[$];

  always @(a) begin
    in_time.push_back($realtime);
    in_level.push_back(a);
  end

  always @(z) begin
    out_time.push_back($realtime);
    out_level.push_back(z);
  end

  // ---------------------------------------------------------------- tap control
  task automatic pulse_move();
    #1 move = 1'b1;
    #1 move = 1'b0;
    #1;
  endtask

  // LOADN is released a word clock before the first MOVE, as the receiver must
  task automatic set_tap(input int taps);
    #1 loadn = 1'b0;
    #1 loadn = 1'b1;
    direction = 1'b0;
    #(WORD_NS - 1.0);
    repeat (taps) pulse_move();
  endtask

  // ---------------------------------------------------------------- stimulus
  // Bits at 480 Mb/s from a 15-bit LFSR, with the edges moved by up to
  // 0.3 ns, then a few pulses far narrower than the delay.
  logic [14:0] lfsr = 15'h1ACE;

  task automatic drive_stream(input int bits);
    for (int i = 0; i < bits; i++) begin
      real step;
      lfsr = {lfsr[13:0], lfsr[14] ^ lfsr[13]};
      step = BIT_NS + 0.001 * real'(int'(lfsr[7:0]) % 301 - 150);
      #(step) a = lfsr[0];
    end
    repeat (6) begin
      #(BIT_NS) a = ~a;
      #(0.2)    a = ~a;
    end
  endtask

  // Every input edge must come out exactly tap steps later, with its level,
  // and no other edge may come out.
  task automatic compare_edges(input int taps);
    real delay_ns;
    int  count;
    delay_ns = taps * TAP_NS;
    count = in_time.size() < out_time.size() ? in_time.size() : out_time.size();
    if (in_time.size() != out_time.size())
      fail($sformatf("tap %0d: %0d edges in, %0d out", taps, in_time.size(), out_time.size()));
    for (int i = 0; i < count; i++) begin
      real late;
      late = out_time[i] - in_time[i] - delay_ns;
      checks++;
      if (late > SLACK_NS || late < -SLACK_NS || out_level[i] !== in_level[i]) begin
        fail($sformatf("tap %0d: edge %0d to %b at %0.3f ns came out %b at %0.3f ns, expected %0.3f ns",
                       taps, i, in_level[i], in_time[i], out_level[i], out_time[i], in_time[i] + delay_ns));
        break;
      end
    end
  endtask

  // a fresh stream through the present tap, judged against taps
  task automatic check_delay(input int taps, input int bits);
    in_time.delete();
    in_level.delete();
    out_time.delete();
    out_level.delete();
    drive_stream(bits);
    #10;
    compare_edges(taps);
  endtask

  task automatic run_tap(input int taps);
    set_tap(taps);
    #10;
    check_delay(taps, 400);
  endtask

  // ---------------------------------------------------------------- test
  int tap_list [10] = '{0, 1, 2, 41, 82, 83, 84, 100, 126, 127};

  // ---------------------------------------------------------------- control order
  // +order=same_edge raises MOVE in the time step that releases LOADN, and
  // +order=move_low raises it while LOADN is low. The model must stop both.
  task automatic bad_order(input string order);
    #1 loadn = 1'b0;
    if (order == "same_edge") begin
      #1 loadn = 1'b1;
      move = 1'b1;
    end else begin
      #1 move = 1'b1;
    end
    #1 move = 1'b0;
    #(WORD_NS);
    $fatal(1, "FAILED delayf: the model took MOVE in the %s order", order);
  endtask

  // ---------------------------------------------------------------- reset in the MOVE step
  // A reset that lowers LOADN in the time step in which MOVE falls, from the
  // block that drives MOVE or from a process of its own, must reload
  // DEL_VALUE and let the run go on. The LOADN process is declared first,
  // because with that order both simulators run the model's MOVE check
  // before its LOADN process, which is the order the delta wait must cover.
  localparam int RESET_TAP = 41;

  event reset_block;
  event reset_processes;

  always @(reset_block) begin
    move  <= 1'b0;
    loadn <= 1'b0;
  end

  always @(reset_processes) loadn <= 1'b0;
  always @(reset_processes) move  <= 1'b0;

  task automatic reset_in_move_step(input string source);
    set_tap(RESET_TAP);
    #1 move = 1'b1;
    #1;
    if (source == "block")          -> reset_block;
    else if (source == "processes") -> reset_processes;
    else                            fail($sformatf("unknown reset source %s", source));
    #1;
    checks++;
    if (loadn !== 1'b0 || move !== 1'b0) fail($sformatf("reset from the %s not applied", source));
    #1 loadn = 1'b1;
    #10;
    check_delay(DEL_VALUE, 40);
  endtask

  task automatic finish_run();
    $display("%0d edges checked, %0d errors", checks, errors);
    if (errors != 0) $fatal(1, "FAILED delayf");
    $display("PASS delayf");
    $finish;
  endtask

  string order;
  string reset_source;

  initial begin
    #5;
    if ($value$plusargs("order=%s", order)) bad_order(order);

    // +reset=block or +reset=processes runs that case alone
    if ($value$plusargs("reset=%s", reset_source)) begin
      reset_in_move_step(reset_source);
      finish_run();
    end

    foreach (tap_list[i]) run_tap(tap_list[i]);
    reset_in_move_step("block");
    reset_in_move_step("processes");

    // MOVE saturates at the top of the range, where CFLAG is set
    set_tap(140);
    checks++;
    if (cflag !== 1'b1) fail("CFLAG low at the top of the range");
    check_delay(127, 40);

    // DIRECTION high removes taps, down to 0, where CFLAG is set again
    direction = 1'b1;
    repeat (27) pulse_move();
    check_delay(100, 40);
    repeat (110) pulse_move();
    checks++;
    if (cflag !== 1'b1) fail("CFLAG low at tap 0 with DIRECTION high");

    finish_run();
  end

endmodule
