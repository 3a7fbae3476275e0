// ============================================================================
// tb_adc.sv : ADC receiver, wake and sample indexing testbench
// ============================================================================
module tb_adc #(
  parameter bit FAST = 1'b0
);

  timeunit 1ns;
  timeprecision 1ps;

  import bf_pkg::*;

  // largest skew between the sides' clock returns, and lag of the AFEs
  // without routed clocks behind the later one, that the budget holds
  localparam real MAX_SIDE_SKEW_US = 100.0;
  localparam real MAX_AFE_LAG_US   = 25.0;

  // Realignment limit, and for the planted faults two bounds on either side
  // of the worst wake at the pins (195.8 us, WAKE_TIME 196 us).
  localparam real REALIGN_LIMIT_US = 200.0;
  localparam real PINS_BOUND_US    = 195.5;
  localparam real WHOLE_BOUND_US   = 195.9;
  localparam real BIT_NS           = 50.0 / 24.0;

  // ---------------------------------------------------------------- clocks and slots
  // Phase 0 of slot s starts one dp cycle after REFCLK edge s, as with one
  // register on TRIG.
  logic        clk_dp = 1'b0;
  logic [1:0]  phase  = 2'd3;
  logic [15:0] slot   = 16'hFFFF;
  longint      ticks  = -1;

  always #6.25 clk_dp = ~clk_dp;

  // the phase runs free here, so the value it takes at the next edge is always one on
  logic [1:0]  phase_next;
  assign phase_next = phase + 2'd1;

  always @(posedge clk_dp) begin
    ticks <= ticks + 1;
    phase <= 2'(ticks + 1);
    slot  <= 16'((ticks + 1) >>> 2);
  end

  // ---------------------------------------------------------------- resets and configuration
  logic  rst_dp  = 1'b1;
  logic  rst_cfg = 1'b1;
  cfg_t  cfg;
  logic [4:0] command = '0;

  initial begin
    cfg = '0;
    cfg.afe_pipe        = 6'd8;
    cfg.decision_edge   = 2'd0;
    cfg.wake_timeout_us = 16'd1000;
    cfg.afe_cmd_count   = 5'd3;
    cfg.afe_cmd[0]      = 24'h010001;
    cfg.afe_cmd[1]      = 24'h0300A5;
    cfg.afe_cmd[2]      = 24'h045A00;
    cfg.afe_pattern_on  = 24'h020001;
    cfg.afe_pattern_off = 24'h020000;
  end

  // ---------------------------------------------------------------- AFEs and device under test
  logic [3:0][7:0] afe_lane;
  logic [3:0]      afe_bclk;
  logic [3:0]      afe_fclk;
  logic            afe_sclk;
  logic            afe_sdata;
  logic [3:0]      afe_cs_n;

  for (genvar k = 0; k < 4; k++) begin : afe
    adc_afe_stub #(.AFE(k)) stub (
      .sclk(afe_sclk), .sdata(afe_sdata), .cs_n(afe_cs_n[k]),
      .lane(afe_lane[k]), .bclk(afe_bclk[k]), .fclk(afe_fclk[k])
    );
  end

  logic        sample_valid;
  logic [15:0] sample_index;
  logic [3:0][10:0] sample_index_copy;
  logic        sample_stale;
  logic        sample_renumbered;
  logic        sample_cleared;
  logic [63:0][11:0] sample_data;
  adc_stat_t   adc_stat;
  logic [3:1]  move_renumber;

  // The fast build halves the observation time of a tap and shortens the
  // clock settle and lane activity waits, to keep the many wakes of the phase
  // sweep short. The full build keeps every setting of the design.
  adc_top #(
    .OBSERVE_CYCLES (FAST ? 12 : 24),
    .SETTLE_CYCLES  (FAST ? 40 : 160),
    .ACTIVE_FRAMES  (FAST ? 20 : 100)
  ) dut (
    .adc_lane      (afe_lane),
    .bclk_l        (afe_bclk[0]),
    .fclk_l        (afe_fclk[0]),
    .bclk_r        (afe_bclk[3]),
    .fclk_r        (afe_fclk[3]),
    .clk_dp        (clk_dp),
    .rst_dp        (rst_dp),
    .rst_dp_left   (rst_dp),
    .rst_dp_right  (rst_dp),
    .rst_cfg       (rst_cfg),
    .cfg           (cfg),
    .command       (command),
    .phase         (phase),
    .phase_next    (phase_next),
    .slot          (slot),
    .sample_valid  (sample_valid),
    .sample_index  (sample_index),
    .sample_index_copy (sample_index_copy),
    .sample_stale  (sample_stale),
    .sample_renumbered (sample_renumbered),
    .sample_cleared (sample_cleared),
    .sample_data   (sample_data),
    .adc_stat      (adc_stat),
    .move_renumber (move_renumber),
    .afe_sclk      (afe_sclk),
    .afe_sdata     (afe_sdata),
    .afe_cs_n      (afe_cs_n)
  );

  // ---------------------------------------------------------------- checking
  int    errors = 0;
  string plant  = "";
  string test_name;

  // a planted fault stops at the first failure
  task automatic fail(input string text);
    errors++;
    $display("FAIL %0t ns: %s", $time, text);
    if (plant != "") $fatal(1, "FAILED %s with a planted %s fault", test_name, plant);
  endtask

  // expected element of AFE k, channel c, from the element map
  function automatic int element_of(input int k, input int c);
    int q;
    q = (k == 1) ? 2 : (k == 2) ? 1 : k;
    return 8 * (4 * (q / 2) + c / 4) + 4 * (q % 2) + c % 4;
  endfunction

  // sample_valid must be high on phase 1 only, once per slot
  always @(posedge clk_dp) if (!rst_dp && sample_valid && phase != 2'd1)
    fail($sformatf("sample_valid on phase %0d", phase));

  // every quadrant copy of the index equals the index
  always @(posedge clk_dp) if (sample_index_copy != {4{sample_index[10:0]}})
    fail($sformatf("quadrant index copies %h, sample_index %h", sample_index_copy, sample_index[10:0]));

  // capture alarms, counted as the host's sticky bits would take them
  int   alarms_left  = 0;
  int   alarms_right = 0;
  logic alarm_left_before  = 1'b0;
  logic alarm_right_before = 1'b0;

  always @(posedge clk_dp) begin
    if (adc_stat.alarm_left && !alarm_left_before)   alarms_left++;
    if (adc_stat.alarm_right && !alarm_right_before) alarms_right++;
    alarm_left_before  <= adc_stat.alarm_left;
    alarm_right_before <= adc_stat.alarm_right;
  end

  task automatic check_no_alarm(input string what);
    if (alarms_left != 0 || alarms_right != 0)
      fail($sformatf("%s: capture alarm set (left %0d, right %0d times)", what, alarms_left, alarms_right));
    alarms_left  = 0;
    alarms_right = 0;
  endtask

  // ---------------------------------------------------------------- frame arrivals
  // Every change of a side's frame toggle after a dp reset must give one
  // arrival in dp within 2.5 dp cycles (half a picosecond added for the
  // rounding of the times), and no arrival may come without one.
  // A change during the reset may be taken or not. CAPTURE_PHASE must hold
  // the phase of the last arrival, 0 after the reset, and the left side's
  // move verdict must follow it. Sampled mid-cycle, away from the edges. The
  // tests drive rst_dp on the clock edge, so in the first reset cycle the
  // reset may already have cleared both.
  localparam realtime ARRIVAL_NS = 31.2505;

  logic reset_before = 1'b1;

  realtime toggle_changes [2][$];
  realtime released_at [2] = '{default: 0.0};
  logic [1:0] arrival_expected [2] = '{default: 2'd0};
  logic [1:0] edge_before = 2'd0;
  int   arrivals_seen [2] = '{default: 0};

  // a wrong value is reported once, when it appears
  bit   phase_wrong [2]   = '{default: 1'b0};
  bit   verdict_wrong [4] = '{default: 1'b0};

  always @(dut.toggle_left)  toggle_changes[0].push_back($realtime);
  always @(dut.toggle_right) toggle_changes[1].push_back($realtime);

  // a cut of s cycles renumbers when the last arrival lies further ahead of
  // the next close than the cut is long
  function automatic logic cut_renumbers(input logic [1:0] decision, input logic [1:0] arrival, input int cut);
    logic [1:0] distance;
    distance = decision + 2'(cut - 1) - arrival;
    return distance > 2'(cut - 1);
  endfunction

  task automatic check_arrival(input int side, input logic in_reset, input logic arrive,
                               input logic [1:0] reported);
    string name;
    name = side == 0 ? "left" : "right";
    if (reported != arrival_expected[side] && !(in_reset && !reset_before && reported == 2'd0)) begin
      if (!phase_wrong[side])
        fail($sformatf("%s CAPTURE_PHASE %0d, the last arrival was on tick %0d", name, reported,
                       arrival_expected[side]));
      phase_wrong[side] = 1'b1;
    end else begin
      phase_wrong[side] = 1'b0;
    end
    if (in_reset) begin
      released_at[side] = $realtime;
      arrival_expected[side] = 2'd0;
      while (toggle_changes[side].size() > 0 && $realtime - toggle_changes[side][0] > ARRIVAL_NS)
        void'(toggle_changes[side].pop_front());
      return;
    end
    while (toggle_changes[side].size() > 0 && $realtime - toggle_changes[side][0] > ARRIVAL_NS) begin
      if (toggle_changes[side][0] > released_at[side])
        fail($sformatf("%s frame toggled at %0.3f ns not seen within %0.2f ns", name,
                       toggle_changes[side][0], ARRIVAL_NS));
      void'(toggle_changes[side].pop_front());
    end
    if (arrive) begin
      if (toggle_changes[side].size() == 0) begin
        fail($sformatf("%s arrival on tick %0d without a frame", name, phase));
      end else begin
        void'(toggle_changes[side].pop_front());
        arrival_expected[side] = phase;
      end
      arrivals_seen[side]++;
    end
  endtask

  always @(negedge clk_dp) begin
    for (int cut = 1; cut <= 3; cut++)
      if (move_renumber[cut] !== cut_renumbers(edge_before, arrival_expected[0], cut)
          && !(rst_dp && !reset_before && move_renumber[cut] === cut_renumbers(edge_before, 2'd0, cut))) begin
        if (!verdict_wrong[cut])
          fail($sformatf("move verdict %0d for a cut of %0d, the last left arrival was on tick %0d",
                         move_renumber[cut], cut, arrival_expected[0]));
        verdict_wrong[cut] = 1'b1;
      end else begin
        verdict_wrong[cut] = 1'b0;
      end
    edge_before = cfg.decision_edge;
    check_arrival(0, rst_dp, dut.dp.capture_left.arrive, adc_stat.phase_left);
    check_arrival(1, rst_dp, dut.dp.capture_right.arrive, adc_stat.phase_right);
    reset_before = rst_dp;
  end

  // Offset of the delivered index from the sampling edge, from the index
  // bits that the stub puts in every value. 99 when the data is not
  // consistent across the 64 elements.
  function automatic int index_offset();
    int offset;
    int first;
    first = -1;
    for (int k = 0; k < 4; k++)
      for (int c = 0; c < 16; c++) begin
        logic [11:0] v;
        v = sample_data[element_of(k, c)];
        if (v[11:6] != {2'(k), 4'(c)}) begin
          if (verbose) $display("  element %0d (AFE %0d channel %0d) holds %03h at index %0d",
                                element_of(k, c), k, c, v, sample_index);
          return 99;
        end
        offset = int'(6'(sample_index[5:0] - v[5:0]));
        if (offset >= 32) offset -= 64;
        if (first == -1) first = offset;
        else if (offset != first) return 99;
      end
    return first;
  endfunction

  // ---------------------------------------------------------------- helpers

  task automatic set_awake(input int k, input logic on);
    case (k)
      0: afe[0].stub.awake = on;
      1: afe[1].stub.awake = on;
      2: afe[2].stub.awake = on;
      default: afe[3].stub.awake = on;
    endcase
  endtask

  task automatic all_asleep();
    for (int k = 0; k < 4; k++) set_awake(k, 1'b0);
  endtask

  task automatic set_skews(input int seed);
    int r;
    r = seed;
    for (int j = 0; j < 8; j++) begin
      // every lane gets its own skew, up to 15 ns either way
      afe[0].stub.skew_ns[j] = ((j * 37 + r * 11) % 31 - 15) * 1.0;
      afe[1].stub.skew_ns[j] = ((j * 53 + r * 7 + 5) % 31 - 15) * 1.0;
      afe[2].stub.skew_ns[j] = ((j * 29 + r * 13 + 9) % 31 - 15) * 1.0;
      afe[3].stub.skew_ns[j] = ((j * 41 + r * 3 + 17) % 31 - 15) * 1.0;
    end
    // planted fault: one lane far beyond the tolerated skew
    if (plant == "skew") afe[1].stub.skew_ns[2] = 30.0;
  endtask

  task automatic set_extra(input real ns);
    afe[0].stub.extra_ns = ns;
    afe[1].stub.extra_ns = ns;
    afe[2].stub.extra_ns = ns;
    afe[3].stub.extra_ns = ns;
  endtask

  // Time at which aligned rose last, as the host sees it, and the count
  // behind WAKE_TIME. The timer stops one cycle after aligned rises, and
  // WAKE_TIME is taken from its value one cycle before that.
  realtime aligned_at = 0.0;
  real     counted_us = 0.0;

  always @(posedge adc_stat.aligned) begin
    aligned_at = $realtime;
    @(negedge clk_dp);
    counted_us = real'(dut.dp.wake.elapsed_us) + (real'(dut.dp.wake.prescale) - 1.0) / 80.0;
  end

  // microseconds from a start to aligned, or to now after a failure
  function automatic real wake_time_from(input realtime from);
    return ((adc_stat.aligned ? aligned_at : $realtime) - from) / 1000.0;
  endfunction

  // wait for aligned or failed, up to a limit in microseconds
  task automatic wait_result(input real limit_us, output bit done);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    done = 0;
    while ($realtime < deadline && !done) begin
      @(posedge clk_dp);
      if (adc_stat.aligned || adc_stat.align_failed && !adc_stat.training) done = 1;
    end
  endtask

  // data and index check over a number of slots once aligned
  task automatic check_samples(input int slots, input string what, output int offset);
    int seen;
    int first;
    first = 100;
    seen = 0;
    while (seen < slots) begin
      @(posedge clk_dp);
      if (sample_valid) begin
        int now;
        now = index_offset();
        if (now == 99) begin
          fail($sformatf("%s: sample %0d data not in element order", what, sample_index));
          seen = slots;
        end else if (first == 100) begin
          first = now;
        end else if (now != first) begin
          fail($sformatf("%s: index offset moved from %0d to %0d", what, first, now));
        end
        seen++;
      end
    end
    offset = first;
  endtask

  // SPI words since a mark, as AFE0 saw them
  function automatic bit spi_sequence_ok(input int mark, input bit with_off);
    int n;
    int count;
    count = int'(cfg.afe_cmd_count);
    n = afe[0].stub.words.size() - mark;
    if (n != count + 1 + int'(with_off)) return 0;
    for (int i = 0; i < count; i++)
      if (afe[0].stub.words[mark + i] != cfg.afe_cmd[i]) return 0;
    if (afe[0].stub.words[mark + count] != cfg.afe_pattern_on) return 0;
    if (with_off && afe[0].stub.words[mark + count + 1] != cfg.afe_pattern_off) return 0;
    return 1;
  endfunction

  // Pattern off only after both sides are aligned, or after a time-out since
  // the previous pattern word. A clock return during the word restarts the
  // timer, so the time-out is remembered here.
  bit timeout_seen = 0;

  always @(posedge clk_dp) if (dut.dp.wake.timed_out) timeout_seen = 1;

  always @(posedge afe_cs_n[0]) begin
    #1;
    if (afe[0].stub.words.size() > 0 && afe[0].stub.words[$] == cfg.afe_pattern_off) begin
      if (!(dut.dp.side_aligned_left && dut.dp.side_aligned_right) && !timeout_seen)
        fail("pattern off sent before both sides were aligned");
      timeout_seen = 0;
    end
  end

  // state trace with +verbose
  bit verbose = 0;

  initial verbose = $test$plusargs("verbose");

  always @(dut.dp.wake.state) if (verbose) $display("%0t wake %s", $time, dut.dp.wake.state.name());
  always @(dut.left.receiver.state) if (verbose)
    $display("%0t left %s failed %05h", $time, dut.left.receiver.state.name(), dut.left.receiver.failed);
  always @(dut.right.receiver.state) if (verbose)
    $display("%0t right %s failed %04h", $time, dut.right.receiver.state.name(), dut.right.receiver.failed);

  for (genvar i = 0; i < 19; i++) begin : trace_left
    always @(posedge dut.left.receiver.clk) if (verbose) begin
      if (dut.left.receiver.state.name() == "DECIDE")
        $display("  left lane %0d centre %0d start %0d length %0d settled %0d", i,
                 dut.left.receiver.centre[i], dut.left.receiver.records[i].best_start,
                 dut.left.receiver.records[i].best_length, dut.left.receiver.settled[i]);
      if (dut.left.receiver.state.name() == "REPORT")
        $display("  left lane %0d delay %0d frame %06h bad %0d latch %0d frame clock rotation %0d", i,
                 dut.left.receiver.delay[i], dut.left.receiver.lane_frame[i],
                 dut.left.receiver.bad[i], dut.left.receiver.latch_phase,
                 dut.left.receiver.fclk_rotation);
    end
  end

  // ---------------------------------------------------------------- scan passes
  // Passes and failed verifications of each side since the counts were
  // cleared. The budget holds four passes and one rescan pass per side.
  localparam int BUDGET_PASSES = 5;

  int passes_left   = 0;
  int passes_right  = 0;
  int retries_left  = 0;
  int retries_right = 0;

  always @(posedge dut.left.receiver.clk) begin
    if (dut.left.receiver.state.name() == "DECIDE") passes_left++;
    if (dut.left.receiver.state.name() == "REPORT" && dut.left.receiver.bad != '0) retries_left++;
  end

  always @(posedge dut.right.receiver.clk) begin
    if (dut.right.receiver.state.name() == "DECIDE") passes_right++;
    if (dut.right.receiver.state.name() == "REPORT" && dut.right.receiver.bad != '0) retries_right++;
  end

  // word clocks of each eye set, alignment and verification, SET_LOAD to REPORT
  int align_words_left  = 0;
  int align_rounds_left [$];

  always @(posedge dut.left.receiver.clk)
    case (dut.left.receiver.state.name())
      "SET_LOAD", "SET_STEP", "SET_SETTLE", "SNAP_WAIT", "SEARCH", "SWEEP_WAIT", "SWEEP", "FILL", "VERIFY", "CHECK":
        align_words_left++;
      "REPORT": begin
        align_rounds_left.push_back(align_words_left + 1);
        align_words_left = 0;
      end
      default: ;
    endcase

  task automatic clear_passes();
    passes_left   = 0;
    passes_right  = 0;
    retries_left  = 0;
    retries_right = 0;
    align_rounds_left.delete();
  endtask

  task automatic check_passes(input string what);
    if (passes_left > BUDGET_PASSES || passes_right > BUDGET_PASSES)
      fail($sformatf("%s: %0d and %0d scan passes, the realignment budget holds %0d per side",
                     what, passes_left, passes_right, BUDGET_PASSES));
    if (retries_left > 1 || retries_right > 1)
      fail($sformatf("%s: %0d and %0d failed verifications, the realignment budget holds one per side",
                     what, retries_left, retries_right));
  endtask

  // ---------------------------------------------------------------- worst-case disturbances
  // In the first round of the left side, left lane 11 moves by 0.7 ns (28
  // taps) after each of its first three passes, so that its centre never
  // repeats, and left lane 2 is dead through the first verification.
  bit  disturb     = 0;
  real drift_ns    = 0.7;
  int  drift_steps = 0;

  always @(posedge dut.left.receiver.clk) if (disturb && retries_left == 0) begin
    if (dut.left.receiver.state.name() == "DECIDE" && dut.left.receiver.pass < 3'd3) begin
      afe[1].stub.skew_ns[3] = afe[1].stub.skew_ns[3] + drift_ns;
      drift_steps++;
    end
    afe[0].stub.dead[2] = dut.left.receiver.state.name() == "VERIFY";
  end

  // ---------------------------------------------------------------- one wake
  real     sleep_us     = 20.0;
  realtime wake_started = 0.0;

  // Sleep, then wake AFE0 at time 0, AFE3 after side_skew_us and AFE2 after
  // late_us, with AFE1 at 0 or with AFE2. Returns the wake time seen here.
  task automatic wake(input real side_skew_us, input real late_us, input real limit_us,
                      output bit done, output real wake_us, input bit afe1_late = 1'b0);
    real first_return;
    all_asleep();
    #(sleep_us * 1000.0);
    clear_passes();
    first_return = $realtime;
    wake_started = first_return;
    fork
      begin set_awake(0, 1'b1); if (!afe1_late) set_awake(1, 1'b1); end
      begin #(side_skew_us * 1000.0); set_awake(3, 1'b1); end
      begin #(late_us * 1000.0); set_awake(2, 1'b1); if (afe1_late) set_awake(1, 1'b1); end
    join_none
    // the result of the previous wake must clear first
    wait (!adc_stat.aligned);
    wait_result(limit_us, done);
    wake_us = wake_time_from(first_return);
  endtask

  // ---------------------------------------------------------------- wakes after a time-out
  // align_failed rises, as the host's sticky bit takes them
  int   failures = 0;
  logic failed_before = 1'b0;

  always @(posedge clk_dp) begin
    if (adc_stat.align_failed && !failed_before) failures++;
    failed_before <= adc_stat.align_failed;
  end

  task automatic wake_side(input bit right, input logic on);
    if (right) begin set_awake(3, on); set_awake(2, on); end
    else       begin set_awake(0, on); set_awake(1, on); end
  endtask

  // wait for a condition with a limit in microseconds
  task automatic wait_failures(input int count, input real limit_us, output bit done);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    while ($realtime < deadline && failures < count) @(posedge clk_dp);
    done = failures >= count;
  endtask

  task automatic wait_words(input int count, input real limit_us, output bit done);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    while ($realtime < deadline && afe[0].stub.words.size() < count) @(posedge clk_dp);
    done = afe[0].stub.words.size() >= count;
  endtask

  task automatic wait_aligned(input real limit_us, output bit done);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    while ($realtime < deadline && !adc_stat.aligned) @(posedge clk_dp);
    done = adc_stat.aligned;
  endtask

  // The time-out of a wake sends the pattern off as the next word, sets
  // align_failed with the lanes given, and leaves aligned low.
  task automatic expect_time_out(input string what, input int failures_before, input int words_before,
                                 input logic [31:0] lanes, input real limit_us);
    bit got;
    wait_failures(failures_before + 1, limit_us, got);
    if (!got) begin
      fail($sformatf("%s: no time-out reported", what));
      return;
    end
    if ((adc_stat.failed_lanes & lanes) != lanes)
      fail($sformatf("%s: failed lanes %08h, expected %08h set", what, adc_stat.failed_lanes, lanes));
    if (adc_stat.aligned) fail($sformatf("%s: aligned after the time-out", what));
    wait_words(words_before + 1, 5.0, got);
    if (!got || afe[0].stub.words[words_before] != cfg.afe_pattern_off)
      fail($sformatf("%s: pattern not switched off at the time-out", what));
  endtask

  // ---------------------------------------------------------------- tests
  bit    done;
  real   wake_us;
  real   start;
  int    offset;
  int    mark;

  // WAKE_TIME must never read below the time at the pins, rounded up, and
  // may read one more because its count is preloaded with the largest delay
  // of the clock detection. The count itself is checked as well, because the
  // register shows a short count only when the wake ends just past a whole
  // microsecond.
  task automatic check_wake_time(input string what, input real exact_us);
    int least;
    if (counted_us < exact_us)
      fail($sformatf("%s: WAKE_TIME counted %0.4f us for a wake of %0.4f us", what, counted_us, exact_us));
    least = int'($ceil(exact_us));
    if (int'(adc_stat.wake_time_us) < least || int'(adc_stat.wake_time_us) > least + 1)
      fail($sformatf("%s: WAKE_TIME %0d us for a wake of %0.3f us, expected %0d or %0d",
                     what, adc_stat.wake_time_us, exact_us, least, least + 1));
  endtask

  task automatic power_up();
    set_skews(1);
    #(200.0);
    rst_cfg = 1'b0;
    rst_dp  = 1'b0;
    #(2000.0);
    clear_passes();
    cfg.afe_cmd_valid = 1'b1;
    start = $realtime;
    wait_result(400.0, done);
    if (!done || !adc_stat.aligned) begin
      fail("no alignment at power-up");
      return;
    end
    $display("power-up aligned in %0.3f us, reported %0d us, counted %0.4f us, scan passes L%0d R%0d",
             wake_time_from(start), adc_stat.wake_time_us, counted_us, passes_left, passes_right);
    check_wake_time("power-up", wake_time_from(start));
    check_passes("power-up");
    check_no_alarm("power-up");
  endtask

  // A wake outside the budget's conditions skips the pass limit.
  task automatic expect_aligned(input string what, input real limit_us, input real side_skew_us,
                                input bit in_budget = 1'b1);
    if (!done || !adc_stat.aligned) begin
      fail($sformatf("%s: not aligned (failed lanes %08h)", what, adc_stat.failed_lanes));
      return;
    end
    if (adc_stat.failed_lanes != 0) fail($sformatf("%s: failed lanes %08h", what, adc_stat.failed_lanes));
    $display("%s: side skew %0.1f us, aligned %0.3f us after the first clock, reported %0d us, counted %0.4f us, phase L%0d R%0d, scan passes L%0d R%0d, failed verifications L%0d R%0d",
             what, side_skew_us, wake_us, adc_stat.wake_time_us, counted_us, adc_stat.phase_left, adc_stat.phase_right,
             passes_left, passes_right, retries_left, retries_right);
    if (wake_us > limit_us) fail($sformatf("%s: aligned %0.3f us after the first clock, above %0.1f us", what, wake_us, limit_us));
    if (real'(adc_stat.wake_time_us) > limit_us)
      fail($sformatf("%s: WAKE_TIME %0d us, above %0.1f us", what, adc_stat.wake_time_us, limit_us));
    check_wake_time(what, wake_us);
    check_no_alarm(what);
    if (in_budget) check_passes(what);
    if (!spi_sequence_ok(mark, 1)) fail($sformatf("%s: SPI sequence wrong", what));
    check_samples(40, what, offset);
    if (offset != 0) fail($sformatf("%s: index offset %0d, expected 0", what, offset));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "wake";
    $display("test %s", test_name);
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    // planted fault: AFE_PIPE set one below the AFEs' real latency
    if (plant == "pipe") cfg.afe_pipe = 6'd7;

    case (test_name)
      // different skew on every lane, sides returning at different times
      "wake": begin
        power_up();
        for (int i = 0; i < 3; i++) begin
          real skew;
          skew = (i == 0) ? 0.0 : (i == 1) ? 25.0 : MAX_SIDE_SKEW_US;
          set_skews(i + 2);
          mark = afe[0].stub.words.size();
          wake(skew, 3.0, 400.0, done, wake_us);
          expect_aligned($sformatf("wake %0d", i), 200.0, skew);
        end
        // test pattern replaces the data
        cfg.adc_test = 2'd1;
        repeat (12) @(posedge clk_dp);
        repeat (8) begin
          @(posedge clk_dp iff sample_valid);
          for (int e = 0; e < 64; e++)
            if (sample_data[e] != {6'(e), sample_index[5:0]}) fail("adc test pattern 1 wrong");
        end
        cfg.adc_test = 2'd0;
      end

      // AFE2 has no routed clock and wakes late
      "late": begin
        power_up();
        mark = afe[0].stub.words.size();
        wake(5.0, 40.0, 400.0, done, wake_us);
        expect_aligned("late AFE2 40 us", 200.0, 5.0);
        mark = afe[0].stub.words.size();
        wake(0.0, 90.0, 400.0, done, wake_us);
        expect_aligned("late AFE2 90 us, after the activity limit", 400.0, 0.0, 1'b0);
        if (passes_left + passes_right <= 4)
          fail($sformatf("late AFE2: %0d scan passes, no rescan", passes_left + passes_right));
      end

      // no training before the host validates the command words
      "nocmd": begin
        set_skews(3);
        #(200.0);
        rst_cfg = 1'b0;
        rst_dp  = 1'b0;
        #(60000.0);
        if (afe[0].stub.words.size() != 0) fail("SPI words sent before afe_cmd_valid");
        if (adc_stat.training || adc_stat.aligned) fail("training before afe_cmd_valid");
        if (!adc_stat.clock_left || !adc_stat.clock_right) fail("clocks not seen");
        mark = 0;
        clear_passes();
        cfg.afe_cmd_valid = 1'b1;
        start = $realtime;
        wait_result(400.0, done);
        wake_us = wake_time_from(start);
        expect_aligned("after afe_cmd_valid", 200.0, 0.0);

        // dp reset alone in mid-traffic: configuration survives, so the
        // receivers train again without the host
        mark = afe[0].stub.words.size();
        clear_passes();
        @(posedge clk_dp) rst_dp <= 1'b1;
        repeat (20) @(posedge clk_dp);
        rst_dp <= 1'b0;
        @(posedge clk_dp);
        start = $realtime;
        if (adc_stat.aligned) fail("aligned right after a dp reset");
        wait_result(400.0, done);
        wake_us = wake_time_from(start);
        expect_aligned("after a dp reset", 200.0, 0.0);

        // adc reset command in mid-traffic
        mark = afe[0].stub.words.size();
        clear_passes();
        @(posedge clk_dp) command[COMMAND_RESET_ADC] <= 1'b1;
        start = $realtime;
        @(posedge clk_dp) command[COMMAND_RESET_ADC] <= 1'b0;
        wait (!adc_stat.aligned);
        wait_result(400.0, done);
        wake_us = wake_time_from(start);
        expect_aligned("after an adc reset command", 200.0, 0.0);
      end

      // a dead lane ends on the time-out, then a retrain succeeds
      "dead": begin
        power_up();
        cfg.wake_timeout_us = 16'd250;
        afe[1].stub.dead[5] = 1'b1;
        mark = afe[0].stub.words.size();
        wake(0.0, 0.0, 400.0, done, wake_us);
        if (!done || !adc_stat.align_failed || adc_stat.aligned)
          fail("dead lane: no failure reported");
        if (adc_stat.failed_lanes != 32'h1 << 13)
          fail($sformatf("dead lane: failed lanes %08h, expected %08h", adc_stat.failed_lanes, 32'h1 << 13));
        if (!spi_sequence_ok(mark, 1)) fail("dead lane: pattern not switched off");
        if (wake_us < 245.0 || wake_us > 265.0) fail($sformatf("dead lane: ended after %0.1f us", wake_us));
        $display("dead lane: failed after %0.1f us, lanes %08h", wake_us, adc_stat.failed_lanes);
        afe[1].stub.dead[5] = 1'b0;
        #(5000.0);
        mark = afe[0].stub.words.size();
        clear_passes();
        @(posedge clk_dp) command[COMMAND_RETRAIN] <= 1'b1;
        start = $realtime;
        @(posedge clk_dp) command[COMMAND_RETRAIN] <= 1'b0;
        wait (!adc_stat.align_failed || adc_stat.training);
        wait_result(400.0, done);
        wake_us = wake_time_from(start);
        expect_aligned("retrain after the lane returned", 250.0, 0.0);
      end

      // One side's clocks return and the other's stay stopped past WAKE_TIMEOUT.
      // The other side's return then starts a wake, timed and judged from it.
      // The first wake returns during the pattern off word, the second side
      // first, and the fourth after an adc reset command that restarts it.
      "stopped": begin
        power_up();
        for (int i = 0; i < 4; i++) begin
          real     timeout_us;
          real     gap_us;
          bit      right_first;
          int      wakes_before;
          int      failures_before;
          logic [31:0] stopped_lanes;
          realtime second_return;
          timeout_us  = (i == 0) ? 40.0 : (i == 1) ? 60.0 : 100.0;
          gap_us      = (i == 0) ? timeout_us + 0.5 : (i == 1) ? timeout_us + 30.0
                      : (i == 2) ? timeout_us + 80.0 : timeout_us + 20.0;
          right_first = i == 1;
          stopped_lanes = right_first ? 32'h0003FFFF : 32'hFFFC0000;
          cfg.wake_timeout_us = 16'(int'(timeout_us));
          set_skews(i + 5);
          all_asleep();
          #(20000.0);
          clear_passes();
          wakes_before    = int'(adc_stat.wakes);
          failures_before = failures;
          mark = afe[0].stub.words.size();
          second_return = $realtime + gap_us * 1000.0;
          fork
            wake_side(right_first, 1'b1);
            begin #(gap_us * 1000.0); wake_side(!right_first, 1'b1); end
          join_none
          expect_time_out($sformatf("stopped %0d", i), failures_before, mark, stopped_lanes, timeout_us + 5.0);
          mark = afe[0].stub.words.size();
          wake_started = second_return;
          if (i == 3) begin
            // restart from the failed state with the second side still stopped,
            // timed from the command
            @(posedge clk_dp) command[COMMAND_RESET_ADC] <= 1'b1;
            wake_started = $realtime;
            @(posedge clk_dp) command[COMMAND_RESET_ADC] <= 1'b0;
            repeat (4) @(posedge clk_dp);
            if (adc_stat.align_failed) fail("stopped 3: adc reset not taken in the failed state");
          end
          wait ($realtime >= second_return);
          wait_aligned(400.0, done);
          wake_us = wake_time_from(wake_started);
          expect_aligned($sformatf("stopped %0d, second side %0.1f us after the first, WAKE_TIMEOUT %0.0f us",
                                   i, gap_us, timeout_us), REALIGN_LIMIT_US, 0.0);
          if (int'(adc_stat.wakes) != wakes_before + 1)
            fail($sformatf("stopped %0d: WAKES stepped by %0d, expected 1", i, int'(adc_stat.wakes) - wakes_before));
        end

        // the side that came back stops again before the other returns, and
        // the next wake is judged from its first return
        begin
          int wakes_before;
          int failures_before;
          cfg.wake_timeout_us = 16'd60;
          all_asleep();
          #(20000.0);
          wakes_before    = int'(adc_stat.wakes);
          failures_before = failures;
          mark = afe[0].stub.words.size();
          wake_side(1'b0, 1'b1);
          expect_time_out("stopped again", failures_before, mark, 32'hFFFC0000, 65.0);
          cfg.wake_timeout_us = 16'd150;
          mark = afe[0].stub.words.size();
          wake(30.0, 55.0, 0.0, done, wake_us, 1'b1);
          wait_aligned(400.0, done);
          wake_us = wake_time_from(wake_started);
          expect_aligned("stopped again, then side skew 30 us and AFE1 and AFE2 25 us late", REALIGN_LIMIT_US, 30.0);
          if (int'(adc_stat.wakes) != wakes_before + 1)
            fail($sformatf("stopped again: WAKES stepped by %0d, expected 1", int'(adc_stat.wakes) - wakes_before));
        end
        cfg.wake_timeout_us = 16'd1000;
      end

      // A stuck lane makes a training time out with the clocks running. The
      // AFEs then go to standby, the lane is repaired, and the wake with side
      // skew and AFE1 and AFE2 late behind the later clock aligns without the
      // host, judged from the first return at the pins. The second time-out
      // is restarted by an adc reset command before the standby.
      "timeout": begin
        power_up();
        for (int i = 0; i < 3; i++) begin
          real timeout_us;
          real skew_us;
          real lag_us;
          int  wakes_before;
          int  failures_before;
          timeout_us = (i == 0) ? 140.0 : (i == 1) ? 100.0 : 60.0;
          skew_us    = (i == 0) ? 40.0  : (i == 1) ? 20.0  : 5.0;
          lag_us     = (i == 0) ? 25.0  : (i == 1) ? 10.0  : 0.0;
          cfg.wake_timeout_us = 16'(int'(timeout_us));
          afe[1].stub.dead[5] = 1'b1;
          wakes_before    = int'(adc_stat.wakes);
          failures_before = failures;
          mark = afe[0].stub.words.size();
          @(posedge clk_dp) command[COMMAND_RETRAIN] <= 1'b1;
          @(posedge clk_dp) command[COMMAND_RETRAIN] <= 1'b0;
          expect_time_out($sformatf("timeout %0d", i), failures_before, mark + int'(cfg.afe_cmd_count) + 1,
                          32'h1 << 13, timeout_us + 5.0);
          if (i == 1) begin
            mark = afe[0].stub.words.size();
            @(posedge clk_dp) command[COMMAND_RESET_ADC] <= 1'b1;
            @(posedge clk_dp) command[COMMAND_RESET_ADC] <= 1'b0;
            expect_time_out("timeout 1 after an adc reset", failures_before + 1,
                            mark + int'(cfg.afe_cmd_count) + 1, 32'h1 << 13, timeout_us + 5.0);
            wakes_before++;
          end
          afe[1].stub.dead[5] = 1'b0;
          mark = afe[0].stub.words.size();
          // align_failed stays high until the first return, so wait for aligned alone
          wake(skew_us, skew_us + lag_us, 0.0, done, wake_us, 1'b1);
          wait_aligned(400.0, done);
          wake_us = wake_time_from(wake_started);
          expect_aligned($sformatf("timeout %0d, side skew %0.0f us, AFE1 and AFE2 %0.0f us late, WAKE_TIMEOUT %0.0f us",
                                   i, skew_us, lag_us, timeout_us), REALIGN_LIMIT_US, skew_us);
          if (int'(adc_stat.wakes) != wakes_before + 2)
            fail($sformatf("timeout %0d: WAKES stepped by %0d, expected 2", i, int'(adc_stat.wakes) - wakes_before));
        end
        cfg.wake_timeout_us = 16'd1000;
      end

      // dp reset taken in standby, with both frame toggles stopped at 1 and
      // then at 0: no arrival may be reported until the AFEs wake (checked on
      // every cycle above), and CAPTURE_PHASE reads 0 until then.
      "standby": begin
        power_up();
        for (int level = 1; level >= 0; level--) begin
          @(negedge clk_dp iff dut.toggle_left == 1'(level) && dut.toggle_right == 1'(level));
          all_asleep();
          #(3000.0);
          if (dut.toggle_left != 1'(level) || dut.toggle_right != 1'(level))
            fail($sformatf("standby %0d: frame toggles stopped at %0d and %0d", level,
                           dut.toggle_left, dut.toggle_right));
          arrivals_seen = '{default: 0};
          @(posedge clk_dp) rst_dp <= 1'b1;
          repeat (19) @(posedge clk_dp);
          rst_dp <= 1'b0;
          #(10000.0);
          if (adc_stat.phase_left != 2'd0 || adc_stat.phase_right != 2'd0)
            fail($sformatf("standby %0d: CAPTURE_PHASE %h after a dp reset without a frame", level,
                           {adc_stat.phase_right, adc_stat.phase_left}));
          if (arrivals_seen[0] != 0 || arrivals_seen[1] != 0)
            fail($sformatf("standby %0d: %0d and %0d arrivals without a frame", level,
                           arrivals_seen[0], arrivals_seen[1]));
          $display("standby %0d: CAPTURE_PHASE %h after a dp reset, arrivals L%0d R%0d", level,
                   {adc_stat.phase_right, adc_stat.phase_left}, arrivals_seen[0], arrivals_seen[1]);
          mark = afe[0].stub.words.size();
          wake(0.0, 0.0, 400.0, done, wake_us);
          expect_aligned($sformatf("standby %0d, wake after the dp reset", level), REALIGN_LIMIT_US, 0.0);
        end
      end

      // Realignment worst case: the largest side skew, AFE1 and AFE2 at the
      // largest lag behind the later clock, 16 command words, and on the left
      // a lane that takes four scan passes and a failed verification.
      "worst": begin
        real lag_us;
        real limit_us;
        lag_us   = MAX_AFE_LAG_US;
        limit_us = REALIGN_LIMIT_US;
        // planted faults: the AFEs without routed clocks 10 us later than
        // allowed, and the tighter bounds
        if (plant == "lag")   lag_us += 10.0;
        if (plant == "bound") limit_us = PINS_BOUND_US;
        if (plant == "whole") limit_us = WHOLE_BOUND_US;
        power_up();

        // Left lanes 7 bits early to 8 bits late, so that the sweep of each
        // round tries nearly every rotation, and every frame 6.25 ns later.
        // Of the arrival delays that keep the capture phase away from the
        // decision edge, this one gave the longest rounds.
        for (int j = 0; j < 8; j++) begin
          afe[0].stub.skew_ns[j] = real'(j - 7) * BIT_NS;
          afe[1].stub.skew_ns[j] = real'(j + 1) * BIT_NS;
        end
        afe[2].stub.skew_ns[0] = 4.5 * BIT_NS;
        afe[2].stub.skew_ns[1] = -3.5 * BIT_NS;
        set_extra(6.25);

        cfg.afe_cmd_count = 5'd16;
        for (int i = 3; i < 16; i++) cfg.afe_cmd[i] = {8'(8'h10 + i), 16'(i)};
        mark = afe[0].stub.words.size();
        disturb = 1;
        wake(MAX_SIDE_SKEW_US, MAX_SIDE_SKEW_US + lag_us, 400.0, done, wake_us, 1'b1);
        disturb = 0;
        if (drift_steps != 3 || retries_left != 1 || passes_left != BUDGET_PASSES)
          fail($sformatf("worst case not reached: lane 11 moved %0d times, %0d scan passes and %0d failed verifications on the left",
                         drift_steps, passes_left, retries_left));
        if (align_rounds_left.size() == 2)
          $display("worst case: eye set, alignment and verification of the left side %0d and %0d word clocks",
                   align_rounds_left[0], align_rounds_left[1]);
        expect_aligned("worst case", limit_us, MAX_SIDE_SKEW_US);
      end

      // Arrival phase swept across the slot, two wakes per step. Away from
      // the decision edge the index is the sampling edge, and one more once
      // the added delay passes half a slot.
      "sweep": begin
        int first;
        int steps;
        if (!$value$plusargs("first=%d", first)) first = 0;
        if (!$value$plusargs("steps=%d", steps)) steps = 16;
        sleep_us = 5.0;
        power_up();
        for (int step = first; step < first + steps; step++) begin
          real extra;
          extra = step * 3.125;
          set_extra(extra);
          for (int w = 0; w < 2; w++) begin
            bit alarm;
            bit near_edge;
            mark = afe[0].stub.words.size();
            wake(0.0, 0.0, 400.0, done, wake_us);
            if (!done || !adc_stat.aligned) begin
              fail($sformatf("sweep step %0d: not aligned", step));
              continue;
            end
            check_samples(24, "sweep", offset);
            alarm     = adc_stat.alarm_left || adc_stat.alarm_right;
            near_edge = adc_stat.phase_left  == cfg.decision_edge
                     || adc_stat.phase_left  == cfg.decision_edge - 2'd1
                     || adc_stat.phase_right == cfg.decision_edge
                     || adc_stat.phase_right == cfg.decision_edge - 2'd1;
            $display("sweep %5.2f ns wake %0d: phase L%0d R%0d alarm %0d index offset %0d, scan passes L%0d R%0d, aligned %0.4f us, reported %0d us, counted %0.4f us",
                     extra, w, adc_stat.phase_left, adc_stat.phase_right, alarm, offset,
                     passes_left, passes_right, wake_us, adc_stat.wake_time_us, counted_us);
            check_passes("sweep");
            check_wake_time("sweep", wake_us);
            if (alarm != near_edge) fail("alarm does not match the ticks next to the decision edge");
            if (!alarm && offset != int'(extra >= 25.0))
              fail($sformatf("sweep: index offset %0d away from the decision edge", offset));
          end
        end
      end

      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (errors != 0) $fatal(1, "FAILED %s with %0d errors", test_name, errors);
    $display("PASS %s", test_name);
    $finish;
  end

  // overall limit
  initial begin
    #(40_000_000.0);
    fail("simulation time limit");
    $fatal(1, "FAILED %s", test_name);
  end

endmodule
