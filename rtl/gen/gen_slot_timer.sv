// ============================================================================
// gen_slot_timer.sv : TRIG capture, slot phase and slot counter
// ============================================================================
module gen_slot_timer (
  input  logic        clk,
  input  logic        rst,
  input  logic        trig_in,
  input  logic [3:1]  move_renumber,
  output logic [1:0]  phase,
  output logic [1:0]  phase_next,
  output logic [15:0] slot,
  output logic [15:0] line_slot,
  output logic [15:0] index_offset,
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
  //
  // slot steps at every trigger and numbers the samples. line_slot counts REFCLK
  // edges for the lines and the link, and holds at a move back, because the
  // trigger slot of such a move opens on the REFCLK edge of the cut slot.
  logic              locked;
  logic signed [2:0] grid;
  logic signed [3:0] landing;
  logic [1:0]        move;
  logic              back;

  always_comb begin
    if (rst || rise) phase_next = 2'd0;
    else             phase_next = phase + 2'd1;
  end

  // ---------------------------------------------------------------- move direction
  // grid is the offset of the slot grid from that of the first trigger, in dp cycles
  // from -2 to 2, late positive. A move of s cycles is taken as the shorter of s back
  // and 4 - s forward, so TRIG is on its nearest REFCLK edge. A move onto the grid two
  // cycles off follows the left ADC side, back exactly when its handover renumbers,
  // because the samples written there are numbered by their arrival tick. The grid keeps
  // the sign of that choice for the move off it.
  assign move    = phase + 2'd1;
  assign landing = grid + $signed({2'b00, move});
  assign back    = landing < 4'sd2 || landing == 4'sd2 && move_renumber[move];

  always_ff @(posedge clk) begin
    phase <= phase_next;
    if (rst) begin
      slot         <= '0;
      line_slot    <= '0;
      index_offset <= '0;
      trigger      <= 1'b0;
      skew         <= 2'd0;
      locked       <= 1'b0;
      grid         <= '0;
      phase_error  <= 1'b0;
    end else begin
      trigger     <= rise;
      skew        <= rise ? move : 2'd0;
      phase_error <= rise && locked && phase != 2'd3;
      if (rise) begin
        slot   <= slot + 16'd1;
        locked <= 1'b1;
        if (!locked) begin
          grid      <= '0;
          line_slot <= line_slot + 16'd1;
        end else if (phase == 2'd3) begin
          line_slot <= line_slot + 16'd1;
        end else if (back) begin
          grid         <= landing[2:0];
          index_offset <= index_offset + 16'd1;
        end else begin
          grid      <= 3'(landing - 4'sd4);
          line_slot <= line_slot + 16'd1;
        end
      end else if (phase == 2'd3) begin
        slot      <= slot + 16'd1;
        line_slot <= line_slot + 16'd1;
      end
    end
  end

endmodule
