// ============================================================================
// gen_top.sv : slot timer, sequencers and 16 delay generator groups
// ============================================================================
module gen_top
  import bf_pkg::*;
  import gen_pkg::*;
(
  input  logic                                clk_dp,
  input  logic                                rst_dp,
  input  logic                                rst_mem_sync,
  input  logic                                trig_in,
  input  logic [3:1]                          move_renumber,
  input  cfg_t                                cfg,
  input  logic                                table_trusted,
  input  logic                                evt_we,
  input  logic [9:0]                          evt_addr,
  input  logic [35:0]                         evt_wdata,

  output logic [1:0]                          phase,
  output logic [1:0]                          phase_next,
  output logic [15:0]                         slot,
  output logic [15:0]                         line_slot,
  output logic [15:0]                         index_offset,
  output logic [ELEMENTS-1:0][D_INT-1:0]      tap_addr,
  output logic [ELEMENTS-1:0][FRAC_BITS-1:0]  tap_frac,
  output logic [ELEMENTS-1:0]                 tap_off,
  output tag_t                                tap_tag,
  output gen_stat_t                           gen_stat,

  output logic                                fetch_req_toggle,
  output logic                                fetch_half,
  output logic [11:0]                         fetch_record,
  input  logic                                fetch_done_toggle,

  input  logic                                clk_mem,
  input  logic                                buf_wr_en,
  input  logic [10:0]                         buf_wr_addr,
  input  logic [71:0]                         buf_wr_data
);

  bus_t bus [4];

  gen_sequencer sequencer (
    .clk_dp            (clk_dp),
    .rst_dp            (rst_dp),
    .rst_mem_sync      (rst_mem_sync),
    .trig_in           (trig_in),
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
    .bus               (bus),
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

  // groups are named by quadrant so that each quadrant can be placed as a region
  for (genvar q = 0; q < 4; q++) begin : quadrant
    for (genvar r = 0; r < 4; r++) begin : group
      localparam int U = 4 * q + r;

      logic [3:0][D_INT-1:0]     group_addr;
      logic [3:0][FRAC_BITS-1:0] group_frac;
      logic [3:0]                group_off;

      gen_group #(.GROUP(U)) generators (
        .clk      (clk_dp),
        .rst      (rst_dp),
        .bus      (bus[q]),
        .tap_addr (group_addr),
        .tap_frac (group_frac),
        .tap_off  (group_off)
      );

      for (genvar c = 0; c < 4; c++) begin : element
        assign tap_addr[unit_element(U, c)] = group_addr[c];
        assign tap_frac[unit_element(U, c)] = group_frac[c];
        assign tap_off[unit_element(U, c)]  = group_off[c];
      end
    end
  end

endmodule
