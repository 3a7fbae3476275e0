// ============================================================================
// adc_capture.sv : side frames into dp, arrival phase and retiming
// ============================================================================
module adc_capture #(
  parameter int LANES = 18
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [1:0]             phase_next,
  input  logic [1:0]             decision_edge,
  input  logic                   side_aligned,

  // held frames and their toggle, raw from the adc clock
  input  logic [LANES-1:0][23:0] frames,
  input  logic                   frame_toggle,

  output logic [LANES-1:0][23:0] retimed,
  output logic                   retimed_valid,
  output logic [1:0]             arrival_phase,
  output logic                   alarm,

  // take of the trigger slot after a phase move
  output logic                   repeat_take,
  output logic                   clear_take,
  output logic                   stale,
  output logic [3:1]             move_renumber
);

  // ---------------------------------------------------------------- slot phase
  // This side's own copy of the slot phase, equal to it in every cycle, so
  // that the window enables of the frame registers stay on this side of the
  // die (flow.mk keeps every register named *_copy through synthesis).
  logic [1:0] phase_copy;
  logic [1:0] phase;

  always_ff @(posedge clk) phase_copy <= phase_next;

  assign phase = phase_copy;

  // ---------------------------------------------------------------- arrival
  // The frames change once per slot and are taken two to three dp cycles
  // after their toggle, so their routed delay must stay below 10 ns.
  // The toggle is reset only with the side's word clock, so it can stop at
  // either level. The synchronizer runs through a dp reset and toggle_seen
  // follows it, so leaving the reset is never taken as an arrival.
  logic toggle_sync;
  logic toggle_seen;
  logic arrive;

  sync_bit toggle_synchronizer (.clk(clk), .rst(1'b0), .d(frame_toggle), .q(toggle_sync));

  always_ff @(posedge clk) toggle_seen <= toggle_sync;

  assign arrive = toggle_sync ^ toggle_seen;

  // ---------------------------------------------------------------- phase move
  // A trigger on another phase cuts the slot to phase + 1 cycles. The take of the trigger slot
  // must read the window that it would read had the new phase always been there. When the last
  // arrival lies further ahead of the next close on the new phase than the cut is long, the new
  // phase numbers every sample one higher, and that take repeats the sample before it. A cut
  // slot that closed a window then repeats it by force and skips the next close. Otherwise the
  // take needs the next frame, and a cut slot without a close cannot give it, so the sample is
  // cleared and the window closes at the take.
  logic       move;
  logic       renumber;
  logic       cut_closed;
  logic       skip_close;

  // cut_phase is the phase of the trigger cycle, one less than the cut
  function automatic logic renumbers(input logic [1:0] edge_phase, input logic [1:0] arrival,
                                     input logic [1:0] cut_phase);
    logic [1:0] close_distance;
    close_distance = edge_phase + cut_phase - arrival;
    return close_distance > cut_phase;
  endfunction

  assign move       = phase_next == 2'd0 && phase != 2'd3;
  assign renumber   = renumbers(decision_edge, arrival_phase, phase);
  assign cut_closed = decision_edge <= phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      skip_close    <= 1'b0;
      repeat_take   <= 1'b0;
      clear_take    <= 1'b0;
      stale         <= 1'b0;
    end else begin
      if (move)                        skip_close <= cut_closed && renumber;
      else if (phase == decision_edge) skip_close <= 1'b0;
      repeat_take   <= move && cut_closed && renumber;
      clear_take    <= move && !cut_closed && !renumber;
      stale         <= move && (renumber || !cut_closed) && side_aligned;
    end
  end

  // ---------------------------------------------------------------- verdict for the slot timer
  // The slot timer takes a move onto a grid two cycles off as back exactly when this side
  // renumbers it. The verdict of every cut is registered from the arrival tick that the next
  // cycle holds, so it equals that of the handover in the trigger cycle. A DECISION_EDGE write
  // reaches it one cycle late.
  logic [1:0] arrival_next;

  assign arrival_next = rst ? 2'd0 : arrive ? phase : arrival_phase;

  always_ff @(posedge clk)
    for (int cut = 1; cut <= 3; cut++)
      move_renumber[cut] <= renumbers(decision_edge, arrival_next, 2'(cut - 1));

  // ---------------------------------------------------------------- capture
  // The frame words carry no reset: they are used only with retimed_valid,
  // which is set only at a window close after an arrival has loaded them.
  logic [LANES-1:0][23:0] captured;
  logic                   captured_fresh;
  logic [1:0]             arrivals;
  logic                   window_close;
  logic                   alarm_tick;
  logic                   alarm_seen;

  assign window_close = phase == decision_edge && !skip_close || clear_take;
  assign alarm_tick   = phase == decision_edge || phase == decision_edge - 2'd1;

  always_ff @(posedge clk) begin
    if (arrive) captured <= frames;
    if (rst) begin
      captured_fresh <= 1'b0;
      arrivals       <= '0;
      arrival_phase  <= '0;
      alarm_seen     <= 1'b0;
    end else begin
      if (arrive) arrival_phase <= phase;

      // A frame arriving on the closing tick already belongs to the next window.
      if (window_close) begin
        captured_fresh <= arrive;
        arrivals       <= {1'b0, arrive};
        alarm_seen     <= arrive && alarm_tick;
      end else begin
        if (arrive) captured_fresh <= 1'b1;
        if (arrive && arrivals != 2'd3) arrivals <= arrivals + 2'd1;
        if (arrive && alarm_tick)       alarm_seen <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- retime at the decision edge
  // A window without a frame raises the alarm only when a later window holds
  // one. The frames also stop when an AFE enters standby, some dp cycles before
  // the wake controller sees the clock go and stops trusting the side.
  logic missing;

  always_ff @(posedge clk) begin
    if (window_close) retimed <= captured;
    if (rst) begin
      retimed_valid <= 1'b0;
      alarm         <= 1'b0;
      missing       <= 1'b0;
    end else if (window_close) begin
      retimed_valid <= side_aligned && captured_fresh && arrivals == 2'd1;
      alarm         <= side_aligned && (alarm_seen || arrivals > 2'd1 || (missing && arrivals != 2'd0));
      missing       <= side_aligned && arrivals == 2'd0;
    end
  end

endmodule
