// ============================================================================
// bf_top.sv : beamformer module top level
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

  import bf_pkg::*;

  // ---------------------------------------------------------------- clocks and resets
  logic clk_dp, clk_mem, clk_mem_shift, clk_link, eclk_link;
  logic rst_cfg, rst_dp, rst_mem, rst_link, rst_mem_in_dp, rst_dp_in_mem, rst_power;
  logic pll_sys_lost, pll_link_lost;
  logic sys_unlocked_in_mem, sys_loss_long_in_mem;
  logic link_reset_now, link_reset_request;
  logic [4:0] command;
  logic [RST_DP_UNITS-1:0] rst_dp_unit;

  clock_reset clocks (
    .refclk_sys    (refclk_sys),
    .refclk_link   (refclk_link),
    .reset_n       (reset_n),
    .command       (command),
    .clk_dp        (clk_dp),
    .clk_mem       (clk_mem),
    .clk_mem_shift (clk_mem_shift),
    .clk_link      (clk_link),
    .eclk_link     (eclk_link),
    .rst_cfg       (rst_cfg),
    .rst_dp        (rst_dp),
    .rst_dp_unit   (rst_dp_unit),
    .rst_mem       (rst_mem),
    .rst_link      (rst_link),
    .link_reset_now     (link_reset_now),
    .link_reset_request (link_reset_request),
    .rst_mem_in_dp (rst_mem_in_dp),
    .rst_dp_in_mem (rst_dp_in_mem),
    .rst_power     (rst_power),
    .sys_unlocked_in_mem  (sys_unlocked_in_mem),
    .sys_loss_long_in_mem (sys_loss_long_in_mem),
    .pll_sys_lost  (pll_sys_lost),
    .pll_link_lost (pll_link_lost)
  );

  // ---------------------------------------------------------------- shared nets
  cfg_t       cfg;
  gen_stat_t  gen_stat;
  adc_stat_t  adc_stat;
  adc_stat_t  adc_stat_host;
  dp_stat_t   dp_stat;
  link_stat_t link_stat;

  logic [1:0]  phase;
  logic [1:0]  phase_next;
  logic [15:0] slot;
  logic [15:0] line_slot;
  logic [15:0] index_offset;
  logic [3:1]  move_renumber;

  logic                                  sample_valid;
  logic [15:0]                           sample_index;
  logic [3:0][10:0]                      sample_index_copy;
  logic                                  sample_stale;
  logic                                  sample_renumbered;
  logic                                  sample_cleared;
  logic [ELEMENTS-1:0][SAMPLE_BITS-1:0]  sample_data;

  logic [ELEMENTS-1:0][10:0]             tap_addr;
  logic [ELEMENTS-1:0][FRAC_BITS-1:0]    tap_frac;
  logic [ELEMENTS-1:0]                   tap_off;
  tag_t                                  tap_tag;

  logic [15:0] beam_sum;
  logic        beam_sat;
  tag_t        beam_tag;

  logic        evt_we;
  logic [9:0]  evt_addr;
  logic [35:0] evt_wdata;

  logic        fetch_req_toggle;
  logic        fetch_half;
  logic [11:0] fetch_record;
  logic        fetch_done_toggle;

  logic        buf_wr_en;
  logic [10:0] buf_wr_addr;
  logic [71:0] buf_wr_data;

  // a net, so that the top-level testbench can force it in Icarus too
  wire         table_valid;
  logic [64:0] table_entry;
  logic        table_pop;
  logic        fifo_valid;
  logic [64:0] fifo_entry;
  logic        fifo_pop;
  logic        mem_ready;
  logic        table_lost_toggle;
  logic        table_trusted;

  // ---------------------------------------------------------------- ADC receive and wake
  // One ECLKSYNCB per side behind the bridge: nextpnr feeds both banks of a side from it and
  // cannot place a second ECLKSYNCB on the same bridge.
  adc_top #(
    .SECOND_BANK_LEFT  ('0),
    .SECOND_BANK_RIGHT ('0)
  ) adc (
    .adc_lane      (adc_d),
    .bclk_l        (bclk_l),
    .fclk_l        (fclk_l),
    .bclk_r        (bclk_r),
    .fclk_r        (fclk_r),
    .clk_dp        (clk_dp),
    .rst_dp        (rst_dp_unit[RST_DP_ADC]),
    .rst_dp_left   (rst_dp_unit[RST_DP_LEFT]),
    .rst_dp_right  (rst_dp_unit[RST_DP_RIGHT]),
    .rst_cfg       (rst_cfg),
    .cfg           (cfg),
    .command       (command),
    .phase         (phase),
    .phase_next    (phase_next),
    .slot          (slot),
    .sample_valid  (sample_valid),
    .sample_index  (sample_index),
    .sample_index_copy (sample_index_copy),
    .sample_stale  (sample_stale),
    .sample_renumbered (sample_renumbered),
    .sample_cleared (sample_cleared),
    .sample_data   (sample_data),
    .adc_stat      (adc_stat),
    .move_renumber (move_renumber),
    .afe_sclk      (afe_sclk),
    .afe_sdata     (afe_sdata),
    .afe_cs_n      (afe_cs_n)
  );

  // ---------------------------------------------------------------- events, coefficients, generators
  gen_top gen (
    .clk_dp            (clk_dp),
    .rst_dp            (rst_dp_unit[RST_DP_GEN]),
    .rst_mem_sync      (rst_mem_in_dp),
    .trig_in           (trig),
    .move_renumber     (move_renumber),
    .cfg               (cfg),
    .table_trusted     (table_trusted),
    .evt_we            (evt_we),
    .evt_addr          (evt_addr),
    .evt_wdata         (evt_wdata),
    .phase             (phase),
    .phase_next        (phase_next),
    .slot              (slot),
    .line_slot         (line_slot),
    .index_offset      (index_offset),
    .tap_addr          (tap_addr),
    .tap_frac          (tap_frac),
    .tap_off           (tap_off),
    .tap_tag           (tap_tag),
    .gen_stat          (gen_stat),
    .fetch_req_toggle  (fetch_req_toggle),
    .fetch_half        (fetch_half),
    .fetch_record      (fetch_record),
    .fetch_done_toggle (fetch_done_toggle),
    .clk_mem           (clk_mem),
    .buf_wr_en         (buf_wr_en),
    .buf_wr_addr       (buf_wr_addr),
    .buf_wr_data       (buf_wr_data)
  );

  // ---------------------------------------------------------------- frames while the lanes train
  // A tap reads samples up to LATENCY plus the largest delay excess (under 64) slots old, so
  // frames stay invalid until the lanes have been aligned for that long.
  logic [12:0] aligned_slots;
  logic        data_trusted;
  tag_t        tap_tag_checked;

  always_ff @(posedge clk_dp) begin
    if (rst_dp || !adc_stat.aligned)                aligned_slots <= '0;
    else if (phase == 2'd3 && !aligned_slots[12])   aligned_slots <= aligned_slots + 13'd1;
  end

  always_ff @(posedge clk_dp) begin
    if (rst_dp) data_trusted <= 1'b0;
    else        data_trusted <= aligned_slots >= 13'(cfg.latency) + 13'd64;
  end

  always_comb begin
    tap_tag_checked         = tap_tag;
    tap_tag_checked.invalid = tap_tag.invalid || !data_trusted || !table_trusted;
  end

  // ---------------------------------------------------------------- delay lines, interpolators, tree
  datapath_top datapath (
    .clk_dp          (clk_dp),
    .rst_dp          (rst_dp_unit[RST_DP_DATA]),
    .rst_dp_quadrant (rst_dp_unit[RST_DP_QUAD +: 4]),
    .cfg          (cfg),
    .sample_valid (sample_valid),
    .sample_index (sample_index),
    .sample_index_copy (sample_index_copy),
    .sample_stale (sample_stale),
    .sample_renumbered (sample_renumbered),
    .sample_cleared (sample_cleared),
    .index_offset (index_offset),
    .sample_data  (sample_data),
    .tap_addr     (tap_addr),
    .tap_frac     (tap_frac),
    .tap_off      (tap_off),
    .tap_tag      (tap_tag_checked),
    .beam_sum     (beam_sum),
    .beam_sat     (beam_sat),
    .beam_tag     (beam_tag),
    .dp_stat      (dp_stat)
  );

  // ---------------------------------------------------------------- output link
  // The link puts the first bit of ring slot s on the pins 45 ns after the dp edge that opens
  // slot s, which is itself 25 ns after REFCLK edge s. Each frame is therefore written one ring
  // slot early, so that the frame of slot t + m + LATENCY starts 20 ns after that REFCLK edge,
  // inside its own link slot.
  tag_t link_tag;

  always_comb begin
    link_tag      = beam_tag;
    link_tag.slot = beam_tag.slot - 16'd1;
  end

  link_top link (
    .clk_dp    (clk_dp),
    .rst_dp    (rst_dp_unit[RST_DP_LINK]),
    .phase     (phase),
    .phase_next (phase_next),
    .slot      (line_slot),
    .cfg       (cfg),
    .beam_sum  (beam_sum),
    .beam_sat  (beam_sat),
    .beam_tag  (link_tag),
    .clk_link  (clk_link),
    .eclk_link (eclk_link),
    .link_reset_now     (link_reset_now),
    .link_reset_request (link_reset_request),
    .rst_link  (rst_link),
    .link_d    (link_d),
    .link_clk  (link_clk),
    .link_stat  (link_stat),
    .grid_phase (),
    .grid_alarm ()
  );

  // ---------------------------------------------------------------- SDRAM and fetch
  // The stream FIFO's block RAM output crosses the die to the SDRAM controller, so a register
  // stage sits between them (the routed run missed 100 MHz on that path by 0.07 ns).
  // The stage is flushed with the FIFO's read end, and dp counts its words as FIFO contents
  // until mem takes them, so a flush that loses them sets the dropped flag.
  logic table_flush;

  stream_register #(.WIDTH(65)) table_stage (
    .clk       (clk_mem),
    .rst       (table_flush),
    .in_valid  (fifo_valid),
    .in_data   (fifo_entry),
    .in_pop    (fifo_pop),
    .out_valid (table_valid),
    .out_data  (table_entry),
    .out_pop   (table_pop)
  );

  logic [15:0] sd_dq_o, sd_dq_i, sd_dq_released;

  // The testbench reads the enable, synthesis removes it.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        sd_dq_oe;
  /* verilator lint_on UNUSEDSIGNAL */

  mem_top mem (
    .clk_mem           (clk_mem),
    .clk_mem_shift     (clk_mem_shift),
    .rst_mem           (rst_mem),
    .rst_power         (rst_power),
    .rst_dp_sync       (rst_dp_in_mem),
    .sys_unlocked      (sys_unlocked_in_mem),
    .sys_loss_long     (sys_loss_long_in_mem),
    .fetch_req_toggle  (fetch_req_toggle),
    .fetch_half        (fetch_half),
    .fetch_record      (fetch_record),
    .fetch_done_toggle (fetch_done_toggle),
    .buf_wr_en         (buf_wr_en),
    .buf_wr_addr       (buf_wr_addr),
    .buf_wr_data       (buf_wr_data),
    .table_valid       (table_valid),
    .table_entry       (table_entry),
    .table_pop         (table_pop),
    .mem_ready         (mem_ready),
    .table_lost_toggle (table_lost_toggle),
    .sd_clk            (sd_clk),
    .sd_cke            (sd_cke),
    .sd_cs_n           (sd_cs_n),
    .sd_ras_n          (sd_ras_n),
    .sd_cas_n          (sd_cas_n),
    .sd_we_n           (sd_we_n),
    .sd_ba             (sd_ba),
    .sd_a              (sd_a),
    .sd_dqm            (sd_dqm),
    .sd_dq_o           (sd_dq_o),
    .sd_dq_released    (sd_dq_released),
    .sd_dq_oe          (sd_dq_oe),
    .sd_dq_i           (sd_dq_i)
  );

  // SDRAM data pads
  // Synthesis drives the T input of each pad straight from its release register, so that
  // nextpnr can place the register in the I/O cell. A tristate assign would put an inverter LUT
  // in front of T. BBPD keeps the pull-down that a pad without a pull mode gets by default.
`ifdef VERILATOR
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : sd_dq_pad
    assign sd_dq[bit_index] = sd_dq_released[bit_index] ? 1'bz : sd_dq_o[bit_index];
  end
  assign sd_dq_i = sd_dq;
`elsif __ICARUS__
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : sd_dq_pad
    assign sd_dq[bit_index] = sd_dq_released[bit_index] ? 1'bz : sd_dq_o[bit_index];
  end
  assign sd_dq_i = sd_dq;
`else
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : sd_dq_pad
    BBPD pad (.I(sd_dq_o[bit_index]), .T(sd_dq_released[bit_index]), .O(sd_dq_i[bit_index]), .B(sd_dq[bit_index]));
  end
`endif

  // ---------------------------------------------------------------- host port and registers
  logic [3:0] host_io_o, host_io_i;
  logic       host_io_oe;

  host_top host (
    .host_sck      (host_sck),
    .host_cs_n     (host_cs_n),
    .host_io_o     (host_io_o),
    .host_io_oe    (host_io_oe),
    .host_io_i     (host_io_i),
    .clk_dp        (clk_dp),
    .rst_dp        (rst_dp_unit[RST_DP_HOST]),
    .rst_cfg       (rst_cfg),
    .clk_mem       (clk_mem),
    .rst_mem       (rst_mem),
    .cfg           (cfg),
    .command       (command),
    .gen_stat      (gen_stat),
    .adc_stat      (adc_stat_host),
    .dp_stat       (dp_stat),
    .link_stat     (link_stat),
    .pll_sys_lost  (pll_sys_lost),
    .pll_link_lost (pll_link_lost),
    .evt_we        (evt_we),
    .evt_addr      (evt_addr),
    .evt_wdata     (evt_wdata),
    .mem_ready     (mem_ready),
    .table_lost_toggle (table_lost_toggle),
    .table_trusted (table_trusted),
    .table_valid   (fifo_valid),
    .table_entry   (fifo_entry),
    .table_pop     (fifo_pop),
    .table_release (table_pop),
    .table_flush   (table_flush),
    .status_irq    (status_irq)
  );

  assign host_io   = host_io_oe ? host_io_o : 4'hz;
  assign host_io_i = host_io;

  assign status_aligned = adc_stat.aligned;

  // ---------------------------------------------------------------- capture alarms before a TRIG
  // After a dp reset the slot phase runs free until the first TRIG, so a capture phase measured
  // against it means nothing; the alarms reach the host only once a TRIG has set the phase.
  // The samples reset high, as in gen_slot_timer, so a TRIG already high at the release is no edge.
  logic [1:0] trig_sample;
  logic       phase_set;

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      trig_sample <= '1;
      phase_set   <= 1'b0;
    end else begin
      trig_sample <= {trig_sample[0], trig};
      if (trig_sample == 2'b01) phase_set <= 1'b1;
    end
  end

  always_comb begin
    adc_stat_host             = adc_stat;
    adc_stat_host.alarm_left  = adc_stat.alarm_left  && phase_set;
    adc_stat_host.alarm_right = adc_stat.alarm_right && phase_set;
  end

endmodule
