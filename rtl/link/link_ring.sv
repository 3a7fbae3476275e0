// ============================================================================
// link_ring.sv : slot-addressed dual-clock frame ring
// ============================================================================
module link_ring #(
  parameter int DEPTH = 128,
  parameter int WIDTH = 99
) (
  input  logic                     wr_clk,
  input  logic                     wr_en,
  input  logic [$clog2(DEPTH)-1:0] wr_addr,
  input  logic [WIDTH-1:0]         wr_data,
  input  logic                     rd_clk,
  input  logic [$clog2(DEPTH)-1:0] rd_addr,
  output logic [WIDTH-1:0]         rd_data
);

  // An entry is read at least two slots after it was written, so the read
  // port sees held data and needs no synchronizer. Read data arrive two
  // rd_clk cycles after the address.

  // Simulators take the behavioural form unless SYNTHESIS is defined. Any
  // other tool gets the block RAM cells, which no frontend flag has to ask for.
`ifdef VERILATOR
  `define LINK_RING_BEHAVIOURAL
`endif
`ifdef __ICARUS__
  `define LINK_RING_BEHAVIOURAL
`endif
`ifdef SYNTHESIS
  `undef LINK_RING_BEHAVIOURAL
`endif

`ifndef LINK_RING_BEHAVIOURAL

  // Block RAMs in 512 x 36 mode with the output register on, because the
  // unregistered output delay alone is most of a 200 MHz cycle. Bits 17..0
  // leave on DOA, so REGMODE_A is set as well; in this mode every output is
  // clocked by CLKB.
  localparam int BLOCKS = (WIDTH + 35) / 36;

  logic [BLOCKS*36-1:0] write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BLOCKS*36-1:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]           write_row;
  logic [8:0]           read_row;

  assign write_word = (BLOCKS*36)'(wr_data);
  assign write_row  = 9'(wr_addr);
  assign read_row   = 9'(rd_addr);
  assign rd_data    = read_word[WIDTH-1:0];

  for (genvar b = 0; b < BLOCKS; b++) begin : block
    logic [35:0] di;
    logic [35:0] do_;
    assign di = write_word[36*b +: 36];
    assign read_word[36*b +: 36] = do_;

    DP16KD #(
      .DATA_WIDTH_A(36), .DATA_WIDTH_B(36),
      .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
      .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
      .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
      .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
      .GSR("DISABLED")
    ) ram (
      .CLKA(wr_clk), .CEA(1'b1), .OCEA(1'b1), .WEA(wr_en), .RSTA(1'b0),
      .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
      .ADA0(1'b1), .ADA1(1'b1), .ADA2(1'b1), .ADA3(1'b1), .ADA4(1'b0),
      .ADA5(write_row[0]), .ADA6(write_row[1]), .ADA7(write_row[2]), .ADA8(write_row[3]),
      .ADA9(write_row[4]), .ADA10(write_row[5]), .ADA11(write_row[6]), .ADA12(write_row[7]),
      .ADA13(write_row[8]),
      .DIA0(di[0]), .DIA1(di[1]), .DIA2(di[2]), .DIA3(di[3]), .DIA4(di[4]), .DIA5(di[5]),
      .DIA6(di[6]), .DIA7(di[7]), .DIA8(di[8]), .DIA9(di[9]), .DIA10(di[10]), .DIA11(di[11]),
      .DIA12(di[12]), .DIA13(di[13]), .DIA14(di[14]), .DIA15(di[15]), .DIA16(di[16]),
      .DIA17(di[17]),
      .DIB0(di[18]), .DIB1(di[19]), .DIB2(di[20]), .DIB3(di[21]), .DIB4(di[22]), .DIB5(di[23]),
      .DIB6(di[24]), .DIB7(di[25]), .DIB8(di[26]), .DIB9(di[27]), .DIB10(di[28]), .DIB11(di[29]),
      .DIB12(di[30]), .DIB13(di[31]), .DIB14(di[32]), .DIB15(di[33]), .DIB16(di[34]),
      .DIB17(di[35]),
      .CLKB(rd_clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
      .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
      .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0), .ADB4(1'b0),
      .ADB5(read_row[0]), .ADB6(read_row[1]), .ADB7(read_row[2]), .ADB8(read_row[3]),
      .ADB9(read_row[4]), .ADB10(read_row[5]), .ADB11(read_row[6]), .ADB12(read_row[7]),
      .ADB13(read_row[8]),
      .DOA0(do_[0]), .DOA1(do_[1]), .DOA2(do_[2]), .DOA3(do_[3]), .DOA4(do_[4]), .DOA5(do_[5]),
      .DOA6(do_[6]), .DOA7(do_[7]), .DOA8(do_[8]), .DOA9(do_[9]), .DOA10(do_[10]),
      .DOA11(do_[11]), .DOA12(do_[12]), .DOA13(do_[13]), .DOA14(do_[14]), .DOA15(do_[15]),
      .DOA16(do_[16]), .DOA17(do_[17]),
      .DOB0(do_[18]), .DOB1(do_[19]), .DOB2(do_[20]), .DOB3(do_[21]), .DOB4(do_[22]),
      .DOB5(do_[23]), .DOB6(do_[24]), .DOB7(do_[25]), .DOB8(do_[26]), .DOB9(do_[27]),
      .DOB10(do_[28]), .DOB11(do_[29]), .DOB12(do_[30]), .DOB13(do_[31]), .DOB14(do_[32]),
      .DOB15(do_[33]), .DOB16(do_[34]), .DOB17(do_[35])
    );
  end

`else

  logic [WIDTH-1:0] entries [DEPTH];
  logic [WIDTH-1:0] read_stage;

  always_ff @(posedge wr_clk) begin
    if (wr_en) entries[wr_addr] <= wr_data;
  end

  always_ff @(posedge rd_clk) begin
    read_stage <= entries[rd_addr];
    rd_data    <= read_stage;
  end

`endif
`undef LINK_RING_BEHAVIOURAL

endmodule
