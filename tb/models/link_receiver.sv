// ============================================================================
// link_receiver.sv : output link deserializer, framing and CRC check
// ============================================================================
`timescale 1ns / 1ps

module link_receiver #(
  parameter string NAME      = "link",
  parameter int    INDEX     = 0,
  parameter int    LOCK_GOOD = 3,
  parameter int    LOSE_BAD  = 3
) (
  input  logic        link_clk,
  input  logic [2:0]  link_d,

  output logic [89:0] frame,
  output logic        frame_crc_ok,
  output real         frame_time,
  output int          frame_count,
  output logic        locked,
  output int          bad_frames,
  output int          lock_losses,
  output int          clock_stops
);

  import bf_pkg::*;

  // ------------------------------------------------------------------ sampling
  // The forwarded clock is edge-aligned, so every edge is delayed by half of the
  // measured half period to sample in the middle of the bit.
  real last_edge;
  real half_period;
  real sample_delay;

  logic [29:0] lane_bits [3];
  real         bit_start [30];
  int          bit_index;
  int          phase;
  int          good_run;
  int          bad_run;

  initial begin
    last_edge    = -1.0;
    half_period  = 1.6667;
    frame_count  = 0;
    bad_frames   = 0;
    lock_losses  = 0;
    clock_stops  = 0;
    locked       = 1'b0;
    frame        = '0;
    frame_crc_ok = 1'b0;
    frame_time   = 0.0;
    bit_index    = 0;
    phase        = 0;
    good_run     = 0;
    bad_run      = 0;
    for (int l = 0; l < 3; l++) lane_bits[l] = '0;
  end

  function automatic logic [89:0] assemble();
    return {lane_bits[0], lane_bits[1], lane_bits[2]};
  endfunction

  function automatic bit frame_good(input logic [89:0] bits);
    return bits[89:86] == FRAME_SYNC && frame_crc(bits[89:8]) == bits[7:0];
  endfunction

  always @(link_clk) begin : deserialize
    real edge_time;
    edge_time = $realtime;
    if (last_edge >= 0.0 && edge_time - last_edge < 10.0) half_period = edge_time - last_edge;
    last_edge = edge_time;
    sample_delay = half_period / 2.0;
    #(sample_delay);
    for (int l = 0; l < 3; l++) lane_bits[l] = {lane_bits[l][28:0], link_d[l]};
    bit_start[bit_index % 30] = edge_time;
    bit_index = bit_index + 1;
    frame_boundary();
  end

  // ------------------------------------------------------------------ framing
  // Search every bit position until LOCK_GOOD frames in a row carry the sync and
  // a good CRC, then deliver every 30th bit and drop lock after LOSE_BAD bad ones.
  task automatic frame_boundary();
    logic [89:0] bits;
    bit          good;
    bits = assemble();
    good = frame_good(bits);
    if (!locked) begin
      if (good && (good_run == 0 || bit_index % 30 == phase)) begin
        phase = bit_index % 30;
        good_run = good_run + 1;
        if (good_run >= LOCK_GOOD) begin
          locked  = 1'b1;
          bad_run = 0;
        end
      end else if (good_run > 0 && bit_index % 30 == phase) begin
        good_run = 0;
      end
    end else if (bit_index % 30 == phase) begin
      frame        = bits;
      frame_crc_ok = good;
      frame_time   = bit_start[(bit_index - 30) % 30];
      frame_count  = frame_count + 1;
      if (good) begin
        bad_run = 0;
      end else begin
        bad_frames = bad_frames + 1;
        bad_run = bad_run + 1;
        if (bad_run >= LOSE_BAD) begin
          locked = 1'b0;
          good_run = 0;
          lock_losses = lock_losses + 1;
          $display("%0t %s%0d: frame lock lost", $time, NAME, INDEX);
        end
      end
    end
  endtask

  // forwarded clock stopped for two frame times
  always begin : watchdog
    #100;
    if (locked && $realtime - last_edge > 100.0) begin
      locked = 1'b0;
      good_run = 0;
      lock_losses = lock_losses + 1;
      clock_stops = clock_stops + 1;
      $display("%0t %s%0d: LINK_CLK stopped, frame lock lost", $time, NAME, INDEX);
    end
  end

endmodule
