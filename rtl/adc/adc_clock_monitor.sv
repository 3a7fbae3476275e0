// ============================================================================
// adc_clock_monitor.sv : bit clock presence seen from dp
// ============================================================================
module adc_clock_monitor #(
  parameter int LOSS_CYCLES   = 16,
  parameter int SETTLE_CYCLES = 160
) (
  input  logic clk,
  input  logic rst,
  input  logic heartbeat,
  output logic present,
  output logic settled
);

  logic        beat_sync;
  logic        beat_seen;
  logic [7:0]  quiet;
  logic [15:0] running;

  sync_bit beat_synchronizer (.clk(clk), .rst(rst), .d(heartbeat), .q(beat_sync));

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_seen <= 1'b0;
      quiet     <= 8'(LOSS_CYCLES);
      present   <= 1'b0;
      running   <= '0;
      settled   <= 1'b0;
    end else begin
      beat_seen <= beat_sync;
      if (beat_sync != beat_seen)       quiet <= '0;
      else if (quiet != 8'(LOSS_CYCLES)) quiet <= quiet + 8'd1;

      present <= quiet != 8'(LOSS_CYCLES);

      if (!present)                              running <= '0;
      else if (running != 16'(SETTLE_CYCLES))    running <= running + 16'd1;

      settled <= present && running == 16'(SETTLE_CYCLES);
    end
  end

endmodule
