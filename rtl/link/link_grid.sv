// ============================================================================
// link_grid.sv : dp slot grid measurement in the link domain
// ============================================================================
module link_grid #(
  parameter int DECISION = 2
) (
  input  logic        clk_link,
  input  logic        rst_link,
  input  logic [5:0]  grid_gray,
  input  logic [11:0] grid_epoch,
  input  logic        grid_move,
  output logic        measure_valid,
  output logic [15:0] measure_slot,
  output logic [3:0]  measure_half,
  output logic [2:0]  measure_phase,
  output logic        measure_alarm,
  output logic        grid_break
);

  // Transitions of the dp count 47 -> 48 .. 54 -> 55 (slots 12 and 13 of
  // each 16-slot epoch) are timed. Edge DECISION and DECISION + 4 give the
  // half link cycle of the slot 12 boundary.
  localparam logic [5:0] FIRST_COUNT = 6'd48;
  localparam logic [5:0] DECISION_CEIL = 6'((DECISION * 15 + 3) / 4);

  // ---------------------------------------------------------------- synchronizers
  logic [5:0]  gray_sync;
  logic [11:0] epoch_sync;

  sync_bit #(.WIDTH(6))  gray_synchronizer (
    .clk(clk_link), .rst(rst_link), .d(grid_gray), .q(gray_sync));

  sync_bit #(.WIDTH(12)) epoch_synchronizer (
    .clk(clk_link), .rst(rst_link), .d(grid_epoch), .q(epoch_sync));

  // grid_move lasts one dp cycle, longer than a link cycle, so it is always sampled.
  logic move_sync;

  sync_bit move_synchronizer (
    .clk(clk_link), .rst(rst_link), .d(grid_move), .q(move_sync));

  // ---------------------------------------------------------------- count decode
  logic [5:0] count_decoded;
  logic [5:0] count_now;
  logic       count_changed;
  logic       count_stepped;
  logic [1:0] count_still;

  always_comb begin
    for (int i = 0; i < 6; i++) count_decoded[i] = ^(gray_sync >> i);
  end

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      count_now     <= '0;
      count_changed <= 1'b0;
      count_stepped <= 1'b0;
    end else begin
      count_now     <= count_decoded;
      count_changed <= count_decoded != count_now;
      count_stepped <= count_decoded == count_now + 6'd1;
    end
  end

  // ---------------------------------------------------------------- grid break
  // A dp count value lasts 1.875 link cycles, so it is seen on one or two
  // samples, or three with jitter at both of its edges. A jump or a fourth
  // equal sample means a TRIG phase move, a dp reset or a stopped clk_dp.
  // A phase move is also flagged by grid_move, which arrives one or two link
  // cycles before the jump and gives the blanking of the serializer its margin.
  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      count_still <= '0;
      grid_break  <= 1'b0;
    end else begin
      if (count_decoded != count_now)   count_still <= '0;
      else if (count_still != 2'd3)     count_still <= count_still + 1'b1;
      grid_break <= move_sync
                 || (count_decoded != count_now && count_decoded != count_now + 6'd1)
                 || (count_decoded == count_now && count_still == 2'd2);
    end
  end

  // The epoch is held data, sampled as each window opens, twelve slots after
  // it last changed, so the first window after any reset carries its own.
  logic [11:0] epoch_held;

  always_ff @(posedge clk_link) begin
    if (rst_link)
      epoch_held <= '0;
    else if (count_changed && count_stepped && count_now == FIRST_COUNT)
      epoch_held <= epoch_sync;
  end

  // ---------------------------------------------------------------- edge stamps
  logic [3:0] tick;
  logic [3:0] stamp [8];
  logic [3:0] next_index;
  logic       stamps_done;
  logic       step_expected;

  assign step_expected = count_stepped && count_now[5:3] == FIRST_COUNT[5:3]
                      && count_now[2:0] == next_index[2:0];

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      tick        <= '0;
      next_index  <= '0;
      stamps_done <= 1'b0;
    end else begin
      tick        <= tick + 1'b1;
      stamps_done <= 1'b0;
      if (count_changed) begin
        if (count_stepped && count_now == FIRST_COUNT) begin
          next_index <= 4'd1;
        end else if (next_index != 4'd0 && step_expected) begin
          next_index  <= (next_index == 4'd7) ? 4'd0 : next_index + 1'b1;
          stamps_done <= next_index == 4'd7;
        end else begin
          next_index <= 4'd0;
        end
      end
    end
  end

  always_ff @(posedge clk_link) begin
    if (count_changed && next_index[2:0] == count_now[2:0])
      stamp[count_now[2:0]] <= tick;
  end

  // ---------------------------------------------------------------- stage A
  // Each dp slot edge k and k + 4 are 7.5 link cycles apart, so their stamps
  // differ by 7 or 8 and the extra cycle says in which half of a link cycle
  // edge k fell. The stamp differences are registered first, so elapsed is
  // taken one cycle further ahead to stay measured from stage A. Each
  // spacing is judged alone before the register and the verdicts are joined
  // after it.
  logic [3:0]  half_bit;
  logic [10:0] spacing_ok;
  logic [3:0]  elapsed;
  logic        done_0;
  logic [3:0]  half_bit_0;
  logic [10:0] spacing_ok_0;
  logic [3:0] elapsed_0;
  logic [5:0] position_a;
  logic       valid_a;
  logic [3:0] halves_a;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      half_bit[k]   = (stamp[k+4] - stamp[k]) == 4'd8;
      spacing_ok[k] = (stamp[k+4] - stamp[k]) == 4'd7 || (stamp[k+4] - stamp[k]) == 4'd8;
    end
    for (int m = 0; m < 7; m++)
      spacing_ok[m+4] = (stamp[m+1] - stamp[m]) == 4'd1 || (stamp[m+1] - stamp[m]) == 4'd2;
    // half cycles from the slot 12 frame start to the word two cycles past stage A
    elapsed = tick + 4'd3 - stamp[DECISION+4];
  end

  always_ff @(posedge clk_link) begin
    if (rst_link) done_0 <= 1'b0;
    else          done_0 <= stamps_done && !grid_break;
    half_bit_0   <= half_bit;
    spacing_ok_0 <= spacing_ok;
    elapsed_0    <= elapsed;
  end

  always_ff @(posedge clk_link) begin
    if (rst_link) valid_a <= 1'b0;
    else          valid_a <= done_0 && &spacing_ok_0 && !grid_break;
    position_a <= 6'd15 + 6'(half_bit_0[DECISION]) + DECISION_CEIL + {1'b0, elapsed_0, 1'b0};
    halves_a   <= half_bit_0;
  end

  // ---------------------------------------------------------------- stage B
  logic [1:0] frames_b;
  logic [3:0] rest_b;
  logic [2:0] phase_b;

  always_comb begin
    if (position_a >= 6'd45)      begin frames_b = 2'd3; rest_b = 4'(position_a - 6'd45); end
    else if (position_a >= 6'd30) begin frames_b = 2'd2; rest_b = 4'(position_a - 6'd30); end
    else if (position_a >= 6'd15) begin frames_b = 2'd1; rest_b = 4'(position_a - 6'd15); end
    else                          begin frames_b = 2'd0; rest_b = position_a[3:0];    end
    unique case (halves_a)
      4'b1110: phase_b = 3'd0;
      4'b1100: phase_b = 3'd1;
      4'b1000: phase_b = 3'd2;
      4'b0000: phase_b = 3'd3;
      4'b0001: phase_b = 3'd4;
      4'b0011: phase_b = 3'd5;
      4'b0111: phase_b = 3'd6;
      default: phase_b = 3'd7;
    endcase
  end

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      measure_valid <= 1'b0;
      measure_phase <= '0;
      measure_alarm <= 1'b0;
    end else begin
      measure_valid <= valid_a && !grid_break;
      if (valid_a) begin
        measure_phase <= phase_b;
        measure_alarm <= phase_b == 3'(DECISION + 7) || phase_b == 3'(DECISION)
                      || phase_b == 3'(DECISION + 3) || phase_b == 3'(DECISION + 4);
      end
    end
    measure_slot <= {epoch_held, 2'd3, frames_b};
    measure_half <= rest_b;
  end

endmodule
