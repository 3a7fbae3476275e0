// ============================================================================
// read_guard.sv : invalid taps that read words of an older numbering
// ============================================================================
module read_guard
  import bf_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           sample_valid,
  input  logic [15:0]                    sample_index,
  input  logic                           dropped,
  input  logic                           renumbered,
  input  logic                           cleared,
  input  logic [ELEMENTS-1:0][D_INT-1:0] tap_addr,
  input  logic [ELEMENTS-1:0]            tap_off,
  output logic                           stale_read
);

  // ---------------------------------------------------------------- mark
  // mark_index is the last index whose word does not hold the sample of that index. A range
  // mark covers every live word up to it, a single mark that word alone. A mark that comes
  // while another is live widens to a range at the later index, so no suspect word is lost.
  logic        mark_active;
  logic        mark_range;
  logic [15:0] mark_index;
  logic        new_mark;
  logic [15:0] new_index;

  assign new_mark  = dropped || renumbered || cleared;
  assign new_index = sample_index - 16'(renumbered && !cleared && !dropped);

  // ---------------------------------------------------------------- written index
  // Inside the latency window the tap of cycle T reads x1 only once it was strobed by cycle
  // T - 10, and x0 only while x0 + 2,048 is not strobed before cycle T - 1. The index strobed by
  // cycle T - 6 lies between the two, so it tells which turn of the 2,048 words x0 belongs to.
  logic [15:0]      strobed_index;
  logic [3:0][15:0] index_delay;
  logic [15:0]      age;
  logic             live;

  always_ff @(posedge clk) begin
    if (sample_valid) strobed_index <= sample_index;
    index_delay <= {index_delay[2:0], strobed_index};
  end

  assign age  = index_delay[3] - mark_index;
  assign live = mark_active && (age[15] || age[14:11] == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_active <= 1'b0;
    end else if (new_mark) begin
      mark_active <= 1'b1;
      mark_range  <= renumbered || live;
      mark_index  <= new_index;
    end else begin
      mark_active <= live;
    end
  end

  // ---------------------------------------------------------------- span
  // A tap is suspect when (mark_index - address) mod 2,048 is at most the span: 1 for a single
  // mark, which covers x1 too, and for a range 2,047 less the age, which reaches every word up to
  // the mark not yet written again. For a few cycles after a mark the written index still lags
  // it and the span is too short, but only lines triggered before the mark have taps then, and
  // drop_guard marks those.
  logic        window_active;
  logic        window_range;
  logic [10:0] window_age;
  logic [10:0] window_mark;

  always_ff @(posedge clk) begin
    window_active <= !rst && live;
    window_range  <= mark_range;
    window_age    <= age[10:0];
    window_mark   <= mark_index[10:0];
  end

  // An element outside the aperture adds 0 whatever its words hold, so its tap is not judged.
  logic [ELEMENTS-1:0][D_INT-1:0] read_addr;
  logic [ELEMENTS-1:0]            read_off;

  always_ff @(posedge clk) begin
    read_addr <= tap_addr;
    read_off  <= tap_off;
  end

  // ---------------------------------------------------------------- compare
  // Each quadrant takes its own copy of the mark and span, so that no register drives compares
  // on both halves of the die (flow.mk keeps every register named *_copy through synthesis).
  // The compare is written as the borrow of a subtraction, which yosys maps to a second carry
  // chain. Written as <= it puts a LUT on every bit of the distance. Only the borrow is used.
  logic [ELEMENTS-1:0] suspect;

  for (genvar q = 0; q < 4; q++) begin : quadrant
    logic        read_active_copy;
    logic [10:0] read_span_copy;
    logic [10:0] read_mark_copy;

    always_ff @(posedge clk) begin
      read_active_copy <= !rst && window_active;
      read_mark_copy   <= window_mark;
      read_span_copy   <= window_range ? ~window_age : 11'd1;
    end

    for (genvar u = 4 * q; u < 4 * q + 4; u++) begin : unit
      for (genvar c = 0; c < 4; c++) begin : element
        localparam int E = dp_pkg::unit_element(u, c);

        logic [10:0] distance;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [11:0] margin;
        /* verilator lint_on UNUSEDSIGNAL */

        assign distance = read_mark_copy - read_addr[E];
        assign margin   = {1'b0, read_span_copy} - {1'b0, distance};

        always_ff @(posedge clk)
          suspect[E] <= read_active_copy && !margin[11] && !read_off[E];
      end
    end
  end

  // ---------------------------------------------------------------- gather
  // OR by unit and by quadrant, then delayed to leave with the interpolator tags.
  localparam int DELAY = dp_pkg::INTERP_EDGES - 5;

  logic [UNITS-1:0]  unit_suspect;
  logic [3:0]        quadrant_suspect;
  logic              any_suspect;
  logic [DELAY-1:0]  suspect_delay;

  always_ff @(posedge clk) begin
    for (int u = 0; u < UNITS; u++) begin
      unit_suspect[u] <= 1'b0;
      for (int c = 0; c < 4; c++)
        if (suspect[dp_pkg::unit_element(u, c)]) unit_suspect[u] <= 1'b1;
    end
    for (int q = 0; q < 4; q++)
      quadrant_suspect[q] <= |unit_suspect[4*q +: 4];
    any_suspect   <= |quadrant_suspect;
    suspect_delay <= DELAY'({suspect_delay, any_suspect});
    if (rst) begin
      unit_suspect     <= '0;
      quadrant_suspect <= '0;
      any_suspect      <= 1'b0;
      suspect_delay    <= '0;
    end
  end

  assign stale_read = suspect_delay[DELAY-1];

endmodule
