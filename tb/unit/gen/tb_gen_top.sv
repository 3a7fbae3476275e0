// ============================================================================
// tb_gen_top.sv : generator unit testbench with delay law reference
// ============================================================================

module tb_gen_top;
  import bf_pkg::*;

  // ============================================================================
  // Settings
  // ============================================================================
  localparam int LATENCY        = 24;
  localparam int LONG_LATENCY   = 600;
  localparam int HALVES_LATENCY = 640;
  // largest LATENCY with every line armed at the minimum spacing, 2P - n + 17
  localparam int SPACING        = LINE_LENGTH + T_INIT;
  localparam int EDGE_LATENCY   = 2 * SPACING - LINE_LENGTH + 17;
  localparam int LEAD           = gen_pkg::GEN_LEAD;
  localparam int EVENT_COUNT    = 16;
  localparam int LINE_LENGTH    = 400;
  localparam int REC_CORRECT    = 900;
  localparam int REC_SEGMENT    = 901;
  localparam int REC_INITIAL    = 902;
  localparam int REC_TURN_ON    = 903;

  typedef enum int { VALID, UNDERRUN, REJECT, BAD_INITIAL, BAD_SEGMENT2, IGNORED } outcome_e;

  // ============================================================================
  // Clocks, resets and DUT
  // ============================================================================
  logic clk_dp;
  logic clk_mem;

  initial begin
    clk_dp = 1'b0;
    forever #6.25 clk_dp = ~clk_dp;
  end

  initial begin
    clk_mem = 1'b0;
    forever #5.0 clk_mem = ~clk_mem;
  end

  // rst_dp also enters the mem side through reset_sync, which asserts it
  // asynchronously there, as the top level does
  /* verilator lint_off SYNCASYNCNET */
  logic rst_dp  = 1'b1;
  /* verilator lint_on SYNCASYNCNET */
  logic rst_mem = 1'b1;
  logic rst_mem_sync;
  logic rst_dp_sync;

  reset_sync mem_to_dp (.clk(clk_dp),  .rst_in(rst_mem), .rst_out(rst_mem_sync));
  reset_sync dp_to_mem (.clk(clk_mem), .rst_in(rst_dp),  .rst_out(rst_dp_sync));

  cfg_t        cfg;
  logic        trig_in = 1'b0;
  // renumber verdict of the left ADC side for each cut, as its handover would give it
  logic [3:1]  move_renumber = '1;
  logic        evt_we = 1'b0;
  logic [9:0]  evt_addr = '0;
  logic [35:0] evt_wdata = '0;
  logic [1:0]  phase;
  logic [1:0]  phase_next;
  logic [15:0] slot;
  logic [15:0] line_slot;
  logic [15:0] index_offset;
  logic [ELEMENTS-1:0][D_INT-1:0]     tap_addr;
  logic [ELEMENTS-1:0][FRAC_BITS-1:0] tap_frac;
  logic [ELEMENTS-1:0]                tap_off;
  tag_t        tap_tag;
  gen_stat_t   gen_stat;
  logic        table_trusted = 1'b1;
  logic        fetch_req_toggle;
  logic        fetch_half;
  logic [11:0] fetch_record;
  logic        fetch_done_toggle;
  logic        buf_wr_en;
  logic [10:0] buf_wr_addr;
  logic [71:0] buf_wr_data;

  gen_top dut (.*);

  // +break_beam gives a copy of group 0 initial messages on the wrong ring beam, which its
  // assertion must report
  logic                      break_beam;
  gen_pkg::bus_t             spare_bus;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][D_INT-1:0]     spare_addr;
  logic [3:0][FRAC_BITS-1:0] spare_frac;
  logic [3:0]                spare_off;
  /* verilator lint_on UNUSEDSIGNAL */

  initial break_beam = $test$plusargs("break_beam");

  always_comb begin
    spare_bus = dut.bus[0];
    if (break_beam && spare_bus.load && !spare_bus.segment) spare_bus.ring_beam = spare_bus.beam + 2'd1;
  end

  gen_group #(.GROUP(0)) spare (
    .clk      (clk_dp),
    .rst      (rst_dp),
    .bus      (spare_bus),
    .tap_addr (spare_addr),
    .tap_frac (spare_frac),
    .tap_off  (spare_off)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("%0t ERROR %s", $time, text);
    if (errors > 20) $fatal(1, "too many errors");
  endtask

  // phase_next is what the units far from the slot timer register as their own copy of phase,
  // so it must equal phase one cycle later in every cycle, reset and TRIG moves included.
  logic [1:0] phase_next_q;
  int         phase_next_checks;

  initial phase_next_checks = 0;

  always @(posedge clk_dp) begin
    if (phase_next_checks > 0 && phase !== phase_next_q)
      fail($sformatf("phase %0d differs from phase_next %0d of the cycle before", phase, phase_next_q));
    phase_next_q      <= phase_next;
    phase_next_checks <= phase_next_checks + 1;
  end

  // ============================================================================
  // Coefficient records
  // ============================================================================
  function automatic logic [63:0] record_data(input int record, input int word);
    logic [63:0] x;
    x = 64'(record) * 64'h9E3779B97F4A7C15 + 64'(word) * 64'hC2B2AE3D27D4EB4F + 64'h165667B19E3779F9;
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

  // Turn-on words of block 3: samples inside and beyond the line, 0, and values of
  // 2,048 and more with bit 11 or only higher bits set, which never turn on.
  function automatic logic [63:0] turn_on_word(input int record, input int element);
    logic [63:0] x;
    logic [63:0] word;
    x = record_data(record, 192 + element);
    for (int b = 0; b < 4; b++) begin
      case (x[16*b+13 +: 3])
        3'd0:    word[16*b +: 16] = 16'd0;
        3'd1:    word[16*b +: 16] = {5'b00001, x[16*b +: 11]};
        3'd2:    word[16*b +: 16] = {1'b1, 4'd0, x[16*b +: 11]};
        3'd3:    word[16*b +: 16] = 16'(x[16*b +: 9]) + 16'd200;
        default: word[16*b +: 16] = 16'(x[16*b +: 9]);
      endcase
    end
    return word;
  endfunction

  function automatic logic [63:0] stored_data(input int record, input int word);
    return (word >= 192 && word < 256) ? turn_on_word(record, word - 192) : record_data(record, word);
  endfunction

  // error pattern stored in SDRAM, one or two flipped bits
  function automatic logic [71:0] record_error(input int record, input int word);
    case (record)
      REC_CORRECT: case (word)
                     0 * 64 + 5:  return 72'd1 << 17;
                     4 * 64 + 10: return 72'd1 << 66;
                     5 * 64 + 20: return 72'd1 << 71;
                     default:     return '0;
                   endcase
      REC_SEGMENT: return (word == 6 * 64 + 7)  ? (72'd1 << 3) | (72'd1 << 40) : '0;
      REC_INITIAL: return (word == 1 * 64 + 33) ? (72'd1 << 9) | (72'd1 << 68) : '0;
      REC_TURN_ON: return (word == 3 * 64 + 20) ? (72'd1 << 30) | (72'd1 << 52) : '0;
      default:     return '0;
    endcase
  endfunction

  // events whose record has an uncorrectable turn-on word, none outside the aperture runs
  logic [EVENT_COUNT-1:0] turn_on_errors = '0;

  function automatic int event_record(input int number);
    if (turn_on_errors[number]) return REC_TURN_ON;
    case (number)
      8:       return REC_CORRECT;
      9:       return REC_SEGMENT;
      10:      return REC_INITIAL;
      default: return 16 + number;
    endcase
  endfunction

  int event_length [EVENT_COUNT];

  // ============================================================================
  // Memory side of the fetch handshake
  // ============================================================================
  logic       mem_rst;
  logic       req_sync;
  logic       req_seen;
  logic       mem_busy;
  int         mem_word;
  int         mem_wait;
  int         mem_record;
  logic       mem_half;
  int         fetch_delay = 40;

  assign mem_rst = rst_mem | rst_dp_sync;

  sync_bit req_synchronizer (.clk(clk_mem), .rst(mem_rst), .d(fetch_req_toggle), .q(req_sync));

  always_ff @(posedge clk_mem) begin
    buf_wr_en <= 1'b0;
    if (mem_rst) begin
      req_seen          <= 1'b0;
      fetch_done_toggle <= 1'b0;
      mem_busy          <= 1'b0;
    end else if (!mem_busy && req_sync != req_seen) begin
      req_seen   <= req_sync;
      mem_busy   <= 1'b1;
      mem_word   <= 0;
      mem_wait   <= fetch_delay;
      mem_record <= int'(fetch_record);
      mem_half   <= fetch_half;
    end else if (mem_busy) begin
      if (mem_wait != 0) begin
        mem_wait <= mem_wait - 1;
      end else begin
        buf_wr_en   <= 1'b1;
        buf_wr_addr <= {mem_half, 10'(mem_word)};
        buf_wr_data <= ecc_encode(stored_data(mem_record, mem_word))
                     ^ record_error(mem_record, mem_word);
        mem_word    <= mem_word + 1;
        if (mem_word == 1023) begin
          mem_busy          <= 1'b0;
          fetch_done_toggle <= ~fetch_done_toggle;
        end
      end
    end
  end

  // ============================================================================
  // Reference delay law
  // ============================================================================
  function automatic int segment_of(input int sample);
    int k;
    k = 0;
    for (int i = 1; i < SEGMENTS; i++)
      if (sample >= int'(cfg.seg_start[i])) k = i;
    return k;
  endfunction

  typedef struct packed {
    outcome_e    outcome;
    int          number;
    int          record;
    int          length;
    logic [15:0] trigger_slot;
  } line_t;

  line_t       expected [$];
  line_t       line;
  logic        line_open;
  int          line_sample [4];
  logic [33:0] ref_d [ELEMENTS][4];
  logic [23:0] ref_s [ELEMENTS][4];
  int          lines_checked;
  // Phase moves as the slot timer must take them. The grid offset from the first trigger
  // after reset stays within -2 to 2 dp cycles, and every move back steps the sample
  // numbering one slot ahead of the line slots, so every later tap address carries one more.
  // A move onto the grid two cycles off is back exactly when move_renumber holds for its cut.
  logic        timer_locked = 1'b0;
  int          grid_offset  = 0;
  logic [15:0] moves_back   = '0;
  // a trigger off the phase inside a line delays the rest of it by a slot
  int          lead_slack;
  // taps already in flight at a phase jump leave on the moved phase
  int          jump_cycles;
  logic [1:0]  last_phase;
  logic        break_reference;
  // +break_turn_on moves one expected turn-on sample by one
  logic        break_turn_on;
  // +dump=<file> writes the taps of the first valid line for the model check
  string       dump_name;
  int          dump_file;
  int          dump_lines;
  int          samples_checked;
  // APERTURE_ENABLE as taken at the last arm, and of the line being checked
  logic        arm_mode;
  logic        line_aperture;
  int          aperture_lines;
  int          enables_off;
  int          enables_on;

  function automatic logic sample_invalid(input outcome_e outcome, input int sample);
    case (outcome)
      UNDERRUN, BAD_INITIAL: return 1'b1;
      BAD_SEGMENT2:          return sample >= int'(cfg.seg_start[2]);
      default:               return 1'b0;
    endcase
  endfunction

  task automatic start_reference(input int record, input int beam);
    logic [191:0] initial_value;
    for (int e = 0; e < ELEMENTS; e++) begin
      initial_value = {record_data(record, 128 + e), record_data(record, 64 + e),
                       record_data(record, e)};
      ref_d[e][beam] = {initial_value[48*beam +: 24], 10'd0};
      if (break_reference && e == 63 && beam == 3) ref_d[e][beam][15] ^= 1'b1;
      ref_s[e][beam] = initial_value[48*beam + 24 +: 24];
    end
  endtask

  task automatic step_reference(input int record, input int beam, input int sample);
    logic [63:0] word;
    logic [15:0] second;
    int          block;
    block = 4 + segment_of(sample);
    for (int e = 0; e < ELEMENTS; e++) begin
      word   = record_data(record, 64 * block + e);
      second = word[16*beam +: 16];
      ref_d[e][beam] = ref_d[e][beam] + 34'(ref_s[e][beam]);
      ref_s[e][beam] = ref_s[e][beam] + {{8{second[15]}}, second};
    end
  endtask

  // ---------------------------------------------------------------- tap checker
  task automatic check_taps();
    int          b;
    int          m;
    int          lead;
    logic [15:0] t;
    if (phase != last_phase + 2'd1) jump_cycles = gen_pkg::TAP_EDGES;
    last_phase = phase;
    if (!rst_dp && tap_tag.valid) begin
      b = int'(tap_tag.beam);
      if (tap_tag.beam != phase && jump_cycles == 0)
        fail($sformatf("tap of beam %0d on phase %0d", b, phase));
      if (tap_tag.first) begin
        if (b == 0) begin
          if (line_open) fail("line started before the previous one ended");
          if (expected.size() == 0) begin
            fail("line without an accepted trigger");
          end else begin
            line = expected.pop_front();
            line_open = 1'b1;
            lead_slack = 0;
          end
        end
        line_sample[b] = 0;
        if (b == 0) begin
          line_aperture = arm_mode;
          if (line_open && line_aperture && line.outcome == VALID) aperture_lines++;
        end
        if (line_open) start_reference(line.record, b);
      end else begin
        line_sample[b]++;
      end
      m = line_sample[b];
      if (line_open) begin
        t = line.trigger_slot;
        if (tap_tag.event_number != 10'(line.number))
          fail($sformatf("event %0d, expected %0d", tap_tag.event_number, line.number));
        if (tap_tag.slot != 16'(t + 16'(m) + 16'(cfg.latency)))
          fail($sformatf("tag slot %0d for sample %0d of trigger slot %0d", tap_tag.slot, m, t));
        // taps in flight at a move back leave in the trigger slot, which keeps the line slot
        // of the cut slot
        lead = int'($signed(16'(line_slot - (tap_tag.slot - 16'(LEAD)))));
        if (lead > lead_slack || lead < (jump_cycles != 0 ? -1 : 0))
          fail($sformatf("sample %0d beam %0d leaves in slot %0d, expected %0d",
                         m, b, line_slot, tap_tag.slot - 16'(LEAD)));
        if (tap_tag.last != (m == line.length - 1))
          fail($sformatf("last flag %0d at sample %0d of %0d", tap_tag.last, m, line.length));
        if (tap_tag.invalid != sample_invalid(line.outcome, m))
          fail($sformatf("invalid flag %0d at sample %0d of event %0d", tap_tag.invalid, m,
                         line.number));
        if (dump_file != 0 && line.outcome == VALID && dump_lines == 0) begin
          for (int e = 0; e < ELEMENTS; e++)
            $fdisplay(dump_file, "%0d %0d %0d %0d %0d %0d %0d", line.record, t, m, e, b,
                      tap_addr[e], tap_frac[e]);
        end
        if (!sample_invalid(line.outcome, m)) begin
          for (int e = 0; e < ELEMENTS; e++) begin
            if (tap_addr[e] != 11'(t + moves_back + 16'(ref_d[e][b][33:23]))
                || tap_frac[e] != ref_d[e][b][22:15]) begin
              fail($sformatf("event %0d sample %0d element %0d beam %0d: tap %0d.%0d, expected %0d.%0d",
                             line.number, m, e, b, tap_addr[e], tap_frac[e],
                             11'(t + moves_back + 16'(ref_d[e][b][33:23])), ref_d[e][b][22:15]));
              break;
            end
          end
          for (int e = 0; e < ELEMENTS; e++) begin
            logic [15:0] turn_on;
            logic        enable;
            turn_on = turn_on_word(line.record, e)[16*b +: 16];
            if (break_turn_on && e == 63 && b == 3) turn_on++;
            enable  = !line_aperture || m >= int'(turn_on);
            if (tap_off[e] !== !enable) begin
              fail($sformatf("event %0d sample %0d element %0d beam %0d: enable %0d, expected %0d (turn-on %0d)",
                             line.number, m, e, b, !tap_off[e], enable, turn_on));
              break;
            end
            if (enable) enables_on++;
            else          enables_off++;
          end
          samples_checked++;
        end
        step_reference(line.record, b, m);
        if (b == 3 && tap_tag.last) begin
          line_open = 1'b0;
          lines_checked++;
          if (dump_file != 0 && line.outcome == VALID) dump_lines++;
        end
      end
    end
    if (jump_cycles != 0) jump_cycles--;
  endtask

  always @(posedge clk_dp)
    if (dut.sequencer.arm_start) arm_mode <= cfg.aperture_enable;

  initial begin
    line_open       = 1'b0;
    lines_checked   = 0;
    samples_checked = 0;
    arm_mode        = 1'b0;
    line_aperture   = 1'b0;
    aperture_lines  = 0;
    enables_off     = 0;
    enables_on      = 0;
    lead_slack      = 0;
    jump_cycles     = 0;
    last_phase      = 2'd0;
    forever begin
      @(negedge clk_dp);
      check_taps();
    end
  end

  // ============================================================================
  // Stimulus helpers
  // ============================================================================
  int          expect_rejects = 0;
  int          expect_underruns = 0;
  int          expect_number = 0;
  logic        have_accepted = 1'b0;
  logic [15:0] accepted_slot;
  int          accepted_length;

  task automatic wait_slots(input int count);
    repeat (4 * count) @(negedge clk_dp);
  endtask

  // every phase move gives a one-cycle trig_phase_error pulse
  int phase_error_cycles;
  int phase_errors_before;

  initial begin
    phase_error_cycles = 0;
    forever begin
      @(negedge clk_dp);
      if (gen_stat.trig_phase_error) phase_error_cycles++;
    end
  end

  task automatic model_move(input int skew);
    logic back;
    back = timer_locked && skew != 0
           && (grid_offset + skew < 2 || grid_offset + skew == 2 && move_renumber[skew]);
    if (timer_locked && skew != 0) grid_offset = back ? grid_offset + skew : grid_offset + skew - 4;
    timer_locked = 1'b1;
    // the taps decided before the hold cycles still leave with the old count
    fork
      begin
        repeat (gen_pkg::TAP_EDGES + 1) @(negedge clk_dp);
        #1 moves_back = moves_back + 16'(back);
        if (index_offset != moves_back)
          fail($sformatf("%0d moves back counted by the slot timer, expected %0d", index_offset, moves_back));
      end
    join_none
  endtask

  // TRIG is launched so that the free-running phase would be skew in the cycle it is
  // taken, which moves the phase back by skew
  task automatic fire(input outcome_e outcome, input int skew = 0);
    line_t       l;
    logic [15:0] gap;
    logic        rule_reject;
    do @(negedge clk_dp); while (phase != 2'(skew + 2));
    trig_in = 1'b1;
    model_move(skew);
    if (skew != 0) lead_slack++;
    @(negedge clk_dp);
    @(negedge clk_dp);
    if (phase != 2'd0) fail($sformatf("trigger detected on phase %0d", phase));
    l.trigger_slot = line_slot;
    l.number       = expect_number;
    l.record       = event_record(expect_number);
    l.length       = event_length[expect_number];
    l.outcome      = outcome;
    if (outcome == IGNORED) begin
      $display("%0t trigger slot %0d while disabled", $time, slot);
      repeat (6) @(negedge clk_dp);
      trig_in = 1'b0;
      return;
    end
    gap = slot - accepted_slot;
    rule_reject = have_accepted && int'(gap) < accepted_length + T_INIT;
    if (rule_reject != (outcome == REJECT))
      fail($sformatf("scenario expects %s for event %0d but the gap is %0d",
                     outcome.name(), expect_number, gap));
    if (outcome == REJECT) begin
      expect_rejects++;
    end else begin
      expected.push_back(l);
      have_accepted   = 1'b1;
      accepted_slot   = slot;
      accepted_length = l.length;
      if (outcome == UNDERRUN) expect_underruns++;
    end
    $display("%0t trigger slot %0d event %0d %s", $time, slot, expect_number, outcome.name());
    expect_number = (expect_number + 1) % EVENT_COUNT;
    repeat (6) @(negedge clk_dp);
    trig_in = 1'b0;
  endtask

  // phase moves that fall inside an arm
  int moves_in_arm;

  initial begin
    moves_in_arm = 0;
    forever begin
      @(negedge clk_dp);
      if (dut.sequencer.trigger && dut.sequencer.skew != 2'd0 && dut.sequencer.arming)
        moves_in_arm++;
    end
  end

  // dp cycles from the arm of each valid line to its start
  longint cycle_count;
  longint armed_cycle;
  logic   armed_seen;

  initial begin
    cycle_count = 0;
    armed_cycle = 0;
    armed_seen  = 1'b0;
    forever begin
      @(posedge clk_dp);
      cycle_count++;
      if (dut.sequencer.armed && !armed_seen) armed_cycle = cycle_count;
      armed_seen = dut.sequencer.armed;
      if (dut.sequencer.start_now && dut.sequencer.start_valid)
        $display("%0t event %0d armed %0d cycles before its line starts", $time,
                 dut.sequencer.next_line.number, cycle_count - armed_cycle);
    end
  end

  // last slot before a trigger at the given spacing from the last accepted one
  task automatic wait_spacing(input int spacing);
    do @(negedge clk_dp); while (slot - accepted_slot != 16'(spacing - 1) || phase != 2'd1);
  endtask

  // trigger off the phase a number of cycles after the next arm starts
  task automatic fire_in_arm(input outcome_e outcome, input int cycles, input int skew);
    int limit;
    limit = 0;
    while (dut.sequencer.arming) @(negedge clk_dp);
    while (!dut.sequencer.arming && limit < 40000) begin
      @(negedge clk_dp);
      limit++;
    end
    if (limit >= 40000) fail("no arm started");
    repeat (cycles) @(negedge clk_dp);
    fire(outcome, skew);
  endtask

  // outcome of an accepted line that is armed in time, from the record of the next event
  function automatic outcome_e record_outcome();
    case (event_record(expect_number))
      REC_SEGMENT: return BAD_SEGMENT2;
      REC_INITIAL: return BAD_INITIAL;
      default:     return VALID;
    endcase
  endfunction

  task automatic write_event(input int number, input int length);
    event_length[number] = length;
    evt_we    = 1'b1;
    evt_addr  = 10'(number);
    evt_wdata = {13'd0, 11'(length - 1), 12'(event_record(number))};
    @(negedge clk_dp);
    evt_we    = 1'b0;
  endtask

  task automatic check_counts(input string where);
    @(negedge clk_dp);
    @(negedge clk_dp);
    if (int'(gen_stat.rejects) != expect_rejects)
      fail($sformatf("%s: %0d rejects, expected %0d", where, gen_stat.rejects, expect_rejects));
    if (int'(gen_stat.underruns) != expect_underruns)
      fail($sformatf("%s: %0d underruns, expected %0d", where, gen_stat.underruns,
                     expect_underruns));
    if (int'(gen_stat.event_number) != expect_number)
      fail($sformatf("%s: next event %0d, expected %0d", where, gen_stat.event_number,
                     expect_number));
  endtask

  task automatic wait_line_end();
    int limit;
    limit = 0;
    while ((line_open || expected.size() != 0) && limit < 20000) begin
      @(negedge clk_dp);
      limit++;
    end
    if (limit >= 20000) fail("line did not end");
  endtask

  task automatic wait_armed();
    int limit;
    limit = 0;
    while (!gen_stat.armed && limit < 40000) begin
      @(negedge clk_dp);
      limit++;
    end
    if (limit >= 40000) fail("event not armed");
  endtask

  task automatic reset_expectations();
    expected.delete();
    timer_locked     = 1'b0;
    grid_offset      = 0;
    moves_back       = '0;
    line_open        = 1'b0;
    have_accepted    = 1'b0;
    expect_rejects   = 0;
    expect_underruns = 0;
    expect_number    = 0;
  endtask

  // mem reset in the middle of a fetch, returning the request parity
  task automatic reset_mem_mid_fetch(output logic parity);
    int limit;
    limit = 0;
    while (!(mem_busy && mem_word > 300) && limit < 100000) begin
      @(posedge clk_mem);
      limit++;
    end
    if (limit >= 100000) fail("no fetch to interrupt");
    parity = fetch_req_toggle;
    @(negedge clk_mem);
    rst_mem = 1'b1;
    repeat (3) @(negedge clk_mem);
    rst_mem = 1'b0;
    $display("%0t mem reset in fetch, request parity %0d", $time, parity);
  endtask

  // ============================================================================
  // Scenario
  // ============================================================================
  logic parity;
  logic [1:0] parities_seen;
  int   first_aperture;
  int   uncorrectable_before;
  logic [15:0] first_slot;

  initial begin
    // +break_reference spoils one reference value to show that the checker fails
    break_reference = $test$plusargs("break_reference");
    break_turn_on   = $test$plusargs("break_turn_on");
    dump_file  = 0;
    dump_lines = 0;
    if ($value$plusargs("dump=%s", dump_name)) dump_file = $fopen(dump_name, "w");
    cfg = '0;
    cfg.latency     = 12'(LATENCY);
    cfg.event_count = 11'(EVENT_COUNT);
    for (int k = 1; k < SEGMENTS; k++) cfg.seg_start[k] = 11'(32 * k + 8);
    if (dump_file != 0) begin
      $fwrite(dump_file, "# seg_start");
      for (int k = 1; k < SEGMENTS; k++) $fwrite(dump_file, " %0d", cfg.seg_start[k]);
      $fwrite(dump_file, "\n");
    end

    repeat (10) @(negedge clk_dp);
    rst_mem = 1'b0;
    rst_dp  = 1'b0;
    for (int j = 0; j < EVENT_COUNT; j++) write_event(j, j == 0 ? 100 : LINE_LENGTH);
    cfg.enable = 1'b1;

    // ---------------------------------------------------------------- start-up and rules
    $display("-- trigger during the first fetch, rejects and underruns");
    wait_slots(20);
    fire(UNDERRUN);
    wait_slots(700);
    fire(VALID);
    wait_slots(200);
    fire(REJECT);
    wait_slots(400);
    fire(VALID);
    wait_slots(LINE_LENGTH + T_INIT - 3);
    fire(VALID);
    wait_slots(LINE_LENGTH + T_INIT - 4);
    fire(REJECT);
    fire(UNDERRUN);
    wait_slots(700);
    fire(VALID);
    wait_line_end();
    check_counts("rules");

    // ---------------------------------------------------------------- coefficient errors
    $display("-- corrected and uncorrectable coefficient words");
    wait_slots(300);
    fire(VALID);
    wait_slots(700);
    fire(BAD_SEGMENT2);
    wait_slots(700);
    fire(BAD_INITIAL);
    wait_line_end();
    check_counts("coefficient errors");
    if (gen_stat.ecc_corrected != 16'd3)
      fail($sformatf("%0d corrected words, expected 3", gen_stat.ecc_corrected));
    if (gen_stat.ecc_uncorrectable != 16'd2)
      fail($sformatf("%0d uncorrectable words, expected 2", gen_stat.ecc_uncorrectable));
    if (gen_stat.last_bad_event != 10'd10)
      fail($sformatf("last bad event %0d, expected 10", gen_stat.last_bad_event));

    // ---------------------------------------------------------------- mem resets
    $display("-- mem reset in mid-fetch with both request parities");
    parities_seen = 2'b00;
    // the second reset meets the fetch that the first one made repeat
    for (int i = 0; i < 2; i++) begin
      wait_slots(200);
      fire(VALID);
      reset_mem_mid_fetch(parity);
      parities_seen[parity] = 1'b1;
      reset_mem_mid_fetch(parity);
      parities_seen[parity] = 1'b1;
      wait_line_end();
    end
    if (parities_seen != 2'b11) fail("mem reset did not meet both request parities");
    wait_slots(600);
    fire(VALID);
    wait_slots(700);
    fire(VALID);
    wait_line_end();
    check_counts("mem resets");

    // ---------------------------------------------------------------- dp reset
    $display("-- dp reset in mid-line, event write in the first cycle after it");
    wait_slots(300);
    fire(VALID);
    wait_slots(int'(cfg.latency) + 100);
    // TRIG high across the release is no trigger, so it uses up no event
    rst_dp  = 1'b1;
    trig_in = 1'b1;
    repeat (4) @(negedge clk_dp);
    rst_dp = 1'b0;
    reset_expectations();
    write_event(0, 120);
    @(negedge clk_dp);
    if (gen_stat != '0) fail("status not cleared by the dp reset");
    repeat (6) @(negedge clk_dp);
    trig_in = 1'b0;
    phase_errors_before = phase_error_cycles;
    wait_armed();
    if (gen_stat.event_number != 10'd0 || line_open || expected.size() != 0)
      fail("TRIG high at the dp reset release was taken as a trigger");
    // the free-running phase after reset is not on REFCLK, so this trigger
    // moves it and must leave the armed event intact
    fire(VALID, 1);
    wait_line_end();
    if (phase_error_cycles != phase_errors_before) fail("phase error on the first trigger after reset");
    wait_slots(700);
    fire(VALID);
    wait_slots(200);
    fire(REJECT, 1);
    if (phase_error_cycles - phase_errors_before != 1)
      fail($sformatf("off-phase trigger gave %0d phase error cycles, expected 1",
                     phase_error_cycles - phase_errors_before));
    wait_slots(700);
    fire(VALID, 1);
    wait_line_end();
    if (phase_error_cycles - phase_errors_before != 2)
      fail($sformatf("two phase moves gave %0d phase error cycles, expected 2",
                     phase_error_cycles - phase_errors_before));
    check_counts("dp reset");

    // ---------------------------------------------------------------- long latency
    $display("-- LATENCY %0d, two lines waiting for their start at once", LONG_LATENCY);
    cfg.latency = 12'(LONG_LATENCY);
    wait_slots(300);
    fire(VALID);
    wait_slots(LINE_LENGTH + 100);
    fire(VALID);
    wait_slots(LINE_LENGTH + 100);
    fire(VALID);

    // The second reject finds its event still being fetched and the third
    // finds no buffer at all, so its event must be skipped by the fetches.
    wait_slots(100);
    fire(REJECT);
    fire(REJECT);
    fire(REJECT);
    wait_slots(700);
    fire(BAD_INITIAL);
    wait_slots(700);
    fire(VALID);
    wait_line_end();
    check_counts("long latency");

    // ---------------------------------------------------------------- phase move in an arm
    // The second line waits at the minimum spacing behind the first, so its arm starts
    // only when the first line ends, and a trigger off the phase comes early, midway or
    // late in that arm. The waiting line must still start armed.
    $display("-- phase moves during the arm of a waiting line, LATENCY %0d", LONG_LATENCY);
    for (int skew = 1; skew <= 3; skew++) begin
      wait_slots(300);
      fire(VALID);
      wait_slots(event_length[expect_number == 0 ? EVENT_COUNT - 1 : expect_number - 1] + T_INIT - 3);
      fire(VALID);
      fire_in_arm(VALID, skew == 1 ? 100 : skew == 2 ? 4 : 240, skew);
      wait_line_end();
    end
    check_counts("phase moves in an arm");
    if (moves_in_arm != 3) fail($sformatf("%0d phase moves inside an arm, expected 3", moves_in_arm));

    // ---------------------------------------------------------------- phase move in the line before
    // A rejected trigger still moves the phase. Inside the first line it delays that line's
    // end by a slot, which the second line at the minimum spacing must absorb.
    $display("-- phase move in the line before one at the minimum spacing, LATENCY %0d", LATENCY);
    cfg.latency = 12'(LATENCY);
    wait_slots(300);
    fire(VALID);
    wait_slots(20);
    fire(REJECT, 3);
    wait_spacing(LINE_LENGTH + T_INIT);
    fire(VALID);
    wait_line_end();
    check_counts("phase move in the line before");
    cfg.latency = 12'(LONG_LATENCY);

    // ---------------------------------------------------------------- two buffer halves
    // At the minimum spacing the third trigger comes 30 slots before the first line ends in
    // the generators, while both halves are taken, so its event is never fetched.
    $display("-- third trigger before the first line ends, LATENCY %0d", HALVES_LATENCY);
    cfg.latency = 12'(HALVES_LATENCY);
    wait_slots(300);
    fire(record_outcome());
    wait_slots(LINE_LENGTH + T_INIT - 3);
    fire(record_outcome());
    wait_slots(LINE_LENGTH + T_INIT - 3);
    fire(UNDERRUN);
    wait_line_end();
    check_counts("two buffer halves");

    // ---------------------------------------------------------------- dynamic aperture
    // The bit is taken at the arm. The event armed before it is set runs with every element
    // on, and the line after it at the minimum spacing is armed with the bit set.
    $display("-- dynamic aperture, bit set between two lines at the minimum spacing, LATENCY %0d",
             LATENCY);
    cfg.latency = 12'(LATENCY);
    wait_line_end();
    wait_armed();
    first_aperture = expect_number;
    for (int k = 2; k < 4; k++) begin
      turn_on_errors[(first_aperture + k) % EVENT_COUNT] = 1'b1;
      write_event((first_aperture + k) % EVENT_COUNT, LINE_LENGTH);
    end
    cfg.aperture_enable = 1'b1;
    fire(VALID);
    wait_slots(LINE_LENGTH + T_INIT - 3);
    fire(VALID);
    wait_line_end();
    if (aperture_lines != 1) fail($sformatf("%0d lines with the aperture, expected 1", aperture_lines));

    // block 3 errors spoil the line only with the bit set, and are counted in both modes
    $display("-- uncorrectable turn-on word with the bit set and clear");
    uncorrectable_before = int'(gen_stat.ecc_uncorrectable);
    wait_slots(300);
    fire(BAD_INITIAL);
    cfg.aperture_enable = 1'b0;
    wait_slots(700);
    fire(VALID);
    wait_line_end();
    check_counts("turn-on errors");
    if (int'(gen_stat.ecc_uncorrectable) != uncorrectable_before + 2)
      fail($sformatf("%0d uncorrectable words, expected %0d", gen_stat.ecc_uncorrectable,
                     uncorrectable_before + 2));
    if (int'(gen_stat.last_bad_event) != (first_aperture + 2) % EVENT_COUNT)
      fail($sformatf("last bad event %0d, expected %0d", gen_stat.last_bad_event,
                     (first_aperture + 2) % EVENT_COUNT));
    turn_on_errors = '0;

    // lines with the aperture, one of them cut by the hold cycles of a phase move
    $display("-- aperture lines across a phase move");
    cfg.aperture_enable = 1'b1;
    for (int k = 0; k < 3; k++) begin
      wait_slots(700);
      fire(VALID);
    end
    wait_slots(LATENCY + 150);
    fire(REJECT, 2);
    wait_line_end();
    check_counts("aperture lines");
    cfg.aperture_enable = 1'b0;
    if (aperture_lines != 3) fail($sformatf("%0d lines with the aperture, expected 3", aperture_lines));
    $display("%0d element samples enabled, %0d outside the aperture", enables_on, enables_off);

    // ---------------------------------------------------------------- halfway grid
    // A line is triggered on the grid two cycles off and one after the move off it, once for
    // each verdict of the cut that lands there. The verdicts of the other cuts are the
    // opposite, so a verdict read for the wrong cut fails too.
    $display("-- moves onto the grid two cycles off, LATENCY %0d", LATENCY);
    for (int verdict = 0; verdict < 2; verdict++) begin
      int start;
      int cut;
      start = verdict == 0 ? 0 : -1;
      cut   = 2 - start;
      wait_slots(700);
      fire(VALID, ((start - grid_offset) % 4 + 4) % 4);
      move_renumber = verdict == 0 ? 3'b111 : 3'b000;
      move_renumber[cut] = verdict[0];
      wait_slots(700);
      fire(VALID, cut);
      if (grid_offset != (verdict == 0 ? -2 : 2))
        fail($sformatf("grid offset %0d after the move onto the halfway grid", grid_offset));
      move_renumber = '1;
      wait_slots(700);
      fire(VALID, 3);
      wait_line_end();
    end
    check_counts("halfway grid");

    // ---------------------------------------------------------------- enable
    $display("-- triggers ignored while disabled, events restart at enable");
    cfg.enable = 1'b0;
    expect_number = 0;
    have_accepted = 1'b0;
    wait_slots(10);
    fire(IGNORED);
    wait_slots(10);
    check_counts("disabled");
    cfg.enable = 1'b1;
    wait_armed();
    fire(VALID);
    wait_line_end();
    check_counts("enable");

    // ---------------------------------------------------------------- buffer release edge
    // every event on its own record again, after the turn-on errors of the aperture runs
    for (int j = 0; j < EVENT_COUNT; j++) write_event(j, LINE_LENGTH);

    // At EDGE_LATENCY trigger k+2 comes in the first dp cycle of the slot after line k has
    // left the generators and must get its half. One slot more and it comes in the slot of
    // that line end, so triggers 2 and 5 find both halves held.
    for (int above = 0; above < 2; above++) begin
      $display("-- six triggers at the minimum spacing, LATENCY %0d", EDGE_LATENCY + above);
      cfg.latency = 12'(EDGE_LATENCY + above);
      wait_line_end();
      wait_slots(600);
      fire(record_outcome());
      for (int k = 1; k < 6; k++) begin
        wait_spacing(SPACING);
        fire(above == 1 && k % 3 == 2 ? UNDERRUN : record_outcome());
      end
      wait_line_end();
      check_counts($sformatf("buffer release edge, LATENCY %0d", EDGE_LATENCY + above));
    end

    // Trigger k+2 off its REFCLK edge at EDGE_LATENCY. Late by one or two dp cycles it is a
    // move back in the slot after the line end and gets the half. One cycle early it is a
    // forward move whose hold cycles end line k one slot later, so its line underruns.
    for (int skew = 3; skew >= 1; skew--) begin
      $display("-- trigger k+2 with skew %0d at LATENCY %0d", skew, EDGE_LATENCY);
      cfg.latency = 12'(EDGE_LATENCY);
      wait_line_end();
      wait_slots(600);
      // trigger k back on the grid of the first trigger after reset
      fire(record_outcome(), ((-grid_offset) % 4 + 4) % 4);
      first_slot = expected[$].trigger_slot;
      wait_spacing(SPACING);
      fire(record_outcome());
      wait_spacing(skew == 3 ? SPACING - 1 : SPACING);
      fire(skew == 3 ? UNDERRUN : record_outcome(), skew);
      if (expected[$].trigger_slot - first_slot != 16'(2 * SPACING))
        fail($sformatf("trigger k+2 with skew %0d in line slot %0d after trigger k, expected %0d",
                       skew, expected[$].trigger_slot - first_slot, 2 * SPACING));
      wait_line_end();
      check_counts($sformatf("trigger k+2 with skew %0d", skew));
    end

    wait_slots(50);
    $display("%0d lines, %0d samples checked against the reference",
             lines_checked, samples_checked);
    if (lines_checked != 70) fail($sformatf("%0d lines checked, expected 70", lines_checked));
    if (dump_file != 0) $fclose(dump_file);
    if (errors != 0) $fatal(1, "FAIL tb_gen_top with %0d errors", errors);
    $display("PASS tb_gen_top");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "time-out");
  end

endmodule
