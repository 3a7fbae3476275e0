// ============================================================================
// dp_unit.sv : front end and interpolator of one unit
// ============================================================================
module dp_unit (
  input  logic             clk,
  input  logic             rst,
  input  logic             sample_valid,
  input  logic [10:0]      sample_index,
  input  logic [3:0][11:0] sample_data,
  input  logic [3:0][11:0] gain,
  input  logic [3:0][10:0] tap_addr,
  input  logic [3:0][7:0]  tap_frac,
  input  logic [3:0]       tap_off,
  input  bf_pkg::tag_t     tap_tag,
  output logic [3:0][15:0] value,
  output bf_pkg::tag_t     value_tag,
  output logic             dropped
);

  logic [3:0][9:0]  even_word;
  logic [3:0][9:0]  odd_word;
  logic [3:0][15:0] even_data;
  logic [3:0][15:0] odd_data;

  element_frontend frontend (
    .clk          (clk),
    .rst          (rst),
    .sample_valid (sample_valid),
    .sample_index (sample_index),
    .sample_data  (sample_data),
    .gain         (gain),
    .even_word    (even_word),
    .odd_word     (odd_word),
    .even_data    (even_data),
    .odd_data     (odd_data),
    .dropped      (dropped)
  );

  interpolator interp (
    .clk       (clk),
    .rst       (rst),
    .tap_addr  (tap_addr),
    .tap_frac  (tap_frac),
    .tap_off   (tap_off),
    .tap_tag   (tap_tag),
    .even_word (even_word),
    .odd_word  (odd_word),
    .even_data (even_data),
    .odd_data  (odd_data),
    .value     (value),
    .value_tag (value_tag)
  );

`ifndef SYNTHESIS
  // ---------------------------------------------------------------- read on the write edge
  // A DP16KD word read on its own write edge returns undefined data, which the
  // behavioural bank hides, so a valid tap that does this is flagged here. Taps of an invalid
  // line (underrun, uncorrectable coefficients) run from stale state and their data is dropped.
  // The check is off while rst is high, because a four-state simulator holds the tags unknown
  // until the first reset edge, and a reset drops every tag anyway.
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int c = 0; c < 4; c++) begin
        assert (!(interp.tag_pipe[1].valid && !interp.tag_pipe[1].invalid &&
                  ((frontend.write_even[c] && frontend.write_word == even_word[c]) ||
                   (frontend.write_odd[c]  && frontend.write_word == odd_word[c]))))
          else $error("tap of column %0d reads a delay line word on its write edge", c);
      end
    end
  end
`endif

endmodule
