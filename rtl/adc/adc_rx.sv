// ============================================================================
// adc_rx.sv : side receiver training and framing, adc clock
// ============================================================================
module adc_rx #(
  parameter int LANES          = 18,
  parameter int ACTIVE_FRAMES  = 100,
  parameter int ACTIVE_LIMIT   = 1200,
  parameter int SETTLE_CYCLES  = 8,
  parameter int OBSERVE_CYCLES = 24,
  parameter int TAP_STEP       = 2,
  parameter int MAX_PASSES     = 4,
  parameter int VERIFY_FRAMES  = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [LANES:0][3:0]    words,
  input  logic                   train,

  output logic [LANES:0]         delay_loadn,
  output logic [LANES:0]         delay_move,
  output logic                   delay_direction,

  output logic [LANES-1:0][23:0] frames,
  output logic                   frame_toggle,
  output logic                   heartbeat,
  output logic                   aligned,
  output logic [LANES-1:0]       failed
);

  import bf_pkg::*;

  localparam int FCLK         = LANES;
  localparam int TAPS         = 128;
  localparam int LAST_TAP     = TAPS - TAP_STEP;
  localparam int LATCH_OFFSET = 2;

  // ---------------------------------------------------------------- heartbeat
  // Runs through every reset so that the dp side sees the clock itself.
  logic [2:0] beat = '0;

  always_ff @(posedge clk) beat <= beat + 3'd1;

  assign heartbeat = beat[2];

  // ---------------------------------------------------------------- training request
  logic train_sync;

  sync_bit train_synchronizer (.clk(clk), .rst(rst), .d(train), .q(train_sync));

  // ---------------------------------------------------------------- frame counter
  logic [2:0] frame_count;
  logic [2:0] latch_phase;
  logic       latch;
  logic       frame_end;

  always_ff @(posedge clk) begin
    if (rst)                    frame_count <= '0;
    else if (frame_count == 3'd5) frame_count <= '0;
    else                        frame_count <= frame_count + 3'd1;
  end

  assign frame_end = frame_count == 3'd5;

  // registered one cycle ahead, for the fan-out to every lane
  always_ff @(posedge clk) begin
    if (rst) latch <= 1'b0;
    else     latch <= (frame_end ? 3'd0 : frame_count + 3'd1) == latch_phase;
  end

  always_ff @(posedge clk) begin
    if (rst)        frame_toggle <= 1'b0;
    else if (latch) frame_toggle <= ~frame_toggle;
  end

  // ---------------------------------------------------------------- lanes
  logic [LANES:0]       lane_active;
  logic [LANES:0][6:0]  best_start;
  logic [LANES:0][6:0]  best_end;
  logic [LANES:0][6:0]  best_length;
  logic [LANES:0]       rotation_found;
  logic [LANES:0][4:0]  rotation;
  logic [LANES:0][4:0]  delay;
  logic [LANES:0][23:0] lane_frame;

  logic [LANES:0] scan_set;
  logic [LANES:0] round_set;
  logic           observe_start;
  logic           observe_sample;
  logic           scan_clear;
  logic           snapshot;
  logic [6:0]     tap;

  for (genvar i = 0; i <= LANES; i++) begin : lane
    adc_lane #(
      .PATTERN (i == FCLK ? FCLK_PATTERN : TRAINING_PATTERN)
    ) receiver (
      .clk            (clk),
      .rst            (rst),
      .word_in        (words[i]),
      .observe_start  (observe_start),
      .observe_sample (observe_sample && scan_set[i]),
      .tap            (tap),
      .scan_clear     (scan_clear && scan_set[i]),
      .best_start     (best_start[i]),
      .best_end       (best_end[i]),
      .best_length    (best_length[i]),
      .active         (lane_active[i]),
      .snapshot       (snapshot),
      .rotation_found (rotation_found[i]),
      .rotation       (rotation[i]),
      .delay          (delay[i]),
      .latch          (latch),
      .frame_end      (frame_end),
      .frame          (lane_frame[i])
    );
  end

  for (genvar i = 0; i < LANES; i++) begin : frame_out
    assign frames[i] = lane_frame[i];
  end

  // ---------------------------------------------------------------- eye centre, one lane per cycle
  // Four stages: pick the lane, work out its centre, its distance to the
  // last pass, and write back. A run cut by either end of the range is only part
  // of an eye, so the centre is set half a bit away from the edge that was
  // seen.
  localparam int UI_TAPS     = 83;
  localparam int HALF_UI     = 41;
  localparam int MIN_EYE     = 24;
  localparam int TOLERANCE   = 8;
  localparam int SELECT_BITS = $clog2(LANES + 5);

  localparam int LANE_BITS   = $clog2(LANES + 1);

  logic [SELECT_BITS-1:0] select;
  logic [LANE_BITS-1:0]   select_lane;
  logic [LANE_BITS-1:0]   pick_index;
  logic                   pick_valid_next;
  logic                   pick_valid;
  logic [SELECT_BITS-1:0] pick_lane;
  logic [6:0]             pick_start;
  logic [6:0]             pick_end;
  logic [6:0]             pick_length;
  logic [6:0]             pick_centre;
  logic                   pick_found;
  logic                   pick_evaluated;
  logic [4:0]             pick_rotation;

  logic                   next_valid;
  logic [LANE_BITS-1:0]   next_lane;
  logic [6:0]             next_centre;
  logic                   next_found;
  logic [6:0]             last_centre;
  logic                   last_found;
  logic                   last_evaluated;

  logic [7:0]             span_sum;
  logic [6:0]             centre_next;
  logic [6:0]             distance;
  logic                   close;

  logic [LANES:0][6:0]    centre;
  logic [LANES:0]         found;
  logic [LANES:0]         evaluated;
  logic [LANES:0]         eye_repeated;
  logic [LANES:0]         eye_absent;

  assign select_lane = LANE_BITS'(select);
  assign pick_index  = LANE_BITS'(pick_lane);

  // pick
  always_ff @(posedge clk) begin
    if (rst) pick_valid <= 1'b0;
    else     pick_valid <= pick_valid_next;
  end

  always_ff @(posedge clk) begin
    if (select <= SELECT_BITS'(LANES)) begin
      pick_start     <= best_start[select_lane];
      pick_end       <= best_end[select_lane];
      pick_length    <= best_length[select_lane];
      pick_centre    <= centre[select_lane];
      pick_found     <= found[select_lane];
      pick_evaluated <= evaluated[select_lane];
      pick_rotation  <= rotation[select_lane];
    end
    pick_lane <= select;
  end

  // centre
  always_comb begin
    span_sum = {1'b0, pick_start} + {1'b0, pick_end};
    if (pick_start == 0 && pick_end < 7'(LAST_TAP) && pick_end >= 7'(HALF_UI))
      centre_next = pick_end - 7'(HALF_UI);
    else if (pick_end == 7'(LAST_TAP) && pick_start != 0 && pick_start <= 7'(LAST_TAP - HALF_UI))
      centre_next = pick_start + 7'(HALF_UI);
    else
      centre_next = 7'(span_sum >> 1);
  end

  always_ff @(posedge clk) begin
    if (rst) next_valid <= 1'b0;
    else     next_valid <= pick_valid;
    next_lane      <= pick_index;
    next_centre    <= centre_next;
    next_found     <= pick_length >= 7'(MIN_EYE / TAP_STEP);
    last_centre    <= pick_centre;
    last_found     <= pick_found;
    last_evaluated <= pick_evaluated;
  end

  // distance to the last pass
  logic                 result_valid;
  logic [LANE_BITS-1:0] result_lane;
  logic [6:0]           result_centre;
  logic                 result_found;
  logic [6:0]           result_distance;
  logic                 result_last_found;
  logic                 result_last_evaluated;

  assign distance = (next_centre > last_centre) ? next_centre - last_centre : last_centre - next_centre;

  always_ff @(posedge clk) begin
    if (rst) result_valid <= 1'b0;
    else     result_valid <= next_valid;
    result_lane           <= next_lane;
    result_centre         <= next_centre;
    result_found          <= next_found;
    result_distance       <= distance;
    result_last_found     <= last_found;
    result_last_evaluated <= last_evaluated;
  end

  // Centres one bit apart are equally good, because the bit slip follows.
  assign close = result_distance <= 7'(TOLERANCE)
              || (result_distance >= 7'(UI_TAPS - TOLERANCE) && result_distance <= 7'(UI_TAPS + TOLERANCE));

  // ---------------------------------------------------------------- lane delay, one lane per cycle
  // The frame clock lane gets 12 to 15 bits of delay, whichever puts its frame
  // start on a word boundary. Each data lane is delayed against it by the
  // nearest offset, so a skew of up to eleven bits either way lands in the
  // same frame.
  logic [4:0] fclk_delay;
  logic [5:0] fclk_span;
  logic [3:0] latch_words;
  logic [2:0] latch_next;
  logic [4:0] lead;
  logic [4:0] delay_next;

  logic [4:0] fclk_rotation;

  // the frame clock's rotation is settled before the placement starts
  always_ff @(posedge clk) begin
    fclk_rotation <= rotation[FCLK];
    fclk_delay    <= 5'd12 + {3'b0, 2'(-rotation[FCLK])};
  end

  assign fclk_span   = {1'b0, fclk_rotation} + {1'b0, fclk_delay};
  assign latch_words = fclk_span[5:2] + 4'(LATCH_OFFSET);
  assign latch_next  = (latch_words >= 4'd6) ? 3'(latch_words - 4'd6) : latch_words[2:0];

  always_comb begin
    lead = (fclk_rotation >= pick_rotation) ? fclk_rotation - pick_rotation
                                            : fclk_rotation + 5'd24 - pick_rotation;
    if (pick_lane == SELECT_BITS'(FCLK)) delay_next = fclk_delay;
    else if (lead > 12)                  delay_next = fclk_delay + lead - 5'd24;
    else                                 delay_next = fclk_delay + lead;
  end

  logic                 place_valid;
  logic [LANE_BITS-1:0] place_lane;
  logic [4:0]           place_delay;

  always_ff @(posedge clk) begin
    place_valid <= pick_lane <= SELECT_BITS'(LANES);
    place_lane  <= pick_index;
    place_delay <= delay_next;
  end

  // ---------------------------------------------------------------- training sequence
  typedef enum logic [4:0] {
    IDLE, ACTIVITY, SCAN_LOAD, SETTLE, OBSERVE, STEP, EVALUATE, DECIDE,
    SET_LOAD, SET_STEP, SET_SETTLE, SNAP_WAIT, SEARCH, PLACE, FILL, VERIFY,
    REPORT, DONE
  } state_e;

  state_e          state;
  logic [15:0]     count;
  logic [15:0]     frames_waited;
  logic [2:0]      pass;
  logic            load_pulse;
  logic            move_pulse;
  logic            setting;
  logic [LANES:0]  moving;
  logic [LANES:0]  bad;

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= IDLE;
      count          <= '0;
      frames_waited  <= '0;
      pass           <= '0;
      tap            <= '0;
      scan_set       <= '0;
      round_set      <= '0;
      load_pulse     <= 1'b0;
      move_pulse     <= 1'b0;
      setting        <= 1'b0;
      observe_start  <= 1'b0;
      observe_sample <= 1'b0;
      scan_clear     <= 1'b0;
      snapshot       <= 1'b0;
      select         <= '0;
      centre         <= '0;
      found          <= '0;
      evaluated      <= '0;
      eye_repeated   <= '0;
      eye_absent     <= '0;
      moving         <= '0;
      delay          <= '0;
      latch_phase    <= '0;
      bad            <= '0;
      aligned        <= 1'b0;
      failed         <= '1;
    end else begin
      load_pulse     <= 1'b0;
      move_pulse     <= 1'b0;
      observe_start  <= 1'b0;
      observe_sample <= 1'b0;
      scan_clear     <= 1'b0;
      snapshot       <= 1'b0;

      if (!train_sync && state != DONE) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (train_sync) begin
              state         <= ACTIVITY;
              count         <= '0;
              frames_waited <= '0;
              scan_set      <= '1;
              round_set     <= '1;
              pass          <= '0;
              aligned       <= 1'b0;
            end
          end

          // steady activity on every lane, or give up waiting
          ACTIVITY: begin
            if (frame_end) begin
              frames_waited <= frames_waited + 16'd1;
              count <= (&lane_active) ? count + 16'd1 : '0;
              if (count >= 16'(ACTIVE_FRAMES) || frames_waited >= 16'(ACTIVE_LIMIT)) begin
                state <= SCAN_LOAD;
                count <= '0;
              end
            end
          end

          // eye scan, every lane of scan_set together
          SCAN_LOAD: begin
            load_pulse <= 1'b1;
            scan_clear <= 1'b1;
            tap        <= '0;
            setting    <= 1'b0;
            count      <= count + 16'd1;
            if (count == 16'd2) begin
              state <= SETTLE;
              count <= '0;
            end
          end

          SETTLE: begin
            count <= count + 16'd1;
            if (count == 16'(SETTLE_CYCLES - 1)) begin
              state         <= OBSERVE;
              count         <= '0;
              observe_start <= 1'b1;
            end
          end

          OBSERVE: begin
            count <= count + 16'd1;
            if (count == 16'(OBSERVE_CYCLES - 1)) begin
              observe_sample <= 1'b1;
              count          <= '0;
              if (tap >= 7'(LAST_TAP)) state <= EVALUATE;
              else                     state <= STEP;
              select         <= '0;
            end
          end

          STEP: begin
            count      <= count + 16'd1;
            move_pulse <= !count[0];
            if (count == 16'(2 * TAP_STEP - 1)) begin
              tap   <= tap + 7'(TAP_STEP);
              count <= '0;
              state <= SETTLE;
            end
          end

          // The last tap's sample lands in the lanes one cycle late, and
          // the pipeline needs four more cycles to drain.
          EVALUATE: begin
            if (observe_sample) begin
              select <= '0;
            end else begin
              select <= select + 1'b1;
              if (select == SELECT_BITS'(LANES + 4)) begin
                select <= '0;
                state  <= DECIDE;
              end
            end
          end

          DECIDE: begin
            count <= '0;
            if ((scan_set & ~(eye_repeated | eye_absent)) == '0 || pass == 3'(MAX_PASSES - 1)) begin
              scan_set <= '0;
              state    <= SET_LOAD;
            end else begin
              scan_set <= scan_set & ~(eye_repeated | eye_absent);
              pass     <= pass + 3'd1;
              state    <= SCAN_LOAD;
            end
          end

          // move each lane of the round to its centre
          SET_LOAD: begin
            load_pulse <= 1'b1;
            setting    <= 1'b1;
            count      <= count + 16'd1;
            for (int i = 0; i <= LANES; i++) moving[i] <= round_set[i] && centre[i] != 0;
            if (count == 16'd2) begin
              state <= SET_STEP;
              count <= '0;
            end
          end

          // A lane stops once it has had as many steps as its centre.
          SET_STEP: begin
            count      <= count + 16'd1;
            move_pulse <= !count[0];
            if (count[0])
              for (int i = 0; i <= LANES; i++)
                if (7'(count >> 1) + 7'd1 == centre[i]) moving[i] <= 1'b0;
            if (count == 16'(2 * TAPS - 1)) begin
              count <= '0;
              state <= SET_SETTLE;
            end
          end

          SET_SETTLE: begin
            count <= count + 16'd1;
            if (count == 16'(4 * SETTLE_CYCLES)) begin
              count <= '0;
              state <= SNAP_WAIT;
            end
          end

          // word alignment against the frame clock
          SNAP_WAIT: begin
            if (frame_end) begin
              snapshot <= 1'b1;
              state    <= SEARCH;
            end
          end

          SEARCH: begin
            count <= count + 16'd1;
            if (count == 16'd26) begin
              count  <= '0;
              select <= '0;
              state  <= PLACE;
            end
          end

          PLACE: begin
            select <= select + 1'b1;
            if (place_valid) delay[place_lane] <= place_delay;
            if (select == SELECT_BITS'(LANES + 2)) begin
              select      <= '0;
              latch_phase <= latch_next;
              bad         <= ~rotation_found;
              state       <= FILL;
            end
          end

          // the first frame latched after the delay change is discarded too
          FILL: begin
            if (frame_end) count <= count + 16'd1;
            if (count == 16'd5) begin
              count <= '0;
              state <= VERIFY;
            end
          end

          VERIFY: begin
            if (latch) begin
              count <= count + 16'd1;
              for (int i = 0; i < LANES; i++)
                if (lane_frame[i] != TRAINING_PATTERN) bad[i] <= 1'b1;
              if (lane_frame[FCLK] != FCLK_PATTERN) bad[FCLK] <= 1'b1;
              if (count == 16'(VERIFY_FRAMES - 1)) begin
                count <= '0;
                state <= REPORT;
              end
            end
          end

          // report, then retry what failed until the dp side stops training
          REPORT: begin
            failed  <= bad[LANES-1:0] | {LANES{bad[FCLK]}};
            aligned <= bad == '0;
            if (bad == '0) begin
              state <= DONE;
            end else begin
              scan_set  <= bad[FCLK] ? '1 : bad;
              round_set <= bad[FCLK] ? '1 : bad;
              pass      <= '0;
              state     <= SCAN_LOAD;
            end
          end

          DONE: begin
            if (!train_sync) state <= IDLE;
          end

          default: state <= IDLE;
        endcase
      end

      // eye results written back from the end of the pipeline
      if (result_valid) begin
        centre[result_lane]       <= result_centre;
        found[result_lane]        <= result_found;
        evaluated[result_lane]    <= 1'b1;
        eye_repeated[result_lane] <= result_found && result_last_found && close;
        eye_absent[result_lane]   <= !result_found && !result_last_found && result_last_evaluated;
      end
    end
  end

  assign pick_valid_next = state == EVALUATE && !observe_sample && select <= SELECT_BITS'(LANES)
                        && scan_set[select_lane];

  // ---------------------------------------------------------------- delay controls
  always_ff @(posedge clk) begin
    if (rst) begin
      delay_loadn <= '0;
      delay_move  <= '0;
    end else begin
      for (int i = 0; i <= LANES; i++) begin
        delay_loadn[i] <= !(load_pulse && (setting ? round_set[i] : scan_set[i]));
        delay_move[i]  <= move_pulse && (setting ? moving[i] : scan_set[i]);
      end
    end
  end

  assign delay_direction = 1'b0;

endmodule
