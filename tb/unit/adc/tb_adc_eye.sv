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
    if (crossing_lane(lane)) return crossing_bad(lane, pass, at);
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

  // ---------------------------------------------------------------- crossing at the end of the range
  // Lanes 2 and 3 of the crossing test. The first pass finds one eye centred
  // on tap 62. The shifted second pass keeps the run cut at tap 126 and
  // centres it half a bit past the gap around tap 84, on tap 126. On the
  // unshifted third pass that centre lies past the last tap, which must then
  // be its crossing tap. The run from tap 0 is as long as the run to tap 124
  // (lane 2) or one step longer (lane 3), so only the run margin keeps the
  // run to tap 124. A centre of 126 before a shifted pass is a tap of that
  // grid, and no rule of the eye choice gives 125 or 127, so this is the only
  // centre that lies past the last tap of the next grid.
  localparam int CROSSING_PASS   = 2;
  localparam int CROSSING_CENTRE = 126;

  function automatic bit crossing_lane(input int lane);
    return test_name == "crossing" && lane >= 2;
  endfunction

  function automatic bit crossing_bad(input int lane, input int pass, input int at);
    case (pass)
      0:       return at <= 14 || at >= 110;
      1:       return between(at, 30, 66) || between(at, 81, 87);
      default: return between(at, lane == 2 ? 37 : 41, 47) || between(at, 81, 87);
    endcase
  endfunction

  // ---------------------------------------------------------------- lanes with a data edge
  // The rescan and align tests drive lanes whose data moves with the tap. The
  // sampled bit changes at tap edge and again one bit period (83 taps) later,
  // and the taps within GAP_TAPS of either change are bad.
  localparam int UI_TAPS  = 83;
  localparam int GAP_TAPS = 4;

  bit edges_on = 1'b0;
  int edge_tap [LANES];
  int lead     [LANES+1] = '{0, 1, 2, 3, 0};

  function automatic bit edge_bad(input int lane, input int at);
    return between(at, edge_tap[lane] - GAP_TAPS, edge_tap[lane] + GAP_TAPS)
        || between(at, edge_tap[lane] + UI_TAPS - GAP_TAPS, edge_tap[lane] + UI_TAPS + GAP_TAPS);
  endfunction

  function automatic int bits_late(input int lane, input int at);
    if (!edges_on || lane == FCLK) return 0;
    return int'(at >= edge_tap[lane]) + int'(at >= edge_tap[lane] + UI_TAPS);
  endfunction

  function automatic bit disturbed(input int lane, input int at);
    if (lane == FCLK) return 1'b0;
    if (edges_on)     return edge_bad(lane, at);
    return bad_tap(lane, int'(dut.pass), at);
  endfunction

  // ---------------------------------------------------------------- bit streams
  // Lane i leads the frame clock by lead[i] bits. On a bad tap every word is
  // disturbed at random, so the lane cannot look steady there.
  longint cycle = 0;
  bit     held_bad [LANES];

  function automatic logic stream_bit(input int lane, input longint position);
    logic [23:0] frame_bits;
    frame_bits = (lane == FCLK) ? bf_pkg::FCLK_PATTERN : bf_pkg::TRAINING_PATTERN;
    return frame_bits[23 - int'((position + longint'(lead[lane])) % 24)];
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int i = 0; i <= LANES; i++) begin
      logic [3:0] clean;
      longint     late;
      late = longint'(bits_late(i, tap[i]));
      for (int k = 0; k < 4; k++) clean[k] = stream_bit(i, 4 * cycle + longint'(k) + 24 - late);
      words[i] <= disturbed(i, tap[i]) || (i < LANES && held_bad[i]) ? clean ^ 4'($urandom_range(1, 15)) : clean;
    end
  end

  // ---------------------------------------------------------------- scan passes and rounds
  // A round ends at REPORT, and a failed verification starts the next.
  int passes        = 0;
  int longest_round = 0;
  int retries       = 0;
  int round_passes  [3] = '{0, 0, 0};
  int settled_pass  [LANES] = '{default: -1};

  always @(posedge clk) begin
    if (dut.state.name() == "DECIDE") begin
      passes++;
      if (retries < 3) round_passes[retries]++;
      if (int'(dut.pass) + 1 > longest_round) longest_round = int'(dut.pass) + 1;
      $display("pass %0d: centres %0d %0d %0d %0d, settled %b", dut.pass, dut.centre[0], dut.centre[1],
               dut.centre[2], dut.centre[3], dut.settled[LANES-1:0]);
      for (int i = 0; i < LANES; i++)
        if (retries == 0 && dut.settled[i] && settled_pass[i] < 0) settled_pass[i] = int'(dut.pass);
      if (test_name == "eyes" && dut.pass == 3'd1)
        for (int i = 0; i < STABLE_LANES; i++)
          if (!dut.settled[i])
            fail($sformatf("lane %0d has a stable eye but did not settle on the second pass", i));
    end
    if (dut.state.name() == "REPORT" && dut.bad != '0) retries++;
  end

  // ---------------------------------------------------------------- eye set, alignment and verification
  // Word clocks of each round from the first SET_LOAD to REPORT, by group,
  // against the items of the realignment budget.
  localparam int GROUPS = 5;
  localparam string GROUP_NAME [GROUPS] = '{"eye set", "frame clock rotation", "sweep", "fill",
                                            "verification and report"};
  localparam int GROUP_BUDGET [GROUPS] = '{293, 33, 150, 31, 57};
  localparam int ALIGN_BUDGET = 564;

  int group_words [GROUPS] = '{default: 0};
  int align_words [$];

  function automatic int group_of(input string state);
    case (state)
      "SET_LOAD", "SET_STEP", "SET_SETTLE": return 0;
      "SNAP_WAIT", "SEARCH":                return 1;
      "SWEEP_WAIT", "SWEEP":                return 2;
      "FILL":                               return 3;
      "VERIFY", "CHECK", "REPORT":          return 4;
      default:                              return -1;
    endcase
  endfunction

  always @(posedge clk) begin
    automatic int group = group_of(dut.state.name());
    if (group >= 0) group_words[group]++;
    if (dut.state.name() == "REPORT") begin
      automatic int total = 0;
      foreach (group_words[g]) begin
        total += group_words[g];
        if (group_words[g] > GROUP_BUDGET[g])
          fail($sformatf("round %0d: %s took %0d word clocks, the realignment budget holds %0d",
                         align_words.size() + 1, GROUP_NAME[g], group_words[g], GROUP_BUDGET[g]));
      end
      $display("round %0d: eye set, alignment and verification %0d word clocks (%0d %0d %0d %0d %0d), budget %0d",
               align_words.size() + 1, total, group_words[0], group_words[1], group_words[2],
               group_words[3], group_words[4], ALIGN_BUDGET);
      if (total > ALIGN_BUDGET)
        fail($sformatf("round %0d: eye set, alignment and verification took %0d word clocks, the realignment budget holds %0d",
                       align_words.size() + 1, total, ALIGN_BUDGET));
      align_words.push_back(total);
      group_words = '{default: 0};
    end
  end

  // ---------------------------------------------------------------- rescan observation
  // Lane 0's trained point and word delay at the end of each round, and the
  // taps at which it was observed in the rescan.
  int rescan_taps  [$];
  int round_tap    [$];
  int round_delay  [$];

  always @(posedge clk) begin
    if (dut.observe_sample && retries == 1) rescan_taps.push_back(tap[0]);
    if (dut.state.name() == "REPORT") begin
      round_tap.push_back(tap[0]);
      round_delay.push_back(int'(dut.delay[0]));
      $display("round %0d: lane 0 at tap %0d, word delay %0d bits, %s verification",
               round_tap.size(), tap[0], dut.delay[0], dut.bad[0] ? "failed" : "passed");
    end
  end

  // Each lane's setting after each pass of the first round, and the taps at
  // which it was observed in the crossing pass.
  int pass_centre   [LANES][4] = '{default: '{default: -1}};
  int crossing_taps [LANES][$];

  always @(posedge clk) begin
    if (dut.observe_sample && retries == 0 && int'(dut.pass) == CROSSING_PASS)
      for (int i = 0; i < LANES; i++)
        if (dut.scan_set[i]) crossing_taps[i].push_back(tap[i]);
    if (dut.state.name() == "DECIDE" && retries == 0)
      for (int i = 0; i < LANES; i++) pass_centre[i][int'(dut.pass)] = int'(dut.centre[i]);
  end

  // Lane 0 is disturbed through the verification of the first round.
  always @(posedge clk) held_bad[0] <= test_name == "rescan" && retries == 0 && dut.state.name() == "VERIFY";

  // Runs of good taps among the observed ones, and the run that the rule of
  // the eye choice keeps: the longest, the run holding the previous centre
  // counted RUN_MARGIN steps longer, the first in tap order on a tie. The
  // last tap holds a previous centre past it, and a negative one gives no
  // run the margin.
  localparam int RUN_MARGIN = 2;

  task automatic expected_run(input int taps [$], input bit good_at [$], input int previous,
                              output int first, output int last, output int steps, output bit holds);
    int best;
    int start_at;
    int length;
    bit holding;
    int crossing;
    best     = -1;
    first    = -1;
    last     = -1;
    steps    = 0;
    holds    = 1'b0;
    crossing = -1;
    if (previous >= 0) begin
      foreach (taps[k])
        if (crossing < 0 && taps[k] >= previous) crossing = taps[k];
      if (crossing < 0) crossing = taps[$];
    end
    length = 0;
    start_at = 0;
    holding = 0;
    for (int k = 0; k <= taps.size(); k++) begin
      bit good;
      good = k < taps.size() && good_at[k];
      if (good) begin
        if (length == 0) begin
          start_at = taps[k];
          holding  = 0;
        end
        length++;
        if (taps[k] == crossing) holding = 1;
      end else if (length > 0) begin
        if (length + (holding ? RUN_MARGIN : 0) > best) begin
          best  = length + (holding ? RUN_MARGIN : 0);
          first = start_at;
          last  = taps[k - 1];
          steps = length;
          holds = holding;
        end
        length = 0;
      end
    end
  endtask

  // The crossing pass is judged at its DECIDE. The run kept by the rule must
  // differ from the longest one, or the margin decides nothing.
  bit crossing_checked = 1'b0;

  task automatic check_crossing_pass();
    for (int i = 0; i < LANES; i++) begin
      int first;
      int last;
      int steps;
      bit holds;
      int longest_first;
      int longest_last;
      int longest_steps;
      bit unused_holds;
      bit good [$];
      if (!crossing_lane(i)) continue;
      crossing_checked = 1'b1;
      if (pass_centre[i][CROSSING_PASS - 1] != CROSSING_CENTRE || crossing_taps[i].size() == 0) begin
        fail($sformatf("lane %0d: sequence not reached, centre %0d after pass %0d and %0d taps in pass %0d",
                       i, pass_centre[i][CROSSING_PASS - 1], CROSSING_PASS, crossing_taps[i].size(),
                       CROSSING_PASS + 1));
        continue;
      end
      foreach (crossing_taps[i][k]) good.push_back(!bad_tap(i, CROSSING_PASS, crossing_taps[i][k]));
      expected_run(crossing_taps[i], good, CROSSING_CENTRE, first, last, steps, holds);
      expected_run(crossing_taps[i], good, -1, longest_first, longest_last, longest_steps, unused_holds);
      $display("lane %0d: pass %0d on taps %0d to %0d keeps taps %0d to %0d (%0d steps%s) over taps %0d to %0d (%0d steps), centre %0d",
               i, CROSSING_PASS + 1, crossing_taps[i][0], crossing_taps[i][$], first, last, steps,
               holds ? " and the run margin" : "", longest_first, longest_last, longest_steps, dut.centre[i]);
      if (!holds || last != crossing_taps[i][$] || first == longest_first)
        fail($sformatf("lane %0d: the tap map does not leave the choice to the run margin of tap %0d",
                       i, crossing_taps[i][$]));
      if (!dut.settled[i] || int'(dut.centre[i]) != CROSSING_CENTRE)
        fail($sformatf("lane %0d: pass %0d set the centre to %0d%s, expected %0d settled, the centre of taps %0d to %0d with the run margin",
                       i, CROSSING_PASS + 1, dut.centre[i], dut.settled[i] ? " settled" : " not settled",
                       CROSSING_CENTRE, first, last));
    end
  endtask

  always @(posedge clk)
    if (test_name == "crossing" && retries == 0 && dut.state.name() == "DECIDE" && int'(dut.pass) == CROSSING_PASS)
      check_crossing_pass();

  // ---------------------------------------------------------------- test
  // eyes      scripted tap maps, every lane settles within the budget
  // rescan    lane 0 settles on the second pass, lane 1 needs a third, and
  //           lane 0 then fails verification and is scanned again
  // align     the longest eye set, alignment and verification of one round
  // crossing  lanes 2 and 3 keep the run that holds a centre past the last
  //           tap of the grid
  int expected_align = 0;

  // the tap map of the pass in which a scripted lane settles
  function automatic bit settled_bad(input int lane, input int at);
    if (crossing_lane(lane)) return bad_tap(lane, CROSSING_PASS, at);
    return bad_tap(lane, 0, at) || bad_tap(lane, 1, at);
  endfunction

  task automatic check_set_points(input bit with_edges);
    for (int i = 0; i < LANES; i++) begin
      $display("lane %0d set to tap %0d", i, tap[i]);
      for (int at = tap[i] - EDGE_MARGIN; at <= tap[i] + EDGE_MARGIN; at++)
        if (at >= 0 && at < 128 && (with_edges ? edge_bad(i, at) : settled_bad(i, at))) begin
          fail($sformatf("lane %0d set to tap %0d, %0d taps from bad tap %0d", i, tap[i],
                         at > tap[i] ? at - tap[i] : tap[i] - at, at));
          break;
        end
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "eyes";
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    if (!$value$plusargs("align_words=%d", expected_align)) expected_align = 0;
    // planted fault: a figure one word clock short
    if (plant == "figure") expected_align -= 1;
    $display("test %s", test_name);

    case (test_name)
      "eyes", "crossing": ;
      "rescan": begin
        edges_on = 1'b1;
        edge_tap = '{64, 14, 20, 70};
      end
      // Lane 3 matches only the last rotation of the sweep, and the frame
      // clock lead gives the longest wait for the first verified latch. Of
      // the 576 pairs of leads this pair and three others gave the longest round.
      "align": begin
        edges_on = 1'b1;
        edge_tap = '{64, 14, 20, 70};
        lead     = '{0, 1, 2, 21, 16};
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (8) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    train <= 1'b1;

    // Lane 1 moves by 28 taps (0.7 ns) after the first pass, and lane 0 by
    // four taps (0.1 ns) once its first verification has failed.
    if (test_name == "rescan")
      fork
        begin
          wait (passes == 1);
          edge_tap[1] = 42;
          wait (retries == 1);
          edge_tap[0] = 60;
        end
      join_none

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

    case (test_name)
      "eyes": check_set_points(1'b0);

      "rescan": begin
        int first;
        int last;
        int steps;
        bit holds;
        bit rescan_good [$];
        if (settled_pass[0] != 1 || settled_pass[1] != 2 || round_passes[0] != 3 || retries != 1
            || round_passes[1] != 1 || round_tap.size() != 2)
          fail($sformatf("sequence not reached: lanes 0 and 1 settled in passes %0d and %0d, rounds of %0d and %0d passes, %0d failed verifications",
                         settled_pass[0] + 1, settled_pass[1] + 1, round_passes[0], round_passes[1], retries));
        else begin
          $display("lane 0: settled in pass 2 at tap %0d with word delay %0d, rescanned on taps %0d, %0d, ... %0d",
                   round_tap[0], round_delay[0], rescan_taps[0], rescan_taps[1], rescan_taps[$]);
          foreach (rescan_taps[k]) rescan_good.push_back(!edge_bad(0, rescan_taps[k]));
          expected_run(rescan_taps, rescan_good, round_tap[0], first, last, steps, holds);
          $display("lane 0: the eye choice keeps taps %0d to %0d (%0d steps%s), set to tap %0d with word delay %0d",
                   first, last, steps, holds ? " and the run margin" : "", tap[0], int'(dut.delay[0]));
          if (tap[0] < first || tap[0] > last)
            fail($sformatf("lane 0 rescanned on taps %0d to %0d was set to tap %0d, outside taps %0d to %0d, the run that holds its previous centre %0d with its run margin",
                           rescan_taps[0], rescan_taps[$], tap[0], first, last, round_tap[0]));
          if (!holds)
            fail($sformatf("lane 0: no run of the rescan holds the previous centre %0d", round_tap[0]));
        end
        check_set_points(1'b1);
      end

      "crossing": begin
        check_set_points(1'b0);
        if (!crossing_checked) fail($sformatf("pass %0d not reached", CROSSING_PASS + 1));
        for (int i = 0; i < LANES; i++)
          if (crossing_lane(i) && tap[i] != CROSSING_CENTRE)
            fail($sformatf("lane %0d trained to tap %0d, expected %0d", i, tap[i], CROSSING_CENTRE));
      end

      "align": begin
        check_set_points(1'b1);
        if (align_words.size() != 1)
          fail($sformatf("%0d rounds, expected one", align_words.size()));
        else if (align_words[0] != expected_align)
          fail($sformatf("eye set, alignment and verification took %0d word clocks, expected %0d",
                         align_words[0], expected_align));
      end

      default: ;
    endcase

    // every data lane's frame is the pattern once aligned
    repeat (3) @(frame_toggle);
    @(posedge clk);
    for (int i = 0; i < LANES; i++)
      if (frames[i] != bf_pkg::TRAINING_PATTERN)
        fail($sformatf("lane %0d frame %06h after alignment, expected %06h", i, frames[i], bf_pkg::TRAINING_PATTERN));

    $display("%0d scan passes, longest round %0d", passes, longest_round);

    if (errors != 0) $fatal(1, "FAILED %s with %0d errors", test_name, errors);
    $display("PASS %s", test_name);
    $finish;
  end

endmodule
