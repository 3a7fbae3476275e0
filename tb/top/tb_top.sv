// ============================================================================
// tb_top.sv : self-checking top-level testbench for bf_top
// ============================================================================
`timescale 1ns / 1ps

// ------------------------------------------------------------------ probes inside bf_top
// The netlist build (BF_NETLIST) sees a flat bf_top with escaped names, and synthesis
// keeps only some of them, so every probe below the top of bf_top goes through these
// macros. The arrival strobes are rebuilt from their flops because their own nets are
// absorbed into LUTs. An escaped name ends only at white space, so each one is followed
// by a space before the next token.
`ifdef BF_NETLIST
`define DUT_LINK_LOCKED(u)   (unit[u].dut.\clocks.link_locked )
`define DUT_DP_RESET_IN(u)   (unit[u].dut.\clocks.dp_reset.rst_in )
`define DUT_HOST_IO_OE(u)    (unit[u].dut.host_io_oe)
`define DUT_SD_DQ_OE(u)      (!unit[u].dut.sd_dq_released[0])
`define DUT_DROPPED(u)       (1'b0)
`define DUT_STALE(u)         (1'b0)
`define DUT_RENUMBERED(u)    (1'b0)
`define DUT_CLEARED(u)       (1'b0)
`define DUT_WRITE_ARRIVE(u)  (unit[u].dut.\host.regs.write_level  != unit[u].dut.\host.regs.write_seen  && !unit[u].dut.rst_cfg)
`define DUT_READ_ARRIVE(u)   (unit[u].dut.\host.regs.read_level  != unit[u].dut.\host.regs.read_seen  && !unit[u].dut.rst_cfg)
`define DUT_STREAM_ARRIVE(u) (unit[u].dut.\host.regs.stream_level  != unit[u].dut.\host.regs.stream_seen  && !unit[u].dut.rst_cfg)
`else
`define DUT_LINK_LOCKED(u)   (unit[u].dut.clocks.link_locked)
`define DUT_DP_RESET_IN(u)   (unit[u].dut.clocks.dp_reset.rst_in)
`define DUT_HOST_IO_OE(u)    (unit[u].dut.host.host_io_oe)
`define DUT_SD_DQ_OE(u)      (unit[u].dut.sd_dq_oe)
`define DUT_DROPPED(u)       (unit[u].dut.datapath.unit_dropped[0])
`define DUT_STALE(u)         (unit[u].dut.sample_stale)
`define DUT_RENUMBERED(u)    (unit[u].dut.sample_renumbered)
`define DUT_CLEARED(u)       (unit[u].dut.sample_cleared)
`define DUT_WRITE_ARRIVE(u)  (unit[u].dut.host.regs.write_arrive)
`define DUT_READ_ARRIVE(u)   (unit[u].dut.host.regs.read_arrive)
`define DUT_STREAM_ARRIVE(u) (unit[u].dut.host.regs.stream_arrive)
`endif

module tb_top #(
  parameter int MODULES     = 1,
  parameter int MAX_SAMPLES = 1 << 15,
  parameter int MAX_FRAMES  = 1 << 16,
  parameter int MAX_TABLE   = 1 << 14,
  parameter int MAX_TRIGS   = 1024,
  parameter int SDRAM_BITS  = 24
);

  import bf_pkg::*;

  localparam real REF_PERIOD = 50.0;
  localparam real REF_FIRST  = 25.0;
  localparam real LINK_BIT_NS = 50.0 / 30.0;
  localparam real DP_PERIOD   = 12.5;

  // a trigger closer than the last accepted line's length plus T_INIT is rejected
  localparam int  T_INIT      = 96;

  // Frames start this long after a REFCLK edge in simulation while the slot phase
  // follows a trigger on its REFCLK edge.
  localparam real LINK_OFFSET_NS = 20.0;

  // Grid search after a change
  // The move comes at most 25 ns after the TRIG edge and the first frame on the new
  // grid leaves at most 21 slots after the move. The receiver model relocks on the
  // third good frame and passes on only the fourth, so the line frames of three more
  // slots are not seen.
  localparam real TRIG_DETECT_NS    = 25.0;
  localparam int  GRID_SEARCH_SLOTS = 21;
  localparam int  RELOCK_SLOTS      = 3;
  localparam real GRID_RELOAD_NS    = TRIG_DETECT_NS + GRID_SEARCH_SLOTS * REF_PERIOD;
  localparam real FRAME_LOSS_NS     = GRID_RELOAD_NS + RELOCK_SLOTS * REF_PERIOD;

  // ------------------------------------------------------------------ registers
  localparam logic [15:0] REG_ID             = 16'h0000;
  localparam logic [15:0] REG_VERSION        = 16'h0001;
  localparam logic [15:0] REG_CONTROL        = 16'h0002;
  localparam logic [15:0] REG_STATUS         = 16'h0003;
  localparam logic [15:0] REG_COMMAND        = 16'h0004;
  localparam logic [15:0] REG_LATENCY        = 16'h0005;
  localparam logic [15:0] REG_SHIFT          = 16'h0006;
  localparam logic [15:0] REG_DECISION_EDGE  = 16'h0007;
  localparam logic [15:0] REG_AFE_PIPE       = 16'h0008;
  localparam logic [15:0] REG_EVENT_COUNT    = 16'h0009;
  localparam logic [15:0] REG_WAKE_TIMEOUT   = 16'h000A;
  localparam logic [15:0] REG_AFE_CMD_COUNT  = 16'h000B;
  localparam logic [15:0] REG_AFE_PATTERN_ON = 16'h000C;
  localparam logic [15:0] REG_AFE_PATTERN_OFF= 16'h000D;
  localparam logic [15:0] REG_SEG_START1     = 16'h0010;
  localparam logic [15:0] REG_EVENT_ADDR     = 16'h0020;
  localparam logic [15:0] REG_EVENT_DATA     = 16'h0021;
  localparam logic [15:0] REG_TABLE_ADDR     = 16'h0023;
  localparam logic [15:0] REG_ECC_CORRECTED  = 16'h0030;
  localparam logic [15:0] REG_ECC_UNCORR     = 16'h0031;
  localparam logic [15:0] REG_UNDERRUNS      = 16'h0032;
  localparam logic [15:0] REG_REJECTS        = 16'h0033;
  localparam logic [15:0] REG_LAST_BAD_EVENT = 16'h0034;
  localparam logic [15:0] REG_EVENT_NUMBER   = 16'h0035;
  localparam logic [15:0] REG_SATURATIONS    = 16'h0036;
  localparam logic [15:0] REG_WAKE_TIME      = 16'h0037;
  localparam logic [15:0] REG_WAKES          = 16'h0038;
  localparam logic [15:0] REG_FAILED_LANES   = 16'h0039;
  localparam logic [15:0] REG_CAPTURE_PHASE  = 16'h003A;
  localparam logic [15:0] REG_LINK_STATUS    = 16'h003B;
  localparam logic [15:0] REG_GAIN           = 16'h0040;
  localparam logic [15:0] REG_AFE_CMD        = 16'h0080;

  localparam int STATUS_TABLE_LOST = 11;
  localparam int STATUS_ALIGNED    = 16;
  localparam int STATUS_ARMED      = 21;
  localparam int STATUS_TABLE      = 22;

  // enable, afe_cmd_valid and table_loaded
  localparam logic [31:0] CONTROL_SCAN = 32'hB;

  // AFE command words replayed by the module at every wake
  localparam int          AFE_COMMAND_COUNT = 3;
  function automatic logic [23:0] afe_command(input int index);
    case (index)
      0:       return 24'h000001;
      1:       return 24'h0A0123;
      default: return 24'h0B0456;
    endcase
  endfunction
  localparam logic [23:0] PATTERN_ON  = 24'h020001;
  localparam logic [23:0] PATTERN_OFF = 24'h020000;

  // ------------------------------------------------------------------ results
  int passed = 0;
  int failed = 0;
  int messages = 0;

  task automatic check(input bit condition, input string text);
    if (condition) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      $display("%0t FAIL %s", $time, text);
    end
  endtask

  // frame checks print their first 100 failures only
  task automatic check_frame(input bit condition, input string text);
    if (condition) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      messages = messages + 1;
      if (messages <= 100) $display("%0t FAIL %s", $time, text);
      if (messages == 100) $display("further frame failures not printed");
    end
  endtask

  task automatic note(input string text);
    $display("%0t %s", $time, text);
  endtask

  // ------------------------------------------------------------------ options
  string  case_dir;
  string  scenario;
  real    timeout_us;
  real    tolerance_ns;
  real    recovery_ns;
  int     skew_ps;
  int     preroll;
  int     enable_lead;
  int     stream_records;
  int     stream_event;
  int     enable_margin;
  real    reset_stagger_ns;
  real    wake_stagger_ns;
  int     train_lead;
  int     drift_ps;
  real    drift_rate;
  real    link_phase_ns;
  real    sck_ns;
  real    cs_gap_ns;
  real    sck_pause_ns;
  int     split_stream;
  int     rewrite_records;
  int     tail_triggers;
  int     tail_gap;
  int     load_records;
  int     load_standby;

  initial begin
    if (!$value$plusargs("case=%s", case_dir))        case_dir = "tests/cases/short";
    if (!$value$plusargs("scenario=%s", scenario))    scenario = "short";
    if (!$value$plusargs("timeout_us=%f", timeout_us)) timeout_us = 4000.0;
    if (!$value$plusargs("tolerance_ns=%f", tolerance_ns)) tolerance_ns = 2.0;
    if (!$value$plusargs("recovery_ns=%f", recovery_ns)) recovery_ns = 20000.0;
    if (!$value$plusargs("skew_ps=%d", skew_ps))      skew_ps = 0;
    if (!$value$plusargs("preroll=%d", preroll))      preroll = 2100;
    if (!$value$plusargs("enable_lead=%d", enable_lead)) enable_lead = -1;
    if (!$value$plusargs("stream_records=%d", stream_records)) stream_records = 1;
    if (!$value$plusargs("stream_event=%d", stream_event)) stream_event = 0;
    if (!$value$plusargs("enable_margin=%d", enable_margin)) enable_margin = 3000;
    if (!$value$plusargs("reset_stagger_ns=%f", reset_stagger_ns)) reset_stagger_ns = 3170.0;
    if (!$value$plusargs("wake_stagger_ns=%f", wake_stagger_ns)) wake_stagger_ns = 23000.0;
    if (!$value$plusargs("train_lead=%d", train_lead)) train_lead = 48;
    if (!$value$plusargs("drift_ps=%d", drift_ps)) drift_ps = 200;
    if (!$value$plusargs("drift_rate=%f", drift_rate)) drift_rate = 1.0;
    if (!$value$plusargs("link_phase_ns=%f", link_phase_ns)) link_phase_ns = 0.0;
    if (!$value$plusargs("sck_ns=%f", sck_ns)) sck_ns = 20.0;
    if (!$value$plusargs("cs_gap_ns=%f", cs_gap_ns)) cs_gap_ns = 0.0;
    if (!$value$plusargs("sck_pause_ns=%f", sck_pause_ns)) sck_pause_ns = 0.0;
    if (!$value$plusargs("split_stream=%d", split_stream)) split_stream = 0;
    if (!$value$plusargs("rewrite_records=%d", rewrite_records)) rewrite_records = 2;
    if (!$value$plusargs("tail_triggers=%d", tail_triggers)) tail_triggers = 0;
    if (!$value$plusargs("tail_gap=%d", tail_gap)) tail_gap = 8000;
    if (!$value$plusargs("load_records=%d", load_records)) load_records = 2;
    if (!$value$plusargs("load_standby=%d", load_standby)) load_standby = 0;
  end

  // ------------------------------------------------------------------ case files
  int          latency;
  int          shift_value;
  int          decision_edge;
  int          afe_pipe;
  int          event_count;
  int          seg_start [1:11];
  int          gain [64];
  int          lane_error_edge = -1;
  int          lane_error_element = 0;
  int          lane_error_bit = 0;
  int          fclk_error_edge = -1;
  int          trigger_skew [MAX_TRIGS];

  // aperture mode and timed actions of the case
  localparam int MAX_ACTIONS     = 64;
  localparam int ACTION_APERTURE = 0;
  localparam int ACTION_ECC      = 1;
  localparam int ACTION_DP_RESET = 2;

  int          aperture_initial = 0;
  int          actions_given = 0;
  int          action_kind  [MAX_ACTIONS];
  int          action_edge  [MAX_ACTIONS];
  int          action_value [MAX_ACTIONS][3];
  int          underruns_given = -1;
  int          ecc_final [3] = '{0, 0, 0};
  bit          ecc_checks_given = 1'b0;
  int          dp_reset_edge = -1;
  int          first_counted = 0;

  logic [35:0] event_entry [1024];
  int          events_loaded;

  int unsigned table_address [MAX_TABLE];
  logic [63:0] table_data    [MAX_TABLE];
  int          table_words;

  logic [767:0] sample_line [MAX_SAMPLES];
  int           sample_lines;

  int          trigger_edge [MAX_TRIGS];
  int          triggers;

  int          expect_trigger [MAX_FRAMES];
  int          expect_sample  [MAX_FRAMES];
  logic [89:0] expect_frame   [MAX_FRAMES];
  int          expect_frames;
  int          frames_of_trigger [MAX_TRIGS];

  bit          case_ok;

  function automatic string path_of(input string name);
    return {case_dir, "/", name};
  endfunction

  task automatic read_config();
    int    file;
    int    fields;
    string key;
    int    value;
    bit    seen [8];
    int    skewed;
    int    edge_value;
    for (int i = 0; i < 8; i++) seen[i] = 1'b0;
    for (int j = 0; j < MAX_TRIGS; j++) trigger_skew[j] = 0;
    file = $fopen(path_of("config.txt"), "r");
    check(file != 0, {"open ", path_of("config.txt")});
    if (file == 0) return;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%s", key);
      if (fields != 1) break;
      if (key == "latency")            begin fields = $fscanf(file, "%d", latency);       seen[0] = 1; end
      else if (key == "shift")         begin fields = $fscanf(file, "%d", shift_value);   seen[1] = 1; end
      else if (key == "decision_edge") begin fields = $fscanf(file, "%d", decision_edge); seen[2] = 1; end
      else if (key == "afe_pipe")      begin fields = $fscanf(file, "%d", afe_pipe);      seen[3] = 1; end
      else if (key == "event_count")   begin fields = $fscanf(file, "%d", event_count);   seen[4] = 1; end
      else if (key == "seg_start") begin
        for (int k = 1; k <= 11; k++) begin
          fields = $fscanf(file, "%d", value);
          seg_start[k] = value;
          if (fields != 1) break;
        end
        seen[5] = 1;
      end else if (key == "gain") begin
        for (int e = 0; e < 64; e++) begin
          fields = $fscanf(file, "%d", value);
          gain[e] = value;
          if (fields != 1) break;
        end
        seen[6] = 1;
      end else if (key == "lane_error") begin
        fields = $fscanf(file, "%d %d %d", lane_error_edge, lane_error_element, lane_error_bit) == 3;
      end else if (key == "fclk_error") begin
        fields = $fscanf(file, "%d", fclk_error_edge);
      end else if (key == "trig_skew") begin
        fields = $fscanf(file, "%d %d", skewed, value) == 2;
        // the slot timer counts the grid of trigger 0 as its own REFCLK edge, see send_triggers
        check(skewed > 0 && skewed < MAX_TRIGS && value >= -2 && value <= 2,
              $sformatf("config.txt: trig_skew %0d %0d, the testbench sends -2 to 2 after trigger 0 only", skewed,
                        value));
        if (fields && skewed > 0 && skewed < MAX_TRIGS) trigger_skew[skewed] = value;
      end else if (key == "enable_lead") begin
        fields = $fscanf(file, "%d", value);
        if (enable_lead < 0) enable_lead = value;
      end else if (key == "aperture") begin
        fields = $fscanf(file, "%d", aperture_initial);
      end else if (key == "underruns") begin
        fields = $fscanf(file, "%d", underruns_given);
      end else if (key == "aperture_write") begin
        fields = $fscanf(file, "%d %d", edge_value, value) == 2;
        if (fields) add_action(ACTION_APERTURE, edge_value, value, 0, 0);
      end else if (key == "ecc_check") begin
        fields = $fscanf(file, "%d %d %d %d", edge_value, ecc_final[0], ecc_final[1], ecc_final[2]) == 4;
        if (fields) add_action(ACTION_ECC, edge_value, ecc_final[0], ecc_final[1], ecc_final[2]);
        ecc_checks_given = 1'b1;
      end else if (key == "dp_reset") begin
        fields = $fscanf(file, "%d", dp_reset_edge);
        if (fields == 1) add_action(ACTION_DP_RESET, dp_reset_edge, 0, 0, 0);
      end else begin
        fields = 0;
      end
      check(fields == 1, {"config.txt: cannot parse the line of ", key});
      if (fields != 1) case_ok = 1'b0;
    end
    $fclose(file);
    for (int i = 0; i < 7; i++) begin
      check(seen[i], $sformatf("config.txt: field %0d missing", i));
      if (!seen[i]) case_ok = 1'b0;
    end
    for (int a = 1; a < actions_given; a++)
      check(action_edge[a] >= action_edge[a - 1], $sformatf("config.txt: timed action %0d before the one above it", a));
  endtask

  task automatic add_action(input int kind, input int edge_value, input int first, input int second, input int third);
    check(actions_given < MAX_ACTIONS, "config.txt: more than MAX_ACTIONS timed actions");
    if (actions_given >= MAX_ACTIONS) begin
      case_ok = 1'b0;
      return;
    end
    action_kind[actions_given]     = kind;
    action_edge[actions_given]     = edge_value;
    action_value[actions_given][0] = first;
    action_value[actions_given][1] = second;
    action_value[actions_given][2] = third;
    actions_given = actions_given + 1;
  endtask

  // Triggers after a dp reset count their events from 0 again.
  function automatic int event_of(input int j);
    return j < first_counted ? j % event_count : (j - first_counted) % event_count;
  endfunction

  task automatic read_events();
    int          file;
    logic [35:0] entry;
    file = $fopen(path_of("events.hex"), "r");
    check(file != 0, {"open ", path_of("events.hex")});
    events_loaded = 0;
    if (file == 0) begin case_ok = 1'b0; return; end
    while (!$feof(file) && events_loaded < 1024) begin
      if ($fscanf(file, "%h\n", entry) != 1) break;
      event_entry[events_loaded] = entry;
      events_loaded = events_loaded + 1;
    end
    $fclose(file);
    check(events_loaded > 0, "events.hex holds no entry");
  endtask

  task automatic read_table();
    int          file;
    int unsigned address;
    logic [63:0] data;
    file = $fopen(path_of("table.hex"), "r");
    check(file != 0, {"open ", path_of("table.hex")});
    table_words = 0;
    if (file == 0) begin case_ok = 1'b0; return; end
    while (!$feof(file) && table_words < MAX_TABLE) begin
      if ($fscanf(file, "%h %h\n", address, data) != 2) break;
      table_address[table_words] = address;
      table_data[table_words] = data;
      table_words = table_words + 1;
    end
    check($feof(file), "table.hex longer than MAX_TABLE or unparsed");
    $fclose(file);
  endtask

  task automatic read_samples();
    int           file;
    logic [767:0] line;
    file = $fopen(path_of("samples.hex"), "r");
    check(file != 0, {"open ", path_of("samples.hex")});
    sample_lines = 0;
    if (file == 0) begin case_ok = 1'b0; return; end
    while (!$feof(file) && sample_lines < MAX_SAMPLES) begin
      if ($fscanf(file, "%h\n", line) != 1) break;
      sample_line[sample_lines] = line;
      sample_lines = sample_lines + 1;
    end
    check($feof(file), "samples.hex longer than MAX_SAMPLES or unparsed");
    $fclose(file);
  endtask

  task automatic read_triggers();
    int file;
    int edge_index;
    file = $fopen(path_of("triggers.txt"), "r");
    check(file != 0, {"open ", path_of("triggers.txt")});
    triggers = 0;
    if (file == 0) begin case_ok = 1'b0; return; end
    while (!$feof(file) && triggers < MAX_TRIGS) begin
      if ($fscanf(file, "%d\n", edge_index) != 1) break;
      trigger_edge[triggers] = edge_index;
      triggers = triggers + 1;
    end
    check($feof(file), "triggers.txt longer than MAX_TRIGS or unparsed");
    $fclose(file);
    check(triggers > 0, "triggers.txt holds no trigger");
    for (int j = 1; j < triggers; j++)
      check(trigger_edge[j] > trigger_edge[j - 1], $sformatf("trigger %0d not after trigger %0d", j, j - 1));
  endtask

  task automatic read_frames();
    int          file;
    int          j;
    int          m;
    logic [89:0] frame;
    file = $fopen(path_of("frames.hex"), "r");
    check(file != 0, {"open ", path_of("frames.hex")});
    expect_frames = 0;
    for (int i = 0; i < MAX_TRIGS; i++) frames_of_trigger[i] = 0;
    if (file == 0) begin case_ok = 1'b0; return; end
    while (!$feof(file) && expect_frames < MAX_FRAMES) begin
      if ($fscanf(file, "%d %d %h\n", j, m, frame) != 3) break;
      expect_frame[expect_frames] = frame;
      expect_trigger[expect_frames] = j;
      expect_sample[expect_frames]  = m;
      if (j >= 0 && j < MAX_TRIGS) frames_of_trigger[j] = frames_of_trigger[j] + 1;
      expect_frames = expect_frames + 1;
    end
    check($feof(file), "frames.hex longer than MAX_FRAMES or unparsed");
    $fclose(file);
    for (int i = 0; i < expect_frames; i++) begin
      check(expect_trigger[i] < triggers, $sformatf("frames.hex line %0d names trigger %0d", i + 1, expect_trigger[i]));
      if (i > 0)
        check(expect_slot(i) > expect_slot(i - 1), $sformatf("frames.hex line %0d out of slot order", i + 1));
    end
  endtask

  // ------------------------------------------------------------------ taps before the trigger slot
  // reach.txt gives the lowest delay-line index (x0) that the taps of each frame read,
  // relative to the trigger slot, in the order of frames.hex.
  int reach_lowest [MAX_FRAMES];
  int reach_setter [MAX_TRIGS];

  task automatic read_reach();
    int file;
    int rows;
    int j;
    int m;
    int lowest;
    file = $fopen(path_of("reach.txt"), "r");
    check(file != 0, {"open ", path_of("reach.txt")});
    if (file == 0) begin case_ok = 1'b0; return; end
    rows = 0;
    while (!$feof(file) && rows < expect_frames) begin
      if ($fscanf(file, "%d %d %d\n", j, m, lowest) != 3) break;
      check(j == expect_trigger[rows] && m == expect_sample[rows],
            $sformatf("reach.txt line %0d names trigger %0d sample %0d, frames.hex trigger %0d sample %0d", rows + 1,
                      j, m, expect_trigger[rows], expect_sample[rows]));
      reach_lowest[rows] = lowest;
      rows = rows + 1;
    end
    check($feof(file) && rows == expect_frames,
          $sformatf("reach.txt holds %0d rows for %0d frames or is unparsed", rows, expect_frames));
    $fclose(file);
    if (rows != expect_frames) case_ok = 1'b0;

    // trigger 0, the first after a dp reset of the case and every TRIG off the grid before set the phase
    for (int k = 0; k < triggers; k++)
      reach_setter[k] = k == 0 || (dp_reset_edge >= 0 && k == first_counted) ||
                        trigger_skew[k] != trigger_skew[k - 1] ? k : reach_setter[k - 1];
  endtask

  // ------------------------------------------------------------------ time base
  // REFCLK rising edge n is at REF_FIRST + n * REF_PERIOD; case edge index i is edge base + i.
  logic   refclk = 1'b0;
  longint refclk_edges = 0;
  longint base = -1;

  always #(REF_PERIOD / 2.0) refclk = ~refclk;
  always @(posedge refclk) refclk_edges = refclk_edges + 1;

  // REFCLK_LINK is the same reference behind a fixed board delay. Every edge
  // waits in its own process. In Verilator 5.046 the form
  // refclk_link <= #(d) refclk takes the level at the end of the delay, so a
  // delay longer than half a period came out 25 ns short (12.1 for 37.1 ns).
  logic refclk_link = 1'b0;

  task automatic pass_refclk(input logic level);
    #(link_phase_ns) refclk_link = level;
  endtask

  always begin
    @(refclk);
    fork pass_refclk(refclk); join_none
  end

  // lag of each REFCLK_LINK rise behind the last REFCLK rise
  real refclk_rose     = 0.0;
  real refclk_link_lag = -1.0;

  always @(posedge refclk) refclk_rose = $realtime;
  always @(posedge refclk_link) refclk_link_lag = $realtime - refclk_rose;

  function automatic real edge_time(input longint edge_number);
    return REF_FIRST + edge_number * REF_PERIOD;
  endfunction

  function automatic longint expect_slot(input int index);
    return trigger_edge[expect_trigger[index]] + expect_sample[index] + latency;
  endfunction

  // Icarus rejects a return statement in a function that is called inside a fork.
  function automatic longint current_edge();
    current_edge = longint'(($realtime - REF_FIRST) / REF_PERIOD);
  endfunction

  task automatic wait_edge(input longint edge_number);
    if (edge_time(edge_number) > $realtime) #(edge_time(edge_number) - $realtime);
  endtask

  // ------------------------------------------------------------------ analog input
  logic [63:0][11:0] element_value;

  always @(negedge refclk) begin
    longint index;
    index = refclk_edges - base;
    if (base >= 0 && index >= 0 && index < sample_lines) element_value = sample_line[index];
    else element_value = '0;
  end

  function automatic int element_of(input int afe, input int channel);
    int quadrant;
    case (afe)
      0:       quadrant = 0;
      1:       quadrant = 2;
      2:       quadrant = 1;
      default: quadrant = 3;
    endcase
    return 8 * (4 * (quadrant / 2) + channel / 4) + 4 * (quadrant % 2) + channel % 4;
  endfunction

  // distinct skew for every lane of every module, spread over +-skew_ps
  function automatic logic [15:0] lane_skew(input int module_index, input int afe, input int lane_index);
    int order;
    if (skew_ps == 0) return '0;
    order = ((afe * 8 + lane_index) * 13 + module_index * 7) % 32;
    return 16'(skew_ps * (2 * order - 31) / 31);
  endfunction

  // ------------------------------------------------------------------ trigger
  logic trig = 1'b0;
  // launched a system clock-to-out after the REFCLK edge
  real  trig_delay_ns = 3.0;

  // A TRIG skewed by k dp cycles (-2 to 2) is taken k dp edges off, so the slot opens
  // 12.5 k ns off and the slot phase moves. The slot timer keeps its grid within two cycles
  // of that of trigger 0, so it counts every trigger on the REFCLK edge of the case. A TRIG
  // halfway between two edges is given as k = 2 on the earlier one or k = -2 on the later
  // one, whichever the slot timer takes for the arrival tick of the case. The lines keep
  // their samples, and the frames leave 12.5 k ns later in their link slots.
  int     trig_skew_now = 0;
  int     phase_moves;
  real    trigger_sent_at [MAX_TRIGS];
  real    last_trig_at = -1.0;
  longint last_trig_edge = 0;

  task automatic send_triggers();
    for (int j = 0; j < triggers; j++) begin
      wait_edge(base + trigger_edge[j] - 1);
      #(REF_PERIOD + trig_delay_ns + DP_PERIOD * trigger_skew[j]);
      trig_skew_now = trigger_skew[j];
      trigger_sent_at[j] = $realtime;
      last_trig_at = $realtime;
      last_trig_edge = base + trigger_edge[j];
      trig = 1'b1;
      #(REF_PERIOD);
      trig = 1'b0;
    end
  endtask

  // ------------------------------------------------------------------ modules
  logic [MODULES-1:0] reset_n;
  logic [MODULES-1:0] afe_standby;
  bit   [MODULES-1:0] module_ready;
  bit   [MODULES-1:0] module_done;
  real                module_aligned_at [MODULES];
  bit                 closing_request = 1'b0;
  bit [MODULES-1:0]   module_closed = '0;
  int                 expected_rejects;
  int                 expected_underruns;
  int                 expected_saturations;
  real                offset_of [MODULES];
  longint             enable_edge [MODULES];
  bit   [MODULES-1:0] offset_known;

  initial begin
    reset_n = '0;
    afe_standby = '1;
    module_ready = '0;
    module_done = '0;
    offset_known = '0;
  end

  for (genvar mi = 0; mi < MODULES; mi++) begin : unit
    wire  [31:0] adc_d;
    wire         bclk_l, fclk_l, bclk_r, fclk_r;
    wire  [2:0]  link_d;
    wire         link_clk;
    wire         sd_clk, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
    wire  [1:0]  sd_ba;
    wire  [12:0] sd_a;
    wire  [1:0]  sd_dqm;
    wire  [15:0] sd_dq;
    wire         host_sck, host_cs_n;
    wire  [3:0]  host_io;
    wire         afe_sclk, afe_sdata;
    wire  [3:0]  afe_cs_n;
    wire         status_aligned, status_irq;

    bf_top dut (
      .refclk_sys (refclk),
      .refclk_link(refclk_link),
      .trig       (trig),
      .reset_n    (reset_n[mi]),
      .adc_d      (adc_d),
      .bclk_l     (bclk_l),
      .fclk_l     (fclk_l),
      .bclk_r     (bclk_r),
      .fclk_r     (fclk_r),
      .link_d     (link_d),
      .link_clk   (link_clk),
      .sd_clk     (sd_clk),
      .sd_cke     (sd_cke),
      .sd_cs_n    (sd_cs_n),
      .sd_ras_n   (sd_ras_n),
      .sd_cas_n   (sd_cas_n),
      .sd_we_n    (sd_we_n),
      .sd_ba      (sd_ba),
      .sd_a       (sd_a),
      .sd_dqm     (sd_dqm),
      .sd_dq      (sd_dq),
      .host_sck   (host_sck),
      .host_cs_n  (host_cs_n),
      .host_io    (host_io),
      .afe_sclk   (afe_sclk),
      .afe_sdata  (afe_sdata),
      .afe_cs_n   (afe_cs_n),
      .status_aligned(status_aligned),
      .status_irq (status_irq)
    );

    // ---------------------------------------------------------------- AFEs
    logic [3:0]        afe_bclk;
    logic [3:0]        afe_fclk;
    logic [3:0]        afe_pattern;
    int                afe_words  [4];
    int                afe_errors [4];
    int                commands_found [4] = '{0, 0, 0, 0};
    bit   [3:0]        pattern_seen = '0;
    int                clock_drift [4] = '{0, 0, 0, 0};

    // single AFEs held in standby, and lanes stuck at 0 on the pins
    bit   [3:0]        afe_hold = '0;
    logic [31:0]       lane_stuck = '0;
    wire  [31:0]       afe_lane;
    logic [23:0]       spi_log [4][64];

    assign adc_d = afe_lane & ~lane_stuck;

    for (genvar k = 0; k < 4; k++) begin : afe
      logic [15:0][11:0] analog;
      logic [7:0][15:0]  skew;
      for (genvar c = 0; c < 16; c++) begin : channel
        assign analog[c] = element_value[element_of(k, c)];
      end
      for (genvar j = 0; j < 8; j++) begin : lane
        assign skew[j] = lane_skew(mi, k, j);
      end
      afe_model #(.INDEX(k)) model (
        .refclk       (refclk),
        .standby      (afe_standby[mi] || afe_hold[k]),
        .analog       (analog),
        .pipe_samples (afe_pipe),
        .lane_skew_ps (skew),
        .clock_skew_ps(16'd0),
        .clock_drift_ps(clock_drift[k]),
        .sclk         (afe_sclk),
        .sdata        (afe_sdata),
        .cs_n         (afe_cs_n[k]),
        .lane         (afe_lane[8 * k +: 8]),
        .bclk         (afe_bclk[k]),
        .fclk         (afe_fclk[k]),
        .pattern_on   (afe_pattern[k]),
        .spi_words    (afe_words[k]),
        .spi_errors   (afe_errors[k])
      );

      always @(afe_words[k]) begin
        logic [23:0] word;
        if (afe_words[k] > 0 && afe_words[k] <= 64) begin
          word = model.command_log[afe_words[k] - 1];
          if (commands_found[k] < AFE_COMMAND_COUNT && word == afe_command(commands_found[k]))
            commands_found[k] = commands_found[k] + 1;
          if (word == PATTERN_ON) pattern_seen[k] = 1'b1;
        end
      end

      // the model still holds the word it has just taken
      always @(afe_words[k]) if (afe_words[k] > 0) spi_log[k][(afe_words[k] - 1) % 64] = model.shift;
    end
    assign bclk_l = afe_bclk[0];
    assign fclk_l = afe_fclk[0];
    assign bclk_r = afe_bclk[3];
    assign fclk_r = afe_fclk[3];

    // ---------------------------------------------------------------- SDRAM, host, link
    int sdram_errors, sdram_refreshes, sdram_reads, sdram_writes;

    sdram_model #(.INDEX(mi), .ADDR_BITS(SDRAM_BITS)) sdram (
      .clk(sd_clk), .cke(sd_cke), .cs_n(sd_cs_n), .ras_n(sd_ras_n), .cas_n(sd_cas_n),
      .we_n(sd_we_n), .ba(sd_ba), .a(sd_a), .dqm(sd_dqm), .dq(sd_dq),
      .errors(sdram_errors), .refreshes(sdram_refreshes), .reads(sdram_reads), .writes(sdram_writes)
    );

    qspi_host host (.sck(host_sck), .cs_n(host_cs_n), .io(host_io));

    logic [89:0] rx_frame;
    logic        rx_crc_ok;
    real         rx_time;
    int          rx_count;
    logic        rx_locked;
    int          rx_bad;
    int          rx_losses;
    int          rx_clock_stops;
    int          rx_whole;
    int          rx_cut;
    int          rx_off_grid;
    real         rx_first_cut;
    real         rx_first_off_grid;

    // ---------------------------------------------------------------- slot grid of the link
    // Every trigger sets the slot phase, and a dp reset leaves it free-running until
    // the next trigger, so the link may load a new grid after either. The receiver
    // holds every frame to the grid outside these reloads.
    bit  grid_known   = 1'b0;
    real grid_ns      = LINK_OFFSET_NS;
    real reload_from  = 0.0;
    real reload_until = 1.0e18;

    always @(posedge trig) begin
      grid_known   = 1'b1;
      grid_ns      = LINK_OFFSET_NS + DP_PERIOD * trig_skew_now;
      if (grid_ns < 0.0) grid_ns = grid_ns + REF_PERIOD;
      reload_from  = $realtime - REF_PERIOD;
      reload_until = $realtime + GRID_RELOAD_NS;
    end

    always @(posedge `DUT_DP_RESET_IN(mi)) begin
      grid_known   = 1'b0;
      reload_from  = $realtime - REF_PERIOD;
      reload_until = 1.0e18;
    end

    always @(negedge `DUT_DP_RESET_IN(mi)) begin
      grid_known   = 1'b0;
      reload_until = $realtime + 3 * DP_PERIOD + GRID_RELOAD_NS;
    end

    link_receiver #(.INDEX(mi)) receiver (
      .link_clk(link_clk), .link_d(link_d),
      .refclk(refclk), .hold(dut.rst_link), .grid_known(grid_known), .grid_ns(grid_ns),
      .reload_from(reload_from), .reload_until(reload_until),
      .frame(rx_frame), .frame_crc_ok(rx_crc_ok), .frame_time(rx_time), .frame_count(rx_count),
      .locked(rx_locked), .bad_frames(rx_bad), .lock_losses(rx_losses), .clock_stops(rx_clock_stops),
      .whole_frames(rx_whole), .cut_frames(rx_cut), .off_grid_frames(rx_off_grid),
      .first_cut_at(rx_first_cut), .first_off_grid_at(rx_first_off_grid)
    );

    // ---------------------------------------------------------------- checker state
    int  next_expect = 0;
    int  matched = 0;
    int  missed = 0;
    int  masked = 0;
    int  idle_frames = 0;
    real last_frame_time = -1.0;
    real frame_time_now = 0.0;
    int  seen_losses = 0;
    // Frames may be missing or bad inside these windows. Entry 0 is power-up and
    // the last entry is the one open now, and misses are judged when the next
    // frame arrives, so every window is kept.
    real window_start [16];
    real window_end   [16];
    int  windows = 1;

    initial begin
      window_start[0] = 0.0;
      window_end[0]   = 1.0e18;
    end

    task automatic add_window(input real start, input real stop);
      if (windows < 16) windows = windows + 1;
      window_start[windows - 1] = start;
      window_end[windows - 1]   = stop;
    endtask
    real masked_after = 1.0e18;
    real masked_until = 1.0e18;
    int  line_mode [MAX_TRIGS];

    // A phase move shifts every later frame within its link slot. Frames may be on
    // either grid, or missing, until the link has loaded the new one. A missing frame
    // is judged by its link slot, which TRIG off its REFCLK edge does not move, so
    // that window is counted from the REFCLK edge of the trigger.
    real shift_now    = 0.0;
    real shift_before = 0.0;
    real shift_from   = -1.0;
    real shift_until  = -1.0;

    always @(posedge trig) begin
      if (DP_PERIOD * trig_skew_now != shift_now) begin
        shift_before = shift_now;
        shift_now    = DP_PERIOD * trig_skew_now;
        shift_from   = $realtime - REF_PERIOD;
        shift_until  = $realtime + GRID_RELOAD_NS;
        add_window(shift_from, $realtime - trig_delay_ns - shift_now + FRAME_LOSS_NS);
      end
    end

    // resets, drift and stall results
    localparam int DRIFT_ALLOWED_PS = 200;
    real    first_differ_at = -1.0;
    longint adc_fall_edge = -1;
    longint adc_rise_edge = -1;
    int     adc_state = 0;
    int     adc_invalid = 0;
    bit     restarted = 1'b0;
    int     first_cut = 0;

    // train_window results
    longint train_aligned_edge = -1;
    int     train_invalid = 0;
    int     train_valid = 0;
    bit     train_valid_seen = 1'b0;
    longint train_first_valid = 0;

    // ---------------------------------------------------------------- register access
    task automatic write(input logic [15:0] address, input logic [31:0] data);
      unit[mi].host.write_register(address, data);
    endtask

    task automatic read(input logic [15:0] address, output logic [31:0] data);
      unit[mi].host.read_register(address, data);
    endtask

    task automatic expect_register(input logic [15:0] address, input logic [31:0] mask,
                                   input logic [31:0] value, input string name);
      logic [31:0] data;
      read(address, data);
      check((data & mask) == (value & mask),
            $sformatf("module %0d %s = %h, expected %h", mi, name, data & mask, value & mask));
    endtask

    task automatic wait_port_ready(input real limit_ns);
      logic [7:0] status;
      real        start;
      start = $realtime;
      do begin
        unit[mi].host.read_status(status);
      end while (status[1:0] != 2'b11 && $realtime - start < limit_ns);
      check(status[1:0] == 2'b11, $sformatf("module %0d port ready (status %b)", mi, status));
    endtask

    task automatic wait_status_bit(input int index, input real limit_ns, input string name);
      logic [31:0] data;
      real         start;
      start = $realtime;
      do begin
        #1000;
        read(REG_STATUS, data);
      end while (!data[index] && $realtime - start < limit_ns);
      check(data[index], $sformatf("module %0d %s within %0.0f us", mi, name, limit_ns / 1000.0));
    endtask

    // CONTROL of a running scan, with the aperture bit of the case
    int aperture_now = 0;

    function automatic logic [31:0] scan_control();
      return CONTROL_SCAN | (32'(aperture_now != 0) << 6);
    endfunction

    // ---------------------------------------------------------------- loading
    task automatic load_registers();
      // reset values, read in the first accesses after RESET_N
      expect_register(REG_CONTROL, '1, 0, "CONTROL reset value");
      expect_register(REG_LATENCY, '1, 0, "LATENCY reset value");
      expect_register(REG_AFE_PIPE, '1, 8, "AFE_PIPE reset value");
      expect_register(REG_EVENT_COUNT, '1, 1024, "EVENT_COUNT reset value");
      expect_register(REG_GAIN, '1, 1024, "GAIN[0] reset value");

      write(REG_LATENCY, latency);
      write(REG_SHIFT, shift_value);
      write(REG_DECISION_EDGE, decision_edge);
      write(REG_AFE_PIPE, afe_pipe);
      write(REG_EVENT_COUNT, event_count);
      for (int k = 1; k <= 11; k++) write(REG_SEG_START1 + k - 1, seg_start[k]);
      for (int e = 0; e < 64; e++) write(REG_GAIN + e, gain[e]);

      expect_register(REG_ID, '1, 32'h4D574246, "ID");
      expect_register(REG_VERSION, '1, 32'h00020200, "VERSION");
      expect_register(REG_LATENCY, 32'hFFF, latency, "LATENCY");
      expect_register(REG_SHIFT, 32'h7, shift_value, "SHIFT");
      expect_register(REG_DECISION_EDGE, 32'h3, decision_edge, "DECISION_EDGE");
      expect_register(REG_AFE_PIPE, 32'h3F, afe_pipe, "AFE_PIPE");
      expect_register(REG_EVENT_COUNT, 32'h7FF, event_count, "EVENT_COUNT");
      expect_register(REG_WAKE_TIMEOUT, 32'hFFFF, 1000, "WAKE_TIMEOUT reset value");
      for (int k = 1; k <= 11; k++)
        expect_register(REG_SEG_START1 + k - 1, 32'h7FF, seg_start[k], $sformatf("SEG_START%0d", k));
      for (int e = 0; e < 64; e++)
        expect_register(REG_GAIN + e, 32'hFFF, gain[e], $sformatf("GAIN[%0d]", e));
    endtask

    task automatic load_events();
      write(REG_EVENT_ADDR, 0);
      for (int i = 0; i < events_loaded; i++) write(REG_EVENT_DATA, event_entry[i][22:0]);
      expect_register(REG_EVENT_ADDR, 32'h3FF, events_loaded % 1024, "EVENT_ADDR after the table");
    endtask

    // A PLL_SYS lock loss can be placed after this many words of a record stream.
    int loss_at_word = -1;

    // stream the table words of one record in runs of 16 consecutive words
    task automatic stream_record(input int record);
      int          first;
      int          count;
      int          i;
      logic [7:0]  status;
      real         start;
      i = 0;
      count = 0;
      while (i < table_words) begin
        if (table_address[i] / 1024 != record) begin
          i = i + 1;
          continue;
        end
        first = i;
        while (i < table_words && i - first < 16 && table_address[i] / 1024 == record &&
               table_address[i] == table_address[first] + (i - first)) begin
          unit[mi].host.stream_buffer[i - first] = table_data[i];
          i = i + 1;
        end
        check(table_address[first] % 2 == 0, $sformatf("table run at odd word %h", table_address[first]));
        start = $realtime;
        do unit[mi].host.read_status(status);
        while (!(status[2] && status[1:0] == 2'b11) && $realtime - start < 100000.0);
        check(status[2], $sformatf("module %0d stream FIFO never took 16 words", mi));
        write(REG_TABLE_ADDR, table_address[first]);
        if (split_stream > 0) stream_split(i - first);
        else unit[mi].host.stream(i - first);
        count = count + i - first;
        if (count == loss_at_word) lose_lock_in_load();
      end
      unit[mi].host.read_status(status);
      check(!status[3], $sformatf("module %0d dropped a table write", mi));
      check(count == 1024, $sformatf("module %0d streamed %0d words of record %0d", mi, count, record));
    endtask

    int streamed_record [4];

    task automatic load_tables();
      int words;
      int record;
      int streamed;
      // a loss from here on refuses the table_loaded write that ends the load
      write(REG_STATUS, 32'(1) << STATUS_TABLE_LOST);

      streamed = stream_records < 4 ? stream_records : 4;
      for (int s = 0; s < 4; s++) streamed_record[s] = -1;
      for (int s = 0; s < streamed && stream_event + s < events_loaded; s++)
        streamed_record[s] = event_entry[stream_event + s][11:0];

      // every record except those streamed comes in by backdoor
      unit[mi].sdram.backdoor_load(path_of("sdram.hex"), 4608 * streamed_record[0],
                          4608 * streamed_record[0] + 4608, words);
      note($sformatf("module %0d: %0d SDRAM words preloaded by backdoor", mi, words));
      for (int s = 0; s < streamed; s++) begin
        if (streamed_record[s] < 0) continue;
        record = streamed_record[s];
        note($sformatf("module %0d: streaming record %0d through the host port", mi, record));
        stream_record(record);
      end
    endtask

    task automatic load_afe_commands();
      write(REG_AFE_CMD_COUNT, AFE_COMMAND_COUNT);
      for (int i = 0; i < AFE_COMMAND_COUNT; i++) write(REG_AFE_CMD + i, afe_command(i));
      write(REG_AFE_PATTERN_ON, PATTERN_ON);
      write(REG_AFE_PATTERN_OFF, PATTERN_OFF);
      write(REG_CONTROL, 32'h2);
    endtask

    // every AFE got the command words in order and ended with the pattern off
    task automatic check_afe_commands();
      for (int k = 0; k < 4; k++) begin
        check(commands_found[k] == AFE_COMMAND_COUNT,
              $sformatf("module %0d AFE%0d received %0d of %0d command words", mi, k, commands_found[k],
                        AFE_COMMAND_COUNT));
        check(pattern_seen[k], $sformatf("module %0d AFE%0d never got the pattern on", mi, k));
        check(!afe_pattern[k], $sformatf("module %0d AFE%0d left on the training pattern", mi, k));
        check(afe_errors[k] == 0, $sformatf("module %0d AFE%0d SPI errors %0d", mi, k, afe_errors[k]));
      end
    endtask

    task automatic wait_aligned(input string name);
      logic [31:0] data;
      real         start;
      start = $realtime;
      while (status_aligned !== 1'b1 && $realtime - start < 1000000.0) #100;
      check(status_aligned === 1'b1, $sformatf("module %0d aligned %s", mi, name));
      read(REG_STATUS, data);
      check(data[STATUS_ALIGNED] && !data[8], $sformatf("module %0d STATUS %h after alignment", mi, data));
      read(REG_WAKE_TIME, data);
      check(data[15:0] <= 200, $sformatf("module %0d WAKE_TIME %0d us", mi, data[15:0]));
      note($sformatf("module %0d aligned (%s), WAKE_TIME %0d us", mi, name, data[15:0]));
      read(REG_CAPTURE_PHASE, data);
      note($sformatf("module %0d CAPTURE_PHASE left %0d right %0d", mi, data[1:0], data[3:2]));
      expect_register(REG_FAILED_LANES, '1, 0, "FAILED_LANES");
    endtask

    // ---------------------------------------------------------------- adc reset before the first trigger
    // The edge is taken from the pin, without host reads in between, because the first
    // trigger is placed a few slots after it.
    task automatic retrain();
      real start;
      write(REG_COMMAND, 32'(1) << COMMAND_RESET_ADC);
      start = $realtime;
      while (status_aligned !== 1'b0 && $realtime - start < 10000.0) #1;
      check(status_aligned === 1'b0, $sformatf("module %0d STATUS_ALIGNED low after the adc reset", mi));
      while (status_aligned !== 1'b1 && $realtime - start < 1000000.0) #1;
      check(status_aligned === 1'b1, $sformatf("module %0d aligned after the adc reset", mi));
      module_aligned_at[mi] = $realtime;
      train_aligned_edge = longint'($floor(($realtime - REF_FIRST) / REF_PERIOD));
      note($sformatf("module %0d: aligned again at REFCLK edge %0d after the adc reset", mi, train_aligned_edge));
    endtask

    // ---------------------------------------------------------------- setup flow
    initial begin : setup
      wait (case_ok);
      #(1000.0 + mi * reset_stagger_ns);
      reset_n[mi] = 1'b1;
      #(2000.0 + mi * wake_stagger_ns);
      afe_standby[mi] = 1'b0;

      // the link output is not defined before the port is up
      wait_port_ready(200000.0);
      window_end[0] = $realtime + recovery_ns;
      load_registers();
      if (scenario == "latency_clamp") latency_clamp_writes();
      load_events();
      load_afe_commands();
      load_tables();
      wait_aligned("after power-up");
      check_afe_commands();
      if (scenario == "wake_clock_timeout" || scenario == "wake_train_timeout") wake_after_timeouts();
      module_aligned_at[mi] = $realtime;

      // second module sleeps and wakes once more on its own
      if (mi > 0) begin
        afe_standby[mi] = 1'b1;
        #(20000.0 + mi * 3300.0);
        afe_standby[mi] = 1'b0;
        #2000;
        wait_aligned("after a wake");
        module_aligned_at[mi] = $realtime;
      end

      // power-up lock and training events are cleared before the run
      aperture_now = aperture_initial;
      write(REG_STATUS, 32'h7FF);
      expect_register(REG_STATUS, 32'h7FF, 0, "STATUS sticky bits after clearing");

      if (enable_lead < 0) begin
        write(REG_CONTROL, scan_control());
        enable_edge[mi] = current_edge();
        wait_status_bit(STATUS_ARMED, 500000.0, "armed");
      end
      if (scenario == "train_window") retrain();
      module_ready[mi] = 1'b1;
      if (scenario == "train_window") wait_aligned("after the adc reset");
    end

    // ---------------------------------------------------------------- line running across a move
    // A strobe that the element front end drops at a phase move, or that the ADC side marks
    // stale, makes every frame of a line triggered before that move invalid with beam data 0
    // once its taps leave the generators after it. Such a line is held to the model's frames
    // up to its first invalid frame and to invalid frames from there on, and only after the
    // drop. A drop at the move of a line's own trigger or of an earlier one excuses nothing.
    real dropped_at = -1.0;
    real drop_trig_at = -1.0;
    int  drop_line [MAX_TRIGS];
    int  drop_invalid = 0;
    int  drop_saturated = 0;
    int  front_end_drops = 0;
    int  stale_marks = 0;

    // Triggers seen in the move_reach scenario, the kind of the ADC side's mark at each, and the
    // drops that the element front end must make there. The wait of the front end follows
    // Beamformer Module Specification, Element Front End and Delay Lines: it is 0 after a dp
    // reset, a slot cut to s cycles adds 4 - s dp cycles to it, and a strobe that would take it
    // past one slot (WAIT_EDGES, 4 dp cycles) is dropped, which takes one slot off it.
    int  reach_triggers = 0;
    bit  reach_renumbered [MAX_TRIGS];
    bit  reach_cleared [MAX_TRIGS];
    bit  reach_drop_due [MAX_TRIGS];
    int  reach_wait = 0;
    int  reach_drops_due = 0;

    always @(posedge `DUT_DROPPED(mi)) begin
      front_end_drops = front_end_drops + 1;
      note($sformatf("module %0d: element front end dropped a strobe", mi));
      dropped_at   = $realtime;
      drop_trig_at = last_trig_at;
    end

    always @(posedge `DUT_STALE(mi)) begin
      stale_marks = stale_marks + 1;
      note($sformatf("module %0d: ADC side marked the strobe of a trigger slot stale", mi));
      dropped_at   = $realtime;
      drop_trig_at = last_trig_at;
      // the kind comes from the same register stage as the mark
      #1;
      if (reach_triggers > 0) begin
        reach_renumbered[reach_triggers - 1] |= `DUT_RENUMBERED(mi);
        reach_cleared[reach_triggers - 1]    |= `DUT_CLEARED(mi);
      end
      note($sformatf("module %0d: the mark %s%s", mi, `DUT_RENUMBERED(mi) ? "renumbers" : "",
                     `DUT_CLEARED(mi) ? (`DUT_RENUMBERED(mi) ? " and clears" : "clears") : ""));
    end

    function automatic logic [89:0] move_drop_expect(input int index, input logic [89:0] frame);
      int j;
      j = expect_trigger[index];
      if (drop_line[j] == 0 && dropped_at >= 0.0 && trigger_sent_at[j] < drop_trig_at &&
          frame[73] && !expect_frame[index][73])
        drop_line[j] = 1;
      if (drop_line[j] == 0) return expect_frame[index];
      drop_invalid = drop_invalid + 1;
      // SATURATIONS counts valid frames only
      if (expect_frame[index][72] && !expect_frame[index][73] && j >= first_counted)
        drop_saturated = drop_saturated + 1;
      return invalid_version(expect_frame[index]);
    endfunction

    // ---------------------------------------------------------------- first frame after a move
    // The serializer holds LINK_D low from the move until the new grid is found. Lane 0 rises
    // in every frame (sync 1010), so the first rise after more than a slot without one is the
    // first bit of the first frame on the new grid.
    localparam real FIRST_FRAME_BOUND_NS = 1073.3;

    real    lane0_rise = -1.0;
    real    move_trig_at = -1.0;
    longint move_edge;
    int     move_epoch;
    int     move_skew = 0;
    bit     move_open = 1'b0;
    logic [1:0] move_phase_last;

    always @(posedge trig) begin
      if (trig_skew_now != move_skew) begin
        // the case edge, because current_edge() rounds a TRIG two cycles late up to the next one
        move_trig_at = $realtime;
        move_edge    = last_trig_edge;
        move_open    = 1'b1;
`ifndef BF_NETLIST
        // the trigger slot is the first phase 0 that follows a cut slot
        move_phase_last = 2'd3;
        forever begin
          @(posedge dut.clk_dp);
          if (dut.phase == 2'd0 && move_phase_last != 2'd3) break;
          move_phase_last = dut.phase;
        end
        move_epoch = int'(dut.line_slot[3:0]);
`endif
      end
      move_skew = trig_skew_now;
    end

    always @(posedge link_d[0]) begin
      int  slots;
      int  expected_slots;
      real elapsed;
      if (move_open && $realtime > move_trig_at + REF_PERIOD && $realtime - lane0_rise > REF_PERIOD + 10.0) begin
        move_open = 1'b0;
        elapsed = $realtime - move_trig_at;
        slots = int'(grid_slot($realtime, shift_now) - move_edge);
        expected_slots = (move_epoch < 12 ? 16 : 32) - move_epoch + 1;
        note($sformatf("module %0d: phase move onto slot %0d of its epoch, first frame on the new grid %0.1f ns after the TRIG edge, link slot t + %0d",
                       mi, move_epoch, elapsed, slots));
        check(elapsed <= FIRST_FRAME_BOUND_NS,
              $sformatf("module %0d first frame on the new grid %0.1f ns after the TRIG edge, bound %0.1f ns", mi,
                        elapsed, FIRST_FRAME_BOUND_NS));
        check(slots == expected_slots,
              $sformatf("module %0d first frame on the new grid in link slot t + %0d after a move onto slot %0d, expected t + %0d",
                        mi, slots, move_epoch, expected_slots));
      end
      lane0_rise = $realtime;
    end

    initial begin
      wait (closing_request);
      check(!move_open, $sformatf("module %0d no frame on the new grid after the phase move at %0.1f ns", mi,
                                  move_trig_at));
      if (dropped_at >= 0.0)
        note($sformatf("module %0d: %0d frames invalid after %0d front-end drops and %0d stale marks, the last at %0.1f ns",
                       mi, drop_invalid, front_end_drops, stale_marks, dropped_at));
    end

    // ---------------------------------------------------------------- taps before the trigger slot
    // The strobe of a trigger slot that sets the phase carries index t - 4 - AFE_PIPE, one more
    // for a decision edge other than 0, and every later strobe is written under the new phase.
    // A frame of a line triggered at or after that slot must equal the model's frame, or be
    // invalid with beam data 0 only if its lowest index lies at or below the suspect bound of a
    // move since the last dp reset, up to its own trigger. After the read guard table of the
    // Beamformer Module Specification (Element Front End and Delay Lines), the bound of a move
    // is the strobe less 1 when the ADC side marks it renumbered only, and the strobe itself
    // when it marks it cleared on either side or when the front end must drop a strobe there
    // (see reach_wait). A move with neither has no bound. A single-word mark is taken here as a
    // range, so a frame that reads below a cleared or dropped word without reading it may be
    // invalid too.
    int reach_zone = 0;
    int reach_flagged = 0;
    int reach_frames = 0;
    int reach_errors = 0;

    task automatic reach_judge(input int index, input logic [89:0] frame, output logic [89:0] expected);
      int     j;
      longint lowest;
      longint strobe;
      longint bound;
      bit     allowed;
      j        = expect_trigger[index];
      lowest   = trigger_edge[j] + reach_lowest[index];
      strobe   = trigger_edge[reach_setter[j]] - 4 - afe_pipe + (decision_edge != 0);
      allowed  = 1'b0;
      for (int k = dp_reset_edge >= 0 && j >= first_counted ? first_counted : 0; k <= j; k++) begin
        bound = trigger_edge[k] - 4 - afe_pipe + (decision_edge != 0);
        if (reach_cleared[k] || reach_drop_due[k]) allowed |= lowest <= bound;
        else if (reach_renumbered[k])              allowed |= lowest <= bound - 1;
      end
      expected = frame;
      reach_frames = reach_frames + 1;
      reach_zone = reach_zone + int'(lowest <= strobe);
      if (frame == expect_frame[index]) return;
      if (allowed && frame == invalid_version(expect_frame[index])) begin
        reach_flagged = reach_flagged + 1;
        if (expect_frame[index][72] && !expect_frame[index][73] && j >= first_counted)
          drop_saturated = drop_saturated + 1;
        return;
      end
      reach_errors = reach_errors + 1;
      check_frame(1'b0, $sformatf("module %0d trigger %0d sample %0d: %s frame %h, expected %h, lowest index t%0d, strobe of the move of trigger %0d at t%0d",
                                  mi, j, expect_sample[index], frame[73] ? "invalid" : "valid", frame,
                                  expect_frame[index], reach_lowest[index], reach_setter[j], strobe - trigger_edge[j]));
    endtask

    // slot cut by each trigger that sets the phase, and the ADC side's stale marks. +reset_cut=s
    // holds the run to a first trigger after the dp reset that cuts the slot to s cycles (0 on
    // its grid), and +reset_wait=w to a dp reset that begins while the element front end holds
    // (1) or holds no (0) sample back, so that the run meets the handover it is meant for.
    int reset_cut;
    int reset_wait;
    int reset_waiting = -1;

    initial begin
      if (!$value$plusargs("reset_cut=%d", reset_cut)) reset_cut = -1;
      if (!$value$plusargs("reset_wait=%d", reset_wait)) reset_wait = -1;
    end

    // every dp reset sets the wait of the front end to 0
    always @(posedge `DUT_DP_RESET_IN(mi)) reach_wait = 0;

`ifndef BF_NETLIST
    // the state of one front end in the first cycle of each of its resets, the last of which is
    // the dp reset of the case
    always @(posedge dut.datapath.quadrant[0].unit[0].datapath_unit.frontend.rst)
      reset_waiting = int'(dut.datapath.quadrant[0].unit[0].datapath_unit.frontend.waiting);

    always @(posedge trig) begin
      logic [1:0] phase_last;
      int         cut;
      int         j;
      if (scenario == "move_reach") begin
        reach_triggers = reach_triggers + 1;
        j = reach_triggers - 1;
        phase_last = dut.phase;
        cut = 0;
        for (int c = 0; c < 8 && cut == 0; c++) begin
          @(posedge dut.clk_dp);
          if (dut.phase == 2'd0 && phase_last != 2'd3) cut = int'(phase_last) + 1;
          phase_last = dut.phase;
        end
        if (cut != 0) begin
          reach_wait = reach_wait + 4 - cut;
          if (reach_wait > 4) begin
            reach_wait = reach_wait - 4;
            reach_drop_due[j] = 1'b1;
            reach_drops_due = reach_drops_due + 1;
          end
        end
        #(20 * DP_PERIOD);
        note($sformatf("module %0d: trigger at %0.1f ns cut the slot to %0d dp cycles (0 on its grid), %0d stale marks so far, front-end wait %0d dp cycles%s",
                       mi, last_trig_at, cut, stale_marks, reach_wait, reach_drop_due[j] ? " after a drop" : ""));
        if (dp_reset_edge >= 0 && reset_cut >= 0 && reach_triggers == first_counted + 1)
          check(cut == reset_cut, $sformatf("module %0d first trigger after the dp reset cut the slot to %0d cycles, the run needs %0d",
                                            mi, cut, reset_cut));
      end
    end
`endif

    // The free-running phase before trigger 0 and before the first trigger after the dp reset
    // can leave the arrival next to the decision edge, which raises the alarm once the trigger
    // sets the phase. Each side's tick is read 200 slots before these triggers.
    logic [1:0] reach_alarm = '0;

    initial begin : reach_ticks
      logic [31:0] ticks;
      wait (base >= 0);
      if (scenario == "move_reach") begin
        for (int k = 0; k < triggers; k++) begin
          if (k != 0 && !(dp_reset_edge >= 0 && k == first_counted)) continue;
          wait_edge(base + trigger_edge[k] - 200);
          read(REG_CAPTURE_PHASE, ticks);
          reach_alarm[0] |= !quiet_tick(ticks[1:0]);
          reach_alarm[1] |= !quiet_tick(ticks[3:2]);
          note($sformatf("module %0d: arrival on ticks %0d and %0d of the free-running phase before trigger %0d",
                         mi, ticks[1:0], ticks[3:2], k));
        end
      end
    end

    task automatic reach_closing();
      note($sformatf("module %0d: %0d frames judged, %0d read words at or before the strobe of their move, %0d of these invalid, %0d frames in error",
                     mi, reach_frames, reach_zone, reach_flagged, reach_errors));
      check(reach_zone > 0, $sformatf("module %0d no frame read a word before its move", mi));
      check(front_end_drops == reach_drops_due,
            $sformatf("module %0d element front end dropped %0d strobes, the cuts call for %0d", mi, front_end_drops,
                      reach_drops_due));
      if (dp_reset_edge >= 0 && reset_wait >= 0)
        check(reset_waiting == reset_wait,
              $sformatf("module %0d dp reset began with %0d samples held back in the front end, the run needs %0d", mi,
                        reset_waiting, reset_wait));
    endtask

    // ---------------------------------------------------------------- dp reset in standby
    // The AFE clocks stop with the frame toggle of each side at standby_toggle (1 unless
    // given), then dp is reset. No frame arrives after the release, so CAPTURE_PHASE must read
    // 0 once status bit 0 reads 1. After the wake and a TRIG on its REFCLK edge it must read
    // the arrival ticks that it read on the same grid before the standby.
    int  standby_toggle;
    real standby_lead_ns;

    initial begin
      if (!$value$plusargs("standby_toggle=%d", standby_toggle)) standby_toggle = 1;
      if (!$value$plusargs("standby_lead_ns=%f", standby_lead_ns)) standby_lead_ns = 1.0;
    end

    task automatic standby_capture();
      logic [31:0] on_grid;
      logic [31:0] data;
      logic [1:0]  stopped;
      read(REG_CAPTURE_PHASE, on_grid);
      note($sformatf("module %0d: CAPTURE_PHASE %h on the grid of the case triggers", mi, on_grid[3:0]));
      add_window($realtime, 1.0e18);

`ifndef BF_NETLIST
      // Standby stops the bit clock within a bit, while a frame already in the receiver is still
      // latched, so the toggle level follows from the toggle edge that the standby follows.
      wait (unit[mi].dut.adc.toggle_left == 1'(!standby_toggle));
      @(unit[mi].dut.adc.toggle_left);
      while (unit[mi].dut.adc.toggle_right != unit[mi].dut.adc.toggle_left) @(unit[mi].dut.adc.toggle_left);
      #(standby_lead_ns);
`endif
      afe_standby[mi] = 1'b1;
      #3000;
`ifndef BF_NETLIST
      stopped = {unit[mi].dut.adc.toggle_right, unit[mi].dut.adc.toggle_left};
      note($sformatf("module %0d: AFE clocks stopped with the frame toggles at left %b right %b", mi, stopped[0],
                     stopped[1]));
      check(stopped == {2{1'(standby_toggle)}},
            $sformatf("module %0d frame toggles stopped at %b, wanted %0d on both sides", mi, stopped, standby_toggle));
`endif

      write(REG_COMMAND, 32'(1) << COMMAND_RESET_DP);
      wait_port_ready(100000.0);
      read(REG_CAPTURE_PHASE, data);
      note($sformatf("module %0d: CAPTURE_PHASE %h after the dp reset in standby", mi, data[3:0]));
      check(data[3:0] == 4'h0, $sformatf("module %0d CAPTURE_PHASE %h after a dp reset in standby, no frame has arrived since",
                                        mi, data[3:0]));
      #2000;
      read(REG_CAPTURE_PHASE, data);
      check(data[3:0] == 4'h0, $sformatf("module %0d CAPTURE_PHASE %h 2 us after the dp reset in standby", mi,
                                        data[3:0]));

      // Wake, then TRIG with ENABLE clear, on its REFCLK edge and then one dp cycle late, which
      // moves each side's arrival one tick earlier.
      afe_standby[mi] = 1'b0;
      wait_aligned("after the dp reset in standby");
      write(REG_CONTROL, scan_control() & ~32'h1);
      standby_trig(0);
      read(REG_CAPTURE_PHASE, data);
      note($sformatf("module %0d: CAPTURE_PHASE %h after the wake and a TRIG on its REFCLK edge", mi, data[3:0]));
      check(data[3:0] == on_grid[3:0],
            $sformatf("module %0d CAPTURE_PHASE %h after the wake, %h on the same grid before the standby", mi,
                      data[3:0], on_grid[3:0]));
      standby_trig(1);
      read(REG_CAPTURE_PHASE, data);
      note($sformatf("module %0d: CAPTURE_PHASE %h after a TRIG 12.5 ns late", mi, data[3:0]));
      check(data[1:0] == on_grid[1:0] - 2'd1 && data[3:2] == on_grid[3:2] - 2'd1,
            $sformatf("module %0d CAPTURE_PHASE %h after a TRIG 12.5 ns late, %h on the grid before", mi, data[3:0],
                      on_grid[3:0]));
    endtask

    // No line runs, so the first frame on the new grid is not judged.
    task automatic standby_trig(input int skew);
      wait_edge(current_edge() + 2);
      #(trig_delay_ns + DP_PERIOD * skew);
      trig_skew_now = skew;
      move_skew = skew;
      last_trig_at = $realtime;
      trig = 1'b1;
      #(REF_PERIOD);
      trig = 1'b0;
      #5000;
    endtask

    // ---------------------------------------------------------------- frame checker
    function automatic bit in_window(input real at);
      for (int w = 0; w < windows; w++)
        if (at >= window_start[w] && at <= window_end[w]) return 1'b1;
      return 1'b0;
    endfunction

    // An underrun line keeps sync, kind and event, sets invalid and carries beam data 0.
    function automatic logic [89:0] invalid_version(input logic [89:0] frame);
      logic [81:0] body;
      body = {frame[89:74], 1'b1, 1'b0, 64'd0};
      return {body, frame_crc(body)};
    endfunction

    // After a trigger in the first fetch, line 0 must underrun and every later line
    // is valid or underruns as a whole, depending on fetch timing.
    function automatic logic [89:0] first_fetch_expect(input int index, input logic [89:0] frame);
      int j;
      j = expect_trigger[index];
      if (j == 0) return invalid_version(expect_frame[index]);
      if (line_mode[j] == 0) line_mode[j] = frame == invalid_version(expect_frame[index]) ? 2 : 1;
      return line_mode[j] == 2 ? invalid_version(expect_frame[index]) : expect_frame[index];
    endfunction

    // Taps leave the generators LATENCY - 16 slots before the link slot of their frame. Those
    // that leave before the lanes have been aligned for LATENCY + 64 slots give invalid frames.
    // The aligned edge is read from the pin, so the end of the flag may fall TRAIN_TOLERANCE
    // slots either side, but it ends once and for good.
    localparam int TRAIN_TOLERANCE = 2;

    function automatic logic [89:0] train_window_expect(input int index, input logic [89:0] frame);
      longint tap_slot;
      longint trusted;
      tap_slot = base + expect_slot(index) - 16;
      trusted  = train_aligned_edge + latency + 64;
      if (tap_slot < trusted - TRAIN_TOLERANCE ||
          (tap_slot < trusted + TRAIN_TOLERANCE && frame[73] && !train_valid_seen)) begin
        train_invalid = train_invalid + 1;
        return invalid_version(expect_frame[index]);
      end
      if (!train_valid_seen) train_first_valid = tap_slot - trusted;
      train_valid_seen = 1'b1;
      train_valid = train_valid + 1;
      return expect_frame[index];
    endfunction

    // Lines of a scan enabled before the table was loaded again must be invalid (rule 1), and
    // those of a scan enabled after it valid (rule 2).
    int table_rule [MAX_TRIGS];
    int table_frames [2] = '{0, 0};

    task automatic check_table_rule(input int index, input logic [89:0] frame);
      int rule;
      rule = table_rule[expect_trigger[index]];
      if (rule == 0) return;
      table_frames[rule - 1] = table_frames[rule - 1] + 1;
      check_frame(frame[73] == (rule == 1),
                  $sformatf("module %0d trigger %0d sample %0d: invalid flag %b with the table %s", mi,
                            expect_trigger[index], expect_sample[index], frame[73],
                            rule == 1 ? "not loaded" : "loaded"));
    endtask

    task automatic compare(input int index, input logic [89:0] frame);
      logic [89:0] mask;
      logic [89:0] expected;
      logic [89:0] judged;
      check_table_rule(index, frame);
      mask = '1;
      judged = expect_frame[index];
      if (scenario == "move_reach" && !(frame_time_now >= masked_after && frame_time_now < masked_until))
        reach_judge(index, frame, judged);
      expected = scenario == "first_fetch"  ? first_fetch_expect(index, frame) :
                 scenario == "train_window" ? train_window_expect(index, frame) :
                 scenario == "phase_move_back_line" ? move_drop_expect(index, frame) :
                 scenario == "move_reach"   ? judged :
                 scenario == "adc_reset"    ? adc_reset_expect(index, frame) : expect_frame[index];
      if (frame_time_now >= masked_after && frame_time_now < masked_until) begin
        mask = {16'hFFFF, 74'h0};
        masked = masked + 1;
        if (frame != expected && first_differ_at < 0.0) first_differ_at = frame_time_now;
        if (frame[73]) check_frame(frame[72:8] == '0, $sformatf("module %0d invalid frame with data %h", mi, frame));
      end
      check_frame((frame & mask) == (expected & mask),
            $sformatf("module %0d trigger %0d sample %0d: frame %h, expected %h", mi,
                      expect_trigger[index], expect_sample[index], frame, expected));
      matched = matched + 1;
    endtask

    // A moved grid is held to two link bit periods, as a REFCLK_LINK delay is.
    function automatic real grid_limit(input real shift);
      return shift == 0.0 ? tolerance_ns : 2.0 * LINK_BIT_NS;
    endfunction

    function automatic longint grid_slot(input real at, input real shift);
      return longint'((at - offset_of[mi] - shift - REF_FIRST) / REF_PERIOD);
    endfunction

    always @(rx_count) begin : frame_check
      logic [89:0] frame;
      real         at;
      longint      slot;
      longint      slot_before;
      real         residual;
      real         residual_before;
      real         limit;
      frame = rx_frame;
      at = rx_time;
      frame_time_now = at;

      if (rx_losses != seen_losses) begin
        seen_losses = rx_losses;
        last_frame_time = -1.0;
      end

      if (rx_count == 0) begin
        // initial value
      end else if (!rx_crc_ok) begin
        check_frame(in_window(at), $sformatf("module %0d bad frame %h", mi, frame));
      end else begin
        // one frame every slot
        if (last_frame_time >= 0.0 && !in_window(at) && !in_window(last_frame_time))
          check_frame(at - last_frame_time > REF_PERIOD - tolerance_ns && at - last_frame_time < REF_PERIOD + tolerance_ns,
                $sformatf("module %0d frame spacing %0.3f ns", mi, at - last_frame_time));
        last_frame_time = at;

        if (frame[85:84] == KIND_IDLE) begin
          idle_frames = idle_frames + 1;
          if (frame[83:8] != '0 || idle_frames % 1000 == 1)
            check_frame(frame[83:8] == '0, $sformatf("module %0d idle frame %h", mi, frame));
        end else if (base < 0 || expect_frames == 0) begin
          check_frame(1'b0, $sformatf("module %0d frame %h before the first trigger", mi, frame));
        end else if (!offset_known[mi]) begin
          slot = base + expect_slot(0);
          offset_of[mi] = at - edge_time(slot);
          offset_known[mi] = 1'b1;
          note($sformatf("module %0d: first frame starts %0.3f ns into its link slot", mi, offset_of[mi]));
          check_frame(offset_of[mi] >= 0.0 && offset_of[mi] < REF_PERIOD,
                $sformatf("module %0d first frame starts %0.3f ns from its link slot", mi, offset_of[mi]));
          compare(0, frame);
          next_expect = 1;
        end else begin
          slot     = grid_slot(at, shift_now);
          residual = at - edge_time(slot) - offset_of[mi] - shift_now;
          limit    = grid_limit(shift_now);
          if ((residual <= -limit || residual >= limit) && at >= shift_from && at <= shift_until) begin
            slot_before     = grid_slot(at, shift_before);
            residual_before = at - edge_time(slot_before) - offset_of[mi] - shift_before;
            if (residual_before > -grid_limit(shift_before) && residual_before < grid_limit(shift_before)) begin
              residual = residual_before;
              slot     = slot_before;
              limit    = grid_limit(shift_before);
            end
          end
          check_frame(residual > -limit && residual < limit,
                $sformatf("module %0d frame %0.3f ns off the slot grid", mi, residual));
          while (next_expect < expect_frames && base + expect_slot(next_expect) < slot) begin
            // a frame already on the wire when the window opens may be cut too
            check_frame(in_window(edge_time(base + expect_slot(next_expect)) + offset_of[mi] + REF_PERIOD),
                  $sformatf("module %0d frame of trigger %0d sample %0d missing", mi,
                            expect_trigger[next_expect], expect_sample[next_expect]));
            missed = missed + 1;
            next_expect = next_expect + 1;
          end
          if (next_expect >= expect_frames || base + expect_slot(next_expect) > slot) begin
            check_frame(1'b0, $sformatf("module %0d unexpected frame in slot %0d after case edge 0: %h",
                                  mi, slot - base, frame));
          end else begin
            compare(next_expect, frame);
            next_expect = next_expect + 1;
          end
        end
      end
      if (next_expect >= expect_frames && expect_frames > 0) module_done[mi] = 1'b1;
    end

    // ---------------------------------------------------------------- unknown control outputs
    // The outputs are judged from one dp cycle after RESET_N rises, 1 ps after each change.
    // SD_DQ and HOST_IO count while the module drives them. A two-state simulator cannot
    // show an unknown value, so Verilator skips the monitor, whose 1 ps wake after every
    // link edge costs it run time for nothing.
    // +unknown_at_ns=<t> forces STATUS_IRQ unknown for 100 ns, to show that the check fails.
    localparam real CONTROL_START_NS = 12.5;

    logic control_unset;
    bit   four_state;
    int   control_samples = 0;
    int   control_unknown = 0;
    real  unknown_at_ns;

    wire [36:0] control_pins = {sd_clk, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_ba, sd_a, sd_dqm,
                                afe_sclk, afe_sdata, afe_cs_n, link_clk, link_d, status_aligned, status_irq,
                                `DUT_SD_DQ_OE(mi), dut.host_io_oe};

    initial begin : control_monitor
      four_state = $isunknown(control_unset);
      if (four_state) begin
        wait (reset_n[mi] === 1'b1);
        #(CONTROL_START_NS);
        forever begin
          control_samples = control_samples + 1;
          if ($isunknown(control_pins) || (`DUT_SD_DQ_OE(mi) && $isunknown(sd_dq)) ||
              (dut.host_io_oe && $isunknown(host_io))) begin
            control_unknown = control_unknown + 1;
            check_frame(1'b0, {$sformatf("module %0d unknown control output: sd %b%b%b%b%b%b ba %b a %b dqm %b dq %b",
                                         mi, sd_clk, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_ba, sd_a,
                                         sd_dqm, `DUT_SD_DQ_OE(mi) ? sd_dq : 16'h0000),
                               $sformatf(" afe %b %b %b link %b %b status %b %b host_io %b", afe_sclk, afe_sdata,
                                         afe_cs_n, link_clk, link_d, status_aligned, status_irq,
                                         dut.host_io_oe ? host_io : 4'h0)});
          end
          @(control_pins or sd_dq or host_io);
          #0.001;
        end
      end
    end

    initial begin : unknown_injection
      if ($value$plusargs("unknown_at_ns=%f", unknown_at_ns)) begin
        #(unknown_at_ns);
        force status_irq = 1'bx;
        #100;
        release status_irq;
      end
    end

    // ---------------------------------------------------------------- equal-register copies
    // Left out of the netlist build, whose flat escaped names these paths do not reach.
`ifndef BF_NETLIST
    copy_monitor #(.INDEX(mi)) copies (
      .clk_dp      (dut.clk_dp),
      .rst_dp      (dut.rst_dp),
      .rst_dp_unit (dut.rst_dp_unit),
      .phase       (dut.phase),
      .phase_copy  ({dut.adc.dp.out_right.phase_copy, dut.adc.dp.out_left.phase_copy,
                     dut.adc.dp.capture_right.phase_copy, dut.adc.dp.capture_left.phase_copy}),
      .index_next  (dut.adc.dp.index_next),
      .index_copy  ({dut.adc.dp.out_right.index_copy, dut.adc.dp.out_left.index_copy}),
      .sample_index (dut.adc.dp.sample_index[10:0]),
      .sample_copy  (dut.adc.dp.sample_index_copy),
      .adc_test    (dut.cfg.adc_test),
      .test_copy   ({dut.adc.dp.out_right.test_copy, dut.adc.dp.out_left.test_copy})
    );
`endif

    // ---------------------------------------------------------------- scenario actions
    int first_after_reset = 0;

    // After a restart of dp or of the scan the lines from first_after_reset on take event numbers
    // from 0 again, and their lengths with them. A table load timed by the case numbering would
    // stop a line that is still running.
    function automatic int line_event(input int j);
      return first_after_reset > 0 && j >= first_after_reset ? (j - first_after_reset) % event_count : event_of(j);
    endfunction

    function automatic longint line_end(input int j);
      return base + trigger_edge[j] + latency + event_entry[line_event(j)][22:12] + 1;
    endfunction

    function automatic longint line_middle(input int j);
      return base + trigger_edge[j] + latency + (event_entry[line_event(j)][22:12] + 1) / 2;
    endfunction

    // A window opens one frame early, because a reset can cut the frame already on the wire,
    // whose start time is before the reset.
    task automatic open_window(input real hold_until);
      add_window($realtime - REF_PERIOD, hold_until > $realtime + recovery_ns ? hold_until : $realtime + recovery_ns);
      note($sformatf("module %0d: frames may be missing until %0.3f us", mi, window_end[windows - 1] / 1000.0));
    endtask

    // A dp reset restarts the event number at 0, so the lines after it are
    // expected with their new event, length and kind. Their beam data are not in
    // the case, and a line formed while the lanes retrain may be flagged invalid.
    task automatic expect_after_dp_reset();
      int          keep;
      int          event_index;
      int          length;
      longint      accepted_edge;
      int          accepted_length;
      logic [1:0]  kind;
      keep = 0;
      while (keep < triggers && edge_time(base + trigger_edge[keep]) < $realtime + 1000.0) keep = keep + 1;
      first_after_reset = keep;
      while (expect_frames > 0 && expect_trigger[expect_frames - 1] >= keep) expect_frames = expect_frames - 1;
      accepted_edge = -100000;
      accepted_length = 0;
      for (int j = keep; j < triggers; j++) begin
        event_index = (j - keep) % event_count;
        length = event_entry[event_index][22:12] + 1;
        if (trigger_edge[j] - accepted_edge < accepted_length + T_INIT) continue;
        accepted_edge = trigger_edge[j];
        accepted_length = length;
        for (int m = 0; m < length && expect_frames < MAX_FRAMES; m++) begin
          kind = m == length - 1 ? KIND_LAST : m == 0 ? KIND_FIRST : KIND_BODY;
          expect_trigger[expect_frames] = j;
          expect_sample[expect_frames]  = m;
          expect_frame[expect_frames]   = {FRAME_SYNC, kind, 10'(event_index), 74'd0};
          expect_frames = expect_frames + 1;
        end
      end
      note($sformatf("module %0d: triggers from %0d on are expected with event numbers from 0", mi, keep));
    endtask

    // The first trigger after a reset sets the slot phase and the link measures
    // its grid again.
    task automatic phase_window(input int j);
      wait_edge(base + trigger_edge[j]);
      add_window($realtime, $realtime + FRAME_LOSS_NS);
    endtask

    initial begin : first_phase
      wait (base >= 0);
      phase_window(0);
    end

    // From the return of PLL_LINK lock to the first good frame on the slot grid,
    // the receiver must count no bad frame and take no frame off the grid.
    task automatic link_relock();
      real    lock_at;
      int     bad_at_lock;
      int     seen;
      int     misplaced;
      bit     aligned;
      longint slot;
      real    residual;
      wait (`DUT_LINK_LOCKED(mi) === 1'b0);
      wait (`DUT_LINK_LOCKED(mi) === 1'b1);
      lock_at     = $realtime;
      bad_at_lock = rx_bad;
      seen        = rx_count;
      misplaced   = 0;
      aligned     = 1'b0;
      while (!aligned && $realtime - lock_at < recovery_ns) begin
        #1;
        if (rx_count != seen) begin
          seen     = rx_count;
          slot     = longint'((rx_time - offset_of[mi] - REF_FIRST) / REF_PERIOD);
          residual = rx_time - edge_time(slot) - offset_of[mi];
          if (rx_crc_ok && offset_known[mi] && residual > -tolerance_ns && residual < tolerance_ns)
            aligned = 1'b1;
          else if (rx_crc_ok)
            misplaced = misplaced + 1;
        end
      end
      note($sformatf("module %0d: PLL_LINK locked at %0.3f us, first frame on the grid %0.3f us later, %0d bad and %0d off the grid before it",
                     mi, lock_at / 1000.0, ($realtime - lock_at) / 1000.0, rx_bad - bad_at_lock, misplaced));
      check(aligned, $sformatf("module %0d no frame on the slot grid within %0.1f us of PLL_LINK lock", mi,
                               recovery_ns / 1000.0));
      check(rx_bad == bad_at_lock && misplaced == 0,
            $sformatf("module %0d link after PLL_LINK lock: %0d bad frames and %0d off the grid before the first good one",
                      mi, rx_bad - bad_at_lock, misplaced));
    endtask

    int rewritten;
    bit actions_done = 1'b0;

    // 16 table words into a spare record right after a mem reset
    localparam int SPARE_RECORD = 3000;

    initial begin : actions
      rewritten = 0;
      wait (base >= 0);
      if (enable_lead >= 0) begin
        wait_edge(base + trigger_edge[0] - enable_lead - 7);
        write(REG_CONTROL, scan_control());
        note($sformatf("module %0d: ENABLE set %0d samples before the first trigger", mi, enable_lead));
      end
      if (scenario == "link_reset") begin
        wait_edge(line_middle(1));
        open_window(0.0);
        fork watch_link_reset(); join_none
        write(REG_COMMAND, 32'(1) << COMMAND_RESET_LINK);
        note($sformatf("module %0d: link reset in mid-line", mi));
      end else if (scenario == "dp_reset") begin
        wait_edge(line_middle(0));
        open_window(edge_time(line_end(0)));
        masked_after = $realtime;
        write(REG_TABLE_ADDR, SPARE_RECORD * 1024 + 16);
        write(REG_COMMAND, 32'(1) << COMMAND_RESET_DP);
        note($sformatf("module %0d: dp reset in mid-line", mi));
        expect_after_dp_reset();
        stream_after_dp_reset();
        if (first_after_reset < triggers) phase_window(first_after_reset);
      end else if (scenario == "link_lock") begin
        wait_edge(line_middle(0));
        open_window(0.0);
        drop_lock($sformatf("unit[%0d]*link", mi), 2000.0);
        link_relock();
      end else if (scenario == "host_during_fetch") begin
        host_timing();
        wait_edge(base + trigger_edge[0]);
        for (int e = 0; e < events_loaded && e < rewrite_records; e++) begin
          note($sformatf("module %0d: rewriting record %0d during the lines", mi, event_entry[e][11:0]));
          stream_record(event_entry[e][11:0]);
          rewritten = rewritten + 1;
        end
      end else if (scenario == "drift" || scenario == "drift_alarm") begin
        drift_clocks();
      end else if (scenario == "mem_reset") begin
        mem_reset_in_fetch();
      end else if (scenario == "adc_reset") begin
        adc_reset_in_line();
      end else if (scenario == "sys_lock") begin
        sys_lock_in_line();
      end else if (scenario == "lock_loss") begin
        lock_loss_in_line();
      end else if (scenario == "reset_n") begin
        reset_n_in_line();
      end else if (scenario == "table_lost_during_load") begin
        table_lost_during_load();
      end else if (scenario == "cs_cut") begin
        cs_cut_in_line();
      end else if (scenario == "load") begin
        table_load(load_records);
      end else if (scenario == "lane_error") begin
        inject_lane_errors();
      end
      timed_actions();
      actions_done = 1'b1;
    end

    // ---------------------------------------------------------------- timed actions of the case
    int ecc_before [2] = '{0, 0};

    // +dp_reset_delay_ns moves the release of a timed dp reset, and with it the free-running phase
    real dp_reset_delay_ns;

    initial if (!$value$plusargs("dp_reset_delay_ns=%f", dp_reset_delay_ns)) dp_reset_delay_ns = 0.0;

    task automatic ecc_check_at(input int a);
      logic [31:0] corrected;
      logic [31:0] uncorrectable;
      logic [31:0] last_bad;
      logic [31:0] status;
      read(REG_ECC_CORRECTED, corrected);
      read(REG_ECC_UNCORR, uncorrectable);
      read(REG_LAST_BAD_EVENT, last_bad);
      read(REG_STATUS, status);
      note($sformatf("module %0d: ECC_CORRECTED %0d, ECC_UNCORRECTABLE %0d, LAST_BAD_EVENT %0d, STATUS ecc bits %b%b",
                     mi, corrected[15:0], uncorrectable[15:0], last_bad[9:0], status[6], status[5]));
      check(corrected[15:0] == action_value[a][0],
            $sformatf("module %0d ECC_CORRECTED %0d at case edge %0d, expected %0d", mi, corrected[15:0],
                      action_edge[a], action_value[a][0]));
      check(uncorrectable[15:0] == action_value[a][1],
            $sformatf("module %0d ECC_UNCORRECTABLE %0d at case edge %0d, expected %0d", mi, uncorrectable[15:0],
                      action_edge[a], action_value[a][1]));
      check(last_bad[9:0] == action_value[a][2],
            $sformatf("module %0d LAST_BAD_EVENT %0d at case edge %0d, expected %0d", mi, last_bad[9:0],
                      action_edge[a], action_value[a][2]));
      check(status[5] == (action_value[a][0] != ecc_before[0]) && status[6] == (action_value[a][1] != ecc_before[1]),
            $sformatf("module %0d STATUS ecc_uncorrectable %b and ecc_corrected %b at case edge %0d", mi, status[6],
                      status[5], action_edge[a]));
      write(REG_STATUS, 32'h60);
      ecc_before[0] = action_value[a][0];
      ecc_before[1] = action_value[a][1];
    endtask

    // A dp reset inside a line of the case. The frames of the cut line are allowed to be
    // missing to its end and are checked on sync, kind and event only until the first
    // trigger after the reset, whose lines are in the case.
    task automatic case_dp_reset();
      open_window(edge_time(line_end(first_counted - 1)));
      masked_after = $realtime;
      masked_until = first_counted < triggers ? edge_time(base + trigger_edge[first_counted]) : 1.0e18;
      first_after_reset = first_counted;
      #(dp_reset_delay_ns);
      write(REG_COMMAND, 32'(1) << COMMAND_RESET_DP);
      note($sformatf("module %0d: dp reset in line %0d", mi, first_counted - 1));
      if (first_counted < triggers) fork phase_window(first_counted); join_none
    endtask

    task automatic timed_actions();
      for (int a = 0; a < actions_given; a++) begin
        wait_edge(base + action_edge[a]);
        check($realtime < edge_time(base + action_edge[a]) + REF_PERIOD,
              $sformatf("module %0d timed action %0d at case edge %0d is late", mi, a, action_edge[a]));
        case (action_kind[a])
          ACTION_APERTURE: begin
            aperture_now = action_value[a][0];
            write(REG_CONTROL, scan_control());
            note($sformatf("module %0d: CONTROL aperture_enable %0d at case edge %0d", mi, aperture_now,
                           action_edge[a]));
          end
          ACTION_ECC:      ecc_check_at(a);
          default:         case_dp_reset();
        endcase
      end
    endtask

    // ---------------------------------------------------------------- first access after a reset
    // Every write either lands or is flagged dropped, and the first clean pair
    // of accesses after the domain is back must succeed.
    task automatic first_access(input int domain, input string name);
      logic [7:0]  status_before;
      logic [7:0]  status_after;
      logic [31:0] readback;
      logic [31:0] value;
      bit          landed;
      int          attempts;
      landed = 1'b0;
      attempts = 0;
      write(REG_COMMAND, 32'(1) << domain);
      while (!landed && attempts < 200) begin
        value = 2000 + attempts;
        unit[mi].host.read_status(status_before);
        write(REG_WAKE_TIMEOUT, value);
        read(REG_WAKE_TIMEOUT, readback);
        unit[mi].host.read_status(status_after);
        landed = readback[15:0] == value[15:0] && !status_after[3];
        if (!landed)
          check(status_after[3] || readback == 0 || status_before[1:0] != 2'b11 || status_after[1:0] != 2'b11,
                $sformatf("module %0d %s reset: write lost silently, read %h", mi, name, readback));
        attempts = attempts + 1;
      end
      check(landed, $sformatf("module %0d register access after the %s reset", mi, name));
      note($sformatf("module %0d: %s reset, access landed after %0d attempts", mi, name, attempts));
      write(REG_WAKE_TIMEOUT, 1000);
    endtask

    function automatic logic [63:0] spare_word(input int w);
      return {32'hC0DE0000 | w, 32'h12345678 ^ (w * 32'h01010101)};
    endfunction

    // Table writes wait behind fetches, which hold the SDRAM for up to two events
    // after a mem reset, so the words are polled for up to 300 us.
    task automatic wait_pairs(input int address, input int first_word, input int pairs, output int equal);
      logic [143:0] pair;
      real          start;
      start = $realtime;
      do begin
        #1000;
        equal = 0;
        for (int i = 0; i < pairs; i++) begin
          pair = {ecc_encode(spare_word(first_word + 2 * i + 1)), ecc_encode(spare_word(first_word + 2 * i))};
          for (int k = 0; k < 9; k++)
            if (unit[mi].sdram.peek(address + 9 * i + k) === pair[16 * k +: 16]) equal = equal + 1;
        end
      end while (equal != 9 * pairs && $realtime - start < 300000.0);
    endtask

    task automatic first_stream();
      logic [7:0]   status;
      int           equal;
      do unit[mi].host.read_status(status);
      while (status[1:0] != 2'b11 || !status[2]);
      for (int w = 0; w < 16; w++) unit[mi].host.stream_buffer[w] = spare_word(w);
      write(REG_TABLE_ADDR, SPARE_RECORD * 1024);
      unit[mi].host.stream(16);
      unit[mi].host.read_status(status);
      check(!status[3], $sformatf("module %0d table stream after mem reset dropped", mi));
      wait_pairs(4608 * SPARE_RECORD, 0, 8, equal);
      check(equal == 72, $sformatf("module %0d %0d of 72 SDRAM words written after the first stream", mi, equal));
    endtask

    // ---------------------------------------------------------------- access at the end of a lock-loss reset
    // PLL_SYS LOCK returns on a known REFCLK edge, so the last SCK edge of one
    // access is swept across the release of rst_dp and rst_mem in 7.5 ns steps.
    // Every write must either land whole or be flagged dropped.
    localparam real LOCK_DROP_NS = 1000.0;
    localparam real WRITE_TAIL_NS = 310.0;
    localparam real STREAM_TAIL_NS = 40.0 + 33 * 20.0 + 10.0;

    task automatic wait_ready_collect(input logic [1:0] ready, output bit dropped_seen);
      logic [7:0] status;
      real        start;
      dropped_seen = 1'b0;
      start = $realtime;
      do begin
        unit[mi].host.read_status(status);
        dropped_seen = dropped_seen | status[3];
      end while ((status[1:0] & ready) != ready && $realtime - start < 200000.0);
      check((status[1:0] & ready) == ready, $sformatf("module %0d port back after a lock loss", mi));
    endtask

    task automatic lock_return_edge(output real lock_return);
      longint edge_number;
      edge_number = current_edge() + 2;
      wait_edge(edge_number);
      #1;
      drop_lock($sformatf("unit[%0d]*sys", mi), LOCK_DROP_NS);
      lock_return = edge_time(edge_number + 1) + LOCK_DROP_NS;
    endtask

    task automatic lock_sweep_registers(input int trials);
      real         lock_return;
      real         offset;
      logic [31:0] previous;
      logic [31:0] readback;
      logic [31:0] value;
      bit          dropped_seen;
      int          landed;
      landed = 0;
      read(REG_WAKE_TIMEOUT, previous);
      wait_ready_collect(2'b01, dropped_seen);
      for (int k = 0; k < trials; k++) begin
        offset = -150.0 + 7.5 * k;
        value = 4000 + k;
        lock_return_edge(lock_return);
        #(lock_return + offset - WRITE_TAIL_NS - $realtime);
        write(REG_WAKE_TIMEOUT, value);
        wait_ready_collect(2'b01, dropped_seen);
        read(REG_WAKE_TIMEOUT, readback);
        if (readback[15:0] == value[15:0]) begin
          landed = landed + 1;
          check(!dropped_seen, $sformatf("module %0d write %0.1f ns from LOCK return landed but flagged dropped",
                                          mi, offset));
        end else begin
          check(dropped_seen && readback == previous,
                $sformatf("module %0d write %0.1f ns from LOCK return lost silently (read %h)", mi, offset, readback));
        end
        previous = readback;
      end
      note($sformatf("module %0d: %0d of %0d register writes around the dp reset release landed", mi, landed, trials));
      check(landed > 0 && landed < trials, $sformatf("module %0d sweep did not straddle the reset release", mi));
      write(REG_WAKE_TIMEOUT, 1000);
    endtask

    task automatic lock_sweep_stream(input int trials);
      real          lock_return;
      real          offset;
      bit           dropped_seen;
      logic [143:0] pair;
      int           address;
      int           equal;
      int           untouched;
      int           landed;
      landed = 0;
      for (int k = 0; k < trials; k++) begin
        address = 4608 * SPARE_RECORD + 9 * k;
        for (int i = 0; i < 9; i++) unit[mi].sdram.poke(address + i, 16'hDEAD);
        wait_ready_collect(2'b11, dropped_seen);
        write(REG_TABLE_ADDR, SPARE_RECORD * 1024 + 2 * k);
        unit[mi].host.stream_buffer[0] = spare_word(2 * k);
        unit[mi].host.stream_buffer[1] = spare_word(2 * k + 1);
        offset = -150.0 + 7.5 * k;
        lock_return_edge(lock_return);
        #(lock_return + offset - STREAM_TAIL_NS - $realtime);
        unit[mi].host.stream(2);
        wait_ready_collect(2'b11, dropped_seen);
        if (dropped_seen) #20000;
        else wait_pairs(address, 2 * k, 1, equal);
        equal = 0;
        untouched = 0;
        pair = {ecc_encode(spare_word(2 * k + 1)), ecc_encode(spare_word(2 * k))};
        for (int i = 0; i < 9; i++) begin
          if (unit[mi].sdram.peek(address + i) === pair[16 * i +: 16]) equal = equal + 1;
          if (unit[mi].sdram.peek(address + i) === 16'hDEAD) untouched = untouched + 1;
        end
        if (equal == 9) landed = landed + 1;
        check(equal == 9 && !dropped_seen || untouched == 9 && dropped_seen,
              $sformatf("module %0d stream %0.1f ns from LOCK return: %0d words written, %0d untouched, dropped %b",
                        mi, offset, equal, untouched, dropped_seen));
      end
      note($sformatf("module %0d: %0d of %0d table words around the mem reset release landed", mi, landed, trials));
    endtask

    // ---------------------------------------------------------------- request arrival after a release
    // The register file's own view: each dp cycle is numbered from the release of
    // rst_dp (-1 inside it), the cycle in which the last write and stream word
    // reached the register file is kept, and read requests are counted.
    int release_cycle = -1;
    int write_cycle   = -2;
    int stream_cycle  = -2;
    int read_requests = 0;

    always @(posedge unit[mi].dut.clk_dp) begin
      if (unit[mi].dut.rst_dp || unit[mi].dut.rst_cfg) release_cycle = -1;
      else if (release_cycle < 1000000) release_cycle = release_cycle + 1;
      if (`DUT_WRITE_ARRIVE(mi))  write_cycle  = release_cycle;
      if (`DUT_READ_ARRIVE(mi))   read_requests = read_requests + 1;
      if (`DUT_STREAM_ARRIVE(mi)) stream_cycle = release_cycle;
    end

    // The given edge of the next access is held so that its request reaches the
    // register file in the first dp cycle after rst_dp is released. The release comes
    // on the third dp edge after the synchronizer input falls and a request crosses in
    // two edges, so the edge goes half a cycle after the first dp edge past the fall.
    task automatic aim_at_release(input int nibble);
      unit[mi].host.hold_until  = -1.0;
      unit[mi].host.hold_nibble = nibble;
      fork
        begin
          @(negedge `DUT_DP_RESET_IN(mi));
          @(posedge unit[mi].dut.clk_dp);
          unit[mi].host.hold_until = $realtime + 6.25;
        end
      join_none
    endtask

    // ---------------------------------------------------------------- SDRAM command monitor
    // A fetch is nine full-page READs. No WRITE may fall between its first READ and the
    // end of its last burst, and two refreshes are at most 780 mem cycles apart.
    localparam real REFRESH_GAP_NS = 780 * 10.0;

    int  page_reads       = 0;
    real fetch_burst_end  = -1.0;
    bit  fetch_open       = 1'b0;
    real refresh_at       = -1.0;
    real longest_refresh_gap = 0.0;
    int  writes_in_fetch  = 0;
    int  refreshes_in_fetch = 0;
    int  fetches_seen     = 0;
    int  words_in_fetch   = 0;
    int  words_in_refresh = 0;

    always @(posedge sd_clk) begin : sdram_commands
      logic [2:0] code;
      code = {sd_ras_n, sd_cas_n, sd_we_n};
      if (fetch_open && page_reads == 9 && $realtime >= fetch_burst_end) begin
        fetch_open = 1'b0;
        page_reads = 0;
        fetches_seen = fetches_seen + 1;
      end
      if (sd_cs_n === 1'b0) begin
        case (code)
          3'b101: begin
            fetch_open = 1'b1;
            page_reads = page_reads + 1;
            fetch_burst_end = $realtime + 512 * 10.0;
          end
          3'b100: if (fetch_open) writes_in_fetch = writes_in_fetch + 1;
          3'b001: begin
            if (refresh_at >= 0.0 && $realtime - refresh_at > longest_refresh_gap)
              longest_refresh_gap = $realtime - refresh_at;
            refresh_at = $realtime;
            if (fetch_open) refreshes_in_fetch = refreshes_in_fetch + 1;
          end
          default: ;
        endcase
      end
    end

    // a mem reset or RESET_N cuts a fetch and owes refreshes, so the monitor starts again
    task automatic restart_sdram_monitor();
      fetch_open = 1'b0;
      page_reads = 0;
      refresh_at = -1.0;
    endtask

    // counted from the first trigger on
    always @(posedge unit[mi].dut.clk_dp) begin
      if (base >= 0 && $realtime >= edge_time(base + trigger_edge[0]) && `DUT_STREAM_ARRIVE(mi)) begin
        if (fetch_open) words_in_fetch = words_in_fetch + 1;
        if (refresh_at >= 0.0 && $realtime - refresh_at < 70.0) words_in_refresh = words_in_refresh + 1;
      end
    end

    task automatic check_sdram_traffic(input string name);
      note($sformatf("module %0d %s: %0d fetches, %0d stream words during a fetch, %0d during a refresh, %0d refreshes inside fetches, longest refresh gap %0.2f us",
                     mi, name, fetches_seen, words_in_fetch, words_in_refresh, refreshes_in_fetch,
                     longest_refresh_gap / 1000.0));
      check(writes_in_fetch == 0, $sformatf("module %0d %0d SDRAM writes inside a fetch", mi, writes_in_fetch));
      check(longest_refresh_gap <= REFRESH_GAP_NS,
            $sformatf("module %0d refresh gap %0.2f us, longest allowed %0.2f us", mi,
                      longest_refresh_gap / 1000.0, REFRESH_GAP_NS / 1000.0));
    endtask

    // ---------------------------------------------------------------- split table streams
    // A run goes out as several accesses of one to five words. Each continues at
    // TABLE_ADDR, so an access that starts on an odd word completes a held pair.
    int split_accesses = 0;

    task automatic stream_split(input int count);
      logic [63:0] words [16];
      logic [7:0]  status;
      int          sent;
      int          size;
      real         start;
      for (int w = 0; w < count; w++) words[w] = unit[mi].host.stream_buffer[w];
      sent = 0;
      while (sent < count) begin
        size = 1 + int'(unit[mi].host.next_random() % 5);
        if (size > count - sent) size = count - sent;
        start = $realtime;
        do unit[mi].host.read_status(status);
        while (!status[2] && $realtime - start < 100000.0);
        for (int w = 0; w < size; w++) unit[mi].host.stream_buffer[w] = words[sent + w];
        unit[mi].host.stream(size);
        sent = sent + size;
        split_accesses = split_accesses + 1;
      end
    endtask

    task automatic host_timing();
      unit[mi].host.sck_period_ns = sck_ns;
      unit[mi].host.gap_max_ns    = cs_gap_ns;
      unit[mi].host.pause_max_ns  = sck_pause_ns;
      unit[mi].host.seed          = 32'(7 + mi);
      note($sformatf("module %0d: host SCK %0.1f ns, extra CS_N gap up to %0.0f ns, SCK pauses up to %0.0f ns, streams %s",
                     mi, sck_ns, cs_gap_ns, sck_pause_ns, split_stream > 0 ? "split" : "whole"));
    endtask

    // ---------------------------------------------------------------- drifting AFE clocks
    // The bit and frame clocks of AFE0 and AFE3 move against REFCLK and against every
    // data lane at drift_rate ps per us from the first trigger, up to drift_ps. Within
    // the allowance the left side goes late and the right side early. Beyond it both
    // go toward the alarm tick next to their arrival.
    logic [3:0] phase_before = '0;
    logic [3:0] phase_seen = '0;
    int         alarm_drift_ps = -1;
    int         drift_reached_ps = 0;
    real        drift_passed_at = -1.0;
    bit         beyond_drift = 1'b0;

    function automatic bit quiet_tick(input logic [1:0] tick);
      return tick == 2'(decision_edge + 1) || tick == 2'(decision_edge + 2);
    endfunction

    // STATUS is read before CAPTURE_PHASE, so an alarm already set must show on the
    // tick read after it. A tick next to the decision edge without an alarm is read
    // once more, because the arrival may have moved between the two reads.
    task automatic watch_alarm(input int drift);
      logic [31:0] phase;
      logic [31:0] status;
      logic [1:0]  tick;
      read(REG_STATUS, status);
      read(REG_CAPTURE_PHASE, phase);
      if (phase[3:0] != phase_seen) begin
        note($sformatf("module %0d: arrival ticks left %0d right %0d at a drift of %0d ps", mi, phase[1:0],
                       phase[3:2], drift));
        phase_seen = phase[3:0];
      end
      for (int side = 0; side < 2; side++) begin
        tick = phase[2 * side +: 2];
        if (!quiet_tick(tick) && !status[9 + side]) read(REG_STATUS, status);
        if (status[9 + side]) begin
          if (alarm_drift_ps < 0) begin
            alarm_drift_ps = drift;
            note($sformatf("module %0d: %s capture alarm at a clock drift of %0d ps, arrival tick %0d",
                           mi, side ? "right" : "left", drift, tick));
          end
          check(!quiet_tick(tick), $sformatf("module %0d %s alarm with the arrival on quiet tick %0d", mi,
                                            side ? "right" : "left", tick));
        end else begin
          check(quiet_tick(tick), $sformatf("module %0d %s arrival on tick %0d with no alarm, drift %0d ps", mi,
                                           side ? "right" : "left", tick, drift));
        end
      end
    endtask

    task automatic drift_clocks();
      logic [31:0] data;
      int          direction [2];
      int          drift;
      real         start;
      beyond_drift = scenario == "drift_alarm";

      // the first trigger sets the slot phase, and with it the arrival tick
      wait_edge(base + trigger_edge[0]);
      #1000;
      read(REG_CAPTURE_PHASE, data);
      phase_before = data[3:0];
      phase_seen = data[3:0];
      for (int side = 0; side < 2; side++)
        if (!beyond_drift) direction[side] = side == 0 ? 1 : -1;
        else direction[side] = 2'(data[2 * side +: 2] - 2'(decision_edge)) == 2'd1 ? -1 : 1;
      note($sformatf("module %0d: arrival ticks left %0d right %0d, clock drift to %0d ps at %0.1f ps/us, left %s, right %s",
                     mi, data[1:0], data[3:2], drift_ps, drift_rate, direction[0] > 0 ? "late" : "early",
                     direction[1] > 0 ? "late" : "early"));
      start = $realtime;
      while (alarm_drift_ps < 0 && $realtime < edge_time(line_end(triggers - 1))) begin
        #1000;
        drift = int'(drift_rate * ($realtime - start) / 1000.0);
        if (drift > drift_ps) drift = drift_ps;
        clock_drift[0] = direction[0] * drift;
        clock_drift[3] = direction[1] * drift;
        drift_reached_ps = drift;
        if (beyond_drift && drift > DRIFT_ALLOWED_PS && drift_passed_at < 0.0) begin
          drift_passed_at = $realtime;
          masked_after = $realtime;
          note($sformatf("module %0d: drift past %0d ps, later frames checked on sync, kind and event", mi,
                         DRIFT_ALLOWED_PS));
        end
        if (beyond_drift) watch_alarm(drift);
      end
      note($sformatf("module %0d: clock drift held at %0d ps", mi, drift_reached_ps));
    endtask

    task automatic drift_closing();
      logic [31:0] data;
      read(REG_CAPTURE_PHASE, data);
      if (!beyond_drift) begin
        check(drift_reached_ps == drift_ps,
              $sformatf("module %0d drift reached %0d of %0d ps", mi, drift_reached_ps, drift_ps));
        check(data[3:0] == phase_before,
              $sformatf("module %0d CAPTURE_PHASE %h after the drift, %h before", mi, data[3:0], phase_before));
      end else begin
        check(alarm_drift_ps >= 0,
              $sformatf("module %0d no capture alarm up to a drift of %0d ps", mi, drift_reached_ps));
        if (first_differ_at >= 0.0)
          note($sformatf("module %0d: first frame off the model %0.3f us after the allowance was passed, at about %0d ps",
                         mi, (first_differ_at - drift_passed_at) / 1000.0,
                         DRIFT_ALLOWED_PS + int'(drift_rate * (first_differ_at - drift_passed_at) / 1000.0)));
        else
          note($sformatf("module %0d: every frame matched the model", mi));
      end
      expect_register(REG_FAILED_LANES, '1, 0, "FAILED_LANES after the drift");
    endtask

    // ---------------------------------------------------------------- restarts
    // After a reset that restarts dp, the lines are expected from the first trigger
    // that counts events again, with event numbers from 0. Their beam data are not in
    // the case, so these frames are checked on sync, kind and event.
    task automatic expect_restart(input real reset_time, input real counted_from);
      int          counted;
      int          event_index;
      int          length;
      longint      accepted_edge;
      int          accepted_length;
      logic [1:0]  kind;
      int          cut;
      cut = 0;
      while (cut < triggers && edge_time(base + trigger_edge[cut]) < reset_time) cut = cut + 1;
      counted = cut;
      while (counted < triggers && edge_time(base + trigger_edge[counted]) < counted_from) counted = counted + 1;
      first_after_reset = counted;
      first_cut = cut;
      restarted = 1'b1;
      while (expect_frames > 0 && expect_trigger[expect_frames - 1] >= cut) expect_frames = expect_frames - 1;
      accepted_edge = -100000;
      accepted_length = 0;
      for (int j = counted; j < triggers; j++) begin
        event_index = (j - counted) % event_count;
        length = event_entry[event_index][22:12] + 1;
        if (trigger_edge[j] - accepted_edge < accepted_length + T_INIT) continue;
        accepted_edge = trigger_edge[j];
        accepted_length = length;
        for (int m = 0; m < length && expect_frames < MAX_FRAMES; m++) begin
          kind = m == length - 1 ? KIND_LAST : m == 0 ? KIND_FIRST : KIND_BODY;
          expect_trigger[expect_frames] = j;
          expect_sample[expect_frames]  = m;
          expect_frame[expect_frames]   = {FRAME_SYNC, kind, 10'(event_index), 74'd0};
          expect_frames = expect_frames + 1;
        end
      end
      note($sformatf("module %0d: triggers %0d to %0d give no line, lines from trigger %0d on start at event 0", mi,
                     cut, counted - 1, counted));
    endtask

    // ---------------------------------------------------------------- mem reset during a fetch
    task automatic mem_reset_in_fetch();
      logic [7:0]  status;
      logic [31:0] data;
      int          reads_before;
      int          reads_at_reset;
      real         start;

      // the fetch of event 2 begins when line 0 leaves the generators
      wait_edge(line_end(0) - 16);
      reads_before = sdram_reads;
      start = $realtime;
      while (sdram_reads < reads_before + 3 * 512 && $realtime - start < 100000.0) #100;
      reads_at_reset = sdram_reads;
      check(fetch_open && page_reads >= 3 && page_reads < 9,
            $sformatf("module %0d no fetch in progress for the mem reset (%0d page reads)", mi, page_reads));
      write(REG_COMMAND, 32'(1) << COMMAND_RESET_MEM);
      restart_sdram_monitor();
      note($sformatf("module %0d: mem reset after %0d words of a fetch", mi, reads_at_reset - reads_before));

      // registers answer while mem is in reset
      unit[mi].host.read_status(status);
      check(status[1:0] == 2'b01, $sformatf("module %0d status %b during the mem reset", mi, status));
      read(REG_LATENCY, data);
      check(data[11:0] == 12'(latency), $sformatf("module %0d LATENCY %0d during the mem reset", mi, data[11:0]));

      // first stream once mem ready returns, into a spare record
      first_stream();
      check(sdram_reads >= reads_at_reset + 9 * 512,
            $sformatf("module %0d %0d words read after the mem reset, the fetch needs %0d", mi,
                      sdram_reads - reads_at_reset, 9 * 512));
    endtask

    // ---------------------------------------------------------------- adc reset during a burst
    task automatic adc_reset_in_line();
      int          words_before [4];
      logic [31:0] wakes_before;
      logic [31:0] data;
      logic [31:0] phase_before;
      logic [31:0] phase_after;
      logic [7:0]  status;
      real         start;

      read(REG_WAKES, wakes_before);
      wait_edge(line_middle(1) - 40);
      read(REG_CAPTURE_PHASE, phase_before);
      wait_edge(line_middle(1));
      for (int k = 0; k < 4; k++) words_before[k] = afe_words[k];
      fork
        begin
          wait (status_aligned === 1'b0);
          adc_fall_edge = current_edge();
          wait (status_aligned === 1'b1);
          adc_rise_edge = longint'($floor(($realtime - REF_FIRST) / REF_PERIOD));
        end
      join_none
      start = $realtime;
      write(REG_COMMAND, 32'(1) << COMMAND_RESET_ADC);

      // the host port is not affected
      write(REG_WAKE_TIMEOUT, 1001);
      read(REG_WAKE_TIMEOUT, data);
      unit[mi].host.read_status(status);
      check(data[15:0] == 1001 && !status[3] && status[1:0] == 2'b11,
            $sformatf("module %0d access in the adc reset: read %0d, status %b", mi, data[15:0], status));

      while (adc_fall_edge < 0 && $realtime - start < 10000.0) #100;
      check(adc_fall_edge >= 0, $sformatf("module %0d STATUS_ALIGNED stayed high after the adc reset", mi));
      while (adc_rise_edge < 0 && $realtime - start < 1000000.0) #100;
      check(adc_rise_edge >= 0, $sformatf("module %0d not aligned after the adc reset", mi));
      note($sformatf("module %0d: lanes down at REFCLK edge %0d, aligned again at %0d (%0.1f us)", mi,
                     adc_fall_edge - base, adc_rise_edge - base, ($realtime - start) / 1000.0));
      write(REG_WAKE_TIMEOUT, 1000);

      expect_register(REG_WAKES, 32'hFFFF, wakes_before + 1, "WAKES after the adc reset");
      read(REG_CAPTURE_PHASE, phase_after);
      check(phase_after[3:0] == phase_before[3:0],
            $sformatf("module %0d CAPTURE_PHASE %h after the adc reset, %h before", mi, phase_after[3:0],
                      phase_before[3:0]));
      #5000;
      for (int k = 0; k < 4; k++)
        check(afe_words[k] - words_before[k] == AFE_COMMAND_COUNT + 2,
              $sformatf("module %0d AFE%0d got %0d SPI words at the adc reset, expected %0d", mi, k,
                        afe_words[k] - words_before[k], AFE_COMMAND_COUNT + 2));
    endtask

    // Frames whose taps leave the generators from the fall of aligned until the lanes
    // have been aligned again for LATENCY + 64 slots are invalid. Both ends are taken
    // from the pin, so each may fall TRAIN_TOLERANCE slots either side, and the flag
    // starts once and ends once.
    function automatic logic [89:0] adc_reset_expect(input int index, input logic [89:0] frame);
      longint tap_slot;
      longint trusted;
      tap_slot = base + expect_slot(index) - 16;
      if (adc_fall_edge < 0 || tap_slot < adc_fall_edge - TRAIN_TOLERANCE ||
          (adc_state == 0 && tap_slot < adc_fall_edge + TRAIN_TOLERANCE && !frame[73]))
        return expect_frame[index];
      trusted = adc_rise_edge + latency + 64;
      if (adc_rise_edge < 0 || tap_slot < trusted - TRAIN_TOLERANCE ||
          (adc_state == 1 && tap_slot < trusted + TRAIN_TOLERANCE && frame[73])) begin
        adc_state = 1;
        adc_invalid = adc_invalid + 1;
        return invalid_version(expect_frame[index]);
      end
      adc_state = 2;
      return expect_frame[index];
    endfunction

    // ---------------------------------------------------------------- PLL_SYS lock loss
    task automatic sys_lock_in_line();
      logic [31:0] data;
      logic [7:0]  status;
      wait_edge(line_middle(0));
      open_window(edge_time(line_end(0)));
      masked_after = $realtime;
      expect_restart($realtime + 1000.0, $realtime + 1000.0);
      if (first_cut < triggers) fork phase_window(first_cut); join_none
      drop_lock($sformatf("unit[%0d]*sys", mi), LOCK_DROP_NS);
      restart_sdram_monitor();
      note($sformatf("module %0d: PLL_SYS lock dropped in mid-line", mi));

      // a register write whose request reaches dp in the first cycle after the release
      aim_at_release(13);
      write(REG_WAKE_TIMEOUT, 1234);
      #100;
      note($sformatf("module %0d: write request in dp cycle %0d after the release", mi, write_cycle));
      check(write_cycle == 0, $sformatf("module %0d aimed write reached dp in cycle %0d, not the first", mi,
                                        write_cycle));
      unit[mi].host.read_status(status);
      read(REG_WAKE_TIMEOUT, data);
      check(data[15:0] == 1234 && !status[3],
            $sformatf("module %0d write in the first cycle after the lock loss: read %0d, status %b", mi,
                      data[15:0], status));
      write(REG_WAKE_TIMEOUT, 1000);
      first_stream();
    endtask

    // ---------------------------------------------------------------- RESET_N in mid-traffic
    // The port must take an access whose CS_N falls FIRST_ACCESS_NS after RESET_N rises, for
    // every phase of the pin against clk_dp. A rise 0.1 ns after a dp edge releases rst_cfg
    // latest, 37.4 ns later, and there an access one SCK period earlier must be ignored whole.
    // The SDRAM starts again without refresh, so the table is flagged lost until it is loaded.
    // +reset_n_access_ns=<ns> moves the first access, and +lock_late_ns=<ns> the PLL_SYS lock
    // after the last pulse, to show that their checks fail.
    localparam real RESET_N_NS      = 2000.0;
    localparam real FIRST_ACCESS_NS = 50.0;
    localparam int  RESET_N_PHASES  = 8;
    localparam int  ENABLE_AHEAD    = 400;

    real reset_n_access_ns;
    real lock_late_ns;

    initial if (!$value$plusargs("reset_n_access_ns=%f", reset_n_access_ns)) reset_n_access_ns = FIRST_ACCESS_NS;
    initial if (!$value$plusargs("lock_late_ns=%f", lock_late_ns)) lock_late_ns = 20000.0;

    task automatic pulse_reset_n(input real phase_ns);
      reset_n[mi] = 1'b0;
      #(RESET_N_NS);
      @(posedge unit[mi].dut.clk_dp);
      #(phase_ns);
      reset_n[mi] = 1'b1;
      fork
        begin
          real risen;
          risen = $realtime;
          @(negedge unit[mi].dut.rst_cfg);
          note($sformatf("module %0d: rst_cfg released %0.1f ns after RESET_N rose %0.2f ns after a dp edge", mi,
                         $realtime - risen, phase_ns));
        end
      join_none
    endtask

    // a read whose CS_N falls at_ns after the pin rose, ignored whole or served
    task automatic read_after_reset_n(input real at_ns, output logic [31:0] data, output bit taken);
      int reads_before;
      bit driven;
      bit done;
      reads_before = read_requests;
      driven = 1'b0;
      done = 1'b0;
      #(at_ns);
      unit[mi].host.cs_high_ns = 0.0;
      fork
        begin
          read(REG_AFE_PIPE, data);
          done = 1'b1;
        end
        while (!done) begin
          if (`DUT_HOST_IO_OE(mi)) driven = 1'b1;
          #1;
        end
      join
      unit[mi].host.cs_high_ns = 40.0;
      taken = read_requests != reads_before;
      check(taken == driven, $sformatf("module %0d read %0.1f ns after RESET_N: request taken %b, host_io driven %b",
                                       mi, at_ns, taken, driven));
    endtask

    task automatic reset_n_in_line();
      logic [31:0] data;
      logic [7:0]  status;
      real         release_at;
      real         reset_at;
      real         phase_ns;
      real         enable_at;
      real         start;
      int          reads_seen;
      int          reads_at_enable;
      int          restart_trigger;
      int          next_trigger;
      bit          driven;
      bit          span_done;
      bit          taken;

      wait_edge(line_middle(0));
      open_window(0.0);
      masked_after = $realtime;
      reset_at = $realtime + 1000.0;
      expect_restart(reset_at, 1.0e18);
      if (first_cut < triggers) fork phase_window(first_cut); join_none
      pulse_reset_n(0.1);
      restart_sdram_monitor();
      note($sformatf("module %0d: RESET_N pulse of %0.1f us in mid-line", mi, RESET_N_NS / 1000.0));

      // one SCK period before the first allowed access, at the latest release
      read_after_reset_n(reset_n_access_ns - unit[mi].host.sck_period_ns, data, taken);
      check(!taken, $sformatf("module %0d read %0.1f ns after RESET_N rose was taken", mi,
                              reset_n_access_ns - unit[mi].host.sck_period_ns));

      // CS_N in the first dp cycle after rst_cfg is released
      pulse_reset_n(0.1);
      @(negedge unit[mi].dut.rst_cfg);
      read_after_reset_n(1.0, data, taken);
      check(taken && data == 32'd8, $sformatf("module %0d AFE_PIPE %0d in the first dp cycle after rst_cfg", mi, data));

      // the first allowed access, at every phase of the pin against clk_dp
      for (int k = 0; k < RESET_N_PHASES; k++) begin
        phase_ns = 0.1 + k * 12.5 / RESET_N_PHASES;
        pulse_reset_n(phase_ns);
        read_after_reset_n(reset_n_access_ns, data, taken);
        check(taken && data == 32'd8,
              $sformatf("module %0d AFE_PIPE %0d in an access %0.1f ns after RESET_N rises %0.2f ns after a dp edge",
                        mi, data, reset_n_access_ns, phase_ns));
      end

      // an access begun inside RESET_N is ignored whole and never drives host_io
      reset_n[mi] = 1'b0;
      release_at = $realtime + RESET_N_NS;
      reads_seen = read_requests;
      driven = 1'b0;
      span_done = 1'b0;
      #(RESET_N_NS - 200.0);
      unit[mi].host.hold_nibble = 0;
      unit[mi].host.hold_until  = release_at + 50.0;
      fork
        begin
          wait ($realtime >= release_at);
          reset_n[mi] = 1'b1;
        end
        begin
          while (!span_done) begin
            if (`DUT_HOST_IO_OE(mi)) driven = 1'b1;
            #1;
          end
        end
        begin
          read(REG_AFE_PIPE, data);
          span_done = 1'b1;
        end
      join
      check(!driven && read_requests == reads_seen,
            $sformatf("module %0d access begun inside RESET_N: host_io driven %b, request taken %b", mi, driven,
                      read_requests != reads_seen));

      // PLL_SYS locks 20 us after RESET_N rises. A write 50 ns after the pin finds dp held by
      // the lock and is dropped, and the next one is served once status bit 0 reads 1.
      reset_n[mi] = 1'b0;
      #(RESET_N_NS - 1000.0);
      drop_lock($sformatf("unit[%0d]*sys", mi), 1000.0 + lock_late_ns);
      #1000.0;
      reset_n[mi] = 1'b1;
      release_at = $realtime;
      #(reset_n_access_ns);
      write(REG_SHIFT, 5);
      unit[mi].host.read_status(status);
      check(status[3] && !status[0] && status[7:4] == 4'd0,
            $sformatf("module %0d status %b after a write 50 ns after RESET_N with PLL_SYS unlocked", mi, status));
      do unit[mi].host.read_status(status);
      while (!(status[0] && status[7:4] == 4'd0) && $realtime - release_at < 100000.0);
      note($sformatf("module %0d: status bit 0 read 1 %0.2f us after RESET_N, PLL_SYS locked after %0.1f us", mi,
                     ($realtime - release_at) / 1000.0, lock_late_ns / 1000.0));
      check(status[0] && $realtime - release_at > lock_late_ns,
            $sformatf("module %0d status %b %0.2f us after RESET_N with PLL_SYS locking at %0.1f us", mi, status,
                      ($realtime - release_at) / 1000.0, lock_late_ns / 1000.0));

      // dp left reset with the lock, so the next trigger sets the slot phase again
      next_trigger = 0;
      while (next_trigger < triggers && edge_time(base + trigger_edge[next_trigger]) < $realtime) next_trigger++;
      if (next_trigger < triggers) fork phase_window(next_trigger); join_none
      read(REG_SHIFT, data);
      check(data == 32'd0, $sformatf("module %0d SHIFT %0d, the write before PLL_SYS locked landed", mi, data));
      write(REG_SHIFT, 5);
      read(REG_SHIFT, data);
      check(data == 32'd5, $sformatf("module %0d SHIFT %0d after status bit 0 read 1", mi, data));

      // set up again as at power-up
      wait_port_ready(200000.0);
      check(unit[mi].sdram.restarts == 1,
            $sformatf("module %0d SDRAM power-up sequence ran %0d times after RESET_N", mi, unit[mi].sdram.restarts));
      load_registers();
      load_events();
      load_afe_commands();
      wait_aligned("after RESET_N");
      write(REG_STATUS, 32'h7FF);

      // Scan before loading the table again. Enable comes 20 us ahead of a trigger, so that its
      // line starts inside the first fetch and underruns, and the next line reads lost contents.
      restart_trigger = 0;
      while (restart_trigger < triggers && edge_time(base + trigger_edge[restart_trigger] - ENABLE_AHEAD) < $realtime + 1000.0)
        restart_trigger = restart_trigger + 1;
      check(restart_trigger + 2 < triggers, $sformatf("module %0d no trigger left after RESET_N", mi));
      if (restart_trigger + 2 >= triggers) return;
      wait_edge(base + trigger_edge[restart_trigger] - ENABLE_AHEAD);
      enable_at = $realtime;
      reads_at_enable = sdram_reads;
      write(REG_CONTROL, CONTROL_SCAN);
      expect_restart(reset_at, enable_at);
      for (int j = first_after_reset; j < triggers; j++) table_rule[j] = 1;
      expect_register(REG_CONTROL, '1, 32'h3, "CONTROL after a table_loaded write with table_lost set");
      expect_register(REG_STATUS, (32'(1) << STATUS_TABLE) | (32'(1) << STATUS_TABLE_LOST),
                      32'(1) << STATUS_TABLE_LOST, "STATUS table_lost and table_valid before the table is loaded");
      wait_edge(base + trigger_edge[restart_trigger] + latency - 16);
      check(sdram_reads - reads_at_enable < 9 * 512,
            $sformatf("module %0d first fetch complete (%0d words) before the line of trigger %0d started", mi,
                      sdram_reads - reads_at_enable, restart_trigger));

      // the lines read lost contents but change no fault count
      wait_edge(base + trigger_edge[restart_trigger + 1] + latency + event_entry[1][22:12] + 1 + 8);
      expect_register(REG_UNDERRUNS, 32'hFFFF, 0, "UNDERRUNS after lines with the table lost");
      expect_register(REG_ECC_CORRECTED, 32'hFFFF, 0, "ECC_CORRECTED after lines with the table lost");
      expect_register(REG_ECC_UNCORR, 32'hFFFF, 0, "ECC_UNCORRECTABLE after lines with the table lost");
      expect_register(REG_LAST_BAD_EVENT, 32'h3FF, 0, "LAST_BAD_EVENT after lines with the table lost");
      expect_register(REG_STATUS, 32'h68, 0, "STATUS underrun and ECC bits after lines with the table lost");

      // stop the scan, load the table through the port and start again
      load_table_again("the table is loaded");
    endtask

    // A line that starts before event 0 is armed underruns, so only later ones must be valid.
    task automatic load_table_again(input string name);
      real stop_at;
      stop_at = $realtime;
      write(REG_CONTROL, 32'h2);
      load_tables();
      write(REG_CONTROL, CONTROL_SCAN);
      expect_restart(stop_at, $realtime);
      wait_status_bit(STATUS_ARMED, 500000.0, {"armed after ", name});
      for (int j = first_after_reset; j < triggers; j++)
        if (edge_time(base + trigger_edge[j]) > $realtime) table_rule[j] = 2;
      expect_register(REG_STATUS, (32'(1) << STATUS_TABLE) | (32'(1) << STATUS_TABLE_LOST),
                      32'(1) << STATUS_TABLE, {"STATUS table_valid after ", name});
    endtask

    // ---------------------------------------------------------------- LATENCY above the clamp
    // The run's LATENCY is the clamp value of the register. Writes of 4095 and of the clamp plus
    // one must read back the clamp, and the lines run with the second one written, so their
    // frames must leave in the link slots of the clamp. Only a case whose taps allow the clamp
    // can run there, because deeper taps read replaced delay-line words.
    task automatic latency_clamp_writes();
      write(REG_LATENCY, 4095);
      expect_register(REG_LATENCY, 32'hFFF, latency, "LATENCY after a write of 4095");
      write(REG_LATENCY, latency + 1);
      expect_register(REG_LATENCY, 32'hFFF, latency, $sformatf("LATENCY after a write of %0d", latency + 1));
      note($sformatf("module %0d: LATENCY written %0d, lines expected at %0d", mi, latency + 1, latency));
    endtask

    task automatic latency_clamp_closing();
      check(offset_known[mi] && offset_of[mi] > LINK_OFFSET_NS - tolerance_ns && offset_of[mi] < LINK_OFFSET_NS + tolerance_ns,
            $sformatf("module %0d first frame %0.3f ns after REFCLK edge t + m + %0d, the lines do not run at LATENCY %0d",
                      mi, offset_of[mi], latency, latency));
    endtask

    // ---------------------------------------------------------------- PLL_SYS lock loss against refresh
    // PLL_SYS drops lock in mid-line for loss_us, and its outputs stop (loss_clock 0) or run
    // loss_clock times slower, so clk_mem cannot count the time without refresh. A mem reset
    // that ends more than 61.8 us after the last refresh loses the table. The last refresh can
    // come up to a refresh gap before the loss, so only losses of at most 61.8 - 7.8 us, less the
    // lock return and reset release, must keep it, and longer ones up to 61.8 us have no single
    // outcome. A lost table gives invalid lines until it is loaded again, and a kept one valid
    // lines once events 0 and 1 are fetched again.
    localparam real TABLE_KEPT_NS  = 61800.0;
    localparam real RELEASE_NS     = 100.0;
    localparam real VALID_AFTER_NS = 150000.0;
    localparam real LOAD_CLEAR_NS  = 20000.0;

    real loss_us;
    real loss_clock;
    bit  loss_keeps;
    real lock_return_at = -1.0;

    initial if (!$value$plusargs("loss_us=%f", loss_us)) loss_us = 20.0;
    initial if (!$value$plusargs("loss_clock=%f", loss_clock)) loss_clock = 0.0;

    task automatic lock_loss_in_line();
      logic [31:0] data;
      real         loss_ns;
      int          first_line;
      int          late;
      loss_ns = 1000.0 * loss_us;
      loss_keeps = loss_ns <= TABLE_KEPT_NS - REFRESH_GAP_NS - RELEASE_NS;
      check(loss_keeps || loss_ns > TABLE_KEPT_NS,
            $sformatf("module %0d lock loss of %0.1f us has no single outcome", mi, loss_us));

      wait_edge(line_middle(0));
      lock_return_at = $realtime + loss_ns;
      open_window(lock_return_at + recovery_ns);
      masked_after = $realtime;
      expect_restart($realtime + 1000.0, lock_return_at + 1000.0);
      if (first_after_reset < triggers) fork phase_window(first_after_reset); join_none

      // Lines after a kept table are valid once events 0 and 1 are fetched again, and every
      // line after a lost one is invalid until the table is loaded again.
      for (int j = first_after_reset; j < triggers; j++)
        if (!loss_keeps) table_rule[j] = 1;
        else if (edge_time(base + trigger_edge[j]) > lock_return_at + VALID_AFTER_NS) table_rule[j] = 2;
      drop_lock_clocks($sformatf("unit[%0d]*sys", mi), loss_ns, loss_clock);
      if (loss_clock == 0.0)
        note($sformatf("module %0d: PLL_SYS lock dropped for %0.1f us in mid-line, its outputs stopped", mi, loss_us));
      else
        note($sformatf("module %0d: PLL_SYS lock dropped for %0.1f us in mid-line, its outputs %0.1f times slower", mi,
                       loss_us, loss_clock));
      #(loss_ns - 1.0);
      restart_sdram_monitor();
      wait_port_ready(400000.0);

      // table kept or lost
      read(REG_STATUS, data);
      note($sformatf("module %0d: STATUS %h after the lock loss", mi, data));
      check(data[STATUS_TABLE_LOST] == !loss_keeps,
            $sformatf("module %0d STATUS table_lost %b after a %0.1f us lock loss", mi, data[STATUS_TABLE_LOST], loss_us));
      check(data[STATUS_TABLE] == loss_keeps,
            $sformatf("module %0d STATUS table_valid %b after a %0.1f us lock loss", mi, data[STATUS_TABLE], loss_us));
      expect_register(REG_CONTROL, 32'hF, loss_keeps ? CONTROL_SCAN : 32'h3,
                      $sformatf("CONTROL after a %0.1f us lock loss", loss_us));
      first_stream();
      if (loss_keeps) return;

      // the lines with the table lost change no fault count
      first_line = first_after_reset;
      check(first_line + 1 < triggers, $sformatf("module %0d no trigger left after the lock loss", mi));
      if (first_line + 1 >= triggers) return;
      wait_edge(line_end(first_line) + 8);
      expect_register(REG_UNDERRUNS, 32'hFFFF, 0, "UNDERRUNS after lines with the table lost");
      expect_register(REG_ECC_UNCORR, 32'hFFFF, 0, "ECC_UNCORRECTABLE after lines with the table lost");
      expect_register(REG_LAST_BAD_EVENT, 32'h3FF, 0, "LAST_BAD_EVENT after lines with the table lost");

      // The table is loaded again once no line runs or starts within 20 us, because the
      // enable write of the load stops a running line. A line triggered before the arm is seen
      // may find its event armed or not, so it is not judged.
      forever begin
        int running;
        running = -1;
        for (int j = first_after_reset; j < triggers; j++)
          if (edge_time(base + trigger_edge[j]) <= $realtime + LOAD_CLEAR_NS
              && edge_time(line_end(j) + 8) > $realtime) running = j;
        if (running < 0) break;
        wait_edge(line_end(running) + 8);
      end

      // no expected frame still to come from a line triggered before the load
      late = 0;
      for (int i = 0; i < expect_frames; i++)
        if (edge_time(base + trigger_edge[expect_trigger[i]]) <= $realtime && edge_time(base + expect_slot(i)) > $realtime)
          late = late + 1;
      check(late == 0, $sformatf("module %0d table load starts with %0d frames of a running line to come", mi, late));
      for (int j = first_after_reset; j < triggers; j++)
        if (edge_time(base + trigger_edge[j]) > $realtime) table_rule[j] = 0;
      load_table_again("the table is loaded again");
    endtask

    task automatic lock_loss_closing();
      note($sformatf("module %0d: %0d frames checked invalid, %0d checked valid after the lock loss, SDRAM power-up sequence %0d times",
                     mi, table_frames[0], table_frames[1], unit[mi].sdram.restarts));
      check(table_frames[1] > 0 && (loss_keeps || table_frames[0] > 0),
            $sformatf("module %0d lock loss run judged %0d invalid and %0d valid frames", mi, table_frames[0],
                      table_frames[1]));
      check(unit[mi].sdram.restarts == (loss_keeps ? 0 : 1),
            $sformatf("module %0d SDRAM power-up sequence ran %0d times after a %0.1f us lock loss", mi,
                      unit[mi].sdram.restarts, loss_us));
    endtask

    // ---------------------------------------------------------------- table lost during a table load
    // The scan is stopped and the table loaded again. Halfway through the load PLL_SYS drops
    // lock for 80 us between two stream accesses, with the FIFO empty, so no word is dropped
    // and mem restarts the SDRAM. The table_loaded write at the end of that load must be
    // refused, and only the load after the host has cleared table_lost may be trusted.
    localparam real LOAD_LOSS_NS   = 80000.0;
    localparam real FIFO_DRAIN_NS  = 3000.0;

    task automatic lose_lock_in_load();
      int j;
      #(FIFO_DRAIN_NS);
      add_window($realtime - REF_PERIOD, $realtime + LOAD_LOSS_NS + recovery_ns);
      drop_lock($sformatf("unit[%0d]*sys", mi), LOAD_LOSS_NS);
      restart_sdram_monitor();
      note($sformatf("module %0d: PLL_SYS lock dropped for %0.1f us after %0d words of the load", mi,
                     LOAD_LOSS_NS / 1000.0, loss_at_word));
      j = 0;
      while (j < triggers && edge_time(base + trigger_edge[j]) < $realtime + LOAD_LOSS_NS) j = j + 1;
      if (j < triggers) fork phase_window(j); join_none
      wait_port_ready(400000.0);
      loss_at_word = -1;
    endtask

    task automatic table_lost_during_load();
      logic [31:0] data;
      real         stop_at;
      int          first_trigger;

      wait_edge(line_end(0) + 8);
      stop_at = $realtime;
      masked_after = $realtime;
      write(REG_CONTROL, 32'h2);
      loss_at_word = 512;
      load_tables();
      check(loss_at_word < 0, $sformatf("module %0d no lock loss during the load", mi));
      check(unit[mi].sdram.restarts == 1,
            $sformatf("module %0d SDRAM power-up sequence ran %0d times after the lock loss", mi,
                      unit[mi].sdram.restarts));

      // the documented end of a load, which must not be trusted
      write(REG_CONTROL, CONTROL_SCAN);
      expect_restart(stop_at, $realtime);
      for (int j = first_after_reset; j < triggers; j++) table_rule[j] = 1;
      expect_register(REG_CONTROL, '1, 32'h3, "CONTROL after a load that lost its table");
      expect_register(REG_STATUS, (32'(1) << STATUS_TABLE) | (32'(1) << STATUS_TABLE_LOST),
                      32'(1) << STATUS_TABLE_LOST, "STATUS table_lost and table_valid after the lost load");
      first_trigger = first_after_reset;
      check(first_trigger + 1 < triggers, $sformatf("module %0d no trigger left after the lost load", mi));
      if (first_trigger + 1 >= triggers) return;
      wait_edge(base + trigger_edge[first_trigger] + latency + event_entry[0][22:12] + 1 + 8);
      expect_register(REG_ECC_UNCORR, 32'hFFFF, 0, "ECC_UNCORRECTABLE after a line with the table lost");

      // table_lost seen, so the host loads the table once more
      read(REG_STATUS, data);
      check(data[STATUS_TABLE_LOST], $sformatf("module %0d STATUS %h, table_lost not set", mi, data));
      load_table_again("the table is loaded again");
    endtask

    // ---------------------------------------------------------------- CS_N high inside an access
    // Each cut access is followed at once by a whole one, CS_N high for half a period.
    task automatic cs_cut_in_line();
      logic [31:0] data;
      logic [31:0] previous;
      logic [7:0]  status;
      int          equal;

      wait_edge(line_middle(1));
      unit[mi].host.read_status(status);

      // a write cut before its last nibble is not taken
      read(REG_WAKE_TIMEOUT, previous);
      for (int kept = 1; kept < 14; kept = kept + 4) begin
        unit[mi].host.write_cut(REG_WAKE_TIMEOUT, 32'd3000 + kept, kept);
        unit[mi].host.cs_high_ns = 10.0;
        read(REG_WAKE_TIMEOUT, data);
        unit[mi].host.cs_high_ns = 40.0;
        check(data == previous, $sformatf("module %0d write cut after %0d nibbles was taken (%0d)", mi, kept, data));
      end
      unit[mi].host.write_cut(REG_WAKE_TIMEOUT, 32'd3100, 14);
      unit[mi].host.cs_high_ns = 10.0;
      read(REG_WAKE_TIMEOUT, data);
      unit[mi].host.cs_high_ns = 40.0;
      check(data == 32'd3100, $sformatf("module %0d whole write after cut ones read %0d", mi, data));

      // a read cut in its data phase releases host_io with CS_N
      unit[mi].host.read_cut(REG_ID, 3, data);
      #1;
      check(!`DUT_HOST_IO_OE(mi), $sformatf("module %0d host_io still driven after CS_N rose in a read", mi));
      check(data[11:0] == 12'h4D5, $sformatf("module %0d first nibbles of a cut read %h", mi, data[11:0]));
      unit[mi].host.cs_high_ns = 10.0;
      read(REG_ID, data);
      unit[mi].host.cs_high_ns = 40.0;
      check(data == 32'h4D574246, $sformatf("module %0d read after a cut read gave %h", mi, data));

      // a stream cut inside its fourth word keeps three words, and the next access
      // completes the held pair from TABLE_ADDR
      for (int i = 0; i < 8; i++) unit[mi].sdram.poke(4608 * SPARE_RECORD + i, 16'hDEAD);
      write(REG_TABLE_ADDR, SPARE_RECORD * 1024);
      for (int w = 0; w < 4; w++) unit[mi].host.stream_buffer[w] = spare_word(w);
      unit[mi].host.stream_cut(3, 9);
      unit[mi].host.cs_high_ns = 10.0;
      read(REG_TABLE_ADDR, data);
      unit[mi].host.cs_high_ns = 40.0;
      check(data[21:0] == SPARE_RECORD * 1024 + 3,
            $sformatf("module %0d TABLE_ADDR %h after a stream cut in its fourth word", mi, data[21:0]));
      unit[mi].host.stream_buffer[0] = spare_word(3);
      unit[mi].host.cs_high_ns = 10.0;
      unit[mi].host.stream(1);
      unit[mi].host.cs_high_ns = 40.0;
      unit[mi].host.read_status(status);
      check(!status[3], $sformatf("module %0d cut accesses set the dropped flag", mi));
      wait_pairs(4608 * SPARE_RECORD, 0, 2, equal);
      check(equal == 18, $sformatf("module %0d %0d of 18 SDRAM words after the cut stream", mi, equal));
      write(REG_WAKE_TIMEOUT, 1000);
    endtask

    // ---------------------------------------------------------------- link reset recovery
    // Line frames may be lost only for the slots from the reset request to the release
    // of rst_link, the grid search of at most 21 slots that follows, and the three good
    // frames on which the receiver model locks.
    real link_reset_rise = -1.0;
    real link_reset_fall = -1.0;
    int  missed_before_reset = 0;

    task automatic watch_link_reset();
      wait (unit[mi].dut.link_reset_request === 1'b1);
      link_reset_rise = $realtime;
      missed_before_reset = missed;
      wait (unit[mi].dut.rst_link === 1'b1);
      wait (unit[mi].dut.rst_link === 1'b0);
      link_reset_fall = $realtime;
    endtask

    task automatic link_reset_closing();
      logic [31:0] data;
      int          allowed;
      check(link_reset_fall > link_reset_rise && link_reset_rise >= 0.0,
            $sformatf("module %0d rst_link was not seen", mi));
      allowed = int'($ceil((link_reset_fall - link_reset_rise) / REF_PERIOD)) + GRID_SEARCH_SLOTS + RELOCK_SLOTS;
      note($sformatf("module %0d: link reset request to release %0.1f ns, %0d line frames lost, at most %0d allowed", mi,
                     link_reset_fall - link_reset_rise, missed - missed_before_reset, allowed));
      check(missed - missed_before_reset <= allowed,
            $sformatf("module %0d %0d line frames lost at the link reset, at most %0d allowed", mi,
                      missed - missed_before_reset, allowed));
      read(REG_LINK_STATUS, data);
      check(data[31:16] == 0, $sformatf("module %0d %0d stale slots after the link reset", mi, data[31:16]));
    endtask

    // ---------------------------------------------------------------- first stream after a dp reset
    // The access follows the COMMAND write at once. Its word and the next complete a
    // pair in the spare record.
    task automatic stream_after_dp_reset();
      logic [7:0] status;
      int         first_cycle;
      for (int i = 0; i < 9; i++) unit[mi].sdram.poke(4608 * SPARE_RECORD + 9 * 8 + i, 16'hDEAD);
      unit[mi].host.stream_buffer[0] = spare_word(16);
      unit[mi].host.cs_high_ns = 10.0;
      unit[mi].host.stream(1);
      unit[mi].host.cs_high_ns = 40.0;
      #100;
      first_cycle = stream_cycle;
      unit[mi].host.stream_buffer[0] = spare_word(17);
      unit[mi].host.stream(1);
      unit[mi].host.read_status(status);
      note($sformatf("module %0d: first stream word after the dp reset reached dp in cycle %0d after the release",
                     mi, first_cycle));
      check(first_cycle >= 0 && !status[3],
            $sformatf("module %0d stream word after the dp reset: cycle %0d, status %b", mi, first_cycle, status));
    endtask

    // fetches of events 0 and 1 follow the dp reset, so the pair lands later
    task automatic dp_reset_closing();
      int equal;
      wait_pairs(4608 * SPARE_RECORD + 9 * 8, 16, 1, equal);
      check(equal == 9, $sformatf("module %0d %0d of 9 SDRAM words of the pair after the dp reset", mi, equal));
    endtask

    // ---------------------------------------------------------------- table FIFO full
    // Fetches at the specified rates leave at most 300 of the 512 entries in use, so
    // the reader is held by forcing table_valid low at the controller, as an SDRAM
    // that stays busy would. The host then streams without reading bit 2 until a
    // word is refused.

    task automatic fifo_full_run();
      logic [7:0]  status;
      logic [31:0] data;
      int          accesses;
      int          accepted;
      bit          bit2_low;
      int          equal;
      int          untouched;
      real         start;

      for (int i = 0; i < 9 * 512; i++) unit[mi].sdram.poke(4608 * SPARE_RECORD + i, 16'hDEAD);
      write(REG_TABLE_ADDR, SPARE_RECORD * 1024);
`ifndef BF_NETLIST
      force unit[mi].dut.table_valid = 1'b0;
`else
      check(1'b0, "fifo_full forces table_valid, which the netlist does not keep");
`endif

      accesses = 0;
      bit2_low = 1'b0;
      status = '0;
      start = $realtime;
      while (!status[3] && accesses < 64) begin
        for (int w = 0; w < 16; w++) unit[mi].host.stream_buffer[w] = spare_word(16 * accesses + w);
        unit[mi].host.stream(16);
        accesses = accesses + 1;
        unit[mi].host.read_status(status);
        if (!status[2]) bit2_low = 1'b1;
      end
`ifndef BF_NETLIST
      release unit[mi].dut.table_valid;
`endif
      read(REG_TABLE_ADDR, data);
      accepted = int'(data[21:0]) - SPARE_RECORD * 1024;
      note($sformatf("module %0d: FIFO full after %0d accesses in %0.1f us, %0d words taken", mi, accesses,
                     ($realtime - start) / 1000.0, accepted));
      check(status[3], $sformatf("module %0d no word refused in %0d accesses of 16", mi, accesses));
      check(bit2_low, $sformatf("module %0d status bit 2 never fell before the FIFO filled", mi));
      check(accepted > 0 && accepted < 16 * accesses,
            $sformatf("module %0d TABLE_ADDR advanced by %0d words of %0d sent", mi, accepted, 16 * accesses));

      // the flag clears on the read that reports it
      unit[mi].host.read_status(status);
      check(!status[3], $sformatf("module %0d dropped flag still set after it was read", mi));

      // every pair below TABLE_ADDR lands, the word at TABLE_ADDR does not
      wait_pairs(4608 * SPARE_RECORD, 0, accepted / 2, equal);
      check(equal == 9 * (accepted / 2), $sformatf("module %0d %0d of %0d SDRAM words of the taken pairs", mi, equal,
                                                    9 * (accepted / 2)));
      untouched = 0;
      for (int i = 0; i < 9; i++)
        if (unit[mi].sdram.peek(4608 * SPARE_RECORD + 9 * ((accepted + 1) / 2) + i) === 16'hDEAD)
          untouched = untouched + 1;
      check(untouched == 9, $sformatf("module %0d pair after the refused word written (%0d of 9 untouched)", mi,
                                      untouched));
      read(REG_TABLE_ADDR, data);
      check(int'(data[21:0]) - SPARE_RECORD * 1024 == accepted,
            $sformatf("module %0d TABLE_ADDR moved after the refusal", mi));
    endtask

    // ---------------------------------------------------------------- table load rate
    // Records from LOAD_FIRST on are streamed at the full host rate, 16 words per access
    // after a status read, while the lines run at 4.9 kHz. Past the case triggers, the
    // trigger pattern is repeated for as long as the load runs. Those lines read zero
    // samples, so their frames carry zero beams.
    localparam int LOAD_FIRST = 1024;
    bit  load_running = 1'b0;
    real load_rate = 0.0;

    function automatic logic [63:0] load_word(input int record, input int w);
      return {16'(record) ^ 16'hA5C3, 16'(w), 32'(record * 1024 + w + 1) * 32'h9E3779B9};
    endfunction

    task automatic keep_triggering();
      longint      edge_next;
      int          length;
      int          event_index;
      logic [1:0]  kind;
      logic [81:0] body;
      wait_edge(base + trigger_edge[triggers - 1] + 1);
      while (load_running && triggers < MAX_TRIGS) begin
        edge_next = trigger_edge[triggers - 1] + (triggers % 2 ? 4081 : 4082);
        event_index = triggers % event_count;
        length = event_entry[event_index][22:12] + 1;
        for (int m = 0; m < length && expect_frames < MAX_FRAMES; m++) begin
          kind = m == length - 1 ? KIND_LAST : m == 0 ? KIND_FIRST : KIND_BODY;
          body = {FRAME_SYNC, kind, 10'(event_index), 66'd0};
          expect_trigger[expect_frames] = triggers;
          expect_sample[expect_frames]  = m;
          expect_frame[expect_frames]   = {body, frame_crc(body)};
          expect_frames = expect_frames + 1;
        end
        trigger_edge[triggers] = edge_next;
        triggers = triggers + 1;
        wait_edge(base + edge_next);
        #(trig_delay_ns);
        trig = 1'b1;
        #(REF_PERIOD);
        trig = 1'b0;
      end
    endtask

    // With +load_standby=1 the AFEs stop their clocks once the lines of the case are over,
    // as between bursts, and wake when the last record has been streamed. The lines in
    // between carry zero samples and go out invalid, so their frames are checked on sync,
    // kind and event, and an invalid frame must carry zero data.
    bit load_asleep = 1'b0;

    task automatic sleep_during_load(input int case_lines);
      wait_edge(line_end(case_lines - 1) + 16);
      if (!load_running) return;
      masked_after = $realtime;
      afe_standby[mi] = 1'b1;
      load_asleep = 1'b1;
      note($sformatf("module %0d: AFEs in standby during the load", mi));
    endtask

    task automatic table_load(input int records);
      logic [7:0]   status;
      logic [143:0] pair;
      real          start;
      real          host_end;
      real          limit;
      int           words;
      int           dropped;
      int           wrong;
      int           address;
      real          load_time;
      int           first_fetch;
      int           lines;

      host_timing();
      wait_edge(base + trigger_edge[0]);
      load_running = 1'b1;
      first_fetch = fetches_seen;
      if (load_standby > 0) fork sleep_during_load(triggers); join_none
      if (mi == 0) fork keep_triggering(); join_none
      words = 0;
      dropped = 0;
      start = $realtime;
      for (int r = LOAD_FIRST; r < LOAD_FIRST + records; r++) begin
        for (int run = 0; run < 64; run++) begin
          limit = $realtime;
          do begin
            unit[mi].host.read_status(status);
            if (status[3]) dropped = dropped + 1;
          end while (!status[2] && $realtime - limit < 100000.0);
          if (run == 0) write(REG_TABLE_ADDR, r * 1024);
          for (int w = 0; w < 16; w++) unit[mi].host.stream_buffer[w] = load_word(r, 16 * run + w);
          unit[mi].host.stream(16);
          words = words + 16;
        end
        if ((r - LOAD_FIRST) % 64 == 63)
          note($sformatf("module %0d: %0d records loaded in %0.3f ms", mi, r - LOAD_FIRST + 1,
                         ($realtime - start) / 1.0e6));
      end
      unit[mi].host.read_status(status);
      if (status[3]) dropped = dropped + 1;
      host_end = $realtime;
      load_running = 1'b0;
      if (load_asleep) afe_standby[mi] = 1'b0;

      // every line of the load fetches one record
      lines = 0;
      for (int j = 0; j < triggers; j++)
        if (edge_time(base + trigger_edge[j]) >= start && edge_time(base + trigger_edge[j]) < host_end)
          lines = lines + 1;

      // pairs still in the FIFO land within a fetch and its wait
      #200000;
      wrong = 0;
      for (int r = LOAD_FIRST; r < LOAD_FIRST + records; r++)
        for (int i = 0; i < 512; i++) begin
          address = 4608 * r + 9 * i;
          pair = {ecc_encode(load_word(r, 2 * i + 1)), ecc_encode(load_word(r, 2 * i))};
          for (int k = 0; k < 9; k++)
            if (unit[mi].sdram.peek(address + k) !== pair[16 * k +: 16]) wrong = wrong + 1;
        end

      load_rate = words / ((host_end - start) * 1.0e-9);
      load_time = 1024.0 * 1024.0 / load_rate + 1024 * 0.32e-6;
      note($sformatf("module %0d: %0d table words in %0.3f ms, %0.3f Mword/s (%0.1f Mb/s of payload), %0d dropped",
                     mi, words, (host_end - start) / 1.0e6, load_rate / 1.0e6, load_rate * 64.0 / 1.0e6, dropped));
      note($sformatf("module %0d: %0d fetches during the %0d lines of the load, 1,024-event scan loads in %0.3f s",
                     mi, fetches_seen - first_fetch, lines, load_time));
      check(dropped == 0, $sformatf("module %0d %0d status reads showed a dropped word", mi, dropped));
      check(wrong == 0, $sformatf("module %0d %0d SDRAM words of the loaded records differ", mi, wrong));
      check(fetches_seen - first_fetch >= 2 && fetches_seen - first_fetch >= lines - 1,
            $sformatf("module %0d %0d fetches during the %0d lines of the load", mi, fetches_seen - first_fetch, lines));
      check(load_time < 1.0, $sformatf("module %0d 1,024-event load takes %0.3f s", mi, load_time));
      if (load_asleep) wait_aligned("after the standby of the load");
    endtask

    // ---------------------------------------------------------------- lane bit errors
    // One serial bit of one sample is inverted on its data lane, and one bit of the
    // frame clock of AFE3 in another frame.
    task automatic inject_lane_errors();
      int afe_index;
      int channel;
      for (int k = 0; k < 4; k++)
        for (int c = 0; c < 16; c++)
          if (element_of(k, c) == lane_error_element) begin
            afe_index = k;
            channel = c;
          end
      case (afe_index)
        0: unit[mi].afe[0].model.flip_bit(base + lane_error_edge, channel / 2, 12 * (channel % 2) + 11 - lane_error_bit);
        1: unit[mi].afe[1].model.flip_bit(base + lane_error_edge, channel / 2, 12 * (channel % 2) + 11 - lane_error_bit);
        2: unit[mi].afe[2].model.flip_bit(base + lane_error_edge, channel / 2, 12 * (channel % 2) + 11 - lane_error_bit);
        default: unit[mi].afe[3].model.flip_bit(base + lane_error_edge, channel / 2, 12 * (channel % 2) + 11 - lane_error_bit);
      endcase
      note($sformatf("module %0d: bit %0d of element %0d inverted at case edge %0d on AFE%0d lane %0d", mi,
                     lane_error_bit, lane_error_element, lane_error_edge, afe_index, channel / 2));
      if (fclk_error_edge >= 0) begin
        check(afe_index != 3, "lane and frame clock errors on one AFE");
        unit[mi].afe[3].model.flip_bit(base + fclk_error_edge, 8, 12);
        note($sformatf("module %0d: frame clock bit 12 of AFE3 inverted at case edge %0d", mi, fclk_error_edge));
      end
    endtask

    // ---------------------------------------------------------------- wake after a training time-out
    // wake_clock_timeout: one side's bit clock returns and the other stays stopped past
    // WAKE_TIMEOUT, then returns. wake_train_timeout: a training with one lane stuck at 0 times
    // out with the clocks running, the lane is repaired and the AFEs sleep and wake with side
    // skew and AFE1 and AFE2 lag. In both the module must align with no host access within
    // 200 us of the first return at the pins that follows the time-out.
    localparam int  WAKE_VARIANTS       = 3;
    localparam real WAKE_BOUND_NS       = 200000.0;
    localparam real WAKE_WAIT_NS        = 260000.0;
    localparam real STANDBY_NS          = 20000.0;
    localparam int  STATUS_ALIGN_FAILED = 8;

    // WAKE_TIMEOUT in us, first side (0 left, 1 right), us between the two releases (after the
    // time-out for wake_clock_timeout), AFE1 and AFE2 lag in us behind the later side, stuck lane
    function automatic int wake_setting(input bit clocks, input int variant, input int field);
      int row [6];
      if (clocks)
        case (variant)
          0:       row = '{ 50, 0, 10,  0,  0, -1};
          1:       row = '{100, 1, 40, 25, 10, -1};
          default: row = '{ 70, 0,  5, 10, 25, -1};
        endcase
      else
        case (variant)
          0:       row = '{140, 0, 40, 25, 20,  5};
          1:       row = '{100, 1, 30, 15, 25, 20};
          default: row = '{ 60, 0,  5,  0,  5, 12};
        endcase
      return row[field];
    endfunction

    // pin events: a bit clock return is its first edge after more than a frame without one
    real bclk_return [2] = '{-1.0, -1.0};
    real bclk_last [2]   = '{-1.0, -1.0};
    real aligned_rise    = -1.0;
    real irq_rise        = -1.0;
    int  host_selects    = 0;

    always @(posedge bclk_l) begin
      if ($realtime - bclk_last[0] > 100.0) bclk_return[0] = $realtime;
      bclk_last[0] = $realtime;
    end

    always @(posedge bclk_r) begin
      if ($realtime - bclk_last[1] > 100.0) bclk_return[1] = $realtime;
      bclk_last[1] = $realtime;
    end

    always @(posedge status_aligned) aligned_rise = $realtime;
    always @(posedge status_irq) irq_rise = $realtime;
    always @(negedge host_cs_n) host_selects = host_selects + 1;

    // AFE0 carries BCLK_L and AFE3 BCLK_R
    function automatic int clock_afe(input int side);
      return side == 0 ? 0 : 3;
    endfunction

    function automatic string side_name(input int side);
      if (side == 0) return "left";
      return "right";
    endfunction

    task automatic release_side(input int side);
      afe_hold[clock_afe(side)] = 1'b0;
    endtask

    task automatic release_lagging(input real later_ns, input int lag1_us, input int lag2_us);
      fork
        begin
          #(later_ns + lag1_us * 1000.0 - $realtime);
          afe_hold[1] = 1'b0;
        end
        begin
          #(later_ns + lag2_us * 1000.0 - $realtime);
          afe_hold[2] = 1'b0;
        end
      join_none
    endtask

    // all four AFEs stop, then stay held while standby is lifted
    task automatic sleep_held();
      aligned_rise = -1.0;
      afe_standby[mi] = 1'b1;
      #(STANDBY_NS);
      afe_hold = 4'b1111;
      afe_standby[mi] = 1'b0;
    endtask

    // Alignment at the pins within the bound, with no host access from the standby on, then
    // WAKES, WAKE_TIME, FAILED_LANES and the AFE words of the wake.
    int wake_words [4];

    task automatic judge_wake(input string name, input real counted_from, input int selects, input int wakes_before);
      logic [31:0] data;
      real         wake_ns;
      real         start;
      int          rounded;
      int          above;
      int          words;
      logic [23:0] word;
      logic [23:0] expected;
      while (status_aligned !== 1'b1 && $realtime - counted_from < WAKE_WAIT_NS) #100;
      wake_ns = status_aligned === 1'b1 ? aligned_rise - counted_from : -1.0;
      check(host_selects == selects,
            $sformatf("module %0d %s: %0d host accesses during the wake", mi, name, host_selects - selects));
      check(wake_ns >= 0.0 && wake_ns <= WAKE_BOUND_NS,
            wake_ns < 0.0 ? $sformatf("module %0d %s: not aligned %0.1f us after the bit clock return at %0.3f us", mi,
                                      name, ($realtime - counted_from) / 1000.0, counted_from / 1000.0)
                          : $sformatf("module %0d %s: aligned %0.3f us after the bit clock return, bound 200 us", mi,
                                      name, wake_ns / 1000.0));
      read(REG_STATUS, data);
      note($sformatf("module %0d %s: STATUS %h, %0.3f us after the return", mi, name, data, ($realtime - counted_from) / 1000.0));
      check(data[STATUS_ALIGNED], $sformatf("module %0d %s: STATUS %h, aligned clear", mi, name, data));
      read(REG_WAKES, data);
      check(data[15:0] == 16'(wakes_before + 1),
            $sformatf("module %0d %s: WAKES %0d, expected %0d", mi, name, data[15:0], wakes_before + 1));
      read(REG_WAKE_TIME, data);
      if (wake_ns >= 0.0) begin
        rounded = int'($ceil(wake_ns / 1000.0));
        above   = int'($ceil(wake_ns / 1000.0 + 0.2));
        note($sformatf("module %0d %s: aligned %0.3f us after the return at the pins, WAKE_TIME %0d us", mi, name,
                       wake_ns / 1000.0, data[15:0]));
        check(data[15:0] >= rounded && data[15:0] <= above,
              $sformatf("module %0d %s: WAKE_TIME %0d us for %0.3f us at the pins, expected %0d to %0d", mi, name,
                        data[15:0], wake_ns / 1000.0, rounded, above));
      end else begin
        check(1'b0, $sformatf("module %0d %s: WAKE_TIME %0d us not judged, no alignment", mi, name, data[15:0]));
      end
      expect_register(REG_FAILED_LANES, '1, 0, $sformatf("%s: FAILED_LANES", name));

      // command words, pattern on and pattern off, in that order
      #2000;
      for (int k = 0; k < 4; k++) begin
        words = afe_words[k] - wake_words[k];
        check(words == AFE_COMMAND_COUNT + 2,
              $sformatf("module %0d %s: AFE%0d got %0d SPI words after the return, expected %0d", mi, name, k,
                        words, AFE_COMMAND_COUNT + 2));
        for (int i = 0; i < words && i < AFE_COMMAND_COUNT + 2; i++) begin
          word = spi_log[k][(wake_words[k] + i) % 64];
          expected = i < AFE_COMMAND_COUNT ? afe_command(i) : i == AFE_COMMAND_COUNT ? PATTERN_ON : PATTERN_OFF;
          check(word == expected, $sformatf("module %0d %s: AFE%0d SPI word %0d after the return %h, expected %h", mi,
                                            name, k, i, word, expected));
        end
        check(!afe_pattern[k], $sformatf("module %0d %s: AFE%0d left on the training pattern", mi, name, k));
      end

      // a wake that never came is made up by a retrain, so that the next variant starts aligned
      if (status_aligned !== 1'b1) begin
        write(REG_COMMAND, 32'(1) << COMMAND_RETRAIN);
        start = $realtime;
        while (status_aligned !== 1'b1 && $realtime - start < WAKE_WAIT_NS) #100;
        check(status_aligned === 1'b1, $sformatf("module %0d %s: no alignment after a retrain either", mi, name));
        note($sformatf("module %0d %s: a retrain aligned %0.1f us after its command", mi, name,
                       ($realtime - start) / 1000.0));
      end
    endtask

    task automatic wake_clock_timeout(input int variant);
      string       name;
      int          timeout;
      int          side;
      int          selects;
      logic [31:0] wakes;
      real         first;
      real         second;
      real         start;
      timeout = wake_setting(1'b1, variant, 0);
      side    = wake_setting(1'b1, variant, 1);
      name    = $sformatf("clock time-out %0d (WAKE_TIMEOUT %0d us, %s first)", variant, timeout,
                          side_name(side));
      write(REG_WAKE_TIMEOUT, timeout);
      write(REG_STATUS, 32'h7FF);
      read(REG_WAKES, wakes);
      #1000;
      check(status_irq === 1'b0, $sformatf("module %0d %s: STATUS_IRQ high before the standby", mi, name));

      // one side back, the other stopped past WAKE_TIMEOUT
      selects = host_selects;
      sleep_held();
      irq_rise = -1.0;
      bclk_return[side] = -1.0;
      release_side(side);
      start = $realtime;
      while (bclk_return[side] < 0.0 && $realtime - start < 10000.0) #10;
      first = bclk_return[side];
      check(first >= 0.0, $sformatf("module %0d %s: no bit clock return", mi, name));
      #(first + timeout * 1000.0 + wake_setting(1'b1, variant, 2) * 1000.0 - $realtime);
      check(irq_rise >= first + timeout * 1000.0 - 200.0 && status_aligned !== 1'b1,
            $sformatf("module %0d %s: STATUS_IRQ rose %0.3f us after the return, align_failed due after %0d us", mi,
                      name, irq_rise < 0.0 ? -1.0 : (irq_rise - first) / 1000.0, timeout));

      // the other side returns, then AFE1 and AFE2
      for (int k = 0; k < 4; k++) wake_words[k] = afe_words[k];
      bclk_return[1 - side] = -1.0;
      release_side(1 - side);
      release_lagging($realtime, wake_setting(1'b1, variant, 3), wake_setting(1'b1, variant, 4));
      start = $realtime;
      while (bclk_return[1 - side] < 0.0 && $realtime - start < 10000.0) #10;
      second = bclk_return[1 - side];
      check(second >= 0.0, $sformatf("module %0d %s: no return of the other bit clock", mi, name));
      note($sformatf("module %0d %s: bit clock returns at %0.3f and %0.3f us", mi, name, first / 1000.0,
                     second / 1000.0));
      judge_wake(name, second, selects, wakes[15:0]);
      expect_register(REG_STATUS, 32'(1) << STATUS_ALIGN_FAILED, 32'(1) << STATUS_ALIGN_FAILED,
                      $sformatf("%s: STATUS align_failed", name));
      afe_hold = '0;
    endtask

    task automatic wake_train_timeout(input int variant);
      string       name;
      int          timeout;
      int          side;
      int          lane_index;
      int          selects;
      logic [31:0] wakes;
      logic [31:0] data;
      logic [31:0] side_lanes;
      real         start;
      real         first;
      real         later;
      timeout    = wake_setting(1'b0, variant, 0);
      side       = wake_setting(1'b0, variant, 1);
      lane_index = wake_setting(1'b0, variant, 5);
      name       = $sformatf("training time-out %0d (WAKE_TIMEOUT %0d us, lane %0d, %s first)", variant, timeout,
                             lane_index, side_name(side));

      // a retrain with the clocks running and one lane stuck
      write(REG_WAKE_TIMEOUT, timeout);
      write(REG_STATUS, 32'h7FF);
      read(REG_WAKES, wakes);
      lane_stuck[lane_index] = 1'b1;
      irq_rise = -1.0;
      write(REG_COMMAND, 32'(1) << COMMAND_RETRAIN);
      start = $realtime;
      while (irq_rise < 0.0 && $realtime - start < timeout * 1000.0 + 30000.0) #100;
      check(irq_rise >= start + timeout * 1000.0 - 500.0 && irq_rise <= start + timeout * 1000.0 + 5000.0,
            $sformatf("module %0d %s: STATUS_IRQ rose %0.3f us after the retrain, align_failed due after %0d us", mi,
                      name, irq_rise < 0.0 ? -1.0 : (irq_rise - start) / 1000.0, timeout));
      #2000;
      read(REG_STATUS, data);
      check(data[STATUS_ALIGN_FAILED] && !data[STATUS_ALIGNED],
            $sformatf("module %0d %s: STATUS %h after the time-out", mi, name, data));
      // The other side aligned. The stuck lane's side reports that lane alone once its own training has
      // ended, and every lane while it still trains.
      read(REG_FAILED_LANES, data);
      side_lanes = lane_index < 18 ? 32'h0003FFFF : 32'hFFFC0000;
      check(data[lane_index] && (data & ~side_lanes) == 0 &&
            ((data & side_lanes) == 32'(1) << lane_index || (data & side_lanes) == side_lanes),
            $sformatf("module %0d %s: FAILED_LANES %h", mi, name, data));
      expect_register(REG_WAKES, 32'hFFFF, wakes + 1, $sformatf("%s: WAKES after the retrain", name));
      wakes = wakes + 1;

      // standby, the lane repaired, and a wake with side skew and AFE lag
      selects = host_selects;
      sleep_held();
      lane_stuck = '0;
      for (int k = 0; k < 4; k++) wake_words[k] = afe_words[k];
      bclk_return = '{-1.0, -1.0};
      release_side(side);
      #(wake_setting(1'b0, variant, 2) * 1000.0);
      release_side(1 - side);
      later = $realtime;
      release_lagging(later, wake_setting(1'b0, variant, 3), wake_setting(1'b0, variant, 4));
      while ((bclk_return[0] < 0.0 || bclk_return[1] < 0.0) && $realtime - later < 10000.0) #10;
      check(bclk_return[0] >= 0.0 && bclk_return[1] >= 0.0,
            $sformatf("module %0d %s: bit clock returns at %0.3f and %0.3f us", mi, name, bclk_return[0] / 1000.0,
                      bclk_return[1] / 1000.0));
      first = bclk_return[side];
      note($sformatf("module %0d %s: bit clock returns at %0.3f and %0.3f us", mi, name, first / 1000.0,
                     bclk_return[1 - side] / 1000.0));
      judge_wake(name, first, selects, wakes[15:0]);
      afe_hold = '0;
    endtask

    task automatic wake_after_timeouts();
      for (int v = 0; v < WAKE_VARIANTS; v++)
        if (scenario == "wake_clock_timeout") wake_clock_timeout(v);
        else wake_train_timeout(v);
      write(REG_WAKE_TIMEOUT, 1000);
    endtask

    // ---------------------------------------------------------------- scenario closing
    task automatic scenario_closing();
      logic [31:0] data;
      int          compared;
      int          mismatches;
      if (scenario == "drift" || scenario == "drift_alarm") drift_closing();
      if (scenario == "link_reset") link_reset_closing();
      if (scenario == "dp_reset") dp_reset_closing();
      if (scenario == "move_reach") reach_closing();
      if (scenario == "standby_capture") standby_capture();
      if (scenario == "fifo_full") begin
        fifo_full_run();
        check_sdram_traffic("fifo_full");
      end
      if (scenario == "load") check_sdram_traffic("load");
      if (scenario == "lane_error") begin
        read(REG_STATUS, data);
        check(data[STATUS_ALIGNED], $sformatf("module %0d lanes not aligned after the bit errors", mi));
        expect_register(REG_WAKES, 32'hFFFF, 1, "WAKES after the bit errors");
      end
      if (scenario == "early") begin
        read(REG_STATUS, data);
        check(data[4], $sformatf("module %0d reject bit not set after early triggers", mi));
        expect_register(REG_LAST_BAD_EVENT, 32'h3FF, 2, "LAST_BAD_EVENT after the early triggers");
      end
      if (scenario == "host_during_fetch") begin
        check_sdram_traffic("host_during_fetch");
        check(words_in_fetch > 0, $sformatf("module %0d no stream word arrived during a fetch", mi));
        check(words_in_refresh > 0, $sformatf("module %0d no stream word arrived during a refresh", mi));
        if (split_stream > 0) note($sformatf("module %0d: %0d split stream accesses", mi, split_accesses));
      end
      if (scenario == "reset_n" || scenario == "table_lost_during_load") begin
        note($sformatf("module %0d: %0d frames with the table not loaded, %0d after it was loaded", mi,
                       table_frames[0], table_frames[1]));
        check(table_frames[0] > 0 && table_frames[1] > 0,
              $sformatf("module %0d %0d frames before and %0d after the table was loaded", mi, table_frames[0],
                        table_frames[1]));
      end
      if (scenario == "mem_reset" || scenario == "sys_lock" || scenario == "reset_n" ||
          scenario == "table_lost_during_load" || scenario == "lock_loss") begin
        check_sdram_traffic(scenario);
        for (int e = 0; e < events_loaded; e++) begin
          unit[mi].sdram.backdoor_compare(path_of("sdram.hex"), 4608 * event_entry[e][11:0],
                                          4608 * event_entry[e][11:0] + 4608, compared, mismatches);
          check(compared == 4608 && mismatches == 0,
                $sformatf("module %0d record %0d after the %s: %0d words compared, %0d differ", mi,
                          event_entry[e][11:0], scenario, compared, mismatches));
        end
      end
      if (scenario == "lock_loss") lock_loss_closing();
      if (scenario == "latency_clamp") latency_clamp_closing();
      if (scenario == "adc_reset") begin
        note($sformatf("module %0d: %0d frames expected invalid after the adc reset", mi, adc_invalid));
        check(adc_invalid > 0 && adc_state == 2,
              $sformatf("module %0d adc reset gave %0d invalid frames and %s valid ones after them", mi,
                        adc_invalid, adc_state == 2 ? "" : "no"));
      end
      if (link_phase_ns != 0.0) begin
        real moved;
        real steps;
        read(REG_LINK_STATUS, data);
        note($sformatf("module %0d: REFCLK_LINK %0.3f ns after REFCLK (rises %0.3f ns after a REFCLK rise), grid phase %0d, alarm %b, first frame %0.3f ns into its slot",
                       mi, link_phase_ns, refclk_link_lag, data[3:1], data[4], offset_of[mi]));
        check(refclk_link_lag > link_phase_ns - REF_PERIOD * $floor(link_phase_ns / REF_PERIOD) - 0.002 &&
              refclk_link_lag < link_phase_ns - REF_PERIOD * $floor(link_phase_ns / REF_PERIOD) + 0.002,
              $sformatf("module %0d REFCLK_LINK rises %0.3f ns after REFCLK, set to %0.3f ns", mi, refclk_link_lag,
                        link_phase_ns));
        moved = 20.0 + link_phase_ns - offset_of[mi];
        steps = moved / LINK_BIT_NS;
        check(offset_of[mi] > 20.0 - 2.0 * LINK_BIT_NS && offset_of[mi] < 20.0 + 2.0 * LINK_BIT_NS &&
              steps - $floor(steps + 0.5) < 0.03 && $floor(steps + 0.5) - steps < 0.03,
              $sformatf("module %0d frame %0.3f ns into its slot with REFCLK_LINK %0.3f ns late", mi, offset_of[mi],
                        link_phase_ns));
      end
    endtask

    // ---------------------------------------------------------------- closing checks
    initial begin : closing
      logic [31:0] data;
      logic [31:0] ticks;
      logic [1:0]  alarm_ticks;
      int          compared;
      int          mismatches;
      wait (closing_request && actions_done);

      check(next_expect >= expect_frames,
            $sformatf("module %0d: %0d of %0d expected frames never arrived", mi,
                      expect_frames - next_expect, expect_frames));
      note($sformatf("module %0d: %0d frames compared (%0d on sync and kind only), %0d missed in reset windows, %0d idle",
                     mi, matched, masked, missed, idle_frames));
      if (masked > 0)
        note($sformatf("module %0d: %0d frames checked on sync, kind and event only", mi, masked));

      // LINK_CLK may stop only while PLL_LINK is unlocked
      if (scenario != "link_lock")
        check(rx_clock_stops == 0, $sformatf("module %0d LINK_CLK stopped %0d times while locked", mi,
                                             rx_clock_stops));

      read(REG_STATUS, data);
      note($sformatf("module %0d: STATUS %h", mi, data));
      check(data[2] == (phase_moves > 0), $sformatf("module %0d trig_phase_error %b after %0d phase moves", mi,
                                                    data[2], phase_moves));
      check(!data[8], $sformatf("module %0d align_failed set", mi));
      if (phase_moves > 0) begin
        // Every trigger leaves the arrival on the tick of its own skew, and the alarm is sticky,
        // so it must be set if any of these ticks was next to the decision edge.
        read(REG_CAPTURE_PHASE, ticks);
        alarm_ticks = reach_alarm;
        for (int j = 0; j < triggers; j++) begin
          alarm_ticks[0] |= !quiet_tick(2'(ticks[1:0] + trigger_skew[triggers - 1] - trigger_skew[j]));
          alarm_ticks[1] |= !quiet_tick(2'(ticks[3:2] + trigger_skew[triggers - 1] - trigger_skew[j]));
        end
        check(data[9] == alarm_ticks[0],
              $sformatf("module %0d left capture alarm %b with the arrival on tick %0d after phase moves", mi,
                        data[9], ticks[1:0]));
        check(data[10] == alarm_ticks[1],
              $sformatf("module %0d right capture alarm %b with the arrival on tick %0d after phase moves", mi,
                        data[10], ticks[3:2]));
      end else if (scenario != "drift_alarm") begin
        check(data[10:9] == {reach_alarm[1], reach_alarm[0]},
              $sformatf("module %0d capture alarm left %b, right %b, expected %b", mi, data[9], data[10], reach_alarm));
      end
      check(data[0] == (scenario == "sys_lock" || scenario == "table_lost_during_load" || scenario == "lock_loss"),
            $sformatf("module %0d pll_sys_lost %b", mi, data[0]));
      check(data[1] == (scenario == "link_lock"), $sformatf("module %0d pll_link_lost %b", mi, data[1]));
      if (data[1]) write(REG_STATUS, 32'h2);
      if (scenario == "dp_reset" || restarted) begin
        expect_register(REG_EVENT_NUMBER, 32'h3FF, (triggers - first_after_reset) % event_count,
                        "EVENT_NUMBER after the dp reset");
      end else begin
        expect_register(REG_REJECTS, 32'hFFFF, expected_rejects, "REJECTS");
        expect_register(REG_EVENT_NUMBER, 32'h3FF, (triggers - first_counted) % event_count, "EVENT_NUMBER");
      end
      if (scenario == "ecc") begin
        read(REG_ECC_CORRECTED, data);
        check(data[15:0] >= 2, $sformatf("module %0d ECC_CORRECTED %0d, the case holds 2", mi, data));
        read(REG_ECC_UNCORR, data);
        check(data[15:0] >= 2, $sformatf("module %0d ECC_UNCORRECTABLE %0d, the case holds 2", mi, data));
      end else begin
        expect_register(REG_ECC_CORRECTED, 32'hFFFF, ecc_final[0], "ECC_CORRECTED");
        expect_register(REG_ECC_UNCORR, 32'hFFFF, ecc_final[1], "ECC_UNCORRECTABLE");
        if (ecc_checks_given) expect_register(REG_LAST_BAD_EVENT, 32'h3FF, ecc_final[2], "LAST_BAD_EVENT");
      end
      if (scenario == "first_fetch") begin
        int underran;
        underran = 1;
        for (int j = 1; j < triggers; j++) if (line_mode[j] == 2) underran = underran + 1;
        note($sformatf("module %0d: %0d lines underran after the trigger in the first fetch", mi, underran));
        expect_register(REG_UNDERRUNS, 32'hFFFF, underran, "UNDERRUNS");
      end else if (scenario != "ecc" && scenario != "dp_reset" && !restarted) begin
        expect_register(REG_UNDERRUNS, 32'hFFFF, expected_underruns, "UNDERRUNS");
        // masked frames have no known beam data, so their clipping is not known either
        if (masked == 0 || dp_reset_edge >= 0)
          expect_register(REG_SATURATIONS, 32'hFFFF, expected_saturations - drop_saturated, "SATURATIONS");
      end
      expect_register(REG_LINK_STATUS, 32'h1, 1, "LINK_STATUS grid valid");

      if (scenario == "train_window") begin
        note($sformatf("module %0d: %0d frames expected invalid after the adc reset, %0d valid", mi,
                       train_invalid, train_valid));
        note($sformatf("module %0d: first valid taps left %0d slots after LATENCY + 64 aligned slots", mi,
                       train_first_valid));
        check(train_invalid > 0 && train_valid > 0,
              $sformatf("module %0d the trigger after the adc reset gave %0d invalid and %0d valid frames", mi,
                        train_invalid, train_valid));
      end

      for (int s = 0; s < 4 + rewritten; s++) begin
        int record;
        record = s < 4 ? streamed_record[s] : event_entry[s - 4][11:0];
        if (record < 0) continue;
        unit[mi].sdram.backdoor_compare(path_of("sdram.hex"), 4608 * record, 4608 * record + 4608,
                                        compared, mismatches);
        check(compared == 4608 && mismatches == 0,
              $sformatf("module %0d record %0d in SDRAM: %0d words compared, %0d differ", mi,
                        record, compared, mismatches));
      end

      if (scenario == "first_access") begin
        add_window($realtime, 1.0e18);
        lock_sweep_registers(40);
        lock_sweep_stream(40);
        expect_register(REG_LATENCY, 32'hFFF, latency, "LATENCY after lock losses");
        expect_register(REG_GAIN + 5, 32'hFFF, gain[5], "GAIN[5] after lock losses");
        expect_register(REG_AFE_CMD + 1, 32'hFFFFFF, afe_command(1), "AFE_CMD[1] after lock losses");
        first_access(COMMAND_RESET_DP, "dp");
        first_access(COMMAND_RESET_MEM, "mem");
        first_stream();
        first_access(COMMAND_RESET_LINK, "link");
        first_access(COMMAND_RESET_ADC, "adc");
        wait_aligned("after an adc reset");
        window_end[windows - 1] = $realtime + recovery_ns;
        #(recovery_ns + 5000.0);
        check(rx_locked && $realtime - last_frame_time < 1000.0,
              $sformatf("module %0d link frames after the resets", mi));
      end

      scenario_closing();
      if (four_state) begin
        note($sformatf("module %0d: control outputs checked from %0.1f ns after RESET_N at %0d changes, %0d unknown",
                       mi, CONTROL_START_NS, control_samples, control_unknown));
        check(control_samples > 0, $sformatf("module %0d control outputs never checked", mi));
      end else begin
        note($sformatf("module %0d: control outputs not checked, two-state simulator", mi));
      end
`ifndef BF_NETLIST
      // Turn a test pattern on and off once the lines are over, so that the test pattern
      // copies are seen to follow CONTROL and not only to hold the same constant.
      read(REG_CONTROL, data);
      write(REG_CONTROL, data | 32'h10);
      #1000;
      write(REG_CONTROL, data);
      #1000;
      note($sformatf("module %0d: equal-register copies at %s", mi, copies.summary()));
      check(copies.passing(), $sformatf("module %0d equal-register copies differ or were not seen to run", mi));
`endif
      check(sdram_errors == 0, $sformatf("module %0d SDRAM model errors %0d", mi, sdram_errors));
      check(sdram_refreshes > 0, $sformatf("module %0d no SDRAM refresh", mi));
      for (int k = 0; k < 4; k++)
        check(afe_errors[k] == 0, $sformatf("module %0d AFE%0d SPI errors %0d", mi, k, afe_errors[k]));

      // link wire, judged on every frame since power-up
      note($sformatf("module %0d: link wire %0d whole frames, %0d cut or corrupt, %0d off the slot grid", mi,
                     rx_whole, rx_cut, rx_off_grid));
      check(rx_whole > 0, $sformatf("module %0d link wire check saw no frame", mi));
      check(rx_cut == 0, $sformatf("module %0d link wire: %0d frames cut or corrupt, the first from %0.3f us", mi,
                                   rx_cut, rx_first_cut / 1000.0));
      check(rx_off_grid == 0, $sformatf("module %0d link wire: %0d frames off the slot grid, the first at %0.3f us",
                                        mi, rx_off_grid, rx_first_off_grid / 1000.0));
      module_closed[mi] = 1'b1;
    end
  end

  // ------------------------------------------------------------------ main flow

  task automatic drop_lock(input string match, input real length_ns);
    import ehxplll_hook::*;
    drop(match, length_ns);
  endtask

  // factor 0 stops the PLL outputs during the drop, a larger one slows them
  task automatic drop_lock_clocks(input string match, input real length_ns, input real factor);
    import ehxplll_hook::*;
    drop_clocks(match, length_ns, factor);
  endtask

  function automatic longint last_slot();
    if (expect_frames == 0) return trigger_edge[triggers - 1] + latency;
    return expect_slot(expect_frames - 1);
  endfunction

  task automatic check_case();
    int length;
    int invalid [MAX_TRIGS];
    expected_rejects = 0;
    expected_underruns = 0;
    expected_saturations = 0;
    phase_moves = 0;
    for (int j = 1; j < triggers; j++) if (trigger_skew[j] != trigger_skew[j - 1]) phase_moves = phase_moves + 1;
    for (int j = 0; j < triggers; j++) invalid[j] = 0;

    // counters restart at a dp reset of the case
    first_counted = 0;
    if (dp_reset_edge >= 0) begin
      while (first_counted < triggers && trigger_edge[first_counted] <= dp_reset_edge) first_counted++;
      check(first_counted > 0 && first_counted < triggers,
            $sformatf("dp reset at case edge %0d is not between two triggers", dp_reset_edge));
    end

    for (int i = 0; i < expect_frames; i++) begin
      if (expect_frame[i][73]) invalid[expect_trigger[i]] = invalid[expect_trigger[i]] + 1;
      else if (expect_frame[i][72] && expect_trigger[i] >= first_counted)
        expected_saturations = expected_saturations + 1;
    end
    for (int j = 0; j < triggers; j++) begin
      if (frames_of_trigger[j] > 0 && invalid[j] == frames_of_trigger[j] && j >= first_counted)
        expected_underruns = expected_underruns + 1;
      length = event_entry[event_of(j)][22:12] + 1;
      if (frames_of_trigger[j] == 0 && j >= first_counted) expected_rejects = expected_rejects + 1;
      else check(frames_of_trigger[j] == length,
                 $sformatf("frames.hex: trigger %0d has %0d frames, line length %0d", j,
                           frames_of_trigger[j], length));
    end
    if (underruns_given >= 0) expected_underruns = underruns_given;
    if (scenario == "short") begin
      int odd;
      int even;
      odd = 0;
      even = 0;
      for (int j = 1; j < triggers; j++)
        if ((trigger_edge[j] - trigger_edge[j - 1]) % 2) odd = odd + 1;
        else even = even + 1;
      check(odd > 0 && even > 0, $sformatf("case has %0d odd and %0d even trigger spacings", odd, even));
    end
  endtask

  // ------------------------------------------------------------------ phase move onto an epoch slot
  // +move_epoch_slot=k delays the case until the first phase move lands on slot k of an
  // epoch of the link grid (slot 12 is the longest search). The slot counter is read in the
  // dp cycle that would take a TRIG of the REFCLK edge before, and every trigger up to the
  // move (on its edge, then one dp cycle early) keeps one slot per REFCLK period.
  int move_epoch_slot;

  initial if (!$value$plusargs("move_epoch_slot=%d", move_epoch_slot)) move_epoch_slot = -1;

  task automatic place_move();
    int     moving;
    longint read_edge;
    int     slot_read;
    moving = 0;
    for (int j = 1; j < triggers && moving == 0; j++) if (trigger_skew[j] != trigger_skew[j - 1]) moving = j;
    check(moving > 0 && MODULES == 1, $sformatf("move_epoch_slot needs one module and a phase move, %0d modules", MODULES));
    read_edge = current_edge() + 2;
    #(edge_time(read_edge) + DP_PERIOD + DP_PERIOD / 2.0 - $realtime);
`ifndef BF_NETLIST
    slot_read = int'(unit[0].dut.line_slot);
`endif
    while ((slot_read + 1 + base + trigger_edge[moving] - read_edge) % 16 != move_epoch_slot) base = base + 1;
    note($sformatf("case edge 0 moved to REFCLK edge %0d, so that trigger %0d lands on slot %0d of an epoch", base,
                   moving, move_epoch_slot));
  endtask

  initial begin : main
    longint latest;
    longint aligned_edge;
    case_ok = 1'b1;
    read_config();
    if ($value$plusargs("latency=%d", latency)) note($sformatf("LATENCY %0d from the command line", latency));
    read_events();
    read_table();
    read_samples();
    read_triggers();
    if (case_ok) read_frames();
    if (case_ok) check_case();
    if (case_ok && scenario == "move_reach") read_reach();
    // lines that resume after a full restart need triggers beyond the case
    for (int k = 0; k < tail_triggers && triggers < MAX_TRIGS; k++) begin
      trigger_edge[triggers] = trigger_edge[triggers - 1] + (k == 0 ? tail_gap : 1500);
      triggers = triggers + 1;
    end
    note($sformatf("case %s: %0d events, %0d table words, %0d sample lines, %0d triggers, %0d frames",
                   case_dir, events_loaded, table_words, sample_lines, triggers, expect_frames));
    if (!case_ok) finish();

    wait (&module_ready);

    if (scenario == "train_window") begin
      // The first trigger comes train_lead slots after the lanes align again. Case samples
      // before that point are sent as zero, so only frames that must be invalid can read them.
      latest = 0;
      for (int i = 0; i < MODULES; i++) begin
        aligned_edge = longint'($floor((module_aligned_at[i] - REF_FIRST) / REF_PERIOD)) + train_lead -
                       trigger_edge[0];
        if (aligned_edge > latest) latest = aligned_edge;
      end
      check(latest + trigger_edge[0] > current_edge() + 1,
            $sformatf("first trigger %0d slots after alignment is already past", train_lead));
    end else begin
      // case edge 0 comes once the delay lines hold only zero samples
      latest = current_edge() + 8;
      for (int i = 0; i < MODULES; i++) begin
        aligned_edge = longint'((module_aligned_at[i] - REF_FIRST) / REF_PERIOD) + preroll;
        if (aligned_edge > latest) latest = aligned_edge;
      end
      for (int i = 0; i < MODULES; i++)
        if (enable_lead < 0 && enable_edge[i] + enable_margin - trigger_edge[0] > latest)
          latest = enable_edge[i] + enable_margin - trigger_edge[0];
      if (enable_lead >= 0 && latest + trigger_edge[0] - enable_lead - 8 < current_edge() + 8)
        latest = current_edge() + 16 + enable_lead - trigger_edge[0];
    end
    base = latest;
    if (move_epoch_slot >= 0) place_move();
    note($sformatf("case edge 0 is REFCLK edge %0d, first trigger at %0.3f us", base,
                   edge_time(base + trigger_edge[0]) / 1000.0));

    send_triggers();
    while (!(&module_done) && $realtime < edge_time(base + last_slot() + 200)) #1000;
    #2000;
    closing_request = 1'b1;
    wait (&module_closed);
    if (MODULES > 1)
      check(offset_known[0] && offset_known[MODULES - 1] && offset_of[MODULES - 1] - offset_of[0] < tolerance_ns &&
            offset_of[0] - offset_of[MODULES - 1] < tolerance_ns,
            $sformatf("modules 0 and 1 frame offsets %0.3f and %0.3f ns", offset_of[0], offset_of[MODULES - 1]));
    finish();
  end

  initial begin : watchdog
    #1000;
    while ($realtime < timeout_us * 1000.0) #10000;
    check(1'b0, $sformatf("time-out at %0.1f us", timeout_us));
    finish();
  end

  task automatic finish();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1);
    $finish;
  endtask

endmodule
