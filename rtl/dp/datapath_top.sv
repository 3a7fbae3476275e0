// ============================================================================
// datapath_top.sv : front ends, delay lines, interpolators and tree
// ============================================================================
module datapath_top
  import bf_pkg::*;
(
  input  logic                                 clk_dp,
  input  logic                                 rst_dp,
  input  logic [3:0]                           rst_dp_quadrant,
  // Only the gain, shift, latency, decision edge and AFE pipe fields of cfg are used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t                                 cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                 sample_valid,
  input  logic [15:0]                          sample_index,
  input  logic [3:0][10:0]                     sample_index_copy,
  input  logic                                 sample_stale,
  input  logic                                 sample_renumbered,
  input  logic                                 sample_cleared,
  input  logic [15:0]                          index_offset,
  input  logic [ELEMENTS-1:0][SAMPLE_BITS-1:0] sample_data,
  input  logic [ELEMENTS-1:0][D_INT-1:0]       tap_addr,
  input  logic [ELEMENTS-1:0][FRAC_BITS-1:0]   tap_frac,
  input  logic [ELEMENTS-1:0]                  tap_off,
  input  tag_t                                 tap_tag,
  output logic [TRIM_BITS-1:0]                 beam_sum,
  output logic                                 beam_sat,
  output tag_t                                 beam_tag,
  output dp_stat_t                             dp_stat
);

  // ---------------------------------------------------------------- dropped strobes
  // Every unit sees the same strobes and drops the same ones, so unit 0 reports for all.
  // The guard compares the dropped index with trigger slots, which count REFCLK edges, so
  // the index is taken back by the moves that stepped it ahead of them.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [UNITS-1:0]            unit_dropped;
  /* verilator lint_on UNUSEDSIGNAL */
  tag_t                        guarded_tag;

  // A stale mark from the ADC side is guarded as a drop of the cut slot's number, which is the
  // index of the trigger slot's sample less the index offset, so that it covers every line
  // triggered before the move and none after it.
  logic [15:0] stale_offset;
  logic [15:0] guard_index;

  always_ff @(posedge clk_dp)
    stale_offset <= 16'd3 + 16'(cfg.afe_pipe) - 16'(cfg.decision_edge != 2'd0);

  assign guard_index = sample_stale ? sample_index + stale_offset : sample_index;

  drop_guard guard (
    .clk          (clk_dp),
    .rst          (rst_dp),
    .dropped      (unit_dropped[0] || sample_stale),
    .sample_index (guard_index - index_offset),
    .latency      (cfg.latency),
    .tap_tag      (tap_tag),
    .guarded_tag  (guarded_tag)
  );

  // ---------------------------------------------------------------- reads of older words
  // A line triggered after a mark can still read words written before it, wherever
  // floor(d) - m reaches back past its trigger slot, so these taps are marked one by one.
  logic stale_read;

  read_guard reads (
    .clk          (clk_dp),
    .rst          (rst_dp),
    .sample_valid (sample_valid),
    .sample_index (sample_index),
    .dropped      (unit_dropped[0]),
    .renumbered   (sample_renumbered),
    .cleared      (sample_cleared),
    .tap_addr     (tap_addr),
    .tap_off      (tap_off),
    .stale_read   (stale_read)
  );

  // ---------------------------------------------------------------- units
  logic [UNITS-1:0][3:0][15:0] unit_value;
  tag_t                        unit_tag [UNITS];

  // Units are named by quadrant so that each quadrant can be placed as a region.
  for (genvar q = 0; q < 4; q++) begin : quadrant
    for (genvar r = 0; r < 4; r++) begin : unit
      localparam int U = 4 * q + r;

      logic [3:0][11:0] unit_sample;
      logic [3:0][11:0] unit_gain;
      logic [3:0][10:0] unit_addr;
      logic [3:0][7:0]  unit_frac;
      logic [3:0]       unit_off;

      for (genvar c = 0; c < 4; c++) begin : element
        localparam int E = dp_pkg::unit_element(U, c);
        assign unit_sample[c] = sample_data[E];
        assign unit_gain[c]   = cfg.gain[E];
        assign unit_addr[c]   = tap_addr[E];
        assign unit_frac[c]   = tap_frac[E];
        assign unit_off[c]    = tap_off[E];
      end

      dp_unit datapath_unit (
        .clk          (clk_dp),
        .rst          (rst_dp_quadrant[q]),
        .sample_valid (sample_valid),
        .sample_index (sample_index_copy[q]),
        .sample_data  (unit_sample),
        .gain         (unit_gain),
        .tap_addr     (unit_addr),
        .tap_frac     (unit_frac),
        .tap_off      (unit_off),
        .tap_tag      (guarded_tag),
        .value        (unit_value[U]),
        .value_tag    (unit_tag[U]),
        .dropped      (unit_dropped[U])
      );
    end
  end

  // ---------------------------------------------------------------- tree
  // The tag of unit 0 is used, the copies in the other units are removed in synthesis.
  tag_t lead_tag;
  tag_t tree_tag;

  assign lead_tag = unit_tag[0];

  // The framer takes the invalid flag of a frame from beam 3, so a beam that read an older
  // word passes its mark on to the later beams of its frame, gathered by beam index as in the
  // framer.
  logic frame_stale;

  always_ff @(posedge clk_dp) begin
    if (rst_dp)              frame_stale <= 1'b0;
    else if (lead_tag.valid) frame_stale <= (lead_tag.beam == 2'd0) ? stale_read
                                                                  : (frame_stale || stale_read);
  end

  always_comb begin
    tree_tag         = lead_tag;
    tree_tag.invalid = lead_tag.invalid || stale_read || (lead_tag.beam != 2'd0 && frame_stale);
  end

  partial_sum_tree tree (
    .clk        (clk_dp),
    .rst        (rst_dp),
    .shift      (cfg.shift),
    .unit_value (unit_value),
    .value_tag  (tree_tag),
    .beam_sum   (beam_sum),
    .beam_sat   (beam_sat),
    .beam_tag   (beam_tag)
  );

  // ---------------------------------------------------------------- saturation count
  // One count per frame that the framer forms with its saturation bit set. The
  // frame is gathered by beam index as in the framer, because the hold cycles
  // of a phase jump can split its beams with invalid cycles, and its valid flag
  // is that of beam 3.
  logic frame_clipped;
  logic count_frame;

  assign count_frame = beam_tag.valid && beam_tag.beam == 2'd3 && !beam_tag.invalid
                      && (frame_clipped || beam_sat);

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      frame_clipped       <= 1'b0;
      dp_stat.saturations <= '0;
    end else begin
      if (beam_tag.valid)
        frame_clipped <= (beam_tag.beam == 2'd0) ? beam_sat : (frame_clipped || beam_sat);
      if (count_frame && dp_stat.saturations != '1)
        dp_stat.saturations <= dp_stat.saturations + 16'd1;
    end
  end

endmodule
