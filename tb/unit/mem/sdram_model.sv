// ============================================================================
// sdram_model.sv : behavioural 256 Mbit x16 SDR SDRAM with timing checks
// ============================================================================
`timescale 1ns/1ps

module sdram_model #(
  // assumed datasheet figures, ns unless noted
  parameter real T_AC       = 5.4,
  parameter real T_OH       = 2.7,
  parameter real T_RCD      = 20.0,
  parameter real T_RP       = 20.0,
  parameter real T_RC       = 66.0,
  parameter real T_RAS      = 44.0,
  parameter real T_RAS_MAX  = 120000.0,
  parameter real T_WR       = 15.0,
  parameter real T_RFC      = 66.0,
  parameter real T_POWER_UP = 100000.0,
  parameter real T_REFI     = 7812.5,
  parameter int  T_MRD_CK   = 2,
  parameter int  CAS        = 3,
  parameter int  MAX_DEBT   = 8,
  parameter logic [12:0] EXPECTED_MODE = 13'h0237
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [1:0]  dqm,
  input  logic [15:0] dq_in,
  input  logic        dq_in_driven,
  output logic [15:0] dq_out,
  output logic        dq_out_driven,
  output logic        dq_out_valid
);

  // ---------------------------------------------------------------- storage
  logic [15:0] storage [int unsigned];

  function automatic int unsigned word_key(input logic [1:0] bank, input logic [12:0] row, input logic [8:0] column);
    return {8'd0, row, bank, column};
  endfunction

  function automatic logic [15:0] peek(input logic [23:0] address);
    int unsigned key = {8'd0, address};
    return storage.exists(key) ? storage[key] : 16'hxxxx;
  endfunction

  function automatic void poke(input logic [23:0] address, input logic [15:0] value);
    storage[{8'd0, address}] = value;
  endfunction

  // ---------------------------------------------------------------- status seen by the testbench
  int  errors;
  int  refreshes;
  int  mode_sets;
  int  precharge_alls;
  int  terminates;
  int  activates;
  int  reads;
  int  writes;
  real last_refresh;
  real longest_refresh_gap;
  real max_debt_seen;
  bit  initialized;
  bit  power_seen;
  real power_start;
  real mode_time;

  // ---------------------------------------------------------------- bank state
  bit          active      [4];
  logic [12:0] open_row    [4];
  real         activated   [4];
  real         precharged  [4];
  real         written     [4];
  real         refreshed;
  int          mode_edge;
  int          edge_count;
  int          init_refreshes;
  bit          init_precharged;

  // read burst: word valid at edges start_edge .. stop_edge - 1
  int          burst_start;
  int          burst_stop;
  logic [1:0]  burst_bank;
  logic [12:0] burst_row;
  logic [8:0]  burst_column;

  task automatic fail(input string message);
    errors++;
    $display("%t sdram_model ERROR: %s", $realtime, message);
  endtask

  initial begin
    errors = 0; refreshes = 0; mode_sets = 0; precharge_alls = 0; terminates = 0;
    activates = 0; reads = 0; writes = 0;
    last_refresh = 0.0; longest_refresh_gap = 0.0; max_debt_seen = 0.0;
    initialized = 0; power_seen = 0; power_start = 0.0; mode_time = 0.0;
    refreshed = -1.0e9; mode_edge = -100; edge_count = 0;
    init_refreshes = 0; init_precharged = 0;
    burst_start = 0; burst_stop = 0;
    for (int b = 0; b < 4; b++) begin
      active[b] = 0; activated[b] = -1.0e9; precharged[b] = -1.0e9; written[b] = -1.0e9;
    end
    dq_out = 'x;
    dq_out_driven = 1'b0;
    dq_out_valid = 1'b0;
  end

  // ---------------------------------------------------------------- bus contention
  always @(dq_in_driven or dq_out_driven)
    if (dq_in_driven && dq_out_driven) fail("DQ driven by both ends");

  // ---------------------------------------------------------------- commands
  always @(posedge clk) begin
    real now;
    logic [3:0] command;
    now = $realtime;
    edge_count++;
    command = {cs_n, ras_n, cas_n, we_n};

    if (!power_seen) begin
      power_seen  = 1;
      power_start = now;
    end

    // refresh debt against 8192 refreshes per 64 ms
    if (initialized) begin
      real debt;
      debt = (now - mode_time) / T_REFI - refreshes + 2;
      if (debt > max_debt_seen) max_debt_seen = debt;
      if (debt > MAX_DEBT) fail($sformatf("refresh debt %0.1f", debt));
    end
    for (int b = 0; b < 4; b++)
      if (active[b] && now - activated[b] > T_RAS_MAX) fail("row open past tRAS max");

    if (!cs_n && command != 4'b0111) begin
      if (now - power_start < T_POWER_UP) fail("command inside the power-up wait");
      if (now - refreshed < T_RFC) fail($sformatf("command %b inside tRFC", command));
      if (edge_count - mode_edge < T_MRD_CK) fail("command inside tMRD");
    end

    if (!cs_n) unique case ({ras_n, cas_n, we_n})
      3'b111: ;

      // ACTIVE
      3'b011: begin
        activates++;
        if (!initialized) fail("ACTIVE before mode set");
        if (active[ba]) fail("ACTIVE to an open bank");
        if (now - precharged[ba] < T_RP) fail("tRP violated by ACTIVE");
        if (now - activated[ba] < T_RC) fail("tRC violated");
        active[ba]    = 1;
        open_row[ba]  = a;
        activated[ba] = now;
      end

      // READ, full page from the given column
      3'b101: begin
        reads++;
        if (!active[ba]) fail("READ to a closed bank");
        if (now - activated[ba] < T_RCD) fail("tRCD violated by READ");
        if (a[10]) fail("auto precharge not expected");
        burst_start  = edge_count + CAS;
        burst_stop   = 32'h7fffffff;
        burst_bank   = ba;
        burst_row    = open_row[ba];
        burst_column = a[8:0];
      end

      // WRITE, single location
      3'b100: begin
        writes++;
        if (!active[ba]) fail("WRITE to a closed bank");
        if (now - activated[ba] < T_RCD) fail("tRCD violated by WRITE");
        if (!dq_in_driven) fail("WRITE without data driven");
        if (edge_count < burst_stop - 1 && edge_count >= burst_start - CAS) fail("WRITE during a read burst");
        if (dqm != 2'b00) fail("WRITE with DQM set");
        storage[word_key(ba, open_row[ba], a[8:0])] = dq_in;
        written[ba] = now;
      end

      // BURST TERMINATE
      3'b110: begin
        terminates++;
        if (burst_stop > edge_count + CAS) burst_stop = edge_count + CAS;
      end

      // PRECHARGE
      3'b010: begin
        for (int b = 0; b < 4; b++) begin
          if (a[10] || ba == 2'(b)) begin
            if (active[b] && now - activated[b] < T_RAS) fail("tRAS violated");
            if (active[b] && now - written[b] < T_WR) fail("tWR violated");
            if (active[b]) precharged[b] = now;
            active[b] = 0;
            if (burst_bank == 2'(b) && burst_stop > edge_count + CAS) burst_stop = edge_count + CAS;
          end
        end
        if (a[10]) begin
          precharge_alls++;
          if (!initialized) begin
            init_precharged = 1;
            for (int b = 0; b < 4; b++) precharged[b] = now;
          end
        end
      end

      // AUTO REFRESH
      3'b001: begin
        for (int b = 0; b < 4; b++) begin
          if (active[b]) fail("REFRESH with a bank open");
          if (now - precharged[b] < T_RP) fail("tRP violated by REFRESH");
        end
        if (!initialized && !init_precharged) fail("REFRESH before the power-up precharge");
        if (initialized) begin
          if (refreshes > 2 && now - last_refresh > longest_refresh_gap) longest_refresh_gap = now - last_refresh;
        end else begin
          init_refreshes++;
        end
        refreshes++;
        last_refresh = now;
        refreshed    = now;
      end

      // LOAD MODE REGISTER
      3'b000: begin
        mode_sets++;
        if (a != EXPECTED_MODE || ba != 2'b00) fail($sformatf("mode word %h", a));
        if (!initialized && init_refreshes < 2) fail("mode set before two refreshes");
        for (int b = 0; b < 4; b++) if (active[b]) fail("mode set with a bank open");
        if (!initialized) mode_time = now;
        initialized = 1;
        mode_edge   = edge_count;
      end
    endcase

    // data for the next edge: valid from tAC after this edge to tOH after the next
    if (edge_count + 1 >= burst_start && edge_count + 1 < burst_stop) begin
      logic [8:0] column;
      column = burst_column + 9'(edge_count + 1 - burst_start);
      dq_out        <= #(T_OH) 16'hxxxx;
      dq_out_driven <= #(T_OH) 1'b1;
      dq_out_valid  <= #(T_OH) 1'b0;
      dq_out_valid  <= #(T_AC) 1'b1;
      dq_out        <= #(T_AC) (storage.exists(word_key(burst_bank, burst_row, column))
                                ? storage[word_key(burst_bank, burst_row, column)] : 16'hxxxx);
    end else begin
      dq_out        <= #(T_OH) 16'hxxxx;
      dq_out_driven <= #(T_OH) 1'b0;
      dq_out_valid  <= #(T_OH) 1'b0;
    end
  end

endmodule
