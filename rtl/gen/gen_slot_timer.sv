// ============================================================================
// gen_slot_timer.sv : TRIG capture, slot phase and slot counter
// ============================================================================
module gen_slot_timer (
  input  logic        clk,
  input  logic        rst,
  input  logic        trig_in,
  output logic [1:0]  phase,
  output logic [1:0]  phase_next,
  output logic [15:0] slot,
  output logic        trigger,
  output logic [1:0]  skew,
  output logic        phase_error
);

  // ---------------------------------------------------------------- TRIG capture
  // Both flops reset high, so a TRIG still high when rst ends is not an edge. It is
  // taken only after it has been seen low, because its REFCLK edge was never seen.
  logic trig_pin;
  logic trig_last;
  logic rise;

  always_ff @(posedge clk) begin
    if (rst) begin
      trig_pin  <= 1'b1;
      trig_last <= 1'b1;
    end else begin
      trig_pin  <= trig_in;
      trig_last <= trig_pin;
    end
  end

  assign rise = trig_pin & ~trig_last;

  // ---------------------------------------------------------------- phase and slot
  // The first trigger after reset sets the phase without an error, because
  // the free-running phase has no relation to REFCLK until then. Every later
  // move gives one phase_error pulse. phase_next is the value phase takes at
  // the next edge, so that a unit far from here can hold its own copy of phase
  // in a register of its own, equal to phase in every cycle.
  logic locked;

  always_comb begin
    if (rst || rise) phase_next = 2'd0;
    else             phase_next = phase + 2'd1;
  end

  always_ff @(posedge clk) begin
    phase <= phase_next;
    if (rst) begin
      slot        <= '0;
      trigger     <= 1'b0;
      skew        <= 2'd0;
      locked      <= 1'b0;
      phase_error <= 1'b0;
    end else begin
      trigger     <= rise;
      skew        <= rise ? phase + 2'd1 : 2'd0;
      phase_error <= rise && locked && phase != 2'd3;
      if (rise) begin
        slot   <= slot + 16'd1;
        locked <= 1'b1;
      end else begin
        if (phase == 2'd3) slot <= slot + 16'd1;
      end
    end
  end

endmodule
