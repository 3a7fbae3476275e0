// ============================================================================
// tb_adc_eye.sv : eye choice of one side, scripted tap maps
// ============================================================================
module tb_adc_eye;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES         = 4;
  localparam int FCLK          = LANES;
  localparam int BUDGET_PASSES = 3;
  localparam int STABLE_LANES  = 3;

  // half the smallest eye that the receiver accepts
  localparam int EDGE_MARGIN   = 12;

  // ---------------------------------------------------------------- clock and reset
  logic clk   = 1'b0;
  logic rst   = 1'b1;
  logic train = 1'b0;

  always #4.167 clk = ~clk;

  // ---------------------------------------------------------------- device under test
  logic [LANES:0][3:0]    words;
  logic [LANES:0]         delay_loadn;
  logic [LANES:0]         delay_move;
  logic                   delay_direction;
  logic [LANES-1:0][23:0] frames;
  logic                   frame_toggle;
  logic                   heartbeat;
  logic                   aligned;
  logic [LANES-1:0]       failed;

  adc_rx #(.LANES(LANES), .ACTIVE_FRAMES(20)) dut (
    .clk             (clk),
    .rst             (rst),
    .words           (words),
    .train           (train),
    .delay_loadn     (delay_loadn),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .frames          (frames),
    .frame_toggle    (frame_toggle),
    .heartbeat       (heartbeat),
    .aligned         (aligned),
    .failed          (failed)
  );

  // ---------------------------------------------------------------- checking
  int    errors = 0;
  string plant  = "";
  string test_name;

  task automatic fail(input string text);
    errors++;
    $display("FAIL %0t ns: %s", $time, text);
    if (plant != "") $fatal(1, "FAILED %s with a planted %s fault", test_name, plant);
  endtask

  // ---------------------------------------------------------------- delay taps
  // The tap follows the DELAYF controls: LOADN low loads 0, and every falling
  // edge of MOVE adds one.
  int   tap [LANES+1];
  logic [LANES:0] move_before;

  always @(posedge clk) begin
    for (int i = 0; i <= LANES; i++) begin
      if (!delay_loadn[i])                                       tap[i] <= 0;
      else if (move_before[i] && !delay_move[i] && tap[i] < 127) tap[i] <= tap[i] + 1;
    end
    move_before <= delay_move;
  end

  // ---------------------------------------------------------------- tap maps
  // Bad stretches in taps, given for even and odd passes. The first two runs
  // of each lane, in scan steps, are:
  //
  //   lane  even pass  odd pass
  //   0     19, 38     19, 38
  //   1     18, 19     19, 19
  //   2     19, 19     18, 20
  //   3     22, 19     18, 21
  //
  // Lanes 0 to 2 are stable eyes and must settle on the second pass. Lane 3
  // swings by four steps and may take a third. The planted fault moves lane 3
  // by 12 taps in every pass, so its centre never repeats.
  function automatic bit between(input int value, input int low, input int high);
    return value >= low && value <= high;
  endfunction

  function automatic bit bad_tap(input int lane, input int pass, input int at);
    bit odd;
    int shift;
    odd   = pass % 2 == 1;
    shift = 12 * pass;
    if (lane == 3 && plant == "drift")
      return between(at, 20 + shift, 24 + shift) || between(at, 103 + shift, 107 + shift);
    case (lane)
      0:       return between(at, 38, 42) || between(at, 120, 124);
      1:       return between(at, odd ? 38 : 36, 40) || between(at, 80, 86) || between(at, 120, 124);
      2:       return between(at, odd ? 36 : 38, 40) || between(at, odd ? 82 : 80, 86)
                   || between(at, 120, 124);
      3:       return odd ? between(at, 36, 40) || between(at, 84, 90) || between(at, 120, 124)
                          : between(at, 44, 46) || between(at, 86, 90) || between(at, 120, 124);
      default: return 1'b0;
    endcase
  endfunction

  // ---------------------------------------------------------------- bit streams
  // Lane i leads the frame clock by i bits. On a bad tap every word is
  // disturbed at random, so the lane cannot look steady there.
  longint cycle = 0;

  function automatic logic stream_bit(input int lane, input longint position);
    logic [23:0] frame_bits;
    longint      offset;
    frame_bits = (lane == FCLK) ? bf_pkg::FCLK_PATTERN : bf_pkg::TRAINING_PATTERN;
    offset     = (lane == FCLK) ? 0 : longint'(lane);
    return frame_bits[23 - int'((position + offset) % 24)];
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int i = 0; i <= LANES; i++) begin
      logic [3:0] clean;
      for (int k = 0; k < 4; k++) clean[k] = stream_bit(i, 4 * cycle + longint'(k));
      words[i] <= bad_tap(i, int'(dut.pass), tap[i]) ? clean ^ 4'($urandom_range(1, 15)) : clean;
    end
  end

  // ---------------------------------------------------------------- scan passes
  int passes        = 0;
  int longest_round = 0;

  always @(posedge clk) if (dut.state.name() == "DECIDE") begin
    passes++;
    if (int'(dut.pass) + 1 > longest_round) longest_round = int'(dut.pass) + 1;
    $display("pass %0d: centres %0d %0d %0d %0d, settled %b", dut.pass, dut.centre[0], dut.centre[1],
             dut.centre[2], dut.centre[3], dut.settled[LANES-1:0]);
    if (dut.pass == 3'd1)
      for (int i = 0; i < STABLE_LANES; i++)
        if (!dut.settled[i])
          fail($sformatf("lane %0d has a stable eye but did not settle on the second pass", i));
  end

  // ---------------------------------------------------------------- test
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "eyes";
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    $display("test %s", test_name);
    if (test_name != "eyes") fail($sformatf("unknown test %s", test_name));

    repeat (8) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    train <= 1'b1;

    fork
      wait (aligned);
      #(400_000.0);
    join_any
    disable fork;

    if (!aligned) fail($sformatf("not aligned after %0d scan passes, failed lanes %b", passes, failed));
    if (failed != '0) fail($sformatf("failed lanes %b", failed));
    if (longest_round > BUDGET_PASSES)
      fail($sformatf("a round took %0d scan passes, the realignment budget holds %0d",
                     longest_round, BUDGET_PASSES));

    // every data lane well inside a run of good taps, in both kinds of pass
    for (int i = 0; i < LANES; i++) begin
      $display("lane %0d set to tap %0d", i, tap[i]);
      for (int at = tap[i] - EDGE_MARGIN; at <= tap[i] + EDGE_MARGIN; at++)
        if (at >= 0 && at < 128 && (bad_tap(i, 0, at) || bad_tap(i, 1, at))) begin
          fail($sformatf("lane %0d set to tap %0d, %0d taps from bad tap %0d", i, tap[i],
                         at > tap[i] ? at - tap[i] : tap[i] - at, at));
          break;
        end
    end
    $display("%0d scan passes, longest round %0d", passes, longest_round);

    if (errors != 0) $fatal(1, "FAILED %s with %0d errors", test_name, errors);
    $display("PASS %s", test_name);
    $finish;
  end

endmodule
