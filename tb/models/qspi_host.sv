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
    #(CS_HIGH_NS);
    cs_n = 1'b0;
  endtask

  task automatic deselect();
    #(SCK_PERIOD_NS / 2.0);
    driving = 1'b0;
    cs_n = 1'b1;
    owned = 1'b0;
  endtask

  task automatic send_nibble(input logic [3:0] value);
    driving = 1'b1;
    drive = value;
    #(SCK_PERIOD_NS / 2.0);
    sck = 1'b1;
    #(SCK_PERIOD_NS / 2.0);
    sck = 1'b0;
  endtask

  task automatic send(input logic [63:0] value, input int nibbles);
    for (int i = nibbles - 1; i >= 0; i--) send_nibble(value[4 * i +: 4]);
  endtask

  task automatic idle_clocks(input int count);
    driving = 1'b0;
    repeat (count) begin
      #(SCK_PERIOD_NS / 2.0);
      sck = 1'b1;
      #(SCK_PERIOD_NS / 2.0);
      sck = 1'b0;
    end
  endtask

  task automatic receive(output logic [31:0] value, input int nibbles);
    driving = 1'b0;
    value = '0;
    for (int i = 0; i < nibbles; i++) begin
      #(SCK_PERIOD_NS / 2.0);
      sck = 1'b1;
      value = {value[27:0], io};
      #(SCK_PERIOD_NS / 2.0);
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

endmodule
