// ============================================================================
// tb_adc_handover.sv : sample index across TRIG phase moves
// ============================================================================
`timescale 1ns/1ps
module tb_adc_handover;

  import bf_pkg::*;

  localparam real DP_PERIOD  = 12.5;
  localparam real REF_PERIOD = 50.0;
  localparam real TRIG_DELAY = 3.0;
  localparam int  SETTLE     = 16;
  localparam int  TAKES      = 40;
  localparam int  OPEN_TAKES = 4;

  // dp edges every 12.5 ns from 12.5 ns on, REFCLK edge j at 50 j ns
  logic clk = 1'b1;
  always #(DP_PERIOD / 2.0) clk = ~clk;

  logic rst = 1'b1;
  logic trig = 1'b0;
  logic heartbeat = 1'b0;
  always #25 heartbeat = ~heartbeat;

  // +plant_offset=<n> adds n to every expected index, to show that the checks fail
  int plant_offset = 0;

  // ---------------------------------------------------------------- slot timer and adc_dp
  logic [1:0]  phase;
  logic [1:0]  phase_next;
  logic [15:0] slot;
  logic [15:0] index_offset;
  logic [3:1]  move_renumber;
  logic        trigger;
  logic [1:0]  skew;
  logic        phase_error;

  gen_slot_timer timer (
    .clk           (clk),
    .rst           (rst),
    .trig_in       (trig),
    .move_renumber (move_renumber),
    .phase         (phase),
    .phase_next    (phase_next),
    .slot          (slot),
    .index_offset  (index_offset),
    .trigger       (trigger),
    .skew          (skew),
    .phase_error   (phase_error)
  );

  cfg_t                                cfg;
  logic [LANES_LEFT-1:0][23:0]         frames_left;
  logic [LANES_RIGHT-1:0][23:0]        frames_right;
  logic                                toggle_left = 1'b0;
  logic                                toggle_right = 1'b0;
  logic                                sample_valid;
  logic [15:0]                         sample_index;
  logic [ELEMENTS-1:0][SAMPLE_BITS-1:0] sample_data;
  adc_stat_t                           adc_stat;
  logic                                sample_stale;
  logic                                sample_renumbered;
  logic                                sample_cleared;

  adc_dp #(.SETTLE_CYCLES(SETTLE)) dut (
    .clk_dp          (clk),
    .rst_dp          (rst),
    .rst_dp_left     (rst),
    .rst_dp_right    (rst),
    .rst_cfg         (rst),
    .cfg             (cfg),
    .command         (5'd0),
    .phase           (phase),
    .phase_next      (phase_next),
    .slot            (slot),
    .heartbeat_left  (heartbeat),
    .heartbeat_right (heartbeat),
    .aligned_left    (1'b1),
    .aligned_right   (1'b1),
    .failed_left     (18'd0),
    .failed_right    (14'd0),
    .frames_left     (frames_left),
    .frames_right    (frames_right),
    .toggle_left     (toggle_left),
    .toggle_right    (toggle_right),
    .eclk_stop       (),
    .divider_reset   (),
    .fabric_reset    (),
    .train           (),
    .sample_valid    (sample_valid),
    .sample_stale    (sample_stale),
    .sample_renumbered (sample_renumbered),
    .sample_cleared  (sample_cleared),
    .sample_index    (sample_index),
    .sample_index_copy (),
    .sample_data     (sample_data),
    .adc_stat        (adc_stat),
    .move_renumber   (move_renumber),
    .afe_sclk        (),
    .afe_sdata       (),
    .afe_cs_n        ()
  );

  // ---------------------------------------------------------------- frames
  // Every lane of frame j holds j in both channels, so each sample carries its own
  // REFCLK index (mod 4,096). Frame j of a side toggles 6.25 ns into the dp cycle two
  // cycles before the one in which the side sees it on tick a of the nominal grid,
  // whose slot phase 0 starts 25 ns after each REFCLK edge.
  int  tick_of [2];
  bit  frames_on = 1'b0;
  int  frame_number [2];

  task automatic send_frames(input int side);
    real offset;
    offset = 6.25 + DP_PERIOD * tick_of[side];
    frame_number[side] = 1;
    #(offset);
    while (frames_on) begin
      if (side == 0) begin
        frames_left = {LANES_LEFT{{2{12'(frame_number[side])}}}};
        toggle_left = !toggle_left;
      end else begin
        frames_right = {LANES_RIGHT{{2{12'(frame_number[side])}}}};
        toggle_right = !toggle_right;
      end
      frame_number[side]++;
      #(REF_PERIOD);
    end
  endtask

  // ---------------------------------------------------------------- triggers
  function automatic int current_edge();
    return int'($floor($realtime / REF_PERIOD));
  endfunction

  // TRIG launched on REFCLK edge R, a system clock-to-out later, moved by skew dp cycles
  task automatic send_trigger(input int edge_number, input int skew_cycles);
    #(edge_number * REF_PERIOD + TRIG_DELAY + DP_PERIOD * skew_cycles - $realtime);
    trig = 1'b1;
    fork
      #(REF_PERIOD) trig = 1'b0;
    join_none
  endtask

  // ---------------------------------------------------------------- judging
  // A side holds one expected offset K = sample index - data index. A move opens it:
  // up to OPEN_TAKES strobes may still carry the old K, then it must take one of the
  // expected values and keep it. Two zero samples may come in the open strobes, for a
  // window without a frame or with two, if the side raises its alarm or the move marks the
  // strobe stale, which drop_guard takes as a drop. After the open strobes an index one off
  // is accepted only with the side's alarm.
  typedef enum int {CALIBRATE, LOCKED, OPEN} judge_e;

  judge_e      state [2];
  int          offset_now [2];
  int          offset_old [2];
  int          candidates [2][$];
  int          strobes_since [2];
  int          zeros_seen [2];
  bit          alarm_in_move [2];
  bit          stale_in_move [2];
  bit          cleared_in_move [2];
  int          failures [2];
  string       first_failure [2];
  logic        alarm_taken [2];
  logic        alarm_before [2];
  string       case_name [2];

  int          calibrate_offset [2];
  int          calibrate_index_offset;
  int          right_off = 0;
  int          calibrate_slot;
  int          calibrate_edge;
  int          grid_skew = 0;
  int          moves_judged = 0;
  int          moves_failed = 0;
  int          errors = 0;

  function automatic int wrap12(input int value);
    return ((value % 4096) + 4096) % 4096;
  endfunction

  function automatic int signed_diff(input int a, input int b);
    int d;
    d = wrap12(a - b);
    return d >= 2048 ? d - 4096 : d;
  endfunction

  task automatic fail(input int side, input string text);
    failures[side]++;
    if (failures[side] == 1) first_failure[side] = text;
    $display("FAIL %s: %s", case_name[side], text);
  endtask

  function automatic string offset_text(input int strobe, input int step, input logic alarm);
    string side_of;
    string alarm_text;
    side_of    = step < 0 ? "behind" : "ahead of";
    alarm_text = alarm ? ", alarm set" : "";
    return $sformatf("strobe %0d after the trigger, index %0d %s its data%s", strobe, step < 0 ? -step : step,
                     side_of, alarm_text);
  endfunction

  // The alarm of the window taken is the one registered before the strobe, because a
  // window closing on phase 0 replaces it in the strobe cycle itself.
  always_ff @(posedge clk) begin
    alarm_before[0] <= adc_stat.alarm_left;
    alarm_before[1] <= adc_stat.alarm_right;
  end

  function automatic bit expected(input int side, input int difference);
    foreach (candidates[side][k]) if (candidates[side][k] == difference) return 1'b1;
    return 1'b0;
  endfunction

  task automatic judge(input int side, input int value, input logic alarm);
    int difference;
    int step;
    strobes_since[side]++;
    if (alarm && strobes_since[side] <= OPEN_TAKES + 1) alarm_in_move[side] = 1'b1;
    if (sample_stale && strobes_since[side] <= OPEN_TAKES) stale_in_move[side] = 1'b1;
    if (sample_cleared && strobes_since[side] <= OPEN_TAKES) cleared_in_move[side] = 1'b1;
    if (sample_stale != (sample_renumbered || sample_cleared))
      fail(side, "stale mark without its kind, or a kind without the mark");
    if (value == 0) begin
      if (state[side] == CALIBRATE) return;
      zeros_seen[side]++;
      if (strobes_since[side] > OPEN_TAKES || zeros_seen[side] > 2)
        fail(side, $sformatf("strobe %0d after the trigger, zero sample", strobes_since[side] - 1));
      return;
    end
    difference = wrap12(int'(sample_index[11:0]) - value);
    case (state[side])
      CALIBRATE: begin
        offset_now[side] = difference;
      end
      OPEN: begin
        if (strobes_since[side] <= OPEN_TAKES && difference != offset_old[side] && expected(side, difference)) begin
          offset_now[side] = difference;
          state[side] = LOCKED;
        end else if (strobes_since[side] <= OPEN_TAKES && difference == offset_old[side]) begin
          if (strobes_since[side] == OPEN_TAKES && expected(side, difference)) state[side] = LOCKED;
        end else begin
          step = signed_diff(difference, candidates[side][0]);
          fail(side, offset_text(strobes_since[side] - 1, step, 1'b0));
        end
      end
      LOCKED: begin
        step = signed_diff(difference, offset_now[side]);
        if (step != 0 && !(alarm && (step == 1 || step == -1)))
          fail(side, offset_text(strobes_since[side] - 1, step, alarm));
      end
    endcase
  endtask

  always @(posedge clk) begin
    if (sample_valid && frames_on) begin
      for (int side = 0; side < 2; side++) begin
        logic [11:0] value;
        bit          same;
        value = side == 0 ? sample_data[adc_element(0, 0)] : sample_data[adc_element(LANES_LEFT, 0)];
        same  = 1'b1;
        for (int x = 0; x < LANES; x++)
          for (int half = 0; half < 2; half++)
            if ((x < LANES_LEFT) == (side == 0) && sample_data[adc_element(x, half)] != value) same = 1'b0;
        if (!same) fail(side, "elements of one side disagree");
        judge(side, int'(value), alarm_before[side]);
      end
    end
  end

  // ---------------------------------------------------------------- one move
  function automatic string tick_text(input int side);
    string side_name;
    side_name = side == 0 ? "left" : "right";
    return $sformatf("DE %0d, %s tick %0d", cfg.decision_edge, side_name, tick_of[side]);
  endfunction

  task automatic wait_strobes(input int count);
    for (int k = 0; k < count; k++) @(posedge clk iff sample_valid);
  endtask

  // The edge that launched TRIG is the REFCLK edge 25 ns before the trigger slot, to the
  // nearest edge. A TRIG three cycles early is therefore taken as one cycle late from the
  // edge before, and one two cycles off lies halfway, so both edges are allowed.
  task automatic move(input int edge_number, input int skew_cycles, input string direction);
    int          trigger_slot;
    int          base_offset;
    int          cut;
    int          shift;
    bit          closed;
    string       close_text;
    send_trigger(edge_number, skew_cycles);
    @(posedge clk iff trigger);
    trigger_slot = slot;
    for (int side = 0; side < 2; side++) begin
      // expected offset from the slot counter at the trigger and the launching edge
      base_offset = calibrate_offset[side] + (trigger_slot - edge_number) - (calibrate_slot - calibrate_edge)
                    + plant_offset;
      candidates[side].delete();
      if (skew_cycles == -3) candidates[side].push_back(wrap12(base_offset + 1));
      else candidates[side].push_back(wrap12(base_offset));
      if (skew_cycles == -2) candidates[side].push_back(wrap12(base_offset + 1));
      offset_old[side] = offset_now[side];
      state[side] = OPEN;
      strobes_since[side] = 0;
      zeros_seen[side] = 0;
      alarm_in_move[side] = 1'b0;
      stale_in_move[side] = 1'b0;
      cleared_in_move[side] = 1'b0;
      failures[side] = 0;
    end
    // The slot in progress is cut to the free-running phase at the edge plus one.
    cut = ((3 + skew_cycles - grid_skew) % 4 + 4) % 4 + 1;
    shift = skew_cycles - grid_skew < 0 ? grid_skew - skew_cycles : skew_cycles - grid_skew;
    grid_skew = skew_cycles;
    closed = cfg.decision_edge < cut;
    close_text = closed ? "window close in the cut slot" : "no window close in the cut slot";
    for (int side = 0; side < 2; side++)
      case_name[side] = $sformatf("%s, %s move by %0d (cut of %0d, %s)", tick_text(side), direction, shift, cut,
                                  close_text);
    wait_strobes(TAKES);
    // The slot timer takes the direction of the left side, so that side's index must keep
    // its offset from the slot count. The right side may be one off on a grid where its
    // arrival tick is an alarm tick and the left one's is not the same.
    if (wrap12(offset_now[0] - int'(index_offset)) != wrap12(calibrate_offset[0] - calibrate_index_offset))
      fail(0, $sformatf("index offset %0d of the slot timer against the left side", index_offset));
    if (wrap12(offset_now[1] - int'(index_offset)) != wrap12(calibrate_offset[1] - calibrate_index_offset)) begin
      right_off++;
      $display("%s: one index off the slot timer, alarm %0d", case_name[1], alarm_in_move[1]);
    end
    for (int side = 0; side < 2; side++) begin
      if (state[side] == OPEN) fail(side, "index never settled");
      if (zeros_seen[side] > 0 && !alarm_in_move[side] && !cleared_in_move[side])
        fail(side, "zero sample without the capture alarm or a cleared mark");
      moves_judged++;
      if (failures[side] > 0) moves_failed++;
      if (failures[side] == 0) $display("%-86s pass", case_name[side]);
      else                     $display("%-86s FAIL, %s", case_name[side], first_failure[side]);
    end
  endtask

  // A trigger on its REFCLK edge after a wait sets K afresh on both sides.
  task automatic calibrate();
    int edge_number;
    edge_number = current_edge() + 4;
    for (int side = 0; side < 2; side++) begin
      state[side] = CALIBRATE;
      case_name[side] = $sformatf("%s, calibration", tick_text(side));
    end
    send_trigger(edge_number, 0);
    @(posedge clk iff trigger);
    calibrate_slot = slot;
    calibrate_edge = edge_number;
    calibrate_index_offset = int'(index_offset);
    wait_strobes(16);
    grid_skew = 0;
    for (int side = 0; side < 2; side++) begin
      calibrate_offset[side] = offset_now[side];
      state[side] = LOCKED;
      failures[side] = 0;
    end
    if (adc_stat.phase_left != 2'(tick_of[0]) || adc_stat.phase_right != 2'(tick_of[1])) begin
      errors++;
      $display("FAIL DE %0d: arrival on ticks %0d and %0d, sent for %0d and %0d", cfg.decision_edge,
               adc_stat.phase_left, adc_stat.phase_right, tick_of[0], tick_of[1]);
    end
    wait_strobes(16);
    for (int side = 0; side < 2; side++)
      if (failures[side] > 0) begin
        errors++;
        $display("FAIL %s: no steady index before the moves", case_name[side]);
      end
  endtask

  // ---------------------------------------------------------------- runs
  // Each run sets the decision edge and the arrival ticks of both sides, resets, waits
  // for alignment and moves the phase early by 1, 2 and 3 dp cycles and back.
  task automatic run(input int decision_edge, input int tick_left, input int tick_right);
    real start;
    cfg = '0;
    cfg.decision_edge   = 2'(decision_edge);
    cfg.afe_pipe        = 6'd8;
    cfg.afe_cmd_valid   = 1'b1;
    cfg.afe_pattern_on  = 24'h020001;
    cfg.afe_pattern_off = 24'h020000;
    cfg.wake_timeout_us = 16'd1000;
    tick_of[0] = tick_left;
    tick_of[1] = tick_right;
    state = '{CALIBRATE, CALIBRATE};

    rst = 1'b1;
    frames_on = 1'b0;
    #(10 * REF_PERIOD);
    @(posedge clk);
    #(1.0);
    frames_on = 1'b1;
    fork
      send_frames(0);
      send_frames(1);
    join_none
    #(20 * REF_PERIOD);
    @(posedge clk);
    #(1.0);
    rst = 1'b0;

    start = $realtime;
    while (!adc_stat.aligned && $realtime - start < 200000.0) @(posedge clk);
    if (!adc_stat.aligned) begin
      errors++;
      $display("FAIL DE %0d: not aligned after 200 us", decision_edge);
      return;
    end

    for (int early = 1; early <= 3; early++) begin
      calibrate();
      move(current_edge() + 4, -early, "forward");
      move(current_edge() + 4, 0, "back");
    end
    frames_on = 1'b0;
    #(2 * REF_PERIOD);
  endtask

  initial begin
    void'($value$plusargs("plant_offset=%d", plant_offset));
    for (int decision_edge = 0; decision_edge < 4; decision_edge++) begin
      run(decision_edge, (decision_edge + 1) % 4, (decision_edge + 2) % 4);
      run(decision_edge, (decision_edge + 2) % 4, (decision_edge + 1) % 4);
    end
    $display("%0d moves left the right side one index off the slot timer", right_off);
    $display("tb_adc_handover: %0d moves judged, %0d failed", moves_judged, moves_failed + errors);
    $finish;
  end

  initial begin
    #(20000000.0);
    $display("FAIL time-out");
    $display("tb_adc_handover: time-out");
    $finish;
  end

endmodule
