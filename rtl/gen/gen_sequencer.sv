// ============================================================================
// gen_sequencer.sv : event, line and coefficient sequencer with broadcast
// ============================================================================
module gen_sequencer
  import bf_pkg::*;
  import gen_pkg::*;
(
  input  logic              clk_dp,
  input  logic              rst_dp,
  input  logic              rst_mem_sync,
  input  logic              trig_in,
  input  logic [3:1]        move_renumber,
  // only enable, aperture_enable, latency, event_count and seg_start are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t              cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              table_trusted,
  input  logic              evt_we,
  input  logic [9:0]        evt_addr,
  input  logic [35:0]       evt_wdata,

  output logic [1:0]        phase,
  output logic [1:0]        phase_next,
  output logic [15:0]       slot,
  output logic [15:0]       line_slot,
  output logic [15:0]       index_offset,
  output bus_t              bus [4],
  output tag_t              tap_tag,
  output gen_stat_t         gen_stat,

  output logic              fetch_req_toggle,
  output logic              fetch_half,
  output logic [11:0]       fetch_record,
  input  logic              fetch_done_toggle,

  input  logic              clk_mem,
  input  logic              buf_wr_en,
  input  logic [10:0]       buf_wr_addr,
  input  logic [71:0]       buf_wr_data
);

  localparam logic [1:0] HALF_FREE     = 2'd0;
  localparam logic [1:0] HALF_PENDING  = 2'd1;
  localparam logic [1:0] HALF_FETCHING = 2'd2;
  localparam logic [1:0] HALF_READY    = 2'd3;

  logic [SEGMENTS-1:1][10:0] seg_start;
  assign seg_start = cfg.seg_start;

  // ============================================================================
  // Slot timer
  // ============================================================================
  logic       trigger;
  logic [1:0] skew;
  logic       phase_error;

  gen_slot_timer slot_timer (
    .clk           (clk_dp),
    .rst           (rst_dp),
    .trig_in       (trig_in),
    .move_renumber (move_renumber),
    .phase         (phase),
    .phase_next    (phase_next),
    .slot          (slot),
    .line_slot     (line_slot),
    .index_offset  (index_offset),
    .trigger       (trigger),
    .skew          (skew),
    .phase_error   (phase_error)
  );

  // beam whose broadcast decision is taken in this cycle
  logic [1:0] window_beam;
  logic       window_last;
  assign window_beam = phase - 2'(BEAM_PHASE);
  assign window_last = window_beam == 2'd3;

  // ============================================================================
  // Event table
  // ============================================================================
  logic [9:0]  event_number;
  logic [9:0]  fetch_event;
  logic [35:0] table_entry;
  logic        table_for_fetch;
  logic [9:0]  table_event;
  logic [10:0] next_length_m1;
  logic [11:0] next_record;
  logic [9:0]  next_record_event;

  gen_event_table event_table (
    .clk     (clk_dp),
    .wr_en   (evt_we && !rst_dp),
    .wr_addr (evt_addr),
    .wr_data (evt_wdata),
    .rd_addr (phase[0] ? fetch_event : event_number),
    .rd_data (table_entry)
  );

  // Odd phases read the entry of the next fetch, even phases that of the
  // next trigger, so both are at most three cycles old.
  always_ff @(posedge clk_dp) begin
    table_for_fetch <= phase[0];
    table_event     <= fetch_event;
    if (table_for_fetch) begin
      next_record       <= table_entry[11:0];
      next_record_event <= table_event;
    end else begin
      next_length_m1    <= table_entry[22:12];
    end
  end

  function automatic logic [9:0] next_event(input logic [9:0] number, input logic [10:0] count);
    return (11'(number) + 11'd1 >= count) ? 10'd0 : number + 10'd1;
  endfunction

  function automatic logic [15:0] saturating_increment(input logic [15:0] count);
    return (count == 16'hFFFF) ? count : count + 16'd1;
  endfunction

  // ============================================================================
  // Fetch handshake
  // ============================================================================
  logic       done_sync;
  logic       handshake_rst;
  logic [3:0] guard;

  assign handshake_rst = rst_dp | rst_mem_sync;

  sync_bit done_synchronizer (
    .clk (clk_dp),
    .rst (handshake_rst),
    .d   (fetch_done_toggle),
    .q   (done_sync)
  );

  // Requests wait out a guard after either reset, so that a done toggle
  // still in flight from before the reset is never taken for a new one.
  always_ff @(posedge clk_dp) begin
    if (handshake_rst)   guard <= 4'(HANDSHAKE_GUARD);
    else if (guard != 0) guard <= guard - 4'd1;
  end

  // ============================================================================
  // Sequencer state
  // ============================================================================
  logic              enabled;
  logic              waiting;

  logic [1:0][1:0]   half_state;
  logic [1:0][11:0]  half_record;
  logic [1:0]        half_consumed;
  logic              head;
  logic [1:0]        queued;
  logic              newest;

  logic [11:0]       holdoff;
  logic [10:0]       segment_boundary;

  logic              running;
  logic              running_valid;
  logic              running_half;
  logic [9:0]        running_event;
  logic [10:0]       running_length_m1;
  logic [15:0]       running_slot;
  logic [10:0]       running_base;
  logic [10:0]       sample;
  logic              running_invalid;
  logic [3:0]        next_segment;

  logic              segment_request;
  logic              segment_loaded;
  logic              segment_bad;

  logic              arming;
  logic              arm_half;
  logic              arm_bad;
  logic              arm_aperture;
  logic              armed;
  logic              armed_half;
  logic              armed_bad;
  logic [1:0]        hold_count;

  logic [15:0]       count_corrected;
  logic [15:0]       count_uncorrectable;
  logic [15:0]       count_underruns;
  logic [15:0]       count_rejects;
  logic [9:0]        last_bad_event;

  // read pipeline results, driven below
  logic              decode_valid;
  logic              decode_corrected;
  logic              decode_uncorrectable;
  logic              decode_segment;
  logic              decode_turn_on;
  logic              arm_final;
  logic              segment_final;
  logic              read_idle;

  // An untrusted table can hold anything, so its lines step neither UNDERRUNS nor the ECC
  // counters, and leave LAST_BAD_EVENT alone. REJECTS still counts, because the trigger spacing
  // does not depend on the table. The flag comes from the register file and is registered here.
  logic              counting;

  always_ff @(posedge clk_dp) counting <= table_trusted;

  // ============================================================================
  // Next state
  // ============================================================================
  logic              n_enabled;
  logic              n_waiting;
  logic [1:0][1:0]   n_half_state;
  logic [1:0][11:0]  n_half_record;
  logic [1:0]        n_half_consumed;
  logic              n_head;
  logic [1:0]        n_queued;
  logic              n_newest;
  logic [9:0]        n_event_number;
  logic [9:0]        n_fetch_event;
  logic [11:0]       n_holdoff;
  logic              n_running;
  logic              n_running_valid;
  logic              n_running_half;
  logic [9:0]        n_running_event;
  logic [10:0]       n_running_length_m1;
  logic [15:0]       n_running_slot;
  logic [10:0]       n_running_base;
  logic [10:0]       n_sample;
  logic              n_running_invalid;
  logic [3:0]        n_next_segment;
  logic              n_segment_request;
  logic              n_segment_loaded;
  logic              n_segment_bad;
  logic              n_arming;
  logic              n_arm_half;
  logic              n_arm_bad;
  logic              n_armed;
  logic              n_armed_half;
  logic              n_armed_bad;
  logic [1:0]        n_hold_count;
  logic [15:0]       n_count_corrected;
  logic [15:0]       n_count_uncorrectable;
  logic [15:0]       n_count_underruns;
  logic [15:0]       n_count_rejects;
  logic [9:0]        n_last_bad_event;
  logic              n_fetch_req_toggle;
  logic              n_fetch_half;
  logic [11:0]       n_fetch_record;

  // decisions visible to the read scheduler and the broadcast
  logic              arm_start;
  logic              flush;
  logic              hold_now;
  logic              swap_now;
  logic              invalid_now;

  logic [11:0]       start_delay;
  logic              trigger_accept;
  logic              taken;
  logic              taken_half;
  logic              start_valid;
  logic              target_ok;
  logic              target_half;
  logic              free_half;
  logic              request_half;

  logic              consume;
  logic              consume_half;
  logic              start_now;
  logic signed [15:0] start_due;
  logic              flush_pipe;

  // Boundary of the next segment, and the one after it ready for the swap.
  // Boundaries at least MIN_SEGMENT apart leave the second register time to
  // follow next_segment. Segment 0 is swapped in at sample 0, like any other.
  logic [10:0] boundary_after;

  always_ff @(posedge clk_dp) begin
    boundary_after <= 11'h7FF;
    for (int k = 0; k < SEGMENTS - 1; k++)
      if (next_segment == 4'(k)) boundary_after <= seg_start[k + 1];
    if (start_now)
      segment_boundary <= 11'd0;
    else if (running && window_last && swap_now)
      segment_boundary <= boundary_after;
    flush_pipe <= flush;
  end

  // ============================================================================
  // Lines waiting for their start
  // ============================================================================
  // Every line starts LATENCY - GEN_LEAD slots after its trigger, so waiting
  // lines leave in trigger order. Lines count in line_slot, the REFCLK count of
  // the link. 64 entries hold all the lines that a 12-bit
  // LATENCY can keep waiting at the closest trigger spacing of T_INIT + 1.
  typedef struct packed {
    logic        has_half;
    logic        half;
    logic [9:0]  number;
    logic [10:0] length_m1;
    logic [15:0] start;
    logic [15:0] trigger_slot;
  } line_entry_t;

  (* ram_style = "distributed" *)
  line_entry_t line_queue [64];
  line_entry_t next_line;
  line_entry_t push_entry;
  logic [5:0]  queue_read;
  logic [5:0]  queue_write;
  logic [6:0]  queue_count;
  logic        pending;
  logic        due;
  logic        push;
  logic        pop;

  always_ff @(posedge clk_dp) begin
    if (push) line_queue[queue_write] <= push_entry;
  end

  always_ff @(posedge clk_dp) begin
    if (rst_dp || !enabled) begin
      queue_read  <= 6'd0;
      queue_write <= 6'd0;
      queue_count <= 7'd0;
    end else begin
      if (push) queue_write <= queue_write + 6'd1;
      if (pop)  queue_read  <= queue_read + 6'd1;
      queue_count <= queue_count + 7'(push) - 7'(pop);
    end
  end

  // The start test is registered. It is used on the last beam of a window,
  // never the cycle after a push or a pop.
  always_ff @(posedge clk_dp) begin
    due <= start_due >= 0;
  end

  assign next_line = line_queue[queue_read];
  assign pending   = queue_count != 7'd0;
  assign start_due = line_slot - next_line.start;
  assign start_now = pending && window_last && due;

  assign start_delay = (cfg.latency >= 12'(GEN_LEAD + MIN_START))
                     ? cfg.latency - 12'(GEN_LEAD + MIN_START) : 12'd0;

  always_comb begin
    n_enabled             = cfg.enable;
    n_waiting             = waiting;
    n_half_state          = half_state;
    n_half_record         = half_record;
    n_half_consumed       = half_consumed;
    n_head                = head;
    n_queued              = queued;
    n_newest              = newest;
    n_event_number        = event_number;
    n_fetch_event         = fetch_event;
    n_holdoff             = holdoff;
    n_running             = running;
    n_running_valid       = running_valid;
    n_running_half        = running_half;
    n_running_event       = running_event;
    n_running_length_m1   = running_length_m1;
    n_running_slot        = running_slot;
    n_running_base        = running_base;
    n_sample              = sample;
    n_running_invalid     = running_invalid;
    n_next_segment        = next_segment;
    n_segment_request     = 1'b0;
    n_segment_loaded      = segment_loaded;
    n_segment_bad         = segment_bad;
    n_arming              = arming;
    n_arm_half            = arm_half;
    n_arm_bad             = arm_bad;
    n_armed               = armed;
    n_armed_half          = armed_half;
    n_armed_bad           = armed_bad;
    n_hold_count          = hold_count;
    n_count_corrected     = count_corrected;
    n_count_uncorrectable = count_uncorrectable;
    n_count_underruns     = count_underruns;
    n_count_rejects       = count_rejects;
    n_last_bad_event      = last_bad_event;
    n_fetch_req_toggle    = fetch_req_toggle;
    n_fetch_half          = fetch_half;
    n_fetch_record        = fetch_record;

    arm_start      = 1'b0;
    flush          = 1'b0;
    trigger_accept = 1'b0;
    taken          = 1'b0;
    taken_half     = 1'b0;
    start_valid    = 1'b0;
    target_ok      = 1'b0;
    target_half    = 1'b0;
    free_half      = 1'b0;
    request_half   = 1'b0;
    consume        = 1'b0;
    consume_half   = 1'b0;
    push           = 1'b0;
    pop            = 1'b0;
    push_entry     = '0;

    // ---------------------------------------------------------------- fetch completion
    if (rst_mem_sync) begin
      n_waiting = 1'b0;
      for (int h = 0; h < 2; h++)
        if (n_half_state[h] == HALF_FETCHING)
          n_half_state[h] = n_half_consumed[h] ? HALF_FREE : HALF_PENDING;
    end else if (waiting && done_sync == fetch_req_toggle) begin
      n_waiting = 1'b0;
      if (n_half_state[fetch_half] == HALF_FETCHING)
        n_half_state[fetch_half] = n_half_consumed[fetch_half] ? HALF_FREE : HALF_READY;
    end

    // ---------------------------------------------------------------- phase jump
    // A trigger off the free-running phase skips phase steps. The rings stop
    // for as many cycles, which keeps each beam on its phase, so an armed
    // state and a running line survive. An arm in flight runs on, because its
    // messages carry their own beam.
    hold_now = hold_count != 2'd0 || (trigger && skew != 2'd0);
    if (trigger && skew != 2'd0) begin
      n_hold_count = skew - 2'd1;
    end else if (hold_count != 2'd0) begin
      n_hold_count = hold_count - 2'd1;
    end

    // ---------------------------------------------------------------- line body
    swap_now    = running && next_segment <= 4'(SEGMENTS - 1)
               && sample == segment_boundary;
    invalid_now = running_invalid
               || (swap_now && (segment_bad || !segment_loaded));

    // slots left before a trigger is accepted again
    if (phase == 2'd0 && holdoff != 12'd0) n_holdoff = holdoff - 12'd1;

    if (running && window_last) begin
      n_running_invalid = n_running_invalid || invalid_now;
      if (invalid_now && !running_invalid && counting) n_last_bad_event = running_event;
      if (swap_now) begin
        n_next_segment    = next_segment + 4'd1;
        n_segment_loaded  = 1'b0;
        n_segment_bad     = 1'b0;
        if (running_valid && next_segment < 4'(SEGMENTS - 1)
            && boundary_after <= running_length_m1)
          n_segment_request = 1'b1;
      end
      if (sample == running_length_m1) begin
        n_running = 1'b0;
        if (running_valid) n_half_state[running_half] = HALF_FREE;
        if (!read_idle) flush = 1'b1;
      end else begin
        n_sample       = sample + 11'd1;
        n_running_slot = running_slot + 16'd1;
      end
    end

    // ---------------------------------------------------------------- line start
    if (start_now) begin
      start_valid = next_line.has_half && armed && armed_half == next_line.half;
      pop                 = 1'b1;
      n_running           = 1'b1;
      n_running_valid     = start_valid;
      n_running_half      = next_line.half;
      n_running_event     = next_line.number;
      n_running_length_m1 = next_line.length_m1;
      n_running_slot      = next_line.trigger_slot + 16'(cfg.latency);
      n_running_base      = next_line.trigger_slot[10:0];
      n_sample            = 11'd0;
      n_next_segment      = 4'd0;
      n_segment_loaded    = start_valid;
      n_segment_bad       = 1'b0;
      n_running_invalid   = !start_valid || armed_bad;
      if (!start_valid) begin
        if (counting) begin
          n_count_underruns = saturating_increment(count_underruns);
          n_last_bad_event  = next_line.number;
        end
        consume      = next_line.has_half;
        consume_half = next_line.half;
      end else begin
        if (armed_bad && counting) n_last_bad_event = next_line.number;
      end
      n_armed = 1'b0;
    end

    // ---------------------------------------------------------------- fetch assignment
    // Placed ahead of the trigger, which takes the half queued here. A half freed in the
    // cycle before a trigger, as at a line end, then goes to that trigger's event.
    free_half = half_state[0] == HALF_FREE ? 1'b0 : 1'b1;
    if (enabled && next_record_event == fetch_event && half_state[free_half] == HALF_FREE) begin
      n_half_state[free_half]    = HALF_PENDING;
      n_half_record[free_half]   = next_record;
      n_half_consumed[free_half] = 1'b0;
      if (n_queued == 2'd0) n_head = free_half;
      n_queued      = n_queued + 2'd1;
      n_newest      = free_half;
      n_fetch_event = next_event(fetch_event, cfg.event_count);
    end

    // ---------------------------------------------------------------- trigger
    if (trigger && enabled) begin
      n_event_number = next_event(event_number, cfg.event_count);
      if (n_queued != 2'd0) begin
        taken      = 1'b1;
        taken_half = n_head;
        n_head     = ~n_head;
        n_queued   = n_queued - 2'd1;
      end else begin
        n_fetch_event = next_event(fetch_event, cfg.event_count);
      end

      trigger_accept = holdoff == 12'd0;

      if (trigger_accept) begin
        push                    = 1'b1;
        push_entry.has_half     = taken;
        push_entry.half         = taken_half;
        push_entry.number       = event_number;
        push_entry.length_m1    = next_length_m1;
        push_entry.start        = line_slot + 16'(start_delay);
        push_entry.trigger_slot = line_slot;
        n_holdoff               = 12'(next_length_m1) + 12'(T_INIT);
      end else begin
        n_count_rejects  = saturating_increment(count_rejects);
        n_last_bad_event = event_number;
        consume      = taken;
        consume_half = taken_half;
      end
    end

    // Free a half whose event was used up without a line. A half still being
    // fetched is freed when its fetch completes.
    if (consume) begin
      if (n_half_state[consume_half] == HALF_FETCHING) n_half_consumed[consume_half] = 1'b1;
      else                                             n_half_state[consume_half]    = HALF_FREE;
      if (n_armed && n_armed_half == consume_half) n_armed = 1'b0;
      if (n_arming && n_arm_half == consume_half) begin
        n_arming = 1'b0;
        flush    = 1'b1;
      end
    end

    // ---------------------------------------------------------------- coefficient errors
    if (decode_valid) begin
      if (decode_corrected && counting)
        n_count_corrected = saturating_increment(count_corrected);
      // Block 3 is read at every load, and its errors spoil the line only
      // when the turn-on samples are used.
      if (decode_uncorrectable) begin
        if (counting) n_count_uncorrectable = saturating_increment(count_uncorrectable);
        if (decode_segment)                       n_segment_bad = 1'b1;
        else if (!decode_turn_on || arm_aperture) n_arm_bad     = 1'b1;
      end
    end
    if (segment_final) n_segment_loaded = 1'b1;

    // ---------------------------------------------------------------- arm
    if (arm_final && n_arming) begin
      n_arming     = 1'b0;
      n_armed      = 1'b1;
      n_armed_half = n_arm_half;
      n_armed_bad  = n_arm_bad;
    end

    // Taken from registered state only. Triggers and line starts, which could
    // consume the target, never fall on ARM_START_PHASE or are excluded.
    if (pending) begin
      target_ok   = next_line.has_half;
      target_half = next_line.half;
    end else begin
      target_ok   = queued != 2'd0;
      target_half = head;
    end
    if (enabled && target_ok && !armed && !arming && !running
        && half_state[target_half] == HALF_READY && !half_consumed[target_half]
        && read_idle && !flush_pipe && hold_count == 2'd0 && !trigger && !start_now
        && phase == 2'(ARM_START_PHASE)) begin
      arm_start  = 1'b1;
      n_arming   = 1'b1;
      n_arm_half = target_half;
      n_arm_bad  = 1'b0;
    end

    // ---------------------------------------------------------------- fetch request
    if (half_state[0] == HALF_PENDING && half_state[1] == HALF_PENDING)
      request_half = ~newest;
    else
      request_half = half_state[1] == HALF_PENDING;
    if (!waiting && guard == 4'd0 && !rst_mem_sync && !trigger && !start_now
        && half_state[request_half] == HALF_PENDING) begin
      n_half_state[request_half] = HALF_FETCHING;
      n_waiting          = 1'b1;
      n_fetch_half       = request_half;
      n_fetch_record     = half_record[request_half];
      n_fetch_req_toggle = ~fetch_req_toggle;
    end

    // ---------------------------------------------------------------- disabled
    if (!enabled) begin
      for (int h = 0; h < 2; h++) begin
        n_half_state[h]    = HALF_FREE;
        n_half_consumed[h] = 1'b0;
      end
      n_queued        = 2'd0;
      n_head          = 1'b0;
      n_event_number  = 10'd0;
      n_fetch_event   = 10'd0;
      n_holdoff       = 12'd0;
      n_running       = 1'b0;
      n_arming        = 1'b0;
      n_armed         = 1'b0;
      flush           = !read_idle;
    end
  end

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      enabled             <= 1'b0;
      waiting             <= 1'b0;
      half_state          <= {2{HALF_FREE}};
      half_record         <= '0;
      half_consumed       <= 2'b00;
      head                <= 1'b0;
      queued              <= 2'd0;
      newest              <= 1'b0;
      event_number        <= 10'd0;
      fetch_event         <= 10'd0;
      holdoff             <= 12'd0;
      running             <= 1'b0;
      running_valid       <= 1'b0;
      running_half        <= 1'b0;
      running_event       <= 10'd0;
      running_length_m1   <= 11'd0;
      running_slot        <= 16'd0;
      running_base        <= 11'd0;
      sample              <= 11'd0;
      running_invalid     <= 1'b0;
      next_segment        <= 4'd1;
      segment_request     <= 1'b0;
      segment_loaded      <= 1'b0;
      segment_bad         <= 1'b0;
      arming              <= 1'b0;
      arm_half            <= 1'b0;
      arm_bad             <= 1'b0;
      arm_aperture        <= 1'b0;
      armed               <= 1'b0;
      armed_half          <= 1'b0;
      armed_bad           <= 1'b0;
      hold_count          <= 2'd0;
      count_corrected     <= 16'd0;
      count_uncorrectable <= 16'd0;
      count_underruns     <= 16'd0;
      count_rejects       <= 16'd0;
      last_bad_event      <= 10'd0;
      fetch_req_toggle    <= 1'b0;
      fetch_half          <= 1'b0;
      fetch_record        <= 12'd0;
    end else begin
      enabled             <= n_enabled;
      waiting             <= n_waiting;
      half_state          <= n_half_state;
      half_record         <= n_half_record;
      half_consumed       <= n_half_consumed;
      head                <= n_head;
      queued              <= n_queued;
      newest              <= n_newest;
      event_number        <= n_event_number;
      fetch_event         <= n_fetch_event;
      holdoff             <= n_holdoff;
      running             <= n_running;
      running_valid       <= n_running_valid;
      running_half        <= n_running_half;
      running_event       <= n_running_event;
      running_length_m1   <= n_running_length_m1;
      running_slot        <= n_running_slot;
      running_base        <= n_running_base;
      sample              <= n_sample;
      running_invalid     <= n_running_invalid;
      next_segment        <= n_next_segment;
      segment_request     <= n_segment_request;
      segment_loaded      <= n_segment_loaded;
      segment_bad         <= n_segment_bad;
      arming              <= n_arming;
      arm_half            <= n_arm_half;
      arm_bad             <= n_arm_bad;
      if (arm_start) arm_aperture <= cfg.aperture_enable;
      armed               <= n_armed;
      armed_half          <= n_armed_half;
      armed_bad           <= n_armed_bad;
      hold_count          <= n_hold_count;
      count_corrected     <= n_count_corrected;
      count_uncorrectable <= n_count_uncorrectable;
      count_underruns     <= n_count_underruns;
      count_rejects       <= n_count_rejects;
      last_bad_event      <= n_last_bad_event;
      fetch_req_toggle    <= rst_mem_sync ? 1'b0 : n_fetch_req_toggle;
      fetch_half          <= n_fetch_half;
      fetch_record        <= n_fetch_record;
    end
  end

  // ============================================================================
  // Coefficient read and decode
  // ============================================================================
  // side band of a read: segment boundary word, block of a load word, element, last read
  typedef struct packed {
    logic       segment;
    logic [2:0] block;
    logic [5:0] element;
    logic       last;
  } read_side_t;

  logic        read_valid;
  logic [10:0] read_addr;
  read_side_t  read_side;
  logic [7:0]  read_count;
  logic [2:0]  read_block;
  logic        arm_reading;
  logic        segment_reading;
  logic        read_half;
  logic [3:0]  read_segment;

  logic        buffer_valid;
  read_side_t  buffer_side;
  logic [71:0] buffer_word;
  logic        word_valid;
  read_side_t  word_side;
  logic [71:0] word_data;
  read_side_t  decode_side;
  ecc_result_t decode_result;
  logic        decode_busy;

  always_ff @(posedge clk_dp) begin
    if (rst_dp || flush_pipe) begin
      arm_reading     <= 1'b0;
      segment_reading <= 1'b0;
      read_valid      <= 1'b0;
      read_count      <= 8'd0;
    end else begin
      read_valid <= 1'b0;
      if (arm_start) begin
        arm_reading <= 1'b1;
        read_half   <= n_arm_half;
        read_count  <= 8'd0;
        read_block  <= 3'd0;
      end else if (segment_request && running) begin
        segment_reading <= 1'b1;
        read_half       <= running_half;
        read_segment    <= next_segment;
        read_count      <= 8'd0;
      end

      if (arm_reading) begin
        // Blocks 0, 1, 2, 4 and 3 of one element in turn. The four messages
        // formed at block 3 leave during the next element's blocks 0 to 2.
        read_valid             <= 1'b1;
        read_addr              <= {read_half, 4'(read_block), read_count[5:0]};
        read_side.segment      <= 1'b0;
        read_side.block        <= read_block;
        read_side.element      <= read_count[5:0];
        read_side.last         <= read_count[5:0] == 6'h3F && read_block == 3'(TURN_ON_BLOCK);
        case (read_block)
          3'd2:                 read_block <= 3'(SEGMENT_BLOCK);
          3'(SEGMENT_BLOCK):    read_block <= 3'(TURN_ON_BLOCK);
          3'(TURN_ON_BLOCK): begin
            read_block <= 3'd0;
            read_count <= read_count + 8'd1;
            if (read_count[5:0] == 6'h3F) arm_reading <= 1'b0;
          end
          default:              read_block <= read_block + 3'd1;
        endcase
      end else if (segment_reading) begin
        read_valid             <= 1'b1;
        read_addr              <= {read_half, 4'(SEGMENT_BLOCK) + read_segment, read_count[5:0]};
        read_side.segment      <= 1'b1;
        read_side.block        <= 3'(SEGMENT_BLOCK);
        read_side.element      <= read_count[5:0];
        read_side.last         <= read_count[5:0] == 6'h3F;
        read_count             <= read_count + 8'd1;
        if (read_count[5:0] == 6'h3F) segment_reading <= 1'b0;
      end
    end
  end

  coef_buffer buffer (
    .wr_clk  (clk_mem),
    .wr_en   (buf_wr_en),
    .wr_addr (buf_wr_addr),
    .wr_data (buf_wr_data),
    .rd_clk  (clk_dp),
    .rd_addr (read_addr),
    .rd_data (buffer_word)
  );

  // block RAM output is registered once in fabric before the decoder
  always_ff @(posedge clk_dp) begin
    if (rst_dp || flush_pipe) begin
      buffer_valid <= 1'b0;
      word_valid   <= 1'b0;
    end else begin
      buffer_valid <= read_valid;
      word_valid   <= buffer_valid;
    end
    buffer_side <= read_side;
    word_side   <= buffer_side;
    word_data   <= buffer_word;
  end

  gen_ecc_decode #(.SIDE($bits(read_side_t))) decoder (
    .clk        (clk_dp),
    .rst        (rst_dp),
    .flush      (flush_pipe),
    .in_valid   (word_valid),
    .in_side    (word_side),
    .in_word    (word_data),
    .busy       (decode_busy),
    .out_valid  (decode_valid),
    .out_side   (decode_side),
    .out_result (decode_result)
  );

  assign decode_corrected     = decode_result.corrected;
  assign decode_uncorrectable = decode_result.uncorrectable;
  assign decode_segment       = decode_side.segment;
  assign decode_turn_on       = !decode_side.segment && decode_side.block == 3'(TURN_ON_BLOCK);

  // ============================================================================
  // Message assembly and root broadcast
  // ============================================================================
  logic [2:0][63:0] initial_word;
  logic [2:0][63:0] held_message;
  logic [1:0]       held_count;
  logic [5:0]       held_element;
  logic             held_last;
  logic [191:0]     initial_value;
  logic [3:0][63:0] message;
  bus_t             root;
  bus_t             root_next;

  // beam b message: {turn-on, s0, d0} from block 3 and the 48-bit initial field
  assign initial_value = {initial_word[2], initial_word[1], initial_word[0]};

  logic [63:0]                   decoded_data;
  logic [3:0][TURN_ON_BITS-1:0]  turn_on;
  logic                          segment_message;

  assign decoded_data    = decode_result.data;
  assign segment_message = decode_valid && (decode_side.segment
                                            || decode_side.block == 3'(SEGMENT_BLOCK));

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      turn_on[b] = arm_aperture ? {|decoded_data[16*b+11 +: 5], decoded_data[16*b +: 11]} : '0;
      message[b] = {(64 - TURN_ON_LSB - TURN_ON_BITS)'(0), turn_on[b], initial_value[48*b +: 48]};
    end
  end

  always_ff @(posedge clk_dp) begin
    if (rst_dp || flush_pipe) begin
      held_count <= 2'd0;
    end else if (decode_valid && decode_turn_on) begin
      held_message <= message[3:1];
      held_count   <= 2'd3;
      held_element <= decode_side.element;
      held_last    <= decode_side.last;
    end else if (held_count != 2'd0) begin
      held_message <= {64'd0, held_message[2:1]};
      held_count   <= held_count - 2'd1;
    end
    if (decode_valid && !decode_side.segment && decode_side.block < 3'd3)
      initial_word[decode_side.block[1:0]] <= decode_result.data;
  end

  assign arm_final     = held_count == 2'd1 && held_last;
  assign segment_final = decode_valid && decode_side.segment && decode_side.last;
  assign read_idle     = !arm_reading && !segment_reading && !read_valid && !buffer_valid
                      && !word_valid && !decode_busy && !decode_valid
                      && held_count == 2'd0;

  always_comb begin
    root_next           = '0;
    if (segment_message) begin
      root_next.load    = 1'b1;
      root_next.segment = 1'b1;
      root_next.element = decode_side.element;
      root_next.data    = decode_result.data;
    end else if (decode_valid && decode_turn_on) begin
      root_next.load    = 1'b1;
      root_next.element = decode_side.element;
      root_next.beam    = 2'd0;
      root_next.data    = message[0];
    end else if (held_count != 2'd0) begin
      root_next.load    = 1'b1;
      root_next.element = held_element;
      root_next.beam    = 2'd0 - held_count;
      root_next.data    = held_message[0];
    end
    if (flush_pipe) root_next.load = 1'b0;
    root_next.hold      = hold_now;
    root_next.step      = running && !hold_now;
    root_next.swap      = swap_now && !hold_now;
    root_next.ring_beam = window_beam;
    // The delay lines are written by slot, which runs index_offset ahead of line_slot.
    root_next.line_base = running_base + index_offset[10:0];
    root_next.sample    = sample;

    // An initial message is written to the word of its own beam, also in the
    // hold cycles of a phase jump. No line runs during an arm, so no beam is
    // stepped out of turn.
    if (root_next.load && !root_next.segment) begin
      root_next.ring_beam = root_next.beam;
      root_next.hold      = 1'b0;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk_dp) begin
    if (!rst_dp && root_next.load && !root_next.segment && running)
      $error("initial message for element %0d while a line runs", root_next.element);
    if (!rst_dp && !flush_pipe && segment_message && held_count != 2'd0)
      $error("segment word of element %0d meets a held initial message", decode_side.element);
  end
`endif

  // ---------------------------------------------------------------- fan-out tree
  // The root register stands for the broadcast cycle G0, the four copies
  // below for G1; each group registers its own copy again.
  always_ff @(posedge clk_dp) begin
    root <= root_next;
    for (int q = 0; q < 4; q++) bus[q] <= root;
  end

  // ============================================================================
  // Tag and status
  // ============================================================================
  tag_t tag_root;
  tag_t tag_stage [2];

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      tag_root     <= '0;
      tag_stage[0] <= '0;
      tag_stage[1] <= '0;
      tap_tag      <= '0;
    end else begin
      tag_root.valid        <= running && !hold_now;
      tag_root.beam         <= window_beam;
      tag_root.first        <= running && sample == 11'd0;
      tag_root.last         <= running && sample == running_length_m1;
      tag_root.event_number <= running ? running_event : 10'd0;
      tag_root.invalid      <= running && invalid_now;
      tag_root.slot         <= running_slot;
      tag_stage[0]          <= tag_root;
      tag_stage[1]          <= tag_stage[0];
      tap_tag               <= tag_stage[1];
    end
  end

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      gen_stat <= '0;
    end else begin
      gen_stat.trig_phase_error  <= phase_error;
      gen_stat.ecc_corrected     <= count_corrected;
      gen_stat.ecc_uncorrectable <= count_uncorrectable;
      gen_stat.underruns         <= count_underruns;
      gen_stat.rejects           <= count_rejects;
      gen_stat.last_bad_event    <= last_bad_event;
      gen_stat.event_number      <= event_number;
      gen_stat.line_active       <= running;
      gen_stat.armed             <= armed;
    end
  end

endmodule
