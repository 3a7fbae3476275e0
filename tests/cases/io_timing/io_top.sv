// ============================================================================
// io_top.sv : one path of each I/O kind on the committed balls
// ============================================================================
module io_top (
  input  logic       refclk_sys,
  input  logic       trig,
  input  logic       bclk_l,
  input  logic [8:8] adc_d,
  output logic       sd_clk,
  output logic [0:0] sd_a,
  inout  wire  [0:0] sd_dq,
  output logic       status_aligned,
  output logic       status_irq
);

  // ---------------------------------------------------------------- ADC lane
  logic       bridge_out, eclk, clk_adc;
  logic       delayed;
  logic [3:0] word;
  logic [5:0] count;
  logic       lane_parity;

  ECLKBRIDGECS bridge (.CLK0(bclk_l), .SEL(1'b0), .ECSOUT(bridge_out));
  ECLKSYNCB sync (.ECLKI(bridge_out), .STOP(1'b0), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_adc));

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
    .A(adc_d[8]), .LOADN(1'b1), .MOVE(count[5]), .DIRECTION(1'b0), .Z(delayed), .CFLAG()
  );

  IDDRX2F gearbox (
    .D(delayed), .SCLK(clk_adc), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0),
    .Q3(word[3]), .Q2(word[2]), .Q1(word[1]), .Q0(word[0])
  );

  always_ff @(posedge clk_adc) begin
    count       <= count + 6'd1;
    lane_parity <= ^word;
  end

  assign status_irq = lane_parity;

  // ---------------------------------------------------------------- SDRAM-like pins
  logic [7:0] address;
  logic       dq_out, dq_oe, dq_in, trig_sample;

  ODDRX1F clock_out (.D0(1'b0), .D1(1'b1), .SCLK(refclk_sys), .RST(1'b0), .Q(sd_clk));

  always_ff @(posedge refclk_sys) begin
    address     <= address + 8'd1;
    dq_out      <= address[3];
    dq_oe       <= address[7];
    dq_in       <= sd_dq[0];
    trig_sample <= trig;
  end

  assign sd_a[0]        = address[0];
  assign sd_dq[0]       = dq_oe ? dq_out : 1'bz;
  assign status_aligned = dq_in ^ trig_sample;

endmodule
