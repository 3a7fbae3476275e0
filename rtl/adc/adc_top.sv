// ============================================================================
// adc_top.sv : LVDS ADC receivers, wake control and sample indexing
// ============================================================================
module adc_top #(
  parameter logic [18:0] SECOND_BANK_LEFT  = 19'h7FC00,
  parameter logic [14:0] SECOND_BANK_RIGHT = 15'h00F00,
  parameter int          ACTIVE_FRAMES     = 100,
  parameter int          ACTIVE_LIMIT      = 1200,
  parameter int          SETTLE_CYCLES     = 160,
  parameter int          OBSERVE_CYCLES    = 24,
  parameter int          TAP_STEP          = 4
) (
  // LVDS pins, true side only
  input  logic [31:0]        adc_lane,
  input  logic               bclk_l,
  input  logic               fclk_l,
  input  logic               bclk_r,
  input  logic               fclk_r,

  input  logic               clk_dp,
  input  logic               rst_dp,
  input  logic               rst_dp_left,
  input  logic               rst_dp_right,
  input  logic               rst_cfg,
  input  bf_pkg::cfg_t       cfg,
  input  logic [4:0]         command,
  input  logic [1:0]         phase,
  input  logic [1:0]         phase_next,
  input  logic [15:0]        slot,

  output logic               sample_valid,
  output logic [15:0]        sample_index,
  output logic [3:0][10:0]   sample_index_copy,
  output logic               sample_stale,
  output logic               sample_renumbered,
  output logic               sample_cleared,
  output logic [bf_pkg::ELEMENTS-1:0][bf_pkg::SAMPLE_BITS-1:0] sample_data,
  output bf_pkg::adc_stat_t  adc_stat,
  output logic [3:1]         move_renumber,

  output logic               afe_sclk,
  output logic               afe_sdata,
  output logic [3:0]         afe_cs_n
);

  import bf_pkg::*;

  // ---------------------------------------------------------------- side receivers
  logic [1:0]        eclk_stop;
  logic [1:0]        divider_reset;
  logic [1:0]        fabric_reset;
  logic              train;
  logic              heartbeat_left;
  logic              heartbeat_right;
  logic              aligned_left;
  logic              aligned_right;
  logic [17:0]       failed_left;
  logic [13:0]       failed_right;
  logic [17:0][23:0] frames_left;
  logic [13:0][23:0] frames_right;
  logic              toggle_left;
  logic              toggle_right;

  adc_side #(
    .LANES          (LANES_LEFT),
    .SECOND_BANK    (SECOND_BANK_LEFT),
    .ACTIVE_FRAMES  (ACTIVE_FRAMES),
    .ACTIVE_LIMIT   (ACTIVE_LIMIT),
    .OBSERVE_CYCLES (OBSERVE_CYCLES),
    .TAP_STEP       (TAP_STEP)
  ) left (
    .bclk          (bclk_l),
    .fclk          (fclk_l),
    .lane          (adc_lane[17:0]),
    .eclk_stop     (eclk_stop[0]),
    .divider_reset (divider_reset[0]),
    .fabric_reset  (fabric_reset[0]),
    .train         (train),
    .frames        (frames_left),
    .frame_toggle  (toggle_left),
    .heartbeat     (heartbeat_left),
    .aligned       (aligned_left),
    .failed        (failed_left)
  );

  adc_side #(
    .LANES          (LANES_RIGHT),
    .SECOND_BANK    (SECOND_BANK_RIGHT),
    .ACTIVE_FRAMES  (ACTIVE_FRAMES),
    .ACTIVE_LIMIT   (ACTIVE_LIMIT),
    .OBSERVE_CYCLES (OBSERVE_CYCLES),
    .TAP_STEP       (TAP_STEP)
  ) right (
    .bclk          (bclk_r),
    .fclk          (fclk_r),
    .lane          (adc_lane[31:18]),
    .eclk_stop     (eclk_stop[1]),
    .divider_reset (divider_reset[1]),
    .fabric_reset  (fabric_reset[1]),
    .train         (train),
    .frames        (frames_right),
    .frame_toggle  (toggle_right),
    .heartbeat     (heartbeat_right),
    .aligned       (aligned_right),
    .failed        (failed_right)
  );

  // ---------------------------------------------------------------- dp side
  adc_dp #(.SETTLE_CYCLES(SETTLE_CYCLES)) dp (
    .clk_dp          (clk_dp),
    .rst_dp          (rst_dp),
    .rst_dp_left     (rst_dp_left),
    .rst_dp_right    (rst_dp_right),
    .rst_cfg         (rst_cfg),
    .cfg             (cfg),
    .command         (command),
    .phase           (phase),
    .phase_next      (phase_next),
    .slot            (slot),
    .heartbeat_left  (heartbeat_left),
    .heartbeat_right (heartbeat_right),
    .aligned_left    (aligned_left),
    .aligned_right   (aligned_right),
    .failed_left     (failed_left),
    .failed_right    (failed_right),
    .frames_left     (frames_left),
    .frames_right    (frames_right),
    .toggle_left     (toggle_left),
    .toggle_right    (toggle_right),
    .eclk_stop       (eclk_stop),
    .divider_reset   (divider_reset),
    .fabric_reset    (fabric_reset),
    .train           (train),
    .sample_valid    (sample_valid),
    .sample_index    (sample_index),
    .sample_index_copy (sample_index_copy),
    .sample_stale    (sample_stale),
    .sample_renumbered (sample_renumbered),
    .sample_cleared  (sample_cleared),
    .sample_data     (sample_data),
    .adc_stat        (adc_stat),
    .move_renumber   (move_renumber),
    .afe_sclk        (afe_sclk),
    .afe_sdata       (afe_sdata),
    .afe_cs_n        (afe_cs_n)
  );

endmodule
