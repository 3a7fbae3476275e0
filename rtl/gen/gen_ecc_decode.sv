// ============================================================================
// gen_ecc_decode.sv : two-stage SECDED (72,64) decoder
// ============================================================================
module gen_ecc_decode
  import bf_pkg::*;
#(
  parameter int SIDE = 1
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            flush,
  input  logic            in_valid,
  input  logic [SIDE-1:0] in_side,
  input  logic [71:0]     in_word,
  output logic            busy,
  output logic            out_valid,
  output logic [SIDE-1:0] out_side,
  output ecc_result_t     out_result
);

  // ---------------------------------------------------------------- syndrome
  logic            syndrome_valid;
  logic [SIDE-1:0] syndrome_side;
  logic [63:0]     syndrome_data;
  logic [6:0]      syndrome;
  logic            parity;

  always_ff @(posedge clk) begin
    if (rst || flush) syndrome_valid <= 1'b0;
    else              syndrome_valid <= in_valid;
    syndrome_side <= in_side;
    syndrome_data <= in_word[63:0];
    syndrome      <= ecc_check_bits(in_word[63:0]) ^ in_word[70:64];
    parity        <= ^in_word;
  end

  assign busy = syndrome_valid;

  // ---------------------------------------------------------------- correction
  ecc_result_t result;
  logic [63:0] data;

  always_comb begin
    data                 = syndrome_data;
    result.corrected     = 1'b0;
    result.uncorrectable = 1'b0;
    if (parity && syndrome <= 7'd71) begin
      result.corrected = 1'b1;
      for (int i = 0; i < 64; i++)
        if (data_position(i) == syndrome) data[i] = ~syndrome_data[i];
    end else if (parity || syndrome != 7'd0) begin
      result.uncorrectable = 1'b1;
    end
    result.data = data;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) out_valid <= 1'b0;
    else              out_valid <= syndrome_valid;
    out_side   <= syndrome_side;
    out_result <= result;
  end

`ifndef SYNTHESIS
  // ---------------------------------------------------------------- reference check
  logic [71:0] word_stage [2];

  always @(posedge clk) begin
    word_stage[0] <= in_word;
    word_stage[1] <= word_stage[0];
    if (out_valid && out_result != ecc_decode(word_stage[1]))
      $error("gen_ecc_decode differs from ecc_decode for %h", word_stage[1]);
  end
`endif

endmodule
