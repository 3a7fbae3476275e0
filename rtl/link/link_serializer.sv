// ============================================================================
// link_serializer.sv : slot grid, ring read and 2-bit-step gearbox
// ============================================================================
module link_serializer
  import bf_pkg::*;
#(
  parameter int RING_DEPTH = 128
) (
  input  logic                              clk_link,
  input  logic                              rst_link,
  input  logic                              ring_ready,
  input  logic                              measure_valid,
  input  logic [15:0]                       measure_slot,
  input  logic [3:0]                        measure_half,
  output logic [$clog2(RING_DEPTH)-1:0]     ring_raddr,
  input  logic [89+16-$clog2(RING_DEPTH):0] ring_rdata,
  output logic [2:0][3:0]                   word,
  output logic                              grid_valid,
  output logic [15:0]                       stale_gray
);

  localparam int ADDR_BITS = $clog2(RING_DEPTH);
  localparam logic [81:0] IDLE_BODY  = {FRAME_SYNC, KIND_IDLE, 76'd0};
  localparam logic [89:0] IDLE_FRAME = {IDLE_BODY, frame_crc(IDLE_BODY)};

  // ---------------------------------------------------------------- grid state
  // half counts 2-bit steps of the current frame already sent when this
  // cycle's word starts (0..14).
  logic [15:0] slot_now;
  logic [3:0]  half_now;
  logic [15:0] slot_next;
  logic [3:0]  half_next;
  logic        switch_now;

  logic        candidate_valid;
  logic [15:0] candidate_slot;
  logic [3:0]  candidate_half;
  logic [15:0] candidate_slot_next;
  logic [3:0]  candidate_half_next;

  logic        locked;
  logic        load;
  logic [7:0]  quiet;
  logic [15:0] slot_after;

  function automatic logic [19:0] advance(input logic [15:0] slot_in, input logic [3:0] half_in);
    if (half_in >= 4'd13) return {slot_in + 16'd1, half_in - 4'd13};
    else                  return {slot_in, half_in + 4'd2};
  endfunction

  assign switch_now = half_now >= 4'd13;
  assign {slot_next, half_next} = advance(slot_now, half_now);
  assign {candidate_slot_next, candidate_half_next} = advance(candidate_slot, candidate_half);

  // The comparison takes two registered stages and the load is applied with
  // the measurement advanced to match, which keeps it off the gearbox path.
  logic        stage_valid;
  logic        stage_candidate;
  logic [15:0] stage_difference;
  logic [3:0]  stage_measure_half;
  logic [3:0]  stage_grid_half;
  logic [15:0] stage_slot;
  logic [3:0]  stage_half;
  logic        exact_agree;
  logic        near_agree;
  logic        compare_valid;
  logic        compare_agree;
  logic        compare_candidate;
  logic [15:0] compare_slot;
  logic [3:0]  compare_half;
  logic [15:0] compare_slot_next;
  logic [3:0]  compare_half_next;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      stage_valid   <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      stage_valid   <= measure_valid;
      compare_valid <= stage_valid;
    end
    stage_difference   <= measure_slot - slot_now;
    stage_measure_half <= measure_half;
    stage_grid_half    <= half_now;
    stage_candidate    <= candidate_valid
                       && measure_slot == candidate_slot && measure_half == candidate_half;
    {stage_slot, stage_half} <= advance(measure_slot, measure_half);

    compare_agree     <= exact_agree || near_agree;
    compare_candidate <= stage_candidate;
    {compare_slot, compare_half} <= advance(stage_slot, stage_half);
  end

  // While the grid is locked, a measurement one 2-bit step away is taken as
  // agreement. Such a step is edge-clock jitter at the decision edge, since a
  // real phase change moves the grid by a whole dp cycle (7.5 steps), so the
  // running grid is kept and no frame is cut.
  assign exact_agree = stage_difference == 16'd0 && stage_measure_half == stage_grid_half;
  assign near_agree  = locked && (
      (stage_difference == 16'd0
         && (stage_measure_half == stage_grid_half + 4'd1
             || stage_measure_half + 4'd1 == stage_grid_half))
   || (stage_difference == 16'd1 && stage_measure_half == 4'd0 && stage_grid_half == 4'd14)
   || (stage_difference == 16'hFFFF && stage_measure_half == 4'd14 && stage_grid_half == 4'd0));

  assign {compare_slot_next, compare_half_next} = advance(compare_slot, compare_half);

  // A measurement that disagrees with the running grid is kept as a
  // candidate and loaded only when the next measurement agrees with it.
  assign load = compare_valid && !compare_agree && compare_candidate;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      slot_now        <= '0;
      half_now        <= '0;
      candidate_valid <= 1'b0;
      candidate_slot  <= '0;
      candidate_half  <= '0;
      locked          <= 1'b0;
      quiet           <= '0;
    end else begin
      if (load) {slot_now, half_now} <= {compare_slot_next, compare_half_next};
      else      {slot_now, half_now} <= {slot_next, half_next};

      {candidate_slot, candidate_half} <= {candidate_slot_next, candidate_half_next};
      if (compare_valid) begin
        quiet <= '0;
        if (compare_agree || load) begin
          candidate_valid <= 1'b0;
          locked          <= 1'b1;
        end else begin
          // a second disagreement in a row drops the grid
          if (candidate_valid) locked <= 1'b0;
          candidate_valid <= 1'b1;
          {candidate_slot, candidate_half} <= {compare_slot_next, compare_half_next};
        end
      end else if (quiet != 8'hFF) begin
        quiet <= quiet + 1'b1;
      end else begin
        // no measurement for two epochs
        locked          <= 1'b0;
        candidate_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- ring read
  // The entry of the slot after next is read in the first cycle of a frame,
  // and its stored slot number must match. The low bits of the slot number
  // are the entry address, so only the high bits are stored.
  logic         read_issue;
  logic         read_issue_1;
  logic [15:ADDR_BITS] read_slot_1;
  logic         read_valid_1;
  logic [15:ADDR_BITS] read_slot_2;
  logic         read_valid_2;
  logic [15:ADDR_BITS] read_slot_3;
  logic         read_valid_3;
  logic [89:0]  read_frame_4;
  logic [15:ADDR_BITS] read_tag_4;
  logic [15:ADDR_BITS] read_slot_4;
  logic         read_valid_4;
  logic         read_match;
  logic         ring_ok;

  assign read_issue = switch_now || load;
  assign slot_after = slot_now + 16'd1;
  assign ring_ok    = locked && ring_ready;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      read_issue_1 <= 1'b0;
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_valid_3 <= 1'b0;
      read_valid_4 <= 1'b0;
    end else begin
      read_issue_1 <= read_issue;
      read_valid_1 <= read_issue_1 && !load;
      read_valid_2 <= read_valid_1 && !load;
      read_valid_3 <= read_valid_2 && !load;
      read_valid_4 <= read_valid_3 && !load;
    end
    read_slot_1  <= slot_after[15:ADDR_BITS];
    ring_raddr   <= slot_after[ADDR_BITS-1:0];
    read_slot_2  <= read_slot_1;
    read_slot_3  <= read_slot_2;
    read_frame_4 <= ring_rdata[89:0];
    read_tag_4   <= ring_rdata[89+16-ADDR_BITS:90];
    read_slot_4  <= read_slot_3;
  end

  // The stored slot bits are compared after a fabric register, and the result
  // picks the frame in the gearbox instead of on the way into frame_ring. The
  // block RAM outputs then drive flops only, and the read takes no extra cycle.
  assign read_match = read_tag_4 == read_slot_4;

  // ---------------------------------------------------------------- frame choice
  // Frames stay all zero until the grid is first found after a link reset, so
  // no receiver takes frame lock on a grid that the first load would cut.
  logic        grid_found;
  logic [89:0] frame_ring;
  logic        send_ring;
  logic        send_idle;
  logic        stale_seen;
  logic [15:0] stale_count;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      grid_found  <= 1'b0;
      send_ring   <= 1'b0;
      send_idle   <= 1'b0;
      stale_seen  <= 1'b0;
      stale_count <= '0;
    end else begin
      grid_found <= grid_found || locked;
      stale_seen <= 1'b0;
      if (load) begin
        send_ring <= 1'b0;
        send_idle <= 1'b1;
      end else if (read_valid_4) begin
        send_ring  <= ring_ok && read_match;
        send_idle  <= !(ring_ok && read_match) && (grid_found || locked);
        stale_seen <= ring_ok && !read_match;
      end
      if (stale_seen) stale_count <= stale_count + 1'b1;
    end
  end

  always_ff @(posedge clk_link) begin
    if (read_valid_4 && !load) frame_ring <= read_frame_4;
  end

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      grid_valid <= 1'b0;
      stale_gray <= '0;
    end else begin
      grid_valid <= ring_ok;
      stale_gray <= stale_count ^ (stale_count >> 1);
    end
  end

  // ---------------------------------------------------------------- gearbox
  // Each lane keeps its unsent bits left-aligned. A frame of 30 bits ends
  // either on a word boundary (half 13) or two bits into a word (half 14).
  for (genvar lane = 0; lane < 3; lane++) begin : gearbox
    logic [29:0] lane_next;
    logic [31:0] shift;
    logic [3:0]  lane_word;

    assign lane_next  = send_ring ? frame_ring[89-30*lane -: 30]
                      : send_idle ? IDLE_FRAME[89-30*lane -: 30] : 30'd0;
    assign word[lane] = lane_word;

    always_ff @(posedge clk_link) begin
      if (rst_link) begin
        shift     <= '0;
        lane_word <= '0;
      end else if (half_now == 4'd14) begin
        lane_word <= {lane_next[28], lane_next[29], shift[30], shift[31]};
        shift     <= {lane_next[27:0], 4'd0};
      end else if (half_now == 4'd13) begin
        lane_word <= {shift[28], shift[29], shift[30], shift[31]};
        shift     <= {lane_next, 2'd0};
      end else begin
        lane_word <= {shift[28], shift[29], shift[30], shift[31]};
        shift     <= {shift[27:0], 4'd0};
      end
    end
  end

endmodule
