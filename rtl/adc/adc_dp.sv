// ============================================================================
// adc_dp.sv : wake control, frame crossing and sample indexing
// ============================================================================
module adc_dp #(
  parameter int SETTLE_CYCLES = 160
) (
  input  logic                   clk_dp,
  input  logic                   rst_dp,
  input  logic                   rst_cfg,
  input  bf_pkg::cfg_t           cfg,
  input  logic [4:0]             command,
  input  logic [1:0]             phase,
  input  logic [15:0]            slot,

  // side status and frames, raw from the adc clocks
  input  logic                   heartbeat_left,
  input  logic                   heartbeat_right,
  input  logic                   aligned_left,
  input  logic                   aligned_right,
  input  logic [17:0]            failed_left,
  input  logic [13:0]            failed_right,
  input  logic [17:0][23:0]      frames_left,
  input  logic [13:0][23:0]      frames_right,
  input  logic                   toggle_left,
  input  logic                   toggle_right,

  // side control, asynchronous to the sides
  output logic [1:0]             eclk_stop,
  output logic [1:0]             divider_reset,
  output logic [1:0]             fabric_reset,
  output logic                   train,

  output logic                   sample_valid,
  output logic [15:0]            sample_index,
  output logic [bf_pkg::ELEMENTS-1:0][bf_pkg::SAMPLE_BITS-1:0] sample_data,
  output bf_pkg::adc_stat_t      adc_stat,

  output logic                   afe_sclk,
  output logic                   afe_sdata,
  output logic [3:0]             afe_cs_n
);

  import bf_pkg::*;

  // Slots from the arrival window of a frame to its sample index, for the
  // decision edge at 0.
  localparam int INDEX_OFFSET = 4;

  // ---------------------------------------------------------------- wake control
  logic        side_aligned_left;
  logic        side_aligned_right;

  adc_wake #(.SETTLE_CYCLES(SETTLE_CYCLES)) wake (
    .clk                (clk_dp),
    .rst                (rst_dp),
    .rst_cfg            (rst_cfg),
    .cfg                (cfg),
    .command            (command),
    .heartbeat_left     (heartbeat_left),
    .heartbeat_right    (heartbeat_right),
    .aligned_left       (aligned_left),
    .aligned_right      (aligned_right),
    .failed_left        (failed_left),
    .failed_right       (failed_right),
    .eclk_stop          (eclk_stop),
    .divider_reset      (divider_reset),
    .fabric_reset       (fabric_reset),
    .train              (train),
    .clock_left         (adc_stat.clock_left),
    .clock_right        (adc_stat.clock_right),
    .side_aligned_left  (side_aligned_left),
    .side_aligned_right (side_aligned_right),
    .aligned            (adc_stat.aligned),
    .training           (adc_stat.training),
    .align_failed       (adc_stat.align_failed),
    .failed_lanes       (adc_stat.failed_lanes),
    .wake_time_us       (adc_stat.wake_time_us),
    .wakes              (adc_stat.wakes),
    .afe_sclk           (afe_sclk),
    .afe_sdata          (afe_sdata),
    .afe_cs_n           (afe_cs_n)
  );

  // ---------------------------------------------------------------- crossing and arrival phase
  logic [17:0][23:0] retimed_left;
  logic [13:0][23:0] retimed_right;
  logic              valid_left;
  logic              valid_right;

  adc_capture #(.LANES(LANES_LEFT)) capture_left (
    .clk           (clk_dp),
    .rst           (rst_dp),
    .phase         (phase),
    .decision_edge (cfg.decision_edge),
    .side_aligned  (side_aligned_left),
    .frames        (frames_left),
    .frame_toggle  (toggle_left),
    .retimed       (retimed_left),
    .retimed_valid (valid_left),
    .arrival_phase (adc_stat.phase_left),
    .alarm         (adc_stat.alarm_left)
  );

  adc_capture #(.LANES(LANES_RIGHT)) capture_right (
    .clk           (clk_dp),
    .rst           (rst_dp),
    .phase         (phase),
    .decision_edge (cfg.decision_edge),
    .side_aligned  (side_aligned_right),
    .frames        (frames_right),
    .frame_toggle  (toggle_right),
    .retimed       (retimed_right),
    .retimed_valid (valid_right),
    .arrival_phase (adc_stat.phase_right),
    .alarm         (adc_stat.alarm_right)
  );

  // ---------------------------------------------------------------- element order
  // Module lane x is lane x%8 of AFE x/8, which carries channels 2j and 2j+1
  // of the quadrant that AFE digitizes.
  function automatic int element_number(input int module_lane, input int second);
    int converter, channel, quadrant;
    converter = module_lane / 8;
    channel   = 2 * (module_lane % 8) + second;
    quadrant  = (converter == 1) ? 2 : (converter == 2) ? 1 : converter;
    return 8 * (4 * (quadrant / 2) + channel / 4) + 4 * (quadrant % 2) + channel % 4;
  endfunction

  logic [31:0][23:0] lane_frames;
  logic [31:0]       lane_valid;

  assign lane_frames = {retimed_right, retimed_left};
  assign lane_valid  = {{14{valid_right}}, {18{valid_left}}};

  // ---------------------------------------------------------------- sample output
  // Taken on slot phase 0, so sample_valid is high on phase 1 of every slot.
  logic [15:0] index_next;
  logic        take;

  assign take = phase == 2'd0;

  // A window that closes on phase 0 closes on the take cycle itself and is taken one slot later
  // than a window closing on phase 1, 2 or 3, so those edges take one slot less off the slot
  // number. The index then stays the same for every decision edge whose quiet ticks hold the
  // arrival. It is registered from the slot number of the cycle before the take, which is always
  // one less, so the adder stays off the path into the test patterns.
  always_ff @(posedge clk_dp) begin
    index_next <= slot + 16'd1 - 16'(INDEX_OFFSET) - 16'(cfg.afe_pipe) + 16'(cfg.decision_edge != 2'd0);
  end

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      sample_valid <= 1'b0;
      sample_index <= '0;
    end else begin
      sample_valid <= take;
      if (take) sample_index <= index_next;
    end
  end

  for (genvar x = 0; x < 32; x++) begin : lane_out
    for (genvar half = 0; half < 2; half++) begin : channel_out
      localparam int E = element_number(x, half);
      logic [11:0] test_value;

      // test patterns
      always_comb begin
        case (cfg.adc_test)
          2'd1:    test_value = {6'(E), index_next[5:0]};
          2'd2:    test_value = index_next[11:0];
          2'd3:    test_value = index_next[0] ? 12'h800 : 12'h7FF;
          default: test_value = lane_frames[x][23 - 12 * half -: 12];
        endcase
      end

      // A missing frame is cleared through the register reset, which keeps
      // the pattern choice to one LUT per bit.
      always_ff @(posedge clk_dp) begin
        if (rst_dp || (take && !lane_valid[x] && cfg.adc_test == 2'd0)) sample_data[E] <= '0;
        else if (take)                                                   sample_data[E] <= test_value;
      end
    end
  end

endmodule
