// ============================================================================
// sdram_route.sv : mem on the committed SDRAM balls
// ============================================================================
module sdram_route (
  input  logic        refclk_sys,
  input  logic        trig,
  input  logic        reset_n,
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
  output logic        status_aligned,
  output logic        status_irq
);

  // REFCLK_SYS is taken as clk_mem at 100 MHz, so no PLL is needed. SD_CLK then leaves on the
  // same clock, which does not change the pin register paths.
  logic clk_mem;

  assign clk_mem = refclk_sys;

  // ---------------------------------------------------------------- resets
  logic [2:0] reset_sync;
  logic       rst_power, rst_mem, rst_dp_sync;

  always_ff @(posedge clk_mem) reset_sync <= {reset_sync[1:0], !reset_n};

  assign rst_power = reset_sync[2];

  // ---------------------------------------------------------------- stimulus from TRIG
  logic [95:0] stimulus;

  always_ff @(posedge clk_mem) stimulus <= {stimulus[94:0], trig};

  assign rst_mem     = stimulus[95];
  assign rst_dp_sync = stimulus[94];

  // ---------------------------------------------------------------- unit
  logic        fetch_done_toggle, buf_wr_en, table_pop, mem_ready;
  logic [10:0] buf_wr_addr;
  logic [71:0] buf_wr_data;
  logic [15:0] sd_dq_o, sd_dq_i, sd_dq_released;
  logic        sd_dq_oe;

  mem_top #(.POWER_UP_CYCLES(100)) mem (
    .clk_mem           (clk_mem),
    .clk_mem_shift     (clk_mem),
    .rst_mem           (rst_mem),
    .rst_power         (rst_power),
    .rst_dp_sync       (rst_dp_sync),
    .fetch_req_toggle  (stimulus[0]),
    .fetch_half        (stimulus[1]),
    .fetch_record      (stimulus[13:2]),
    .fetch_done_toggle (fetch_done_toggle),
    .buf_wr_en         (buf_wr_en),
    .buf_wr_addr       (buf_wr_addr),
    .buf_wr_data       (buf_wr_data),
    .table_valid       (stimulus[14]),
    .table_entry       (stimulus[79:15]),
    .table_pop         (table_pop),
    .mem_ready         (mem_ready),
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

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : dq_pad
    BBPD pad (.I(sd_dq_o[bit_index]), .T(sd_dq_released[bit_index]), .O(sd_dq_i[bit_index]), .B(sd_dq[bit_index]));
  end

  // ---------------------------------------------------------------- observed outputs
  logic [1:0] observed;

  always_ff @(posedge clk_mem)
    observed <= {^{buf_wr_en, buf_wr_addr, buf_wr_data}, fetch_done_toggle ^ table_pop ^ mem_ready};

  assign {status_irq, status_aligned} = observed;

endmodule
