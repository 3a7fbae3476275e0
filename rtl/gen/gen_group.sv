// ============================================================================
// gen_group.sv : delay generators of four elements by four beams
// ============================================================================
module gen_group
  import bf_pkg::*;
  import gen_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic                         clk,
  input  logic                         rst,
  input  bus_t                         bus,
  output logic [3:0][D_INT-1:0]        tap_addr,
  output logic [3:0][FRAC_BITS-1:0]    tap_frac,
  output logic [3:0]                   tap_off
);

  typedef struct packed {
    logic               off;
    logic [D_WIDTH-1:0] d;
    logic [S_WIDTH-1:0] s;
    logic [A_WIDTH-1:0] a;
  } state_t;

  // ---------------------------------------------------------------- group copy of the bus
  bus_t       local_bus;
  logic [3:0] hit;

  always_ff @(posedge clk) begin
    local_bus <= bus;
    for (int c = 0; c < 4; c++)
      hit[c] <= bus.load && bus.element == 6'(unit_element(GROUP, c));
    if (rst) begin
      local_bus.load <= 1'b0;
      local_bus.hold <= 1'b0;
      local_bus.step <= 1'b0;
      local_bus.swap <= 1'b0;
      hit            <= 4'd0;
    end
  end

  // ---------------------------------------------------------------- element accumulators
  // Each element keeps its four beams in a distributed RAM addressed by the
  // ring beam. The beam read in one cycle is stepped and written back to the
  // same word, so every beam comes round again four cycles later. The RAM
  // replaces four registers per state bit with one LUT site pair, which eases
  // the routing of the 256 generators.
  for (genvar c = 0; c < 4; c++) begin : element
    (* ram_style = "distributed" *)
    state_t                        state [4];
    (* ram_style = "distributed" *)
    logic [TURN_ON_BITS-1:0]       turn_on [4];
    logic [BEAMS-1:0][A_WIDTH-1:0] shadow;
    state_t                        last;
    logic [A_WIDTH-1:0]            second;
    logic                          off;
    state_t                        stepped;
    state_t                        loaded;
    logic                          initial_write;
    logic [D_INT-1:0]              delay_int;
    logic [FRAC_BITS-1:0]          delay_frac;

    assign last                    = state[local_bus.ring_beam];
    assign {delay_int, delay_frac} = last.d[D_WIDTH-1 : D_FRAC-FRAC_BITS];
    assign second                  = local_bus.swap ? shadow[local_bus.ring_beam] : last.a;

    // The count steps by one per sample from 0, so an equality and the kept
    // off bit give m < turn-on without a magnitude compare. The pair results
    // are kept, because without them synthesis spread the compare over about
    // 12 LUT4 and the group missed its size bound. The bit is kept as off,
    // because the interpolator takes it as an active-high synchronous reset.
    logic [TURN_ON_BITS-1:0] turn_on_read;
    logic [TURN_ON_BITS-1:0] count;
    (* keep *)
    logic [5:0]              pair_equal;

    assign turn_on_read = turn_on[local_bus.ring_beam];
    assign count        = {1'b0, local_bus.sample};
    for (genvar k = 0; k < 6; k++) begin : pair
      assign pair_equal[k] = turn_on_read[2*k +: 2] == count[2*k +: 2];
    end
    assign off = last.off && !(&pair_equal);

    assign stepped.off  = off;
    assign stepped.d    = last.d + D_WIDTH'(last.s);
    assign stepped.s    = last.s + S_WIDTH'($signed(second));
    assign stepped.a    = second;

    // initial message {turn-on, s0, d0}, d0 in 11.13; a is swapped in at sample 0
    assign loaded.off  = 1'b1;
    assign loaded.d    = {local_bus.data[23:0], 10'd0};
    assign loaded.s    = local_bus.data[47:24];
    assign loaded.a    = '0;

    assign initial_write = hit[c] && !local_bus.segment;

    // Nothing is written in the hold cycles after a phase jump, so each beam
    // stays on its slot phase.
    always_ff @(posedge clk) begin
      if (!local_bus.hold) begin
        if (initial_write)       state[local_bus.ring_beam] <= loaded;
        else if (local_bus.step) state[local_bus.ring_beam] <= stepped;
      end
      if (hit[c] && local_bus.segment) shadow <= local_bus.data;
    end

    always_ff @(posedge clk) begin
      if (initial_write && !local_bus.hold)
        turn_on[local_bus.ring_beam] <= local_bus.data[TURN_ON_LSB +: TURN_ON_BITS];
    end

    always_ff @(posedge clk) begin
      tap_addr[c] <= local_bus.line_base + delay_int;
      tap_frac[c] <= delay_frac;
      tap_off[c]  <= off;
    end

`ifndef SYNTHESIS
    // every initial message is written, and into the words of its own beam
    always @(posedge clk) begin
      if (!rst && initial_write)
        assert (!local_bus.hold && local_bus.ring_beam == local_bus.beam)
          else $error("group %0d element %0d: beam %0d message written at ring beam %0d, hold %0d",
                      GROUP, c, local_bus.beam, local_bus.ring_beam, local_bus.hold);
    end
`endif
  end

endmodule
