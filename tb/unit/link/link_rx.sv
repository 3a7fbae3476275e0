// ============================================================================
// link_rx.sv : testbench receiver for the three-lane link
// ============================================================================
`timescale 1ps / 1ps
module link_rx (
  input  logic       link_clk,
  input  logic [2:0] link_d,
  output logic       locked
);

  localparam int HALF_BIT = 833;

  // frame seen: first-bit time and the 90 frame bits
  event        frame_event;
  longint      frame_time;
  logic [89:0] frame_bits;
  int          crc_errors;

  logic [29:0] lane_bits [3];
  longint      bit_time [30];
  int          bit_index;
  int          bits_since;

  // bit-serial CRC over frame bits 89..8, x^8+x^2+x+1
  function automatic logic crc_good(input logic [89:0] frame);
    logic [7:0] state;
    logic       top;
    state = 8'h00;
    for (int i = 89; i >= 8; i--) begin
      top   = state[7] ^ frame[i];
      state = {state[6:0], 1'b0} ^ (top ? 8'b0000_0111 : 8'b0);
    end
    return state == frame[7:0];
  endfunction

  function automatic logic [89:0] assemble();
    return {lane_bits[0], lane_bits[1], lane_bits[2]};
  endfunction

  initial begin
    locked     = 1'b0;
    bit_index  = 0;
    bits_since = 0;
    crc_errors = 0;
    for (int l = 0; l < 3; l++) lane_bits[l] = '0;
  end

  // sample each bit in its centre
  always @(posedge link_clk or negedge link_clk) begin
    logic [89:0] candidate;
    longint      start;
    #(HALF_BIT);
    for (int l = 0; l < 3; l++) lane_bits[l] = {lane_bits[l][28:0], link_d[l]};
    bit_time[bit_index % 30] = $time - HALF_BIT;
    bit_index  = bit_index + 1;
    bits_since = bits_since + 1;
    candidate  = assemble();
    start      = bit_time[bit_index % 30];
    if (locked) begin
      if (bits_since == 30) begin
        bits_since = 0;
        if (candidate[89:86] == 4'b1010 && crc_good(candidate)) begin
          frame_time = start;
          frame_bits = candidate;
          -> frame_event;
        end else begin
          locked     = 1'b0;
          crc_errors = crc_errors + 1;
        end
      end
    end else if (bit_index >= 30 && candidate[89:86] == 4'b1010 && crc_good(candidate)) begin
      locked     = 1'b1;
      bits_since = 0;
      frame_time = start;
      frame_bits = candidate;
      -> frame_event;
    end
  end

endmodule
