// ============================================================================
// qspi_host.sv : quad-SPI host driver for the register port
// ============================================================================
`timescale 1ns / 1ps

module qspi_host #(
  parameter real SCK_PERIOD_NS = 20.0,
  parameter real CS_HIGH_NS    = 40.0,
  parameter int  DUMMY_SCK     = 8
) (
  output logic       sck,
  output logic       cs_n,
  inout  wire  [3:0] io
);

  localparam logic [7:0] OP_WRITE  = 8'h02;
  localparam logic [7:0] OP_READ   = 8'h0B;
  localparam logic [7:0] OP_STATUS = 8'h05;
  localparam logic [7:0] OP_STREAM = 8'h32;

  logic [3:0]  drive;
  logic        driving;
  logic [63:0] stream_buffer [16];
  bit          owned;

  // ------------------------------------------------------------------ timing controls
  // The clock period and CS_N gap can change between accesses. With a gap or pause
  // limit set, every access waits a random extra CS_N high time and SCK low phases
  // stretch at random, drawn from a seeded sequence so that runs repeat.
  real         sck_period_ns = SCK_PERIOD_NS;
  real         cs_high_ns    = CS_HIGH_NS;
  real         gap_max_ns    = 0.0;
  real         pause_max_ns  = 0.0;
  int          pause_percent = 10;
  int unsigned seed          = 1;

  // The rising edge of nibble hold_nibble of the next access is held until
  // hold_until, which may be set while the host already waits for it.
  int          hold_nibble   = -1;
  real         hold_until    = -1.0;
  int          nibbles       = 0;

  // linear congruential draw, the same in every simulator
  function automatic int unsigned next_random();
    seed = seed * 32'd1103515245 + 32'd12345;
    return seed >> 16;
  endfunction

  function automatic real draw(input real limit);
    if (limit <= 0.0) return 0.0;
    return limit * (next_random() % 1000) / 1000.0;
  endfunction

  assign io = driving ? drive : 4'bz;

  initial begin
    sck      = 1'b0;
    cs_n     = 1'b1;
    drive    = '0;
    driving  = 1'b0;
    owned    = 1'b0;
  end

  // ------------------------------------------------------------------ bus cycles
  // Mode 0: the host changes IO while SCK is low and the port samples on the rise.
  // one access at a time when several processes share the port
  task automatic select();
    wait (!owned);
    owned = 1'b1;
    #(cs_high_ns + draw(gap_max_ns));
    nibbles = 0;
    cs_n = 1'b0;
  endtask

  task automatic deselect();
    #(sck_period_ns / 2.0);
    driving = 1'b0;
    cs_n = 1'b1;
    owned = 1'b0;
  endtask

  task automatic low_phase();
    if (pause_max_ns > 0.0 && next_random() % 100 < pause_percent) #(draw(pause_max_ns));
    #(sck_period_ns / 2.0);
  endtask

  task automatic send_nibble(input logic [3:0] value);
    driving = 1'b1;
    drive = value;
    if (nibbles == hold_nibble) begin
      wait (hold_until >= 0.0);
      if (hold_until > $realtime) #(hold_until - $realtime);
      hold_nibble = -1;
      hold_until  = -1.0;
    end else begin
      low_phase();
    end
    nibbles = nibbles + 1;
    sck = 1'b1;
    #(sck_period_ns / 2.0);
    sck = 1'b0;
  endtask

  task automatic send(input logic [63:0] value, input int count);
    for (int i = count - 1; i >= 0; i--) send_nibble(value[4 * i +: 4]);
  endtask

  task automatic idle_clocks(input int count);
    driving = 1'b0;
    repeat (count) begin
      low_phase();
      nibbles = nibbles + 1;
      sck = 1'b1;
      #(sck_period_ns / 2.0);
      sck = 1'b0;
    end
  endtask

  task automatic receive(output logic [31:0] value, input int count);
    driving = 1'b0;
    value = '0;
    for (int i = 0; i < count; i++) begin
      low_phase();
      nibbles = nibbles + 1;
      sck = 1'b1;
      value = {value[27:0], io};
      #(sck_period_ns / 2.0);
      sck = 1'b0;
    end
  endtask

  // ------------------------------------------------------------------ accesses
  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    select();
    send(OP_WRITE, 2);
    send(address, 4);
    send(data, 8);
    deselect();
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    select();
    send(OP_READ, 2);
    send(address, 4);
    idle_clocks(DUMMY_SCK);
    receive(data, 8);
    deselect();
  endtask

  task automatic read_status(output logic [7:0] status);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] value;
    /* verilator lint_on UNUSEDSIGNAL */
    select();
    send(OP_STATUS, 2);
    idle_clocks(DUMMY_SCK);
    receive(value, 2);
    deselect();
    status = value[7:0];
  endtask

  // words from stream_buffer[0..count-1] to consecutive addresses from TABLE_ADDR
  task automatic stream(input int count);
    select();
    send(OP_STREAM, 2);
    for (int i = 0; i < count; i++) send(stream_buffer[i], 16);
    deselect();
  endtask

  // ------------------------------------------------------------------ accesses cut by CS_N
  // CS_N rises after the given number of nibbles of the access, opcode included.
  task automatic write_cut(input logic [15:0] address, input logic [31:0] data, input int kept);
    logic [55:0] access;
    access = {OP_WRITE, address, data};
    select();
    for (int i = 13; i > 13 - kept && i >= 0; i--) send_nibble(access[4 * i +: 4]);
    deselect();
  endtask

  task automatic read_cut(input logic [15:0] address, input int kept, output logic [31:0] data);
    select();
    send(OP_READ, 2);
    send(address, 4);
    idle_clocks(DUMMY_SCK);
    receive(data, kept);
    deselect();
  endtask

  // whole words from stream_buffer, then the first nibbles of the next one
  task automatic stream_cut(input int count, input int tail);
    select();
    send(OP_STREAM, 2);
    for (int i = 0; i < count; i++) send(stream_buffer[i], 16);
    for (int i = 15; i > 15 - tail; i--) send_nibble(stream_buffer[count][4 * i +: 4]);
    deselect();
  endtask

endmodule
