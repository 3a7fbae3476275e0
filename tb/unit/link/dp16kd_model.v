// ============================================================================
// dp16kd_model.v : DP16KD subset model for the link ring test
// ============================================================================
// Modelled: the 512 x 36 configuration used by the link ring, with port A
// writing 36 bits (byte enables on ADA3..ADA0, row on ADA13..ADA5) and port B
// reading 36 bits, DOA holding bits 17..0 and DOB bits 35..18, all clocked
// by CLKB. REGMODE_A and REGMODE_B "OUTREG" add the output register, enabled
// by OCEB; the two must match. Not modelled: other
// widths, port B writes, port A reads, chip selects, resets, write modes,
// initial values and GSR. Any other configuration stops the simulation.
module DP16KD (
  input  DIA17,
  input  DIA16,
  input  DIA15,
  input  DIA14,
  input  DIA13,
  input  DIA12,
  input  DIA11,
  input  DIA10,
  input  DIA9,
  input  DIA8,
  input  DIA7,
  input  DIA6,
  input  DIA5,
  input  DIA4,
  input  DIA3,
  input  DIA2,
  input  DIA1,
  input  DIA0,
  input  ADA13,
  input  ADA12,
  input  ADA11,
  input  ADA10,
  input  ADA9,
  input  ADA8,
  input  ADA7,
  input  ADA6,
  input  ADA5,
  input  ADA4,
  input  ADA3,
  input  ADA2,
  input  ADA1,
  input  ADA0,
  input  CEA,
  input  OCEA,
  input  CLKA,
  input  WEA,
  input  RSTA,
  input  CSA2,
  input  CSA1,
  input  CSA0,
  input  DIB17,
  input  DIB16,
  input  DIB15,
  input  DIB14,
  input  DIB13,
  input  DIB12,
  input  DIB11,
  input  DIB10,
  input  DIB9,
  input  DIB8,
  input  DIB7,
  input  DIB6,
  input  DIB5,
  input  DIB4,
  input  DIB3,
  input  DIB2,
  input  DIB1,
  input  DIB0,
  input  ADB13,
  input  ADB12,
  input  ADB11,
  input  ADB10,
  input  ADB9,
  input  ADB8,
  input  ADB7,
  input  ADB6,
  input  ADB5,
  input  ADB4,
  input  ADB3,
  input  ADB2,
  input  ADB1,
  input  ADB0,
  input  CEB,
  input  OCEB,
  input  CLKB,
  input  WEB,
  input  RSTB,
  input  CSB2,
  input  CSB1,
  input  CSB0,
  output DOA17,
  output DOA16,
  output DOA15,
  output DOA14,
  output DOA13,
  output DOA12,
  output DOA11,
  output DOA10,
  output DOA9,
  output DOA8,
  output DOA7,
  output DOA6,
  output DOA5,
  output DOA4,
  output DOA3,
  output DOA2,
  output DOA1,
  output DOA0,
  output DOB17,
  output DOB16,
  output DOB15,
  output DOB14,
  output DOB13,
  output DOB12,
  output DOB11,
  output DOB10,
  output DOB9,
  output DOB8,
  output DOB7,
  output DOB6,
  output DOB5,
  output DOB4,
  output DOB3,
  output DOB2,
  output DOB1,
  output DOB0
);

  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter GSR = "ENABLED";

  initial begin
    if (DATA_WIDTH_A != 36 || DATA_WIDTH_B != 36 || REGMODE_A != REGMODE_B) begin
      $display("DP16KD model: only the 36-bit configuration with one REGMODE is modelled");
      $finish;
    end
  end

  reg  [35:0] rows [0:511];
  reg  [35:0] array_out;
  reg  [35:0] output_reg;
  wire [8:0]  write_row = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5};
  wire [8:0]  read_row  = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5};
  wire [3:0]  byte_enable = {ADA3, ADA2, ADA1, ADA0};
  wire [35:0] write_data = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0, DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [35:0] read_data;

  always @(posedge CLKA) begin
    if (CEA && WEA) begin
      if (byte_enable[0]) rows[write_row][8:0]   <= write_data[8:0];
      if (byte_enable[1]) rows[write_row][17:9]  <= write_data[17:9];
      if (byte_enable[2]) rows[write_row][26:18] <= write_data[26:18];
      if (byte_enable[3]) rows[write_row][35:27] <= write_data[35:27];
    end
  end

  always @(posedge CLKB) begin
    if (CEB)  array_out  <= rows[read_row];
    if (OCEB) output_reg <= array_out;
  end

  assign read_data = (REGMODE_B == "OUTREG") ? output_reg : array_out;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0, DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = read_data;

endmodule
