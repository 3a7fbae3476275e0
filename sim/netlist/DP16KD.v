// ============================================================================
// DP16KD.v : ECP5 block RAM model for netlist simulation
// ============================================================================
// Modelled: equal port widths of 9 and 18 bits with both ports reading and
// writing, and the 36-bit mode with port A writing and port B reading; byte
// enables on the low address pins; WRITEMODE NORMAL, WRITETHROUGH and
// READBEFOREWRITE; REGMODE NOREG and OUTREG; CSDECODE; clock inversion;
// synchronous or asynchronous output reset; INITVAL_00 to INITVAL_3F.
// Not modelled: widths 1, 2 and 4, mixed port widths, write blocking during a
// synchronous reset, GSR, and the undefined data of a read that meets a write
// to the same word from the other port. Any configuration outside this list
// stops the simulation.
`timescale 1ns / 1ps

module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
  input  ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
  input  ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // ------------------------------------------------------------------ parameters
  parameter integer DATA_WIDTH_A        = 18;
  parameter integer DATA_WIDTH_B        = 18;
  parameter         REGMODE_A           = "NOREG";
  parameter         REGMODE_B           = "NOREG";
  parameter         RESETMODE           = "SYNC";
  parameter         ASYNC_RESET_RELEASE = "SYNC";
  parameter         CSDECODE_A          = "0b000";
  parameter         CSDECODE_B          = "0b000";
  parameter         WRITEMODE_A         = "NORMAL";
  parameter         WRITEMODE_B         = "NORMAL";
  parameter         CLKAMUX             = "CLKA";
  parameter         CLKBMUX             = "CLKB";
  parameter         GSR                 = "ENABLED";
  parameter         INIT_DATA           = "STATIC";
  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

  localparam WIDE     = DATA_WIDTH_A == 36;
  localparam NINTHS   = DATA_WIDTH_A == 36 ? 4 : DATA_WIDTH_A == 18 ? 2 : 1;
  localparam SELECT_A = CSDECODE_A == "0b001" ? 1 : CSDECODE_A == "0b010" ? 2 : CSDECODE_A == "0b011" ? 3 :
                        CSDECODE_A == "0b100" ? 4 : CSDECODE_A == "0b101" ? 5 : CSDECODE_A == "0b110" ? 6 :
                        CSDECODE_A == "0b111" ? 7 : 0;
  localparam SELECT_B = CSDECODE_B == "0b001" ? 1 : CSDECODE_B == "0b010" ? 2 : CSDECODE_B == "0b011" ? 3 :
                        CSDECODE_B == "0b100" ? 4 : CSDECODE_B == "0b101" ? 5 : CSDECODE_B == "0b110" ? 6 :
                        CSDECODE_B == "0b111" ? 7 : 0;

  initial begin
    if (DATA_WIDTH_A != DATA_WIDTH_B ||
        (DATA_WIDTH_A != 9 && DATA_WIDTH_A != 18 && DATA_WIDTH_A != 36) ||
        (REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG") ||
        (WIDE && REGMODE_A != REGMODE_B))
      $fatal(1, "DP16KD %m: widths %0d/%0d or REGMODE %s/%s not modelled", DATA_WIDTH_A, DATA_WIDTH_B,
             REGMODE_A, REGMODE_B);
  end

  // ------------------------------------------------------------------ array
  // 2,048 nine-bit words; an 18-bit word w is words 2w (low) and 2w+1, a 36-bit word w is 4w to 4w+3.
  reg [8:0] ninth [0:2047];

  function [319:0] initval(input integer index);
    case (index)
      'h00: initval = INITVAL_00; 'h01: initval = INITVAL_01; 'h02: initval = INITVAL_02; 'h03: initval = INITVAL_03;
      'h04: initval = INITVAL_04; 'h05: initval = INITVAL_05; 'h06: initval = INITVAL_06; 'h07: initval = INITVAL_07;
      'h08: initval = INITVAL_08; 'h09: initval = INITVAL_09; 'h0A: initval = INITVAL_0A; 'h0B: initval = INITVAL_0B;
      'h0C: initval = INITVAL_0C; 'h0D: initval = INITVAL_0D; 'h0E: initval = INITVAL_0E; 'h0F: initval = INITVAL_0F;
      'h10: initval = INITVAL_10; 'h11: initval = INITVAL_11; 'h12: initval = INITVAL_12; 'h13: initval = INITVAL_13;
      'h14: initval = INITVAL_14; 'h15: initval = INITVAL_15; 'h16: initval = INITVAL_16; 'h17: initval = INITVAL_17;
      'h18: initval = INITVAL_18; 'h19: initval = INITVAL_19; 'h1A: initval = INITVAL_1A; 'h1B: initval = INITVAL_1B;
      'h1C: initval = INITVAL_1C; 'h1D: initval = INITVAL_1D; 'h1E: initval = INITVAL_1E; 'h1F: initval = INITVAL_1F;
      'h20: initval = INITVAL_20; 'h21: initval = INITVAL_21; 'h22: initval = INITVAL_22; 'h23: initval = INITVAL_23;
      'h24: initval = INITVAL_24; 'h25: initval = INITVAL_25; 'h26: initval = INITVAL_26; 'h27: initval = INITVAL_27;
      'h28: initval = INITVAL_28; 'h29: initval = INITVAL_29; 'h2A: initval = INITVAL_2A; 'h2B: initval = INITVAL_2B;
      'h2C: initval = INITVAL_2C; 'h2D: initval = INITVAL_2D; 'h2E: initval = INITVAL_2E; 'h2F: initval = INITVAL_2F;
      'h30: initval = INITVAL_30; 'h31: initval = INITVAL_31; 'h32: initval = INITVAL_32; 'h33: initval = INITVAL_33;
      'h34: initval = INITVAL_34; 'h35: initval = INITVAL_35; 'h36: initval = INITVAL_36; 'h37: initval = INITVAL_37;
      'h38: initval = INITVAL_38; 'h39: initval = INITVAL_39; 'h3A: initval = INITVAL_3A; 'h3B: initval = INITVAL_3B;
      'h3C: initval = INITVAL_3C; 'h3D: initval = INITVAL_3D; 'h3E: initval = INITVAL_3E;
      default: initval = INITVAL_3F;
    endcase
  endfunction

  // every INITVAL holds sixteen 18-bit words on a 20-bit pitch
  integer row;
  integer slot;
  reg [319:0] init_row;
  initial begin
    for (row = 0; row < 64; row = row + 1) begin
      init_row = initval(row);
      for (slot = 0; slot < 16; slot = slot + 1) begin
        ninth[2 * (16 * row + slot)]     = init_row[20 * slot +: 9];
        ninth[2 * (16 * row + slot) + 1] = init_row[20 * slot + 9 +: 9];
      end
    end
  end

  // ------------------------------------------------------------------ pins
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [17:0] data_a    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                           DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                           DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};

  wire clock_a  = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire clock_b  = CLKBMUX == "INV" ? ~CLKB : CLKB;
  wire select_a = {CSA2, CSA1, CSA0} == SELECT_A;
  wire select_b = {CSB2, CSB1, CSB0} == SELECT_B;

  // first nine-bit word of the addressed word, and its byte enables
  function [10:0] first_ninth(input [13:0] address);
    first_ninth = DATA_WIDTH_A == 36 ? {address[13:5], 2'b00} :
                  DATA_WIDTH_A == 18 ? {address[13:4], 1'b0}  : address[13:3];
  endfunction

  function [3:0] byte_enable(input [13:0] address);
    byte_enable = DATA_WIDTH_A == 36 ? address[3:0] :
                  DATA_WIDTH_A == 18 ? {2'b00, address[1:0]} : 4'b0001;
  endfunction

  wire [10:0] first_a  = first_ninth(address_a);
  wire [10:0] first_b  = first_ninth(address_b);
  wire [3:0]  enable_a = byte_enable(address_a);
  wire [3:0]  enable_b = byte_enable(address_b);
  wire [35:0] write_a  = WIDE ? {data_b, data_a} : {18'd0, data_a};

  function [35:0] stored(input [10:0] first);
    integer k;
    begin
      stored = 36'd0;
      for (k = 0; k < NINTHS; k = k + 1) stored[9 * k +: 9] = ninth[first + k];
    end
  endfunction

  function [35:0] merged(input [35:0] old_word, input [35:0] new_word, input [3:0] enable);
    integer k;
    begin
      merged = old_word;
      for (k = 0; k < NINTHS; k = k + 1) if (enable[k]) merged[9 * k +: 9] = new_word[9 * k +: 9];
    end
  endfunction

  // ------------------------------------------------------------------ port A
  reg [35:0] latch_a = 36'd0;
  reg [35:0] output_a = 36'd0;
  wire       reset_a_async = RESETMODE == "ASYNC" && RSTA && !WIDE;
  integer    ka;

  always @(posedge clock_a or posedge reset_a_async) begin
    if (reset_a_async) begin
      latch_a <= 36'd0;
    end else if (RESETMODE == "SYNC" && RSTA && !WIDE) begin
      latch_a <= 36'd0;
    end else if (CEA && select_a) begin
      if (WEA) begin
        for (ka = 0; ka < NINTHS; ka = ka + 1)
          if (enable_a[ka]) ninth[first_a + ka] <= write_a[9 * ka +: 9];
        if (!WIDE && WRITEMODE_A == "WRITETHROUGH")    latch_a <= merged(stored(first_a), write_a, enable_a);
        if (!WIDE && WRITEMODE_A == "READBEFOREWRITE") latch_a <= stored(first_a);
      end else if (!WIDE) begin
        latch_a <= stored(first_a);
      end
    end
  end

  always @(posedge clock_a or posedge reset_a_async) begin
    if (reset_a_async || (RESETMODE == "SYNC" && RSTA)) output_a <= 36'd0;
    else if (OCEA)                                      output_a <= latch_a;
  end

  // ------------------------------------------------------------------ port B
  reg [35:0] latch_b = 36'd0;
  reg [35:0] output_b = 36'd0;
  wire       reset_b_async = RESETMODE == "ASYNC" && RSTB;
  integer    kb;

  always @(posedge clock_b or posedge reset_b_async) begin
    if (reset_b_async) begin
      latch_b <= 36'd0;
    end else if (RESETMODE == "SYNC" && RSTB) begin
      latch_b <= 36'd0;
    end else if (CEB && select_b) begin
      if (WEB && !WIDE) begin
        for (kb = 0; kb < NINTHS; kb = kb + 1)
          if (enable_b[kb]) ninth[first_b + kb] <= data_b[9 * kb +: 9];
        if (WRITEMODE_B == "WRITETHROUGH")    latch_b <= merged(stored(first_b), {18'd0, data_b}, enable_b);
        if (WRITEMODE_B == "READBEFOREWRITE") latch_b <= stored(first_b);
      end else begin
        latch_b <= stored(first_b);
      end
    end
  end

  always @(posedge clock_b or posedge reset_b_async) begin
    if (reset_b_async || (RESETMODE == "SYNC" && RSTB)) output_b <= 36'd0;
    else if (OCEB)                                      output_b <= latch_b;
  end

  // ------------------------------------------------------------------ outputs
  // In the 36-bit mode both halves come from the port B read, DOA the low half.
  wire [17:0] read_a = WIDE ? (REGMODE_B == "OUTREG" ? output_b[17:0] : latch_b[17:0])
                            : (REGMODE_A == "OUTREG" ? output_a[17:0] : latch_a[17:0]);
  wire [17:0] read_b = WIDE ? (REGMODE_B == "OUTREG" ? output_b[35:18] : latch_b[35:18])
                            : (REGMODE_B == "OUTREG" ? output_b[17:0] : latch_b[17:0]);

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = read_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = read_b;

endmodule
