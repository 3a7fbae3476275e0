// ============================================================================
// adc_dp.sv : wake control, frame crossing and sample indexing
// ============================================================================
module adc_dp #(
  parameter int SETTLE_CYCLES = 160
) (
  input  logic                   clk_dp,
  input  logic                   rst_dp,
  input  logic                   rst_dp_left,
  input  logic                   rst_dp_right,
  input  logic                   rst_cfg,
  input  bf_pkg::cfg_t           cfg,
  input  logic [4:0]             command,
  input  logic [1:0]             phase,
  input  logic [1:0]             phase_next,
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
  output logic [3:0][10:0]       sample_index_copy,
  output logic                   sample_stale,
  output logic                   sample_renumbered,
  output logic                   sample_cleared,
  output logic [bf_pkg::ELEMENTS-1:0][bf_pkg::SAMPLE_BITS-1:0] sample_data,
  output bf_pkg::adc_stat_t      adc_stat,
  output logic [3:1]             move_renumber,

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
  logic              repeat_left;
  logic              repeat_right;
  logic              clear_left;
  logic              clear_right;
  logic              stale_left;
  logic              stale_right;

  adc_capture #(.LANES(LANES_LEFT)) capture_left (
    .clk           (clk_dp),
    .rst           (rst_dp_left),
    .phase_next    (phase_next),
    .decision_edge (cfg.decision_edge),
    .side_aligned  (side_aligned_left),
    .frames        (frames_left),
    .frame_toggle  (toggle_left),
    .retimed       (retimed_left),
    .retimed_valid (valid_left),
    .arrival_phase (adc_stat.phase_left),
    .alarm         (adc_stat.alarm_left),
    .repeat_take   (repeat_left),
    .clear_take    (clear_left),
    .stale         (stale_left),
    .move_renumber (move_renumber)
  );

  adc_capture #(.LANES(LANES_RIGHT)) capture_right (
    .clk           (clk_dp),
    .rst           (rst_dp_right),
    .phase_next    (phase_next),
    .decision_edge (cfg.decision_edge),
    .side_aligned  (side_aligned_right),
    .frames        (frames_right),
    .frame_toggle  (toggle_right),
    .retimed       (retimed_right),
    .retimed_valid (valid_right),
    .arrival_phase (adc_stat.phase_right),
    .alarm         (adc_stat.alarm_right),
    .repeat_take   (repeat_right),
    .clear_take    (clear_right),
    .stale         (stale_right),
    .move_renumber ()
  );

  // ---------------------------------------------------------------- sample output
  // Taken on slot phase 0, so sample_valid is high on phase 1 of every slot.
  // The samples of each side are taken by that side's own registers
  // (adc_sample_side), lanes 0 to 17 on the left and 18 to 31 on the right.
  logic [15:0] index_next;
  logic        take;

  assign take = phase == 2'd0;

  // A window that closes on phase 0 closes on the take cycle itself and is taken one slot later
  // than a window closing on phase 1, 2 or 3, so those edges take one slot less off the slot
  // number. The index then stays the same for two decision edges that share a quiet tick, except
  // for an arrival on tick 2, which edge 1 numbers one higher than edge 0. It is registered from
  // the slot number of the cycle before the take, which is always one less, so the adder stays
  // off the path into the test patterns. The configured part of the offset is registered first,
  // so each side adds it to the slot number on its own side.
  //
  // sample_stale comes with the strobe of a trigger slot whose phase move left the words before
  // it unfit for the lines triggered earlier (see adc_capture). sample_renumbered and
  // sample_cleared tell which handover of either side did so.
  logic [15:0] offset_copy;

  always_ff @(posedge clk_dp) begin
    offset_copy <= 16'd1 - 16'(INDEX_OFFSET) - 16'(cfg.afe_pipe) + 16'(cfg.decision_edge != 2'd0);
    index_next  <= slot + offset_copy;
  end

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      sample_valid      <= 1'b0;
      sample_stale      <= 1'b0;
      sample_renumbered <= 1'b0;
      sample_cleared    <= 1'b0;
      sample_index      <= '0;
    end else begin
      sample_valid      <= take;
      sample_stale      <= take && (stale_left || stale_right);
      sample_renumbered <= take && (stale_left && !clear_left || stale_right && !clear_right);
      sample_cleared    <= take && (stale_left && clear_left || stale_right && clear_right);
      if (take) sample_index <= index_next;
    end
  end

  // One copy of the index for each dp quadrant, so that no single register drives the
  // front ends of the whole die. flow.mk keeps the copies apart.
  always_ff @(posedge clk_dp)
    for (int q = 0; q < 4; q++)
      if (rst_dp)    sample_index_copy[q] <= '0;
      else if (take) sample_index_copy[q] <= index_next[10:0];

  logic [LANES_LEFT-1:0][1:0][SAMPLE_BITS-1:0]  samples_left;
  logic [LANES_RIGHT-1:0][1:0][SAMPLE_BITS-1:0] samples_right;

  adc_sample_side #(.LANES(LANES_LEFT), .FIRST_LANE(0), .INDEX_OFFSET(INDEX_OFFSET)) out_left (
    .clk          (clk_dp),
    .rst          (rst_dp_left),
    .cfg          (cfg),
    .phase_next   (phase_next),
    .slot         (slot),
    .frames       (retimed_left),
    .frames_valid (valid_left),
    .repeat_take  (repeat_left),
    .clear_take   (clear_left),
    .samples      (samples_left)
  );

  adc_sample_side #(.LANES(LANES_RIGHT), .FIRST_LANE(LANES_LEFT), .INDEX_OFFSET(INDEX_OFFSET)) out_right (
    .clk          (clk_dp),
    .rst          (rst_dp_right),
    .cfg          (cfg),
    .phase_next   (phase_next),
    .slot         (slot),
    .frames       (retimed_right),
    .frames_valid (valid_right),
    .repeat_take  (repeat_right),
    .clear_take   (clear_right),
    .samples      (samples_right)
  );

  for (genvar x = 0; x < LANES; x++) begin : lane_map
    for (genvar half = 0; half < 2; half++) begin : channel_map
      if (x < LANES_LEFT) begin : left
        assign sample_data[adc_element(x, half)] = samples_left[x][half];
      end else begin : right
        assign sample_data[adc_element(x, half)] = samples_right[x - LANES_LEFT][half];
      end
    end
  end

endmodule
