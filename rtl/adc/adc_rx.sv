// ============================================================================
// adc_rx.sv : side receiver training and framing, adc clock
// ============================================================================
module adc_rx #(
  parameter int LANES          = 18,
  parameter int ACTIVE_FRAMES  = 100,
  parameter int ACTIVE_LIMIT   = 1200,
  parameter int SETTLE_CYCLES  = 8,
  parameter int OBSERVE_CYCLES = 24,
  parameter int TAP_STEP       = 4,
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
  localparam int HALF_STEP    = TAP_STEP / 2;
  localparam int LATCH_OFFSET = 2;
  localparam int LANE_BITS    = $clog2(LANES + 1);
  localparam int TAP_CYCLES   = 2 * TAP_STEP + SETTLE_CYCLES + OBSERVE_CYCLES;

  // counter widths, from the longest wait of each state
  function automatic int larger(input int a, input int b);
    return a > b ? a : b;
  endfunction

  localparam int COUNT_MAX   = larger(larger(2 * TAPS, ACTIVE_FRAMES + 1),
                                      larger(larger(4 * SETTLE_CYCLES + 1, TAP_CYCLES + LANES + 5),
                                             larger(27, VERIFY_FRAMES + 1)));
  localparam int COUNT_BITS  = $clog2(COUNT_MAX);
  localparam int WAITED_BITS = $clog2(ACTIVE_LIMIT + 2);

  // The record engine must reach the last lane before the next tap is sampled.
  if (LANES + 2 > TAP_CYCLES) begin : tap_too_short
    $error("adc_rx: the lanes do not fit the cycles of one tap");
  end

  // The crossing tap of a centre is found by masking the low bits, and the
  // shifted passes need a half step of at least one tap.
  if ((TAP_STEP & (TAP_STEP - 1)) != 0 || TAP_STEP < 2) begin : step_not_power_of_two
    $error("adc_rx: TAP_STEP must be a power of two, 2 or more");
  end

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
  logic [3:0]           write_address;
  logic [LANES:0]       lane_active;
  logic [LANES:0]       lane_steady;
  logic [LANES:0]       lane_clean;
  logic [LANES:0][23:0] lane_frame;
  logic [LANES:0][4:0]  delay;
  logic [23:0]          expected;
  logic                 check_first;
  logic                 observe_start;

  // word delay RAM address, common to the lanes
  always_ff @(posedge clk) begin
    if (rst) write_address <= '0;
    else     write_address <= write_address + 4'd1;
  end

  // Each lane counts its own copy of the word address and the frame position, equal to the
  // side's counters in every cycle, because the lanes lie along the whole edge of the die.
  for (genvar i = 0; i <= LANES; i++) begin : lane
    logic [3:0] write_address_copy;
    logic [2:0] frame_count_copy;

    always_ff @(posedge clk) begin
      if (rst) begin
        write_address_copy <= '0;
        frame_count_copy   <= '0;
      end else begin
        write_address_copy <= write_address_copy + 4'd1;
        frame_count_copy   <= (frame_count_copy == 3'd5) ? 3'd0 : frame_count_copy + 3'd1;
      end
    end

`ifndef SYNTHESIS
    // not checked in reset, because the counters are unknown until its first edge
    always_ff @(posedge clk)
      if (!rst)
        assert (write_address_copy == write_address && frame_count_copy == frame_count)
          else $error("lane %0d counters differ from the side's", i);
`endif

    adc_lane receiver (
      .clk           (clk),
      .rst           (rst),
      .word_in       (words[i]),
      .write_address (write_address_copy),
      .frame_end     (frame_count_copy == 3'd5),
      .observe_start (observe_start),
      .active        (lane_active[i]),
      .steady        (lane_steady[i]),
      .expected      (expected[23:20]),
      .check_first   (check_first),
      .clean         (lane_clean[i]),
      .delay         (delay[i]),
      .latch         (latch),
      .frame         (lane_frame[i])
    );
  end

  for (genvar i = 0; i < LANES; i++) begin : frame_out
    assign frames[i] = lane_frame[i];
  end

  // ---------------------------------------------------------------- scan records, one lane per cycle
  // Every lane's result at a tap is taken at once, and the lanes' longest
  // good runs are then brought up to date one lane per cycle from a small
  // distributed RAM, before the next tap is sampled. Stage A reads, stage B
  // writes back and, after the last tap, hands the lane to the eye centre.
  typedef struct packed {
    logic [6:0] run_length;
    logic       run_holds;
    logic [6:0] best_start;
    logic [6:0] best_end;
    logic [6:0] best_length;
    logic       best_holds;
    logic [6:0] before_end;
    logic       before_seen;
    logic [6:0] later_start;
    logic       later_seen;
  } record_t;

  typedef struct packed {
    logic [6:0] centre;
    logic       found;
    logic [6:0] earlier_centre;
    logic       earlier_found;
  } eye_t;

  // The first tap at or past the lane's last centre, on each grid, so that a
  // rescan finds the run that holds the centre whichever grid it runs on.
  typedef struct packed {
    logic [6:0] unshifted;
    logic [6:0] shifted;
  } crossing_t;

  record_t    records   [LANES+1];
  eye_t       eyes      [LANES+1];
  crossing_t  crossings [LANES+1];

  // Every other pass scans taps HALF_STEP later (2, 6, ... 126), so that the
  // mean of two repeating centres has half the step as resolution. The flag
  // turns at DECIDE, so it holds from the load of a pass to its last result.
  logic       shifted;
  logic [6:0] first_tap;
  logic [6:0] last_tap;

  assign first_tap = shifted ? 7'(HALF_STEP) : 7'd0;
  assign last_tap  = shifted ? 7'(LAST_TAP + HALF_STEP) : 7'(LAST_TAP);

  logic                 observe_sample;
  logic [6:0]           tap;
  logic [LANES:0]       scan_set;
  logic [LANES:0]       round_set;
  logic [LANES:0]       tap_good;
  logic [6:0]           sample_tap;
  logic                 sample_first;
  logic                 sample_last;
  logic                 engine_busy;
  logic [LANE_BITS-1:0] engine_lane;

  always_ff @(posedge clk) begin
    if (observe_sample) begin
      tap_good     <= lane_steady & lane_active;
      sample_tap   <= tap;
      sample_first <= tap == first_tap;
      sample_last  <= tap >= 7'(LAST_TAP);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_busy <= 1'b0;
      engine_lane <= '0;
    end else if (observe_sample) begin
      engine_busy <= 1'b1;
      engine_lane <= '0;
    end else if (engine_busy) begin
      engine_lane <= engine_lane + 1'b1;
      if (engine_lane == LANE_BITS'(LANES)) engine_busy <= 1'b0;
    end
  end

  // stage A, with the length difference for stage B
  logic [LANES:0]       evaluated;
  logic                 read_valid;
  logic [LANE_BITS-1:0] read_lane;
  record_t              read_record;
  eye_t                 read_eye;
  logic                 read_good;
  logic                 read_evaluated;
  logic                 read_crossing;
  logic signed [7:0]    read_lead;
  record_t              engine_record;
  eye_t                 engine_eye;
  crossing_t            engine_crossing;
  logic [6:0]           crossing_tap;

  assign engine_record   = sample_first ? '0 : records[engine_lane];
  assign engine_eye      = eyes[engine_lane];
  assign engine_crossing = crossings[engine_lane];
  assign crossing_tap    = shifted ? engine_crossing.shifted : engine_crossing.unshifted;

  // The engine reads its own copy of the scan set, because the set lies with the lanes along
  // the edge. The copy lags by a cycle, and the set never changes while the engine runs a scan.
  logic [LANES:0] scan_set_copy;

  always_ff @(posedge clk) scan_set_copy <= scan_set;

  always_ff @(posedge clk) begin
    if (rst) read_valid <= 1'b0;
    else     read_valid <= engine_busy && scan_set_copy[engine_lane];
    read_lane      <= engine_lane;
    read_record    <= engine_record;
    read_eye       <= engine_eye;
    read_good      <= tap_good[engine_lane];
    read_evaluated <= evaluated[engine_lane];
    read_crossing  <= engine_eye.found && evaluated[engine_lane] && sample_tap == crossing_tap;
    read_lead      <= signed'({1'b0, engine_record.run_length}) - signed'({1'b0, engine_record.best_length});
  end

  // stage B, the lane's own update as one lane would make it
  localparam int RUN_MARGIN = 2;

  logic [6:0] run_length;
  logic       run_holds;
  logic [6:0] best_start;
  logic [6:0] best_end;
  logic [6:0] best_length;
  logic       best_holds;
  logic [6:0] before_end;
  logic       before_seen;
  logic [6:0] later_start;
  logic       later_seen;
  logic       holds_next;
  logic       longer;
  logic       run_ends;
  logic       later_begins;
  record_t    record_next;

  assign {run_length, run_holds, best_start, best_end, best_length, best_holds,
          before_end, before_seen, later_start, later_seen} = read_record;

  // A run that holds the lane's last centre (it holds the crossing tap of
  // the pass) counts RUN_MARGIN steps longer, and a tie keeps
  // the run found first. Jitter moves each edge by about a step from pass to
  // pass, so without the margin a lane with two runs of about the same
  // length can change runs on every pass.
  assign holds_next = read_good && (run_holds || read_crossing);
  assign longer     = read_good && (holds_next == best_holds ? read_lead >= 0
                                  : holds_next              ? read_lead >= -8'(RUN_MARGIN)
                                                            : read_lead >= 8'(RUN_MARGIN));

  // Each lane also keeps the end of the run before the present one and the
  // start of the first run after the first tap, so that the centre of a run
  // cut by the range can be taken from the gap beside it.
  assign run_ends     = !read_good && run_length != 7'd0;
  assign later_begins = read_good && run_length == 7'd0 && !sample_first && !later_seen;

  assign record_next = {read_good ? run_length + 7'd1 : 7'd0,
                        holds_next,
                        longer ? sample_tap - 7'(TAP_STEP * run_length) : best_start,
                        longer ? sample_tap : best_end,
                        longer ? run_length + 7'd1 : best_length,
                        longer ? holds_next : best_holds,
                        run_ends ? sample_tap - 7'(TAP_STEP) : before_end,
                        before_seen || run_ends,
                        later_begins ? sample_tap : later_start,
                        later_seen || later_begins};

  always_ff @(posedge clk) begin
    if (read_valid) records[read_lane] <= record_next;
  end

  // ---------------------------------------------------------------- eye centre, one lane per cycle
  // Four stages after the record: the candidate centres, the centre, its
  // distances to the two passes before, and write back. A run cut by either
  // end of the range is only part of an eye. Its centre is set half a bit
  // from the middle of the gap beside it, which is where the data changes.
  // Half a bit from the last good tap would sit half the gap too close to
  // that change.
  localparam int UI_TAPS     = 83;
  localparam int HALF_UI     = 41;
  localparam int GAP_HALF_UI = 42;
  localparam int MIN_EYE     = 24;
  localparam int TOLERANCE   = 8;

  logic                 pick_valid;
  logic [LANE_BITS-1:0] pick_lane;
  logic [6:0]           pick_start;
  logic [6:0]           pick_end;
  logic [6:0]           pick_length;
  logic [6:0]           pick_before_end;
  logic                 pick_before_seen;
  logic [6:0]           pick_later_start;
  logic                 pick_later_seen;
  logic [6:0]           pick_centre;
  logic                 pick_found;
  logic [6:0]           pick_earlier_centre;
  logic                 pick_earlier_found;
  logic                 pick_evaluated;

  always_ff @(posedge clk) begin
    if (rst) pick_valid <= 1'b0;
    else     pick_valid <= read_valid && sample_last;
    pick_lane           <= read_lane;
    pick_start          <= record_next.best_start;
    pick_end            <= record_next.best_end;
    pick_length         <= record_next.best_length;
    pick_before_end     <= record_next.before_end;
    pick_before_seen    <= record_next.before_seen;
    pick_later_start    <= record_next.later_start;
    pick_later_seen     <= record_next.later_seen;
    pick_centre         <= read_eye.centre;
    pick_found          <= read_eye.found && read_evaluated;
    pick_earlier_centre <= read_eye.earlier_centre;
    pick_earlier_found  <= read_eye.earlier_found && read_evaluated;
    pick_evaluated      <= read_evaluated;
  end

  // candidate centres
  logic                 sum_valid;
  logic [LANE_BITS-1:0] sum_lane;
  logic                 sum_found;
  logic [6:0]           sum_last_centre;
  logic                 sum_last_found;
  logic                 sum_last_evaluated;
  logic [6:0]           sum_earlier_centre;
  logic                 sum_earlier_found;
  logic [7:0]           span_sum;
  logic [8:0]           low_sum;
  logic [8:0]           high_sum;
  logic [6:0]           span_centre;
  logic [6:0]           low_centre;
  logic [6:0]           high_centre;
  logic [6:0]           low_fallback;
  logic [6:0]           high_fallback;
  logic                 low_cut;
  logic                 high_cut;
  logic                 low_gap;
  logic                 high_gap;
  logic                 low_far;
  logic                 high_far;

  // Half a bit from a gap is taken as 42 taps (41.7 exactly). The ends of a
  // gap are scan taps, so the halving is exact, where 83 taps would leave
  // half a tap to round. A cut run with no gap beside it falls back to half
  // a bit from its last good tap.
  assign span_sum = {1'b0, pick_start} + {1'b0, pick_end};
  assign low_sum  = {2'b0, pick_end} + {2'b0, pick_later_start} - 9'(2 * GAP_HALF_UI);
  assign high_sum = {2'b0, pick_before_end} + {2'b0, pick_start} + 9'(2 * GAP_HALF_UI);

  always_ff @(posedge clk) begin
    if (rst) sum_valid <= 1'b0;
    else     sum_valid <= pick_valid;
    sum_lane           <= pick_lane;
    sum_found          <= pick_length >= 7'(MIN_EYE / TAP_STEP);
    sum_last_centre    <= pick_centre;
    sum_last_found     <= pick_found;
    sum_last_evaluated <= pick_evaluated;
    sum_earlier_centre <= pick_earlier_centre;
    sum_earlier_found  <= pick_earlier_found;
    span_centre        <= 7'(span_sum >> 1);
    low_centre         <= 7'(low_sum >> 1);
    high_centre        <= 7'(high_sum >> 1);
    low_fallback       <= pick_end - 7'(HALF_UI);
    high_fallback      <= pick_start + 7'(HALF_UI);
    low_cut            <= pick_start == first_tap && pick_end < last_tap;
    high_cut           <= pick_end == last_tap && pick_start != first_tap;
    low_gap            <= pick_later_seen && !low_sum[8];
    high_gap           <= pick_before_seen && !high_sum[8];
    low_far            <= pick_end >= 7'(HALF_UI);
    high_far           <= pick_start <= last_tap - 7'(HALF_UI);
  end

  // centre
  logic                 next_valid;
  logic [LANE_BITS-1:0] next_lane;
  logic [6:0]           next_centre;
  logic                 next_found;
  logic [6:0]           last_centre;
  logic                 last_found;
  logic                 last_evaluated;
  logic [6:0]           earlier_centre;
  logic                 earlier_found;
  logic [6:0]           centre_next;

  always_comb begin
    if (low_cut && low_gap)        centre_next = low_centre;
    else if (low_cut && low_far)   centre_next = low_fallback;
    else if (high_cut && high_gap) centre_next = high_centre;
    else if (high_cut && high_far) centre_next = high_fallback;
    else                           centre_next = span_centre;
  end

  always_ff @(posedge clk) begin
    if (rst) next_valid <= 1'b0;
    else     next_valid <= sum_valid;
    next_lane      <= sum_lane;
    next_centre    <= centre_next;
    next_found     <= sum_found;
    last_centre    <= sum_last_centre;
    last_found     <= sum_last_found;
    last_evaluated <= sum_last_evaluated;
    earlier_centre <= sum_earlier_centre;
    earlier_found  <= sum_earlier_found;
  end

  // distances to the last two passes
  function automatic logic [6:0] distance(input logic [6:0] a, input logic [6:0] b);
    return (a > b) ? a - b : b - a;
  endfunction

  // Centres one bit apart are equally good, because the bit slip follows.
  function automatic logic close(input logic [6:0] d);
    return d <= 7'(TOLERANCE) || (d >= 7'(UI_TAPS - TOLERANCE) && d <= 7'(UI_TAPS + TOLERANCE));
  endfunction

  logic                 result_valid;
  logic [LANE_BITS-1:0] result_lane;
  logic [6:0]           result_centre;
  logic [6:0]           result_mean;
  logic [6:0]           result_setting;
  logic                 result_found;
  logic [6:0]           result_last_distance;
  logic [6:0]           result_earlier_distance;
  crossing_t            result_crossing;
  logic [6:0]           result_last_centre;
  logic                 result_last_found;
  logic                 result_last_evaluated;
  logic                 result_earlier_found;
  logic                 repeated;
  logic                 near_last;

  // Crossing tap on the grid that starts at first. The sum is taken in eight
  // bits and a centre past the last tap of the grid takes that tap, because
  // in seven bits it would wrap to the first tap and favour the run one bit
  // away. The low bits of a masked tap are zero, so the offset is ORed.
  function automatic logic [6:0] crossing_tap_on(input logic [6:0] centre, input int first);
    logic [7:0] tap_on;
    tap_on = (({1'b0, centre} + 8'(TAP_STEP - 1 - first)) & ~8'(TAP_STEP - 1)) | 8'(first);
    return (tap_on > 8'(LAST_TAP + first)) ? 7'(LAST_TAP + first) : tap_on[6:0];
  endfunction

  // A lane whose centre lies within TOLERANCE of the pass before is set to
  // the mean of the two, which halves the scatter that jitter gives each
  // run edge from pass to pass.
  assign near_last      = result_last_found && result_last_distance <= 7'(TOLERANCE);
  assign result_setting = near_last ? result_mean : result_centre;

  always_ff @(posedge clk) begin
    if (rst) result_valid <= 1'b0;
    else     result_valid <= next_valid;
    result_lane             <= next_lane;
    result_centre           <= next_centre;
    result_mean             <= 7'(({1'b0, next_centre} + {1'b0, last_centre} + 8'd1) >> 1);
    result_found            <= next_found;
    result_last_distance    <= distance(next_centre, last_centre);
    result_earlier_distance <= distance(next_centre, earlier_centre);
    result_crossing         <= {crossing_tap_on(next_centre, 0), crossing_tap_on(next_centre, HALF_STEP)};
    result_last_centre      <= last_centre;
    result_last_found       <= last_found;
    result_last_evaluated   <= last_evaluated;
    result_earlier_found    <= earlier_found;
  end

  assign repeated = (result_last_found && close(result_last_distance))
                 || (result_earlier_found && close(result_earlier_distance));

  // Write stage. A lane is settled when its centre repeats that of either
  // pass before, or when it shows no eye twice in a row. Comparing with the
  // pass before last ends an alternation between two eyes on the third pass.
  // The lane select is registered one-hot, so that the lanes' enables start
  // from flops.
  logic [LANES:0] write_select;
  logic [6:0]     write_setting;
  logic           write_found;
  logic           write_settled;

  always_ff @(posedge clk) begin
    for (int i = 0; i <= LANES; i++)
      write_select[i] <= !rst && result_valid && result_lane == LANE_BITS'(i);
    write_setting <= result_setting;
    write_found   <= result_found;
    write_settled <= result_found ? repeated : !result_last_found && result_last_evaluated;
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      eyes[result_lane]      <= {result_centre, result_found, result_last_centre, result_last_found};
      crossings[result_lane] <= result_crossing;
    end
  end

  // ---------------------------------------------------------------- frame clock rotation
  // The frame clock window taken at the snapshot is turned one bit per cycle
  // until it reads as the pattern. The turn count is where the frame starts.
  logic [3:0]  fclk_word;
  logic [19:0] fclk_history;
  logic [23:0] fclk_window;
  logic [4:0]  turns;
  logic        searching;
  logic        fclk_found;
  logic [4:0]  fclk_rotation;
  logic        snapshot;

  assign fclk_word = {words[FCLK][0], words[FCLK][1], words[FCLK][2], words[FCLK][3]};

  always_ff @(posedge clk) begin
    if (rst) fclk_history <= '0;
    else     fclk_history <= {fclk_history[15:0], fclk_word};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fclk_window   <= '0;
      turns         <= '0;
      searching     <= 1'b0;
      fclk_found    <= 1'b0;
      fclk_rotation <= '0;
    end else if (snapshot) begin
      fclk_window   <= {fclk_history, fclk_word};
      turns         <= '0;
      searching     <= 1'b1;
      fclk_found    <= 1'b0;
    end else if (searching) begin
      if (fclk_window == FCLK_PATTERN) begin
        fclk_found    <= 1'b1;
        fclk_rotation <= turns;
        searching     <= 1'b0;
      end else if (turns == 5'd23) begin
        searching <= 1'b0;
      end else begin
        fclk_window <= {fclk_window[22:0], fclk_window[23]};
        turns       <= turns + 5'd1;
      end
    end
  end

  // ---------------------------------------------------------------- lane delay per rotation
  // The frame clock lane gets 12 to 15 bits of delay, whichever puts its frame
  // start on a word boundary. A data lane that matches the sweep's candidate
  // rotation is delayed against it by the nearest offset, so a skew of up to
  // eleven bits either way lands in the same frame.
  logic [4:0] fclk_delay;
  logic [5:0] fclk_span;
  logic [3:0] latch_words;
  logic [2:0] latch_next;
  logic [4:0] candidate;
  logic [4:0] lead;
  logic [4:0] candidate_delay;
  logic [4:0] sweep_delay;

  always_ff @(posedge clk) fclk_delay <= 5'd12 + {3'b0, 2'(-fclk_rotation)};

  assign fclk_span   = {1'b0, fclk_rotation} + {1'b0, fclk_delay};
  assign latch_words = fclk_span[5:2] + 4'(LATCH_OFFSET);
  assign latch_next  = (latch_words >= 4'd6) ? 3'(latch_words - 4'd6) : latch_words[2:0];

  always_comb begin
    lead = (fclk_rotation >= candidate) ? fclk_rotation - candidate
                                        : fclk_rotation + 5'd24 - candidate;
    if (lead > 12) candidate_delay = fclk_delay + lead - 5'd24;
    else           candidate_delay = fclk_delay + lead;
  end

  always_ff @(posedge clk) sweep_delay <= candidate_delay;

  // ---------------------------------------------------------------- training sequence
  typedef enum logic [4:0] {
    IDLE, ACTIVITY, SCAN_LOAD, SETTLE, OBSERVE, STEP, EVALUATE, DECIDE,
    SET_LOAD, SET_STEP, SET_SETTLE, SNAP_WAIT, SEARCH, SWEEP_WAIT, SWEEP, FILL,
    VERIFY, CHECK, REPORT, DONE
  } state_e;

  state_e                 state;
  logic [COUNT_BITS-1:0]  count;
  logic [WAITED_BITS-1:0] frames_waited;
  logic [2:0]             pass;
  logic                   rescan;
  logic                   load_pulse;
  logic                   move_pulse;
  logic                   setting;
  logic [LANES:0]         moving;

  // Each lane's copy of the step number, registered from the count of the cycle before. It is
  // compared only on the odd counts of SET_STEP, where the count has risen by one since then,
  // so it equals the step of the present count, and the shared count stays off the long path
  // to the lanes along the edge.
  logic [LANES:0][6:0]    step_copy;

  always_ff @(posedge clk)
    for (int i = 0; i <= LANES; i++) step_copy[i] <= 7'(count >> 1) + 7'd1;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && state == SET_STEP && count[0])
      for (int i = 0; i <= LANES; i++)
        assert (step_copy[i] == 7'(count >> 1) + 7'd1) else $error("lane %0d step copy is stale", i);
`endif
  logic [LANES:0]         bad;
  logic [LANES:0][6:0]    centre;
  logic                   sweep_take;

  always_ff @(posedge clk)
    sweep_take <= !rst && state == SWEEP && frame_count == 3'd2;

  // Lane commands. The sequence decides each change of the per-lane sets, delays and
  // verdicts a cycle ahead into one flop, and the lanes apply it in the next cycle. This
  // keeps the state decode off the enables of the lanes, which lie along the whole edge.
  // The scan start is decoded on its own from the state and passes one more flop, because
  // merged into the sequence its decode was the deepest of them and the placer puts its flop
  // beside the lanes. The lanes are set two cycles after the decode, still in ACTIVITY, before
  // the first scan load uses them.
  logic                   begin_request;
  logic                   begin_scan;
  logic                   narrow_scan;
  logic                   end_scan;
  logic                   retry_scan;
  logic                   load_scan_delay;
  logic                   load_set;
  logic                   step_check;
  logic                   prepare_sweep;
  logic                   check_lanes;
  logic                   verify_latch;
  logic                   fclk_miss;
  logic                   report_take;

  // verdicts registered for the sequence
  logic                   all_active;
  logic                   bad_none;
  logic                   scan_done;
  logic                   sweep_clean;
  logic                   last_candidate;

  logic [LANES:0]         settled;
  logic [LANES:0]         eye_found;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && engine_busy && state != IDLE && state != ACTIVITY)
      assert (scan_set_copy == scan_set) else $error("the engine's scan set copy is stale");

  always_ff @(posedge clk)
    if (!rst && state == DECIDE)
      assert (!(pick_valid || sum_valid || next_valid || result_valid || write_select != '0))
        else $error("a lane's eye result is still in the pipeline at DECIDE");
`endif

  always_ff @(posedge clk) begin
    narrow_scan     <= 1'b0;
    end_scan        <= 1'b0;
    retry_scan      <= 1'b0;
    load_scan_delay <= 1'b0;
    load_set        <= 1'b0;
    prepare_sweep   <= 1'b0;
    check_lanes     <= 1'b0;

    if (rst) begin
      state          <= IDLE;
      count          <= '0;
      frames_waited  <= '0;
      pass           <= '0;
      rescan         <= 1'b0;
      shifted        <= 1'b0;
      tap            <= '0;
      load_pulse     <= 1'b0;
      move_pulse     <= 1'b0;
      setting        <= 1'b0;
      observe_start  <= 1'b0;
      observe_sample <= 1'b0;
      snapshot       <= 1'b0;
      centre         <= '0;
      evaluated      <= '0;
      settled        <= '0;
      eye_found      <= '0;
      candidate      <= '0;
      last_candidate <= 1'b0;
      latch_phase    <= '0;
      aligned        <= 1'b0;
    end else begin
      load_pulse     <= 1'b0;
      move_pulse     <= 1'b0;
      observe_start  <= 1'b0;
      observe_sample <= 1'b0;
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
              pass          <= '0;
              rescan        <= 1'b0;
              aligned       <= 1'b0;
            end
          end

          // steady activity on every lane, or give up waiting
          ACTIVITY: begin
            if (frame_end) begin
              frames_waited <= frames_waited + 1'b1;
              count <= all_active ? count + 1'b1 : '0;
              if (count >= COUNT_BITS'(ACTIVE_FRAMES) || frames_waited >= WAITED_BITS'(ACTIVE_LIMIT)) begin
                state <= SCAN_LOAD;
                count <= '0;
              end
            end
          end

          // Eye scan, every lane of scan_set together, one frame of delay. A
          // shifted pass enters STEP halfway, so it moves HALF_STEP taps, and
          // its tap wraps from -HALF_STEP to the first tap. It enters one count
          // early, so MOVE stays low for a word clock after LOADN is released.
          SCAN_LOAD: begin
            load_pulse      <= 1'b1;
            load_scan_delay <= 1'b1;
            tap             <= shifted ? 7'(-HALF_STEP) : 7'd0;
            setting         <= 1'b0;
            count           <= count + 1'b1;
            if (count == COUNT_BITS'(2)) begin
              if (shifted) begin
                state <= STEP;
                count <= COUNT_BITS'(TAP_STEP - 1);
              end else begin
                state <= SETTLE;
                count <= '0;
              end
            end
          end

          SETTLE: begin
            count <= count + 1'b1;
            if (count == COUNT_BITS'(SETTLE_CYCLES - 1)) begin
              state         <= OBSERVE;
              count         <= '0;
              observe_start <= 1'b1;
            end
          end

          OBSERVE: begin
            count <= count + 1'b1;
            if (count == COUNT_BITS'(OBSERVE_CYCLES - 1)) begin
              observe_sample <= 1'b1;
              count          <= '0;
              if (tap >= 7'(LAST_TAP)) state <= EVALUATE;
              else                     state <= STEP;
            end
          end

          STEP: begin
            count      <= count + 1'b1;
            move_pulse <= !count[0];
            if (count == COUNT_BITS'(2 * TAP_STEP - 1)) begin
              tap   <= tap + 7'(TAP_STEP);
              count <= '0;
              state <= SETTLE;
            end
          end

          // The last lane leaves the record, eye and write stages seven
          // cycles after the engine reads it, and its verdict is registered
          // a cycle later.
          EVALUATE: begin
            if (!observe_sample) count <= count + 1'b1;
            if (count == COUNT_BITS'(LANES + 7)) begin
              count <= '0;
              state <= DECIDE;
            end
          end

          // A rescan after a failed verification ends after one pass, which keeps
          // the retry inside the realignment budget. The verification judges its centres.
          DECIDE: begin
            count   <= '0;
            shifted <= !shifted;
            if (scan_done || pass == 3'(MAX_PASSES - 1) || rescan) begin
              end_scan <= 1'b1;
              state    <= SET_LOAD;
            end else begin
              narrow_scan <= 1'b1;
              pass        <= pass + 3'd1;
              state       <= SCAN_LOAD;
            end
          end

          // Move each lane of the round to its centre, words undelayed. The
          // last count holds LOADN released for a word clock before the first
          // MOVE, because no DELAYF timing from LOADN to MOVE is documented.
          SET_LOAD: begin
            load_pulse <= count != COUNT_BITS'(3);
            load_set   <= 1'b1;
            setting    <= 1'b1;
            count      <= count + 1'b1;
            if (count == COUNT_BITS'(3)) begin
              state <= SET_STEP;
              count <= '0;
            end
          end

          // A lane stops once it has had as many steps as its centre.
          SET_STEP: begin
            count      <= count + 1'b1;
            move_pulse <= !count[0];
            if (count == COUNT_BITS'(2 * TAPS - 1)) begin
              count <= '0;
              state <= SET_SETTLE;
            end
          end

          SET_SETTLE: begin
            count <= count + 1'b1;
            if (count == COUNT_BITS'(4 * SETTLE_CYCLES)) begin
              count <= '0;
              state <= SNAP_WAIT;
            end
          end

          // frame clock rotation
          SNAP_WAIT: begin
            if (frame_end) begin
              snapshot <= 1'b1;
              state    <= SEARCH;
            end
          end

          SEARCH: begin
            count <= count + 1'b1;
            if (count == COUNT_BITS'(26)) begin
              count <= '0;
              state <= SWEEP_WAIT;
            end
          end

          // One rotation of the pattern per frame, tried on every data lane
          // that has not matched yet. The frames start on the fourth word,
          // where the expected word register holds the rotation itself, and
          // each frame's result is taken on the first word of the next.
          SWEEP_WAIT: begin
            prepare_sweep  <= 1'b1;
            candidate      <= '0;
            last_candidate <= 1'b0;
            if (frame_count == 3'd3) state <= SWEEP;
          end

          SWEEP: begin
            if (frame_count == 3'd3) begin
              candidate      <= candidate + 5'd1;
              last_candidate <= candidate == 5'd23;
            end
            if (frame_count == 3'd4 && (sweep_clean || last_candidate)) begin
              latch_phase <= latch_next;
              state       <= FILL;
            end
          end

          // the first frame latched after the delay change is discarded too
          FILL: begin
            if (frame_end) count <= count + 1'b1;
            if (count == COUNT_BITS'(5)) begin
              count <= '0;
              state <= VERIFY;
            end
          end

          // The data lanes' words are checked from the first latch on, for
          // whole frames, so the last check falls one latch later.
          VERIFY: begin
            if (latch) begin
              count <= count + 1'b1;
              if (count == COUNT_BITS'(VERIFY_FRAMES)) begin
                count       <= '0;
                check_lanes <= 1'b1;
                state       <= CHECK;
              end
            end
          end

          // The word checks, registered in the lanes, cover the last latch
          // when the lanes take their verdicts in the first cycle here. A lane
          // set without an eye fails even where its tap happens to read the
          // pattern, because it woke after its scan and was never centred.
          // The verdicts are summed in the second cycle.
          CHECK: begin
            count <= count + 1'b1;
            if (count == COUNT_BITS'(1)) begin
              count <= '0;
              state <= REPORT;
            end
          end

          // report, then retry what failed until the dp side stops training
          REPORT: begin
            aligned <= bad_none;
            if (bad_none) begin
              state <= DONE;
            end else begin
              retry_scan <= 1'b1;
              pass       <= '0;
              rescan     <= 1'b1;
              state      <= SCAN_LOAD;
            end
          end

          DONE: begin
            if (!train_sync) state <= IDLE;
          end

          default: state <= IDLE;
        endcase
      end

      // eye results written back from the write stage
      for (int i = 0; i <= LANES; i++)
        if (write_select[i]) begin
          centre[i]    <= write_setting;
          eye_found[i] <= write_found;
          evaluated[i] <= 1'b1;
          settled[i]   <= write_settled;
        end
    end
  end

  // ---------------------------------------------------------------- lane commands applied
  // A lane that matches the sweep's candidate takes its delay on the first
  // word of the next frame. The sweep strobe and every command can land in
  // the word in which training is withdrawn, which is harmless because the
  // next scan sets every lane again.
  always_ff @(posedge clk) begin
    begin_request <= !rst && train_sync && state == IDLE;
    begin_scan   <= begin_request;
    report_take  <= !rst && train_sync && state == CHECK && count == COUNT_BITS'(1);
    step_check   <= !rst && state == SET_STEP && !count[0];
    verify_latch <= !rst && state == VERIFY && latch;
    fclk_miss    <= lane_frame[FCLK] != FCLK_PATTERN;
  end

  // The lane verdicts are taken on a flop of their own, set in the cycle that enters REPORT,
  // because the decode of REPORT in the sequence ran six LUTs deep into their enable.
  always_ff @(posedge clk)
    if (rst)                             failed <= '1;
    else if (report_take && train_sync) failed <= bad[LANES-1:0] | {LANES{bad[FCLK]}};

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst)
      assert (report_take == (state == REPORT)) else $error("report_take is not the REPORT state");

  always_ff @(posedge clk)
    if (!rst && begin_scan)
      assert (!load_pulse && !move_pulse) else $error("scan start reaches the lanes after the first scan load");
`endif

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_set  <= '0;
      round_set <= '0;
      moving    <= '0;
      delay     <= '0;
      bad       <= '0;
    end else begin
      for (int i = 0; i <= LANES; i++) begin
        if (begin_scan)       scan_set[i] <= 1'b1;
        else if (end_scan)    scan_set[i] <= 1'b0;
        else if (narrow_scan) scan_set[i] <= scan_set[i] && !settled[i];
        else if (retry_scan)  scan_set[i] <= bad[i] || bad[FCLK];

        if (begin_scan)      round_set[i] <= 1'b1;
        else if (retry_scan) round_set[i] <= bad[i] || bad[FCLK];

        if (load_set)                             moving[i] <= round_set[i] && centre[i] != 0;
        else if (step_check && step_copy[i] == centre[i]) moving[i] <= 1'b0;

        if (load_scan_delay)                         delay[i] <= 5'd16;
        else if (load_set)                           delay[i] <= '0;
        else if (prepare_sweep && i == FCLK)         delay[i] <= fclk_delay;
        else if (sweep_take && i != FCLK && bad[i] && lane_clean[i]) delay[i] <= sweep_delay;

        if (prepare_sweep)                                        bad[i] <= i != FCLK || !fclk_found;
        else if (sweep_take && i != FCLK && lane_clean[i])        bad[i] <= 1'b0;
        else if ((check_lanes && (!eye_found[i] || (i != FCLK && !lane_clean[i])))
              || (verify_latch && fclk_miss && i == FCLK))        bad[i] <= 1'b1;
      end
    end
  end

  // The sums below are one cycle old when the sequence reads them, so the
  // states that read them wait a cycle after the last change.
  // The lanes change their activity flags only at the end of a frame, so the
  // sum taken a word before it is the one of the frame end.
  always_ff @(posedge clk) begin
    all_active  <= &lane_active;
    bad_none    <= bad == '0;
    scan_done   <= (scan_set & ~settled) == '0;
    sweep_clean <= state != SWEEP_WAIT && !prepare_sweep
                && (bad[LANES-1:0] & ~(sweep_take ? lane_clean[LANES-1:0] : '0)) == '0;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst) begin
      if (frame_end)
        assert (all_active == &lane_active) else $error("activity sum is stale at the frame end");
      if (state == REPORT)
        assert (bad_none == (bad == '0)) else $error("verdict sum is stale at REPORT");
      if (state == DECIDE)
        assert (scan_done == ((scan_set & ~settled) == '0)) else $error("settled sum is stale at DECIDE");
      if (state == SWEEP && frame_count == 3'd4)
        assert (sweep_clean == (!prepare_sweep && bad[LANES-1:0] == '0) && last_candidate == (candidate == 5'd24))
          else $error("sweep verdict is stale");
      if (state == SET_STEP)
        assert (step_check == count[0]) else $error("step check is off its count");
      if (check_lanes)
        assert (state == CHECK && count == '0) else $error("lane check is off the first CHECK cycle");
    end
`endif

  // ---------------------------------------------------------------- expected words
  // The register turns by one word per cycle. Outside the sweep it is set to
  // the pattern on every third word of a frame, and in the sweep it turns
  // one bit less there to try the next rotation. During fill and
  // verification it is set at every latch instead, so it follows the frame.
  always_ff @(posedge clk) begin
    if (rst)
      expected <= '0;
    else if (state == FILL || state == VERIFY)
      expected <= latch ? TRAINING_PATTERN : {expected[19:0], expected[23:20]};
    else if (frame_count == 3'd2)
      expected <= (state == SWEEP) ? {expected[20:0], expected[23:21]} : TRAINING_PATTERN;
    else
      expected <= {expected[19:0], expected[23:20]};
  end

  always_ff @(posedge clk) begin
    if (rst)                  check_first <= 1'b0;
    else if (state == VERIFY) check_first <= latch && count == '0;
    else                      check_first <= frame_count == 3'd2;
  end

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

`ifndef SYNTHESIS
  logic [LANES:0] loadn_before;

  always_ff @(posedge clk) loadn_before <= delay_loadn;

  always_ff @(posedge clk)
    if (!rst)
      assert ((delay_move & ~(delay_loadn & loadn_before)) == '0)
        else $error("MOVE raised less than a word clock after LOADN");
`endif

endmodule
