// ============================================================================
// interpolator.sv : tap read and linear interpolation, four elements
// ============================================================================
module interpolator (
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0][10:0] tap_addr,
  input  logic [3:0][7:0]  tap_frac,
  input  logic [3:0]       tap_off,
  input  bf_pkg::tag_t     tap_tag,
  output logic [3:0][9:0]  even_word,
  output logic [3:0][9:0]  odd_word,
  input  logic [3:0][15:0] even_data,
  input  logic [3:0][15:0] odd_data,
  output logic [3:0][15:0] value,
  output bf_pkg::tag_t     value_tag
);

  localparam int STAGES = dp_pkg::INTERP_EDGES;

  // ---------------------------------------------------------------- tag
  // Only the valid bit is reset. The array is packed and the bit is cleared
  // through a function, because Icarus can select a member neither of an
  // unpacked array element nor of a packed one under a variable index.
  function automatic bf_pkg::tag_t cleared(input bf_pkg::tag_t tag);
    cleared       = tag;
    cleared.valid = 1'b0;
  endfunction

  bf_pkg::tag_t [STAGES-1:0] tag_pipe;

  always_ff @(posedge clk) begin
    tag_pipe[0] <= rst ? cleared(tap_tag) : tap_tag;
    for (int s = 1; s < STAGES; s++) tag_pipe[s] <= rst ? cleared(tag_pipe[s-1]) : tag_pipe[s-1];
  end

  assign value_tag = tag_pipe[STAGES-1];

  // ---------------------------------------------------------------- elements
  for (genvar c = 0; c < 4; c++) begin : element

    // tap input
    logic [10:0] addr;
    logic [7:0]  frac_tap;
    logic        off_tap;

    always_ff @(posedge clk) begin
      addr     <= tap_addr[c];
      frac_tap <= tap_frac[c];
      off_tap  <= tap_off[c];
    end

    // bank words, x1 sits in the even bank one word up when addr is odd
    logic       swap_word;
    logic [7:0] frac_word;
    logic       off_word;

    always_ff @(posedge clk) begin
      even_word[c] <= addr[10:1] + 10'(addr[0]);
      odd_word[c]  <= addr[10:1];
      swap_word    <= addr[0];
      frac_word    <= frac_tap;
      off_word     <= off_tap;
    end

    // bank read
    logic       swap_read;
    logic [7:0] frac_read;
    logic       off_read;

    always_ff @(posedge clk) begin
      swap_read <= swap_word;
      frac_read <= frac_word;
      off_read  <= off_word;
    end

    // output register of the bank
    logic [15:0] even_sample;
    logic [15:0] odd_sample;
    logic        swap_sample;
    logic [7:0]  frac_sample;
    logic        off_sample;

    always_ff @(posedge clk) begin
      even_sample <= even_data[c];
      odd_sample  <= odd_data[c];
      swap_sample <= swap_read;
      frac_sample <= frac_read;
      off_sample  <= off_read;
    end

    // difference
    logic signed [15:0] x0;
    logic signed [15:0] x1;
    logic signed [15:0] base;
    logic signed [16:0] difference;
    logic signed [8:0]  weight;
    logic               off_difference;

    assign x0 = swap_sample ? odd_sample  : even_sample;
    assign x1 = swap_sample ? even_sample : odd_sample;

    always_ff @(posedge clk) begin
      base           <= x0;
      difference     <= 17'(x1) - 17'(x0);
      weight         <= {1'b0, frac_sample};
      off_difference <= off_sample;
    end

    // product
    logic signed [15:0] base_product;
    logic signed [25:0] product;
    logic               off_product;

    always_ff @(posedge clk) begin
      base_product <= base;
      product      <= difference * weight;
      off_product  <= off_difference;
    end

    // rounded sum, always between x0 and x1
    logic signed [17:0] step;
    assign step = 18'((product + 26'sd128) >>> 8);

    // An element outside the aperture is cleared through the synchronous
    // reset of the output register, which costs no LUT in front of the tree.
    // The bit travels as off, because an inverted reset would take a LUT.
    always_ff @(posedge clk) begin
      if (off_product) value[c] <= '0;
      else                 value[c] <= 16'(18'(base_product) + step);
    end
  end

endmodule
