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
  input  logic                              grid_break,
  input  logic                              stop,
  output logic                              frame_done,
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

  logic        locked;
  logic        load;
  logic        drop;
  logic        loaded;
  logic [7:0]  quiet;

  function automatic logic [19:0] advance(input logic [15:0] slot_in, input logic [3:0] half_in);
    if (half_in >= 4'd13) return {slot_in + 16'd1, half_in - 4'd13};
    else                  return {slot_in, half_in + 4'd2};
  endfunction

  assign switch_now = half_now >= 4'd13;
  assign {slot_next, half_next} = advance(slot_now, half_now);

  // The comparison takes two registered stages and the load is applied with
  // the measurement advanced to match, which keeps it off the gearbox path.
  // A grid break empties both stages, because what they hold was measured
  // before it.
  logic        stage_valid;
  logic [15:0] stage_difference;
  logic [3:0]  stage_measure_half;
  logic [3:0]  stage_grid_half;
  logic [15:0] stage_slot;
  logic [3:0]  stage_half;
  logic        exact_agree;
  logic        near_agree;
  logic        compare_valid;
  logic        compare_agree;
  logic [15:0] compare_slot;
  logic [3:0]  compare_half;
  logic [15:0] compare_slot_next;
  logic [3:0]  compare_half_next;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      stage_valid   <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      stage_valid   <= measure_valid && !grid_break;
      compare_valid <= stage_valid && !grid_break;
    end
    stage_difference   <= measure_slot - slot_now;
    stage_measure_half <= measure_half;
    stage_grid_half    <= half_now;
    {stage_slot, stage_half} <= advance(measure_slot, measure_half);

    compare_agree <= exact_agree || near_agree;
    {compare_slot, compare_half} <= advance(stage_slot, stage_half);
  end

  // A measurement one 2-bit step away from the running grid is taken as
  // agreement. Such a step is edge-clock jitter at the decision edge, since a
  // real phase change moves the grid by a whole dp cycle (3.75 steps).
  assign exact_agree = stage_difference == 16'd0 && stage_measure_half == stage_grid_half;
  assign near_agree  =
      (stage_difference == 16'd0
         && (stage_measure_half == stage_grid_half + 4'd1
             || stage_measure_half + 4'd1 == stage_grid_half))
   || (stage_difference == 16'd1 && stage_measure_half == 4'd0 && stage_grid_half == 4'd14)
   || (stage_difference == 16'hFFFF && stage_measure_half == 4'd14 && stage_grid_half == 4'd0);

  assign {compare_slot_next, compare_half_next} = advance(compare_slot, compare_half);

  // ---------------------------------------------------------------- search and load
  // Without a grid the first measurement is loaded. With one, a grid break,
  // a measurement that disagrees or two epochs without one drop it, and the
  // next measurement is loaded. A measurement window spans 1.75 slots, so the
  // frame on the wire has ended with zeros behind it before any load.
  assign load = compare_valid && !locked && !grid_break;
  assign drop = grid_break || (compare_valid && locked && !compare_agree) || quiet == 8'hFF;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      slot_now <= '0;
      half_now <= '0;
      locked   <= 1'b0;
      loaded   <= 1'b0;
      quiet    <= '0;
    end else begin
      if (load) {slot_now, half_now} <= {compare_slot_next, compare_half_next};
      else      {slot_now, half_now} <= {slot_next, half_next};

      if (drop)      locked <= 1'b0;
      else if (load) locked <= 1'b1;
      loaded <= load;

      if (compare_valid || !locked) quiet <= '0;
      else if (quiet != 8'hFF)      quiet <= quiet + 1'b1;
    end
  end

  // ---------------------------------------------------------------- ring read
  // The frame that follows slot s on the wire is ring entry s + 1. Its read is
  // issued in the last cycle of slot s - 1, or just after a load, where it is
  // in time for the first frame boundary only if that lies six cycles or more
  // ahead. The stored slot number must match. The low bits of the slot number
  // are the entry address, so only the high bits are stored.
  logic         read_issue;
  logic [15:0]  read_slot;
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

  assign read_issue = locked && (switch_now || loaded);
  assign read_slot  = switch_now ? slot_now + 16'd2 : slot_now + 16'd1;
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
      read_valid_1 <= read_issue_1 && locked;
      read_valid_2 <= read_valid_1 && locked;
      read_valid_3 <= read_valid_2 && locked;
      read_valid_4 <= read_valid_3 && locked;
    end
    if (read_issue) begin
      read_slot_1 <= read_slot[15:ADDR_BITS];
      ring_raddr  <= read_slot[ADDR_BITS-1:0];
    end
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
  // Without a grid every boundary takes an all-zero frame, so a receiver that
  // hunts for the sync field finds no frame until the first one on the new
  // grid. A grid break also blanks the frame chosen in its own cycle, which
  // is the last cycle that can stop the first frame of a slot that a phase
  // move has removed.
  logic        blank;
  logic [89:0] frame_ring;
  logic        stale_seen;
  logic [15:0] stale_count;

  assign blank = drop || !locked;

  // ---------------------------------------------------------------- stop before a link reset
  // A stop clears the frame choice, so the next boundary finishes the frame on
  // the wire with zeros behind it. frame_done then waits eight link cycles,
  // five more than the ODDRX2F model needs to send the last bits, to cover the
  // cell latency of the silicon.
  logic       stop_armed;
  logic       halted;
  logic [2:0] halt_count;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      stop_armed <= 1'b0;
      halted     <= 1'b0;
      halt_count <= '0;
      frame_done <= 1'b0;
    end else begin
      stop_armed <= stop;
      if (switch_now && stop_armed)   halted     <= 1'b1;
      if (halted && halt_count != '1) halt_count <= halt_count + 1'b1;
      frame_done <= halt_count == 3'd6;
    end
  end

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      stale_seen  <= 1'b0;
      stale_count <= '0;
    end else begin
      stale_seen <= read_valid_4 && ring_ok && !read_match && !(blank || stop || halted);
      if (stale_seen) stale_count <= stale_count + 1'b1;
    end
  end

  always_ff @(posedge clk_link) begin
    if (read_valid_4) frame_ring <= read_frame_4;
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
    logic        send_ring;
    logic        send_idle;
    logic        at_half_13;
    logic        at_half_14;
    logic [29:0] lane_next;
    logic [31:0] shift;
    logic [3:0]  lane_word;

    // frame choice and boundary flags
    // Every lane registers its own frame choice and half 13 and 14 decodes,
    // the decodes taken from the value half_now loads next. The copies are
    // kept, because merged into one they were placed away from the lanes and
    // set the critical path of clk_link.
    (* keep *)
    always_ff @(posedge clk_link) begin
      if (rst_link) begin
        send_ring <= 1'b0;
        send_idle <= 1'b0;
      end else if (blank || stop || halted) begin
        send_ring <= 1'b0;
        send_idle <= 1'b0;
      end else if (read_valid_4) begin
        send_ring  <= ring_ok && read_match;
        send_idle  <= !(ring_ok && read_match);
      end
    end

    (* keep *)
    always_ff @(posedge clk_link) begin
      if (rst_link) begin
        at_half_13 <= 1'b0;
        at_half_14 <= 1'b0;
      end else if (load) begin
        at_half_13 <= compare_half_next == 4'd13;
        at_half_14 <= compare_half_next == 4'd14;
      end else begin
        at_half_13 <= half_next == 4'd13;
        at_half_14 <= half_next == 4'd14;
      end
    end

    assign lane_next  = grid_break ? 30'd0
                      : send_ring ? frame_ring[89-30*lane -: 30]
                      : send_idle ? IDLE_FRAME[89-30*lane -: 30] : 30'd0;
    assign word[lane] = lane_word;

    always_ff @(posedge clk_link) begin
      if (rst_link) begin
        shift     <= '0;
        lane_word <= '0;
      end else if (at_half_14) begin
        lane_word <= {lane_next[28], lane_next[29], shift[30], shift[31]};
        shift     <= {lane_next[27:0], 4'd0};
      end else if (at_half_13) begin
        lane_word <= {shift[28], shift[29], shift[30], shift[31]};
        shift     <= {lane_next, 2'd0};
      end else begin
        lane_word <= {shift[28], shift[29], shift[30], shift[31]};
        shift     <= {shift[27:0], 4'd0};
      end
    end
  end

endmodule
