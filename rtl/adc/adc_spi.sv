// ============================================================================
// adc_spi.sv : AFE control SPI master, 24-bit words
// ============================================================================
module adc_spi #(
  parameter int HALF_PERIOD = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [23:0] word,
  output logic        busy,
  output logic        sclk,
  output logic        sdata,
  output logic        cs_n
);

  logic [23:0] shift;
  logic [5:0]  edges;
  logic [3:0]  tick;
  logic        closing;

  always_ff @(posedge clk) begin
    if (rst) begin
      shift   <= '0;
      edges   <= '0;
      tick    <= '0;
      closing <= 1'b0;
      busy    <= 1'b0;
      sclk    <= 1'b0;
      cs_n    <= 1'b1;
    end else if (!busy) begin
      if (start) begin
        shift   <= word;
        edges   <= '0;
        tick    <= '0;
        closing <= 1'b0;
        busy    <= 1'b1;
        cs_n    <= 1'b0;
      end
    end else begin
      tick <= tick + 4'd1;
      if (tick == 4'(HALF_PERIOD - 1)) begin
        tick <= '0;
        if (closing) begin
          // chip select held high for two half periods between words
          if (!cs_n) cs_n <= 1'b1;
          else       busy <= 1'b0;
        end else begin
          sclk  <= ~sclk;
          edges <= edges + 6'd1;
          // data moves on the falling edge
          if (sclk) shift <= {shift[22:0], 1'b0};
          if (edges == 6'd47) closing <= 1'b1;
        end
      end
    end
  end

  assign sdata = shift[23];

endmodule
