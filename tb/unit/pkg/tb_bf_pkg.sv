// ============================================================================
// tb_bf_pkg.sv : SECDED and CRC functions against their definitions
// ============================================================================
module tb_bf_pkg;
  import bf_pkg::*;

  int passed = 0;
  int failed = 0;
  int flip_extra = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failed < 10) $display("FAIL %s", what);
    end
  endtask

  // reference CRC, bit-serial over the frame as a polynomial division
  function automatic logic [7:0] crc_reference(input logic [81:0] bits);
    logic [89:0] dividend;
    dividend = {bits, 8'h00};
    for (int i = 89; i >= 8; i--)
      if (dividend[i]) dividend[i -: 9] ^= {1'b1, CRC_POLY};
    return dividend[7:0];
  endfunction

  initial begin
    logic [63:0] data;
    logic [71:0] word;
    ecc_result_t result;

    // a deliberately broken decoder input shows that the checks can fail
    if ($test$plusargs("bad")) flip_extra = 1;

    // data positions
    for (int i = 0; i < 64; i++)
      check((data_position(i) & (data_position(i) - 7'd1)) != 0 && data_position(i) >= 3, "position");
    for (int i = 1; i < 64; i++)
      check(data_position(i) > data_position(i - 1), "position order");
    check(data_position(63) == 7'd71, "last position");

    for (int trial = 0; trial < 300; trial++) begin
      data = {$urandom, $urandom};
      word = ecc_encode(data);

      // clean word
      result = ecc_decode(word ^ (flip_extra ? 72'd3 : 72'd0));
      check(result.data == data && !result.corrected && !result.uncorrectable, "clean word");

      // every single-bit error is corrected
      for (int bit_index = 0; bit_index < 72; bit_index++) begin
        result = ecc_decode(word ^ (72'd1 << bit_index));
        check(result.data == data && result.corrected && !result.uncorrectable, "single error");
      end

      // double-bit errors are flagged
      for (int pair = 0; pair < 8; pair++) begin
        int first = $urandom_range(71);
        int second = (first + 1 + $urandom_range(70)) % 72;
        result = ecc_decode(word ^ (72'd1 << first) ^ (72'd1 << second));
        check(result.uncorrectable && !result.corrected, "double error");
      end

      // CRC against polynomial division
      check(frame_crc({data, 18'(trial)}) == crc_reference({data, 18'(trial)}), "crc");
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "package checks failed");
    $finish;
  end
endmodule
