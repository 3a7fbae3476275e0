// ============================================================================
// delay_bank.sv : 1024-word delay line bank, one EBR
// ============================================================================
module delay_bank (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [9:0]  write_word,
  input  logic [15:0] write_data,
  input  logic [9:0]  read_word,
  output logic [15:0] read_data
);

  logic [15:0] store [1024];

  always_ff @(posedge clk) begin
    if (write_enable) store[write_word] <= write_data;
  end

  // A read on the write edge of the same word returns undefined data in the
  // DP16KD, so the sequencer keeps every tap at least dp_pkg::MIN_AGE old.
  always_ff @(posedge clk) begin
    read_data <= store[read_word];
  end

endmodule
