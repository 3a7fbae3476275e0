// ============================================================================
// tb_host_top.sv : host port, register file and table stream tests
// ============================================================================
`timescale 1ns/1ps

module tb_host_top;

  import bf_pkg::*;

  localparam real T_CO    = 3.5;
  localparam real T_BOARD = 0.3;
  localparam real T_IN    = 1.0;

  // ---------------------------------------------------------------- clocks and resets
  logic clk_mem = 1'b0;
  logic clk_mem_shift;
  logic clk_dp = 1'b0;
  logic rst_power = 1'b1;
  logic rst_cfg = 1'b1;
  logic rst_mem = 1'b1;
  logic rst_dp = 1'b1;

  always #5.0  clk_mem = ~clk_mem;
  always #6.25 clk_dp  = ~clk_dp;
  assign #5.0 clk_mem_shift = clk_mem;

  logic [1:0] rst_dp_chain = 2'b11;
  always @(posedge clk_mem) rst_dp_chain <= {rst_dp_chain[0], rst_dp | rst_cfg};

  // ---------------------------------------------------------------- checks
  int checks = 0;
  int failures = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("%t FAIL: %s", $realtime, message);
    end
  endtask

  // ---------------------------------------------------------------- host
  logic       host_sck, host_cs_n, host_drive;
  logic [3:0] host_out, dut_io_o, host_io_i, host_back;
  logic       dut_io_oe;

  qspi_host host (
    .sck      (host_sck),
    .cs_n     (host_cs_n),
    .io       (host_out),
    .io_drive (host_drive),
    .io_back  (host_back)
  );

  assign host_io_i = host_drive ? host_out : 4'h0;
  assign host_back = dut_io_oe ? dut_io_o : 4'hx;

  int contention = 0;
  always @(host_drive or dut_io_oe) if (host_drive && dut_io_oe) contention++;

  // ---------------------------------------------------------------- DUT
  cfg_t        cfg;
  logic [4:0]  command;
  logic        evt_we;
  logic [9:0]  evt_addr;
  logic [35:0] evt_wdata;
  gen_stat_t   gen_stat = '0;
  adc_stat_t   adc_stat = '0;
  dp_stat_t    dp_stat = '0;
  link_stat_t  link_stat = '0;
  logic        pll_sys_lost = 1'b0;
  logic        pll_link_lost = 1'b0;
  logic        mem_ready;
  logic        table_lost_toggle;
  logic        table_valid;
  logic [64:0] table_entry;
  logic        table_pop;

  host_top dut (
    .host_sck      (host_sck),
    .host_cs_n     (host_cs_n),
    .host_io_i     (host_io_i),
    .host_io_o     (dut_io_o),
    .host_io_oe    (dut_io_oe),
    .clk_dp        (clk_dp),
    .rst_dp        (rst_dp),
    .rst_cfg       (rst_cfg),
    .clk_mem       (clk_mem),
    .rst_mem       (rst_mem),
    .cfg           (cfg),
    .command       (command),
    .evt_we        (evt_we),
    .evt_addr      (evt_addr),
    .evt_wdata     (evt_wdata),
    .gen_stat      (gen_stat),
    .adc_stat      (adc_stat),
    .dp_stat       (dp_stat),
    .link_stat     (link_stat),
    .pll_sys_lost  (pll_sys_lost),
    .pll_link_lost (pll_link_lost),
    .mem_ready     (mem_ready),
    .table_lost_toggle (table_lost_toggle),
    .table_trusted (),
    .table_valid   (table_valid),
    .table_entry   (table_entry),
    .table_pop     (table_pop),
    .table_release (table_pop),
    .table_flush   ()
  );

  // ---------------------------------------------------------------- memory side
  logic        fetch_req_toggle = 1'b0;
  logic        fetch_done_toggle;
  logic [11:0] fetch_record = 12'd300;
  logic        fetch_half = 1'b0;
  logic        buf_wr_en;
  logic [10:0] buf_wr_addr;
  logic [71:0] buf_wr_data;
  logic        sd_clk, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_dq_oe;
  logic [1:0]  sd_ba, sd_dqm;
  logic [12:0] sd_a;
  logic [15:0] sd_dq_o, sd_dq_i;

  mem_top memory (
    .clk_mem           (clk_mem),
    .clk_mem_shift     (clk_mem_shift),
    .rst_mem           (rst_mem),
    .rst_power         (rst_power),
    .rst_dp_sync       (rst_dp_chain[1]),
    .fetch_req_toggle  (fetch_req_toggle),
    .fetch_half        (fetch_half),
    .fetch_record      (fetch_record),
    .fetch_done_toggle (fetch_done_toggle),
    .buf_wr_en         (buf_wr_en),
    .buf_wr_addr       (buf_wr_addr),
    .buf_wr_data       (buf_wr_data),
    .table_valid       (table_valid),
    .table_entry       (table_entry),
    .table_pop         (table_pop),
    .mem_ready         (mem_ready),
    .table_lost_toggle (table_lost_toggle),
    .sd_clk            (sd_clk),
    .sd_cke            (sd_cke),
    .sd_cs_n           (sd_cs_n),
    .sd_ras_n          (sd_ras_n),
    .sd_cas_n          (sd_cas_n),
    .sd_we_n           (sd_we_n),
    .sd_ba             (sd_ba),
    .sd_a              (sd_a),
    .sd_dqm            (sd_dqm),
    .sd_dq_o           (sd_dq_o),
    .sd_dq_oe          (sd_dq_oe),
    .sd_dq_i           (sd_dq_i)
  );

  logic        pin_clk, pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n, pin_oe;
  logic [1:0]  pin_ba, pin_dqm;
  logic [12:0] pin_a;
  logic [15:0] pin_dq_fpga, model_dq;
  logic        model_driven, model_valid;

  assign #(T_CO + T_BOARD) pin_clk     = sd_clk;
  assign #(T_CO + T_BOARD) pin_cke     = sd_cke;
  assign #(T_CO + T_BOARD) pin_cs_n    = sd_cs_n;
  assign #(T_CO + T_BOARD) pin_ras_n   = sd_ras_n;
  assign #(T_CO + T_BOARD) pin_cas_n   = sd_cas_n;
  assign #(T_CO + T_BOARD) pin_we_n    = sd_we_n;
  assign #(T_CO + T_BOARD) pin_ba      = sd_ba;
  assign #(T_CO + T_BOARD) pin_a       = sd_a;
  assign #(T_CO + T_BOARD) pin_dqm     = sd_dqm;
  assign #(T_CO + T_BOARD) pin_dq_fpga = sd_dq_o;
  assign #(T_CO + T_BOARD) pin_oe      = sd_dq_oe;
  assign #(T_BOARD + T_IN) sd_dq_i     = model_dq;

  sdram_model sdram (
    .clk           (pin_clk),
    .cke           (pin_cke),
    .cs_n          (pin_cs_n),
    .ras_n         (pin_ras_n),
    .cas_n         (pin_cas_n),
    .we_n          (pin_we_n),
    .ba            (pin_ba),
    .a             (pin_a),
    .dqm           (pin_dqm),
    .dq_in         (pin_dq_fpga),
    .dq_in_driven  (pin_oe),
    .dq_out        (model_dq),
    .dq_out_driven (model_driven),
    .dq_out_valid  (model_valid)
  );

  // Fetches at the peak pulse rate keep the SDRAM busy while busy_fetches is set: the first two
  // back to back, as at scan enable, then one every 204 us (4.9 kHz).
  localparam int FETCH_PERIOD = 16327;

  bit         busy_fetches = 0;
  int         fetch_wait = 0;
  logic [1:0] done_chain = '0;
  logic       done_seen = 1'b0;
  bit         fetch_open = 0;
  int         fetches_done = 0;

  always @(posedge clk_dp) begin
    if (rst_dp || rst_mem) begin
      fetch_req_toggle <= 1'b0;
      done_chain       <= '0;
      done_seen        <= 1'b0;
      fetch_open       <= 0;
    end else begin
      done_chain <= {done_chain[0], fetch_done_toggle};
      if (fetch_wait > 0) fetch_wait--;
      if (fetch_open && done_chain[1] != done_seen) begin
        done_seen  <= done_chain[1];
        fetch_open <= 0;
        fetches_done++;
      end else if (busy_fetches && !fetch_open && fetch_wait == 0) begin
        fetch_req_toggle <= ~fetch_req_toggle;
        fetch_half       <= ~fetch_half;
        fetch_open       <= 1;
        fetch_wait       <= (fetches_done == 0) ? 0 : FETCH_PERIOD;
      end
    end
  end

  // ---------------------------------------------------------------- dp monitors
  // Arrival of each request, in dp cycles after the port left busy (-1: busy).
  int free_cycles = 0;
  int stream_free_cycles = 0;
  int write_arrival = -2;
  int stream_arrival = -2;
  int fifo_peak = 0;
  int command_pulses [5];
  int command_wide = 0;
  logic [4:0] command_q = '0;

  always @(posedge clk_dp) begin
    if (dut.regs.write_arrive)  write_arrival  = (rst_dp || rst_cfg) ? -1 : free_cycles;
    if (dut.regs.stream_arrive && stream_arrival == -2) stream_arrival = dut.fifo_rst_dp ? -1 : stream_free_cycles;
    free_cycles        = (rst_dp || rst_cfg) ? 0 : free_cycles + 1;
    stream_free_cycles = dut.fifo_rst_dp ? 0 : stream_free_cycles + 1;
    if (!dut.fifo_rst_dp && 512 - dut.fifo_free > fifo_peak) fifo_peak = 512 - dut.fifo_free;
    for (int i = 0; i < 5; i++) if (command[i]) command_pulses[i]++;
    if ((command & command_q) != 0) command_wide++;
    command_q <= command;
  end

  // read_value must be settled by dp before the sck side loads it
  // The SPI read dummy cycles of the Beamformer Module Specification (Derived Limits) allow a
  // round trip of 6 dp cycles and 6.7 ns of routing. The simulation has neither the routing nor
  // a late synchronizer cycle, so dp must load read_value within 5 dp cycles of the request edge.
  // The value must then be held for twice the 39 ns dp to sck bound of Clock Crossings.
  localparam real READ_TRIP_NS = 62.5;
  localparam real READ_HOLD_NS = 78.0;

  realtime request_time = 0;
  realtime value_time = 0;
  realtime longest_trip = 0;
  int      loads = 0;
  int      early_loads = 0;
  int      late_values = 0;

  // Request edges are decoded as host_spi decodes them, because a process waiting on
  // dut.read_toggle missed most of its changes in Verilator.
  always @(posedge host_sck)
    if (!dut.spi.clear && ((dut.spi.opcode == 8'h0B && dut.spi.next_edge == 5'd6)
                           || (dut.spi.next_edge == 5'd2 && {dut.spi.shift[3:0], host_io_i} == 8'h05)))
      request_time = $realtime;
  always @(posedge clk_dp) if (dut.regs.status_capture || dut.regs.value_pending) value_time = $realtime;
  always @(posedge host_sck)
    if ((dut.spi.opcode == 8'h0B && dut.spi.next_edge == 5'd14) || (dut.spi.opcode == 8'h05 && dut.spi.next_edge == 5'd10)) begin
      loads++;
      if (!(value_time > request_time && $realtime - value_time >= READ_HOLD_NS)) early_loads++;
      if (value_time - request_time > READ_TRIP_NS + 0.001) late_values++;
      if (value_time - request_time > longest_trip) longest_trip = value_time - request_time;
    end

  logic [9:0]  event_addresses [$];
  logic [35:0] event_entries [$];
  always @(posedge clk_dp)
    if (evt_we) begin
      event_addresses.push_back(evt_addr);
      event_entries.push_back(evt_wdata);
    end

  // ---------------------------------------------------------------- helpers
  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string label);
    logic [31:0] value;
    host.read_register(address, value);
    check(value === expected, $sformatf("%s: read %h at %h, expected %h", label, value, address, expected));
  endtask

  task automatic write_and_read(input logic [15:0] address, input logic [31:0] data, input logic [31:0] expected);
    host.write_register(address, data);
    expect_register(address, expected, "read back");
  endtask

  logic [63:0] table_words [int];

  int hold_cycles [2] = '{5400, 6300};

  task automatic stream_table(input int start, input int count, input bit set_address = 1);
    logic [63:0] words [$];
    if (set_address) host.write_register(16'h0023, 32'(start));
    for (int i = 0; i < count; i++) begin
      words.push_back({$urandom, $urandom});
      table_words[start + i] = words[i];
    end
    host.stream_words(words);
  endtask

  task automatic check_table(input int start, input int count, input string label);
    int bad = 0;
    for (int w = start; w < start + count; w += 2) begin
      logic [143:0] pair;
      int           base;
      base = 4608 * (w / 1024) + 9 * ((w % 1024) / 2);
      for (int k = 0; k < 9; k++) pair[16*k +: 16] = sdram.peek(24'(base + k));
      if (pair[71:0] !== ecc_encode(table_words[w]) || pair[143:72] !== ecc_encode(table_words[w + 1])) begin
        if (bad < 4) $display("  pair at word %0d: %h", w, pair);
        bad++;
      end
    end
    check(bad == 0, $sformatf("%s: %0d of %0d pairs wrong in SDRAM", label, bad, count / 2));
  endtask

  task automatic status_byte(output logic [7:0] status);
    host.read_status(status);
  endtask

  // ---------------------------------------------------------------- sequence
  initial begin
    logic [7:0]  status;
    logic [31:0] value;
    int          accepted_first, dropped_busy, lost_in_cfg;

    #200;
    rst_power = 1'b0;
    rst_cfg   = 1'b0;
    rst_dp    = 1'b0;
    rst_mem   = 1'b0;

    // ------------------------------------------------------------ identity and defaults
    expect_register(16'h0000, 32'h4D574246, "ID");
    expect_register(16'h0001, 32'h00020200, "VERSION");
    expect_register(16'h0008, 32'd8, "AFE_PIPE default");
    expect_register(16'h0009, 32'd1024, "EVENT_COUNT default");
    expect_register(16'h000A, 32'd1000, "WAKE_TIMEOUT default");
    expect_register(16'h0055, 32'd1024, "GAIN[21] default");
    check(cfg.afe_pipe == 8 && cfg.event_count == 1024 && cfg.gain[63] == 1024, "cfg defaults");

    // ------------------------------------------------------------ table_lost from RESET_N
    expect_register(16'h0003, 32'h0000_0800, "STATUS table_lost after RESET_N");
    write_and_read(16'h0002, 32'h0000_0008, 32'h0000_0000);
    host.write_register(16'h0003, 32'h0000_0800);
    expect_register(16'h0003, 32'h0000_0000, "STATUS table_lost cleared");

    // ------------------------------------------------------------ read-write registers
    write_and_read(16'h0002, 32'hFFFF_FFFF, 32'h0000_007F);
    check(cfg.enable && cfg.afe_cmd_valid && cfg.link_test && cfg.adc_test == 2'b11 && cfg.aperture_enable,
          "CONTROL fields in cfg");
    write_and_read(16'h0002, 32'h0000_0001, 32'h0000_0001);
    write_and_read(16'h0005, 32'h0000_0ABC, 32'h0000_081A);
    write_and_read(16'h0006, 32'h0000_0005, 32'h0000_0005);
    write_and_read(16'h0007, 32'h0000_0002, 32'h0000_0002);
    write_and_read(16'h0008, 32'h0000_0013, 32'h0000_0013);
    write_and_read(16'h0009, 32'h0000_0400, 32'h0000_0400);
    write_and_read(16'h000A, 32'h0000_BEEF, 32'h0000_BEEF);
    write_and_read(16'h000B, 32'h0000_0011, 32'h0000_0011);
    write_and_read(16'h000C, 32'h0012_3456, 32'h0012_3456);
    write_and_read(16'h000D, 32'h0065_4321, 32'h0065_4321);
    for (int k = 1; k <= 11; k++) write_and_read(16'h000F + 16'(k), 32'(k * 150), 32'(k * 150));
    write_and_read(16'h0040, 32'h0000_0123, 32'h0000_0123);
    write_and_read(16'h007F, 32'h0000_0FED, 32'h0000_0FED);
    write_and_read(16'h0080, 32'h00AB_CDEF, 32'h00AB_CDEF);
    write_and_read(16'h008F, 32'h0001_0203, 32'h0001_0203);
    check(cfg.latency == 12'd2074 && cfg.shift == 5 && cfg.decision_edge == 2 && cfg.afe_pipe == 6'h13
          && cfg.wake_timeout_us == 16'hBEEF && cfg.afe_cmd_count == 5'h11
          && cfg.afe_pattern_on == 24'h123456 && cfg.afe_pattern_off == 24'h654321
          && cfg.seg_start[1] == 150 && cfg.seg_start[11] == 1650
          && cfg.gain[0] == 12'h123 && cfg.gain[63] == 12'hFED
          && cfg.afe_cmd[0] == 24'hABCDEF && cfg.afe_cmd[15] == 24'h010203, "cfg follows the registers");
    expect_register(16'h001B, 32'd0, "no SEG_START12");
    expect_register(16'h0100, 32'd0, "unmapped address");

    // ------------------------------------------------------------ read-only registers
    gen_stat.ecc_corrected     = 16'd11;
    gen_stat.ecc_uncorrectable = 16'd12;
    gen_stat.underruns         = 16'd13;
    gen_stat.rejects           = 16'd14;
    gen_stat.last_bad_event    = 10'd515;
    gen_stat.event_number      = 10'd77;
    dp_stat.saturations        = 16'd15;
    adc_stat.wake_time_us      = 16'd140;
    adc_stat.wakes             = 16'd3;
    adc_stat.failed_lanes      = 32'h8000_0001;
    adc_stat.phase_left        = 2'd1;
    adc_stat.phase_right       = 2'd2;
    link_stat.grid_valid       = 1'b1;
    link_stat.stale_slots      = 16'd9;
    repeat (4) @(posedge clk_dp);
    expect_register(16'h0030, 32'd11, "ECC_CORRECTED");
    expect_register(16'h0031, 32'd12, "ECC_UNCORRECTABLE");
    expect_register(16'h0032, 32'd13, "UNDERRUNS");
    expect_register(16'h0033, 32'd14, "REJECTS");
    expect_register(16'h0034, 32'd515, "LAST_BAD_EVENT");
    expect_register(16'h0035, 32'd77, "EVENT_NUMBER");
    expect_register(16'h0036, 32'd15, "SATURATIONS");
    expect_register(16'h0037, 32'd140, "WAKE_TIME");
    expect_register(16'h0038, 32'd3, "WAKES");
    expect_register(16'h0039, 32'h8000_0001, "FAILED_LANES");
    expect_register(16'h003A, 32'h0000_0009, "CAPTURE_PHASE");
    expect_register(16'h003B, 32'h0009_0001, "LINK_STATUS");
    host.write_register(16'h0030, 32'd0);
    expect_register(16'h0030, 32'd11, "ECC_CORRECTED ignores writes");

    // ------------------------------------------------------------ sticky status, write one to clear
    // the counter steps above set underrun, reject, corrected, uncorrectable and saturation
    expect_register(16'h0003, 32'h0000_00F8, "STATUS sticky from counter steps");
    @(negedge clk_dp);
    pll_sys_lost = 1'b1;
    repeat (2) @(negedge clk_dp);
    pll_sys_lost = 1'b0;
    gen_stat.trig_phase_error = 1'b1;
    adc_stat.alarm_right = 1'b1;
    adc_stat.aligned = 1'b1;
    gen_stat.armed = 1'b1;
    repeat (2) @(posedge clk_dp);
    expect_register(16'h0003, 32'h0021_04FD, "STATUS sticky and live");
    host.write_register(16'h0003, 32'h0000_0405);
    expect_register(16'h0003, 32'h0021_00F8, "STATUS after write one to clear");
    host.write_register(16'h0003, 32'h0000_07FF);
    expect_register(16'h0003, 32'h0021_0000, "STATUS cleared, source still high");
    gen_stat.trig_phase_error = 1'b0;
    adc_stat.alarm_right = 1'b0;

    // ------------------------------------------------------------ write-only registers
    host.write_register(16'h0004, 32'h0000_0012);
    repeat (4) @(posedge clk_dp);
    check(command_pulses[1] == 1 && command_pulses[4] == 1 && command_pulses[0] == 0 && command_wide == 0,
          "COMMAND gives one-cycle pulses");
    expect_register(16'h0004, 32'd0, "COMMAND reads 0");
    host.write_register(16'h0020, 32'd1022);
    host.write_register(16'h0021, 32'h007F_F123);
    host.write_register(16'h0021, 32'h0000_0456);
    host.write_register(16'h0021, 32'hFFFF_FFFF);
    repeat (4) @(posedge clk_dp);
    check(event_addresses.size() == 3 && event_addresses[0] == 1022 && event_addresses[1] == 1023
          && event_addresses[2] == 0, "EVENT_DATA writes step EVENT_ADDR");
    check(event_entries[0] == 36'h0_007F_F123 && event_entries[2] == 36'h0_007F_FFFF, "event entries");
    expect_register(16'h0020, 32'd1, "EVENT_ADDR after three entries");
    expect_register(16'h0021, 32'd0, "EVENT_DATA reads 0");
    write_and_read(16'h0023, 32'h0000_1235, 32'h0000_1234);

    // ------------------------------------------------------------ an access cut short leaves nothing behind
    host.abort_access(5);
    expect_register(16'h0000, 32'h4D574246, "ID after an aborted access");

    // ------------------------------------------------------------ table stream at full rate, SDRAM busy
    wait (mem_ready);
    status_byte(status);
    check(status == 8'h07, $sformatf("port status %h before the stream", status));
    busy_fetches = 1;
    stream_table(40 * 1024, 1024);
    stream_table(41 * 1024 + 100, 301);
    stream_table(41 * 1024 + 401, 23, 0);
    repeat (3000) @(posedge clk_mem);
    wait (!fetch_open);
    busy_fetches = 0;
    check_table(40 * 1024, 1024, "stream of record 40");
    check_table(41 * 1024 + 100, 324, "streams of record 41 in three accesses");
    status_byte(status);
    check(status[3] == 1'b0, "a stream word was dropped at full rate");
    expect_register(16'h0023, 32'(41 * 1024 + 424), "TABLE_ADDR after the streams");
    $display("%t FIFO peak %0d of 512 entries, %0d fetches alongside", $realtime, fifo_peak, fetches_done);
    // Writes wait for whole fetches: two back-to-back fetches of 4,695 mem cycles each hold off
    // 2 x 147 words at one word per 32 mem cycles, plus the address entry and the pair in flight.
    check(fifo_peak <= 300, $sformatf("FIFO peak %0d above the 300-entry bound", fifo_peak));
    check(fetches_done >= 3, "SDRAM was not kept busy by fetches");

    // ------------------------------------------------------------ reads and writes while dp is in reset
    @(posedge clk_dp);
    #1 rst_dp = 1'b1;
    expect_register(16'h0000, 32'd0, "ID while dp is in reset");
    host.write_register(16'h0005, 32'h0000_0111);
    status_byte(status);
    check(status == 8'h08, $sformatf("status %h while dp is in reset", status));
    status_byte(status);
    check(status == 8'h00, $sformatf("status %h, dropped flag not cleared by its read", status));
    #1 rst_dp = 1'b0;
    expect_register(16'h0005, 32'h0000_081A, "LATENCY kept, write during reset dropped");
    expect_register(16'h0000, 32'h4D574246, "ID after dp reset");

    // ------------------------------------------------------------ dp reset released around a register write
    accepted_first = 0;
    dropped_busy = 0;
    for (int step = 0; step < 40; step++) begin
      logic [31:0] value_in;
      value_in = 32'h200 + 32'(step);
      @(posedge clk_dp);
      #1 rst_dp = 1'b1;
      write_arrival = -2;
      fork
        host.write_register(16'h0005, value_in);
        begin
          #(270.0 - 20.0 + 1.3 * step);
          rst_dp = 1'b0;
        end
      join
      wait (write_arrival != -2);
      #1 rst_dp = 1'b0;
      host.read_register(16'h0005, value);
      status_byte(status);
      if (write_arrival == -1) begin
        dropped_busy++;
        check(value != value_in && status[3], "write during dp reset not dropped and flagged");
      end else begin
        if (write_arrival == 0) accepted_first++;
        check(value == value_in && !status[3], $sformatf("write %0d cycles after dp reset lost", write_arrival));
      end
    end
    $display("%t dp reset sweep: %0d writes in the first cycle, %0d dropped", $realtime, accepted_first, dropped_busy);
    check(accepted_first > 0 && dropped_busy > 0,
          $sformatf("dp reset boundary not covered: %0d first-cycle, %0d dropped", accepted_first, dropped_busy));

    // ------------------------------------------------------------ power-on reset released around the start of a register write
    // An access that begins under RESET_N is not taken, even if the reset ends before its last
    // edge. An access that begins in the first cycle after the release is served.
    lost_in_cfg = 0;
    accepted_first = 0;
    for (int step = 0; step < 30; step++) begin
      logic [31:0] value_in;
      real         release_at;
      value_in = 32'h300 + 32'(step);
      @(posedge clk_dp);
      #1;
      rst_cfg = 1'b1;
      rst_dp  = 1'b1;
      release_at = 1.3 * step;
      fork
        begin
          #25.0;
          host.write_register(16'h0005, value_in);
        end
        begin
          #(release_at);
          rst_cfg = 1'b0;
          rst_dp  = 1'b0;
        end
      join
      repeat (4) @(posedge clk_dp);
      host.read_register(16'h0005, value);
      if (release_at < 25.0) begin
        if (release_at > 25.0 - 12.5) accepted_first++;
        check(value == value_in, $sformatf("write starting %0.1f ns after power-on reset lost", 25.0 - release_at));
      end else begin
        lost_in_cfg++;
        check(value == 0, $sformatf("write starting %0.1f ns inside power-on reset took effect", release_at - 25.0));
      end
    end
    $display("%t power-on reset sweep: %0d writes starting in the first cycle, %0d inside reset", $realtime, accepted_first, lost_in_cfg);
    check(accepted_first > 0 && lost_in_cfg > 0, "power-on reset boundary not covered");
    write_and_read(16'h0005, 32'h0000_0ABC, 32'h0000_081A);

    // ------------------------------------------------------------ mem reset released around a stream word
    accepted_first = 0;
    dropped_busy = 0;
    for (int step = 0; step < 40; step++) begin
      int start;
      start = 50 * 1024 + 2 * step;
      wait (mem_ready);
      host.write_register(16'h0023, 32'(start));
      host.read_status(status);
      @(posedge clk_mem);
      #1 rst_mem = 1'b1;
      stream_arrival = -2;
      fork
        begin
          logic [63:0] words [$];
          words.push_back({$urandom, $urandom});
          words.push_back({$urandom, $urandom});
          table_words[start] = words[0];
          table_words[start + 1] = words[1];
          host.stream_words(words);
        end
        begin
          #(320.0 + 1.5 * step);
          rst_mem = 1'b0;
        end
      join
      wait (stream_arrival != -2);
      #1 rst_mem = 1'b0;
      wait (mem_ready);
      repeat (400) @(posedge clk_mem);
      host.read_status(status);
      if (stream_arrival == -1) begin
        dropped_busy++;
        check(status[3], "stream word during mem reset not flagged");
      end else begin
        if (stream_arrival == 0) accepted_first++;
        check(!status[3], $sformatf("stream word %0d cycles after mem reset flagged", stream_arrival));
        check_table(start, 2, $sformatf("stream word %0d cycles after mem reset", stream_arrival));
      end
    end
    $display("%t mem reset sweep: %0d stream words in the first cycle, %0d dropped", $realtime, accepted_first, dropped_busy);
    check(accepted_first > 0 && dropped_busy > 0,
          $sformatf("mem reset boundary not covered: %0d first-cycle, %0d dropped", accepted_first, dropped_busy));

    // ------------------------------------------------------------ table flag across long mem resets
    // A 54 us mem reset keeps the table. A 63 us one restarts the SDRAM, and the loss clears
    // table_loaded and table_valid and sets table_lost, which refuses table_loaded until it is
    // cleared. table_valid returns when enable rises again with table_loaded set. The power-on
    // reset sweep above has set table_lost, so the first write of table_loaded is refused.
    begin
      logic [31:0] value;
      host.write_register(16'h0002, 32'h0000_0002);
      write_and_read(16'h0002, 32'h0000_000B, 32'h0000_0003);
      host.write_register(16'h0003, 32'h0000_0800);
      host.write_register(16'h0002, 32'h0000_0002);
      write_and_read(16'h0002, 32'h0000_000B, 32'h0000_000B);
      host.read_register(16'h0003, value);
      check(value[22], "table_valid low after enable rose with table_loaded set");
      foreach (hold_cycles[k]) begin
        wait (mem_ready);
        @(posedge clk_mem);
        #1 rst_mem = 1'b1;
        repeat (hold_cycles[k]) @(posedge clk_mem);
        #1 rst_mem = 1'b0;
        wait (mem_ready);
        repeat (10) @(posedge clk_dp);
        host.read_register(16'h0002, value);
        check(value[3] == (k == 0), $sformatf("table_loaded %b after a mem reset of %0d cycles", value[3],
                                              hold_cycles[k]));
        host.read_register(16'h0003, value);
        check(value[22] == (k == 0), $sformatf("table_valid %b after a mem reset of %0d cycles", value[22],
                                               hold_cycles[k]));
        check(value[11] == (k != 0), $sformatf("table_lost %b after a mem reset of %0d cycles", value[11],
                                               hold_cycles[k]));
      end
      write_and_read(16'h0002, 32'h0000_000B, 32'h0000_0003);
      host.write_register(16'h0003, 32'h0000_0800);
      write_and_read(16'h0002, 32'h0000_000B, 32'h0000_000B);
      host.read_register(16'h0003, value);
      check(!value[22], "table_valid set by table_loaded while enable stayed set");
      host.write_register(16'h0002, 32'h0000_0002);
      write_and_read(16'h0002, 32'h0000_000B, 32'h0000_000B);
      host.read_register(16'h0003, value);
      check(value[22], "table_valid low after enable rose again with table_loaded set");
      host.write_register(16'h0002, 32'h0000_0000);
    end

    repeat (100) @(posedge clk_dp);
    check(contention == 0, "host and port drove IO together");
    $display("%t %0d read loads checked against dp settling, longest dp round trip %0.1f ns", $realtime, loads,
             longest_trip);
    check(loads > 100 && early_loads == 0, $sformatf("%0d of %0d reads loaded before dp settled", early_loads, loads));
    check(late_values == 0, $sformatf("%0d of %0d reads settled more than %0.1f ns after the request edge",
                                      late_values, loads, READ_TRIP_NS));
    check(sdram.errors == 0, $sformatf("%0d SDRAM timing errors", sdram.errors));
    $display("tb_host_top: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) $fatal(1, "tb_host_top failed");
    $finish;
  end

  initial begin
    #30ms;
    $fatal(1, "tb_host_top timed out");
  end

endmodule
