// ============================================================================
// adc_afe_stub.sv : small bit-level AFE for the receiver testbench
// ============================================================================
module adc_afe_stub #(
  parameter int AFE = 0
) (
  input  logic       sclk,
  input  logic       sdata,
  input  logic       cs_n,
  output logic [7:0] lane,
  output logic       bclk,
  output logic       fclk
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real BIT_NS  = 50.0 / 24.0;
  localparam real BASE_NS = 16.0;

  // ---------------------------------------------------------------- controls
  logic       awake       = 1'b1;
  logic       pattern     = 1'b0;
  logic [7:0] dead        = '0;
  real        t_pd_ns     = 5.0;
  real        extra_ns    = 0.0;
  real        jitter_ns   = 0.06;
  real        skew_ns [8] = '{default: 0.0};
  int         pipe        = 8;

  // SPI words in order of arrival
  logic [23:0] words [$];

  // ---------------------------------------------------------------- sample values
  function automatic logic [11:0] value(input int channel, input int index);
    return {2'(AFE), 4'(channel), 6'(index)};
  endfunction

  function automatic logic [23:0] lane_frame(input int j, input int index);
    if (pattern) return bf_pkg::TRAINING_PATTERN;
    return {value(2 * j, index), value(2 * j + 1, index)};
  endfunction

  // ---------------------------------------------------------------- bit stream
  logic [7:0] nominal = '0;
  logic       fclk_nominal = 1'b0;

  initial begin
    lane = '0;
    bclk = 1'b0;
    fclk = 1'b0;
  end

  initial begin
    longint frame;
    real    start;
    frame = 0;
    forever begin
      start = frame * 50.0 + t_pd_ns + extra_ns - BASE_NS;
      for (int b = 0; b < 24; b++) begin
        if (start + b * BIT_NS > $realtime) #(start + b * BIT_NS - $realtime);
        for (int j = 0; j < 8; j++) begin
          logic [23:0] bits;
          bits = lane_frame(j, int'(frame) - pipe);
          nominal[j] <= awake && !dead[j] && bits[23 - b];
        end
        fclk_nominal <= awake && b < 12;
        if (awake) begin
          #(BIT_NS / 2.0);
          bclk <= ~bclk;
        end else begin
          bclk <= 1'b0;
        end
      end
      frame++;
    end
  end

  // Board skew and edge jitter as transport delays, around a common 16 ns
  // that the bit stream is started early by.

  function automatic real jitter();
    return jitter_ns * (real'($urandom_range(0, 200)) - 100.0) / 100.0;
  endfunction

  for (genvar j = 0; j < 8; j++) begin : skew
    always begin
      @(nominal[j]);
      fork
        begin
          automatic logic level = nominal[j];
          automatic real  delay = BASE_NS + skew_ns[j] + jitter();
          #(delay) lane[j] = level;
        end
      join_none
    end
  end

  always begin
    @(fclk_nominal);
    fork
      begin
        automatic logic level = fclk_nominal;
        automatic real  delay = BASE_NS + jitter();
        #(delay) fclk = level;
      end
    join_none
  end

  // ---------------------------------------------------------------- control port
  logic [23:0] shift;
  int          count;

  always @(negedge cs_n) count = 0;

  always @(posedge sclk) if (!cs_n) begin
    shift = {shift[22:0], sdata};
    count++;
  end

  always @(posedge cs_n) if (count == 24) begin
    words.push_back(shift);
    if (shift[23:16] == 8'h02) pattern = shift[0];
  end

endmodule
