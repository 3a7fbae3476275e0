// ============================================================================
// qspi_host.sv : quad-SPI host driver, mode 0, 4-4-4
// ============================================================================
`timescale 1ns/1ps

module qspi_host #(
  parameter real PERIOD = 20.0
) (
  output logic       sck,
  output logic       cs_n,
  output logic [3:0] io,
  output logic       io_drive,
  input  logic [3:0] io_back
);

  localparam logic [7:0] OP_WRITE  = 8'h02;
  localparam logic [7:0] OP_READ   = 8'h0B;
  localparam logic [7:0] OP_STATUS = 8'h05;
  localparam logic [7:0] OP_STREAM = 8'h32;
  localparam int         DUMMY     = 8;

  initial begin
    sck      = 1'b0;
    cs_n     = 1'b1;
    io       = 4'h0;
    io_drive = 1'b0;
  end

  // data changes on the falling edge, the port samples on the rising edge
  task automatic send(input logic [3:0] value);
    io       = value;
    io_drive = 1'b1;
    #(PERIOD / 2) sck = 1'b1;
    #(PERIOD / 2) sck = 1'b0;
  endtask

  // sampled just before the rising edge, after which the port moves on
  task automatic receive(output logic [3:0] value);
    io_drive = 1'b0;
    #(PERIOD / 2);
    value = io_back;
    sck = 1'b1;
    #(PERIOD / 2) sck = 1'b0;
  endtask

  task automatic send_bytes(input logic [63:0] value, input int nibbles);
    for (int i = nibbles - 1; i >= 0; i--) send(value[4*i +: 4]);
  endtask

  task automatic open_access();
    cs_n = 1'b0;
  endtask

  task automatic close_access();
    io_drive = 1'b0;
    #(PERIOD / 2) cs_n = 1'b1;
    #(PERIOD);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    open_access();
    send_bytes({56'd0, OP_WRITE}, 2);
    send_bytes({48'd0, address}, 4);
    send_bytes({32'd0, data}, 8);
    close_access();
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [3:0] value;
    open_access();
    send_bytes({56'd0, OP_READ}, 2);
    send_bytes({48'd0, address}, 4);
    for (int i = 0; i < DUMMY; i++) receive(value);
    for (int i = 7; i >= 0; i--) begin
      receive(value);
      data[4*i +: 4] = value;
    end
    close_access();
  endtask

  task automatic read_status(output logic [7:0] status);
    logic [3:0] value;
    open_access();
    send_bytes({56'd0, OP_STATUS}, 2);
    for (int i = 0; i < DUMMY; i++) receive(value);
    receive(value);
    status[7:4] = value;
    receive(value);
    status[3:0] = value;
    close_access();
  endtask

  // an access cut after a few nibbles, as after a host fault
  task automatic abort_access(input int nibbles);
    open_access();
    for (int i = 0; i < nibbles; i++) send(4'hA);
    close_access();
  endtask

  task automatic stream_words(input logic [63:0] words [$]);
    open_access();
    send_bytes({56'd0, OP_STREAM}, 2);
    foreach (words[i]) send_bytes(words[i], 16);
    close_access();
  endtask

endmodule
