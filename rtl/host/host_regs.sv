// ============================================================================
// host_regs.sv : register file and host request decode in dp
// ============================================================================
module host_regs (
  input  logic                  clk_dp,
  input  logic                  rst_dp,
  input  logic                  rst_cfg,

  // held requests from the sck domain
  input  logic                  write_toggle,
  input  logic [15:0]           write_address,
  input  logic [31:0]           write_data,
  input  logic                  read_toggle,
  input  logic                  read_status,
  input  logic [15:0]           read_address,
  input  logic                  stream_toggle,
  input  logic                  stream_first,
  input  logic [63:0]           stream_data,
  input  logic                  status_taken_toggle,
  output logic [31:0]           read_value,

  // table FIFO write side
  input  logic                  fifo_rst,
  input  logic [9:0]            fifo_free,
  output logic                  fifo_write,
  output logic [64:0]           fifo_entry,
  input  logic                  mem_ready,

  // stored scan table, lost toggle raw from mem
  input  logic                  table_lost_toggle,
  output logic                  table_trusted,

  output bf_pkg::cfg_t          cfg,
  output logic [4:0]            command,
  output logic                  evt_we,
  output logic [9:0]            evt_addr,
  output logic [35:0]           evt_wdata,

  input  bf_pkg::gen_stat_t     gen_stat,
  input  bf_pkg::adc_stat_t     adc_stat,
  input  bf_pkg::dp_stat_t      dp_stat,
  input  bf_pkg::link_stat_t    link_stat,
  input  logic                  pll_sys_lost,
  input  logic                  pll_link_lost,
  output logic                  status_irq
);

  import bf_pkg::*;

  localparam logic [31:0] ID_VALUE          = 32'h4D574246;
  localparam logic [31:0] VERSION_VALUE     = 32'h00020200;
  localparam int          STATUS_TABLE_LOST = 11;

  // A LATENCY above 2,074 would let a tap of the zero delay law (d = m) read a delay-line word
  // after the sample 2,048 indices newer has replaced it (AFE_PIPE 8, any decision edge), so
  // a larger write is stored as 2,074 and reads back as such.
  localparam logic [11:0] LATENCY_MAX       = 12'd2074;

  // ---------------------------------------------------------------- request arrival
  // The toggles are taken as they are during rst_cfg, so no request is invented
  // at release. rst_dp does not stop this logic: it only makes the port busy.
  logic write_level, write_seen, write_arrive;
  logic read_level,  read_seen,  read_arrive;
  logic stream_level, stream_seen, stream_arrive;
  logic taken_level, taken_seen, status_taken;
  logic busy;

  sync_bit #(.WIDTH(4)) request_sync (
    .clk (clk_dp),
    .rst (1'b0),
    .d   ({write_toggle, read_toggle, stream_toggle, status_taken_toggle}),
    .q   ({write_level, read_level, stream_level, taken_level})
  );

  always_ff @(posedge clk_dp) begin
    write_seen  <= write_level;
    read_seen   <= read_level;
    stream_seen <= stream_level;
    taken_seen  <= taken_level;
  end

  assign write_arrive  = (write_level  != write_seen)  && !rst_cfg;
  assign read_arrive   = (read_level   != read_seen)   && !rst_cfg;
  assign stream_arrive = (stream_level != stream_seen) && !rst_cfg;
  assign status_taken  = (taken_level  != taken_seen)  && !rst_cfg;
  assign busy          = rst_dp || rst_cfg;

  // A write is applied one dp cycle after it arrives, from the held address and data, so that the
  // arrival and the reset state near the sck logic and the decode next to the registers are
  // separate paths.
  logic write_go;

  always_ff @(posedge clk_dp) begin
    if (rst_cfg) write_go <= 1'b0;
    else         write_go <= write_arrive && !busy;
  end

  // ---------------------------------------------------------------- registers
  logic        enable;
  logic        table_loaded;
  logic        loss_report;
  logic        afe_cmd_valid;
  logic        link_test;
  logic [1:0]  adc_test;
  logic        aperture_enable;
  logic [11:0] latency;
  logic [2:0]  shift;
  logic [1:0]  decision_edge;
  logic [5:0]  afe_pipe;
  logic [10:0] event_count;
  logic [15:0] wake_timeout;
  logic [4:0]  afe_cmd_count;
  logic [23:0] afe_pattern_on;
  logic [23:0] afe_pattern_off;
  logic [SEGMENTS-1:1][10:0]          seg_start;
  logic [ELEMENTS-1:0][GAIN_BITS-1:0] gain;
  logic [AFE_COMMANDS-1:0][23:0]      afe_cmd;
  logic [9:0]  event_address;
  logic [21:0] table_address;
  logic [11:0] sticky;
  logic [11:0] sticky_set;
  logic        dropped;
  logic        drop_now;
  logic        drop_shown;
  logic        status_capture;

  always_ff @(posedge clk_dp) begin
    evt_we  <= 1'b0;
    command <= '0;
    if (rst_cfg) begin
      enable          <= 1'b0;
      table_loaded    <= 1'b0;
      afe_cmd_valid   <= 1'b0;
      link_test       <= 1'b0;
      adc_test        <= '0;
      aperture_enable <= 1'b0;
      latency         <= '0;
      shift           <= '0;
      decision_edge   <= '0;
      afe_pipe        <= 6'd8;
      event_count     <= 11'd1024;
      wake_timeout    <= 16'd1000;
      afe_cmd_count   <= '0;
      afe_pattern_on  <= '0;
      afe_pattern_off <= '0;
      seg_start       <= '0;
      gain            <= {ELEMENTS{12'd1024}};
      afe_cmd         <= '0;
      event_address   <= '0;
      evt_addr        <= '0;
      evt_wdata       <= '0;
    end else if (write_go) begin
      unique casez (write_address)
        16'h0002: begin
          {aperture_enable, adc_test, link_test, afe_cmd_valid, enable}
            <= {write_data[6:4], write_data[2:0]};
          table_loaded <= write_data[3] && !sticky[STATUS_TABLE_LOST];
        end
        16'h0004: command         <= write_data[4:0];
        16'h0005: latency         <= (write_data[11:0] > LATENCY_MAX) ? LATENCY_MAX : write_data[11:0];
        16'h0006: shift           <= write_data[2:0];
        16'h0007: decision_edge   <= write_data[1:0];
        16'h0008: afe_pipe        <= write_data[5:0];
        16'h0009: event_count     <= write_data[10:0];
        16'h000A: wake_timeout    <= write_data[15:0];
        16'h000B: afe_cmd_count   <= write_data[4:0];
        16'h000C: afe_pattern_on  <= write_data[23:0];
        16'h000D: afe_pattern_off <= write_data[23:0];
        16'h0020: event_address   <= write_data[9:0];
        16'h0021: begin
          evt_we        <= 1'b1;
          evt_addr      <= event_address;
          evt_wdata     <= {13'd0, write_data[22:0]};
          event_address <= event_address + 1'b1;
        end
        16'b0000_0000_0001_????: if (write_address[3:0] <= 4'd10)
                                   seg_start[write_address[3:0] + 4'd1] <= write_data[10:0];
        16'b0000_0000_01??_????: gain[write_address[5:0]]    <= write_data[11:0];
        16'b0000_0000_1000_????: afe_cmd[write_address[3:0]] <= write_data[23:0];
        default: ;
      endcase
    end

    if (!rst_cfg && loss_report) table_loaded <= 1'b0;
  end

  // ---------------------------------------------------------------- stored table
  // RESET_N repeats the SDRAM power-up wait without refresh, and mem restarts the SDRAM after
  // a reset too long for its catch-up refreshes. Either clears table_loaded and sets the sticky
  // table_lost, which refuses table_loaded until the host clears it, so a loss in the middle of
  // a table load is not hidden by the table_loaded write at its end. A scan trusts its table
  // only if it was loaded when enable rose, because a line of that scan may already hold
  // coefficients fetched before.
  logic lost_level;
  logic lost_seen;
  logic enable_q;

  sync_bit lost_sync (
    .clk (clk_dp),
    .rst (1'b0),
    .d   (table_lost_toggle),
    .q   (lost_level)
  );

  always_ff @(posedge clk_dp) begin
    lost_seen <= lost_level;
    enable_q  <= enable;
  end

  assign loss_report = lost_level != lost_seen;

  always_ff @(posedge clk_dp) begin
    if (rst_cfg || !table_loaded)  table_trusted <= 1'b0;
    else if (enable && !enable_q)  table_trusted <= 1'b1;
  end

  always_comb begin
    cfg                 = '0;
    cfg.enable          = enable;
    cfg.latency         = latency;
    cfg.shift           = shift;
    cfg.decision_edge   = decision_edge;
    cfg.afe_pipe        = afe_pipe;
    cfg.event_count     = event_count;
    cfg.seg_start       = seg_start;
    cfg.gain            = gain;
    cfg.afe_cmd         = afe_cmd;
    cfg.afe_cmd_count   = afe_cmd_count;
    cfg.afe_cmd_valid   = afe_cmd_valid;
    cfg.afe_pattern_on  = afe_pattern_on;
    cfg.afe_pattern_off = afe_pattern_off;
    cfg.adc_test        = adc_test;
    cfg.link_test       = link_test;
    cfg.wake_timeout_us = wake_timeout;
    cfg.aperture_enable = aperture_enable;
  end

  // ---------------------------------------------------------------- interrupt
  always_ff @(posedge clk_dp) begin
    if (rst_cfg) status_irq <= 1'b0;
    else         status_irq <= |sticky;
  end

  // ---------------------------------------------------------------- sticky status
  // Counters set their bit on a step up; a count cleared by a unit reset does not.
  logic        trig_phase_q, align_failed_q, alarm_left_q, alarm_right_q;
  logic [15:0] underruns_q, rejects_q, corrected_q, uncorrectable_q, saturations_q;

  function automatic logic stepped(input logic [15:0] now, input logic [15:0] previous);
    return now != previous && now != 16'd0;
  endfunction

  always_ff @(posedge clk_dp) begin
    trig_phase_q    <= gen_stat.trig_phase_error;
    align_failed_q  <= adc_stat.align_failed;
    alarm_left_q    <= adc_stat.alarm_left;
    alarm_right_q   <= adc_stat.alarm_right;
    underruns_q     <= gen_stat.underruns;
    rejects_q       <= gen_stat.rejects;
    corrected_q     <= gen_stat.ecc_corrected;
    uncorrectable_q <= gen_stat.ecc_uncorrectable;
    saturations_q   <= dp_stat.saturations;
  end

  assign sticky_set = {
    loss_report,
    adc_stat.alarm_right  && !alarm_right_q,
    adc_stat.alarm_left   && !alarm_left_q,
    adc_stat.align_failed && !align_failed_q,
    stepped(dp_stat.saturations, saturations_q),
    stepped(gen_stat.ecc_uncorrectable, uncorrectable_q),
    stepped(gen_stat.ecc_corrected, corrected_q),
    stepped(gen_stat.rejects, rejects_q),
    stepped(gen_stat.underruns, underruns_q),
    gen_stat.trig_phase_error && !trig_phase_q,
    pll_link_lost,
    pll_sys_lost
  };

  always_ff @(posedge clk_dp) begin
    if (rst_cfg)
      sticky <= 12'(1) << STATUS_TABLE_LOST;
    else if (write_go && write_address == 16'h0003)
      sticky <= (sticky & ~write_data[11:0]) | sticky_set;
    else
      sticky <= sticky | sticky_set;
  end

  // ---------------------------------------------------------------- table stream
  // The SDRAM holds records 0 to 3071. A word above them is dropped, as is every later
  // word of its access. A FIFO reset also drops the rest of the access, because the mem
  // end has lost the words in flight and would place the next ones at the wrong address.
  localparam logic [11:0] RECORDS = 12'd3072;

  logic        frame_dropping;
  logic        data_pending;
  logic [63:0] data_held;
  logic        fifo_rst_q;
  logic        record_ok;
  logic        stream_ok;

  assign record_ok = table_address[21:10] < RECORDS;
  assign stream_ok = !busy && !fifo_rst && record_ok
                  && (stream_first ? fifo_free >= 10'd2 : (!frame_dropping && fifo_free >= 10'd1));

  always_ff @(posedge clk_dp) begin
    fifo_write <= 1'b0;
    fifo_rst_q <= fifo_rst;
    if (rst_cfg) begin
      table_address  <= '0;
      frame_dropping <= 1'b0;
      data_pending   <= 1'b0;
    end else begin
      if (write_go && write_address == 16'h0023)
        table_address <= {write_data[21:1], 1'b0};

      if (data_pending) begin
        fifo_write    <= 1'b1;
        fifo_entry    <= {1'b0, data_held};
        data_pending  <= 1'b0;
        table_address <= table_address + 1'b1;
      end

      if (fifo_rst) frame_dropping <= 1'b1;

      if (stream_arrive) begin
        if (stream_first) frame_dropping <= 1'b0;
        if (!stream_ok) begin
          frame_dropping <= 1'b1;
        end else if (stream_first) begin
          fifo_write   <= 1'b1;
          fifo_entry   <= {1'b1, 42'd0, table_address};
          data_held    <= stream_data;
          data_pending <= 1'b1;
        end else begin
          fifo_write    <= 1'b1;
          fifo_entry    <= {1'b0, stream_data};
          table_address <= table_address + 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- dropped flag
  // A flush of a FIFO that still holds words also counts as a drop, and so does a write in
  // a reset cycle, which fifo_free does not count yet.
  assign drop_now = (write_arrive && busy)
                 || (stream_arrive && !stream_ok)
                 || (fifo_rst && !fifo_rst_q && fifo_free != 10'd512)
                 || (fifo_rst && fifo_write);

  // The flag is cleared only when the host has taken a status byte that showed it, and not
  // if another drop came after that byte was captured. A read cut short by CS_N leaves it set.
  always_ff @(posedge clk_dp) begin
    if (rst_cfg || drop_now) drop_shown <= 1'b0;
    else if (status_capture) drop_shown <= dropped;
    else if (status_taken)   drop_shown <= 1'b0;
  end

  always_ff @(posedge clk_dp) begin
    if (rst_cfg)                         dropped <= 1'b0;
    else if (drop_now)                   dropped <= 1'b1;
    else if (status_taken && drop_shown) dropped <= 1'b0;
  end

  // ---------------------------------------------------------------- reads
  // read_value is held from here until the next read, so the sck side can load
  // it at the end of the dummy cycles without a synchronizer.
  logic        read_pending;
  logic        value_pending;
  logic        read_kind;
  logic [15:0] address;
  logic [7:0]  status_byte;

  assign status_byte = {4'd0, dropped, !fifo_rst && fifo_free >= 10'd17, mem_ready && !fifo_rst, !busy};

  // The read multiplexer takes the unit status from local copies, so that its select and
  // data paths stay inside the register file instead of spanning the die.
  bf_pkg::gen_stat_t  gen_read;
  bf_pkg::adc_stat_t  adc_read;
  bf_pkg::dp_stat_t   dp_read;
  bf_pkg::link_stat_t link_read;

  always_ff @(posedge clk_dp) begin
    gen_read  <= gen_stat;
    adc_read  <= adc_stat;
    dp_read   <= dp_stat;
    link_read <= link_stat;
  end

  // ---------------------------------------------------------------- read groups
  // The multiplexer has two registered levels because the gains and AFE command words are
  // spread over the die. All group registers load at the same edge, which keeps a read atomic.
  localparam logic [2:0] GROUP_NONE    = 3'd0;
  localparam logic [2:0] GROUP_WORD    = 3'd1;
  localparam logic [2:0] GROUP_SEGMENT = 3'd2;
  localparam logic [2:0] GROUP_GAIN    = 3'd3;
  localparam logic [2:0] GROUP_AFE     = 3'd4;

  logic [2:0]           read_group;
  logic [31:0]          word_read;
  logic [10:0]          segment_read;
  logic [11:0]          gain_read;
  logic [23:0]          afe_read;
  logic [31:0]          word_value;
  logic [31:0]          value;

  always_comb begin
    word_value = '0;
    unique case (address[5:0])
      6'h00: word_value = ID_VALUE;
      6'h01: word_value = VERSION_VALUE;
      6'h02: word_value = {25'd0, aperture_enable, adc_test, table_loaded, link_test, afe_cmd_valid,
                           enable};
      6'h03: word_value = {9'd0, table_trusted, gen_read.armed, gen_read.line_active, adc_read.clock_right,
                           adc_read.clock_left, adc_read.training, adc_read.aligned, 4'd0, sticky};
      6'h05: word_value = {20'd0, latency};
      6'h06: word_value = {29'd0, shift};
      6'h07: word_value = {30'd0, decision_edge};
      6'h08: word_value = {26'd0, afe_pipe};
      6'h09: word_value = {21'd0, event_count};
      6'h0A: word_value = {16'd0, wake_timeout};
      6'h0B: word_value = {27'd0, afe_cmd_count};
      6'h0C: word_value = {8'd0, afe_pattern_on};
      6'h0D: word_value = {8'd0, afe_pattern_off};
      6'h20: word_value = {22'd0, event_address};
      6'h23: word_value = {10'd0, table_address};
      6'h30: word_value = {16'd0, gen_read.ecc_corrected};
      6'h31: word_value = {16'd0, gen_read.ecc_uncorrectable};
      6'h32: word_value = {16'd0, gen_read.underruns};
      6'h33: word_value = {16'd0, gen_read.rejects};
      6'h34: word_value = {22'd0, gen_read.last_bad_event};
      6'h35: word_value = {22'd0, gen_read.event_number};
      6'h36: word_value = {16'd0, dp_read.saturations};
      6'h37: word_value = {16'd0, adc_read.wake_time_us};
      6'h38: word_value = {16'd0, adc_read.wakes};
      6'h39: word_value = adc_read.failed_lanes;
      6'h3A: word_value = {28'd0, adc_read.phase_right, adc_read.phase_left};
      6'h3B: word_value = {link_read.stale_slots, 11'd0, link_read.grid_alarm, link_read.grid_phase,
                           link_read.grid_valid};
      default: word_value = '0;
    endcase
  end

  always_ff @(posedge clk_dp) begin
    word_read    <= word_value;
    segment_read <= (address[3:0] <= 4'd10) ? seg_start[address[3:0] + 4'd1] : 11'd0;
    gain_read    <= gain[address[5:0]];
    afe_read     <= afe_cmd[address[3:0]];

    // a read while busy returns 0
    if (busy)                           read_group <= GROUP_NONE;
    else if (address[15:4] == 12'h001)  read_group <= GROUP_SEGMENT;
    else if (address[15:6] == 10'h000)  read_group <= GROUP_WORD;
    else if (address[15:6] == 10'h001)  read_group <= GROUP_GAIN;
    else if (address[15:4] == 12'h008)  read_group <= GROUP_AFE;
    else                                read_group <= GROUP_NONE;
  end

  always_comb begin
    unique case (read_group)
      GROUP_WORD:    value = word_read;
      GROUP_SEGMENT: value = {21'd0, segment_read};
      GROUP_GAIN:    value = {20'd0, gain_read};
      GROUP_AFE:     value = {8'd0, afe_read};
      default:       value = '0;
    endcase
  end

  // ---------------------------------------------------------------- read answer
  // A status byte loads with read_pending, a register value one dp cycle later.
  assign status_capture = read_pending && read_kind;

  always_ff @(posedge clk_dp) begin
    if (rst_cfg) begin
      read_pending  <= 1'b0;
      value_pending <= 1'b0;
      read_kind     <= 1'b0;
      address       <= '0;
      read_value    <= '0;
    end else begin
      read_pending  <= read_arrive;
      value_pending <= read_pending && !read_kind;
      if (read_arrive) begin
        read_kind <= read_status;
        address   <= read_address;
      end

      if (status_capture)
        read_value <= {status_byte, 24'd0};
      else if (value_pending)
        read_value <= value;
    end
  end

endmodule
