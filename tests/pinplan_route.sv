// ============================================================================
// pinplan_route.sv : clock and I/O stub that routes the pin plan
// ============================================================================
module bf_top (
  input  logic        refclk_sys,
  input  logic        refclk_link,
  input  logic        trig,
  input  logic        reset_n,
  input  logic [31:0] adc_d,
  input  logic        bclk_l,
  input  logic        fclk_l,
  input  logic        bclk_r,
  input  logic        fclk_r,
  output logic [2:0]  link_d,
  output logic        link_clk,
  output logic        sd_clk,
  output logic        sd_cke,
  output logic        sd_cs_n,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  output logic [1:0]  sd_ba,
  output logic [12:0] sd_a,
  output logic [1:0]  sd_dqm,
  inout  wire  [15:0] sd_dq,
  input  logic        host_sck,
  input  logic        host_cs_n,
  inout  wire  [3:0]  host_io,
  output logic        afe_sclk,
  output logic        afe_sdata,
  output logic [3:0]  afe_cs_n,
  output logic        status_aligned,
  output logic        status_irq
);

  logic clk_dp, clk_mem, sys_locked;
  logic eclk_link_raw, link_locked;

  // PLL_SYS
  (* FREQUENCY_PIN_CLKI = "20", FREQUENCY_PIN_CLKOP = "80", FREQUENCY_PIN_CLKOS = "100" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(4), .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(10), .CLKOP_CPHASE(9),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(8), .CLKOS_CPHASE(7)
  ) pll_sys (
    .CLKI(refclk_sys), .CLKFB(clk_dp), .CLKOP(clk_dp), .CLKOS(clk_mem), .LOCK(sys_locked),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  // PLL_LINK
  (* FREQUENCY_PIN_CLKI = "20", FREQUENCY_PIN_CLKOP = "300" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(15), .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(2), .CLKOP_CPHASE(1)
  ) pll_link (
    .CLKI(refclk_link), .CLKFB(eclk_link_raw), .CLKOP(eclk_link_raw), .LOCK(link_locked),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  // bit clocks, bridged to both banks of each side
  logic bridge_left, bridge_right, eclk_left, eclk_right, clk_adc_left, clk_adc_right;

  ECLKBRIDGECS left_bridge  (.CLK0(bclk_l), .SEL(1'b0), .ECSOUT(bridge_left));
  ECLKSYNCB    left_sync    (.ECLKI(bridge_left), .STOP(1'b0), .ECLKO(eclk_left));
  CLKDIVF #(.DIV("2.0")) left_divider (.CLKI(eclk_left), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_adc_left));

  ECLKBRIDGECS right_bridge (.CLK0(bclk_r), .SEL(1'b0), .ECSOUT(bridge_right));
  ECLKSYNCB    right_sync   (.ECLKI(bridge_right), .STOP(1'b0), .ECLKO(eclk_right));
  CLKDIVF #(.DIV("2.0")) right_divider (.CLKI(eclk_right), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_adc_right));

  // lane receivers
  logic [33:0] lane_pins;
  logic [33:0][3:0] lane_bits;
  logic [33:0] left_word, right_word;

  assign lane_pins = {fclk_r, fclk_l, adc_d};

  for (genvar lane = 0; lane < 34; lane++) begin : receiver
    localparam bit LEFT = (lane < 18) || (lane == 32);
    IDDRX2F capture (
      .D(lane_pins[lane]), .SCLK(LEFT ? clk_adc_left : clk_adc_right), .ECLK(LEFT ? eclk_left : eclk_right),
      .RST(1'b0), .ALIGNWD(1'b0),
      .Q0(lane_bits[lane][0]), .Q1(lane_bits[lane][1]), .Q2(lane_bits[lane][2]), .Q3(lane_bits[lane][3])
    );
  end

  always_ff @(posedge clk_adc_left) begin
    for (int lane = 0; lane < 34; lane++) left_word[lane] <= left_word[lane] ^ (^lane_bits[lane]);
  end

  always_ff @(posedge clk_adc_right) begin
    for (int lane = 0; lane < 34; lane++) right_word[lane] <= right_word[lane] ^ (^lane_bits[lane]);
  end

  // link serializer
  // nextpnr 0.11.1 crashes if the link ODDRs take edge clock 0 of bank 2 before the
  // bridged right bit clock does, and it promotes in cell name order, so these
  // instance names sort after the receivers.
  logic eclk_link, clk_link;
  logic [3:0] link_count;

  ECLKSYNCB link_sync (.ECLKI(eclk_link_raw), .STOP(1'b0), .ECLKO(eclk_link));
  CLKDIVF #(.DIV("2.0")) link_divider (.CLKI(eclk_link), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_link));

  always_ff @(posedge clk_link) link_count <= link_count + 4'd1;

  for (genvar lane = 0; lane < 3; lane++) begin : zz_link_lane
    ODDRX2F serializer (
      .D0(link_count[0] ^ lane[0]), .D1(link_count[1]), .D2(link_count[2]), .D3(link_count[3]),
      .SCLK(clk_link), .ECLK(eclk_link), .RST(1'b0), .Q(link_d[lane])
    );
  end

  ODDRX2F zz_link_clock (
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .SCLK(clk_link), .ECLK(eclk_link), .RST(1'b0), .Q(link_clk)
  );

  // single-ended ports
  logic [63:0] dp_shift, mem_shift;
  logic [7:0]  host_shift;

  always_ff @(posedge clk_dp)
    dp_shift <= {dp_shift[62:0], trig ^ reset_n ^ (^left_word) ^ (^right_word)};

  always_ff @(posedge clk_mem)
    mem_shift <= {mem_shift[62:0], dp_shift[63] ^ (^sd_dq)};

  always_ff @(posedge host_sck)
    host_shift <= {host_shift[6:0], host_cs_n ^ host_io[0]};

  assign {sd_clk, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_ba, sd_a, sd_dqm} = mem_shift[26:0];
  assign sd_dq   = mem_shift[27] ? mem_shift[63:48] : 16'bz;
  assign host_io = host_shift[7] ? {host_shift[6:4], mem_shift[30]} : 4'bz;
  assign {afe_sclk, afe_sdata, afe_cs_n, status_aligned, status_irq} =
      dp_shift[7:0] ^ {sys_locked, link_locked, 6'b0};

endmodule
