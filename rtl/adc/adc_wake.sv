// ============================================================================
// adc_wake.sv : AFE wake, clock sync and lane training control
// ============================================================================
module adc_wake #(
  parameter int LOSS_CYCLES   = 16,
  parameter int SETTLE_CYCLES = 160,
  parameter int STEP_CYCLES   = 8,
  parameter int DRAIN_CYCLES  = 64,
  parameter int CYCLES_PER_US = 80
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               rst_cfg,
  input  bf_pkg::cfg_t       cfg,
  input  logic [4:0]         command,

  // side status, raw from the adc clocks
  input  logic               heartbeat_left,
  input  logic               heartbeat_right,
  input  logic               aligned_left,
  input  logic               aligned_right,
  input  logic [17:0]        failed_left,
  input  logic [13:0]        failed_right,

  // side control, one set per side
  output logic [1:0]         eclk_stop,
  output logic [1:0]         divider_reset,
  output logic [1:0]         fabric_reset,
  output logic               train,

  // status
  output logic               clock_left,
  output logic               clock_right,
  output logic               side_aligned_left,
  output logic               side_aligned_right,
  output logic               aligned,
  output logic               training,
  output logic               align_failed,
  output logic [31:0]        failed_lanes,
  output logic [15:0]        wake_time_us,
  output logic [15:0]        wakes,

  output logic               afe_sclk,
  output logic               afe_sdata,
  output logic [3:0]         afe_cs_n
);

  import bf_pkg::*;

  // ---------------------------------------------------------------- clock presence
  logic settled_left;
  logic settled_right;

  adc_clock_monitor #(.LOSS_CYCLES(LOSS_CYCLES), .SETTLE_CYCLES(SETTLE_CYCLES)) monitor_left (
    .clk(clk), .rst(rst), .heartbeat(heartbeat_left), .present(clock_left), .settled(settled_left)
  );

  adc_clock_monitor #(.LOSS_CYCLES(LOSS_CYCLES), .SETTLE_CYCLES(SETTLE_CYCLES)) monitor_right (
    .clk(clk), .rst(rst), .heartbeat(heartbeat_right), .present(clock_right), .settled(settled_right)
  );

  // ---------------------------------------------------------------- side status
  // The failed masks are quasi-static, each bit taken on its own, and only
  // read once the sides have stopped changing them.
  logic [17:0] failed_left_sync;
  logic [13:0] failed_right_sync;
  logic        aligned_left_sync;
  logic        aligned_right_sync;
  logic [1:0]  side_running;

  sync_bit aligned_left_synchronizer  (.clk(clk), .rst(rst), .d(aligned_left),  .q(aligned_left_sync));
  sync_bit aligned_right_synchronizer (.clk(clk), .rst(rst), .d(aligned_right), .q(aligned_right_sync));

  // A side clears its aligned flag on its own clock, which is stopped here at
  // SYNC_RESET and by the AFE in standby. The flag is therefore ignored from
  // the cycle the side is stopped or its clock is seen gone until training starts.
  assign side_aligned_left  = aligned_left_sync  && side_running[0];
  assign side_aligned_right = aligned_right_sync && side_running[1];

  sync_bit #(.WIDTH(18), .RESET_VALUE(1'b1)) failed_left_synchronizer (
    .clk(clk), .rst(rst), .d(failed_left), .q(failed_left_sync)
  );
  sync_bit #(.WIDTH(14), .RESET_VALUE(1'b1)) failed_right_synchronizer (
    .clk(clk), .rst(rst), .d(failed_right), .q(failed_right_sync)
  );

  // ---------------------------------------------------------------- microsecond timer
  // The timer starts after the clock detection (divider, heartbeat, crossing,
  // synchronizer and clock monitor) and is read one cycle before aligned
  // rises, so its count would fall up to 149 ns short of the time at the pins
  // with 10 ns of clock insertion assumed. It is preloaded with 16 cycles, so
  // that WAKE_TIME never reads below the time at the pins.
  localparam int START_CYCLES = 16;
  localparam int START_US     = START_CYCLES / CYCLES_PER_US;
  localparam int START_PART   = START_CYCLES % CYCLES_PER_US;

  logic [7:0]  prescale;
  logic [15:0] elapsed_us;
  logic        timing;
  logic        timer_start;
  logic        timed_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      prescale   <= '0;
      elapsed_us <= '0;
    end else if (timer_start) begin
      prescale   <= 8'(START_PART);
      elapsed_us <= 16'(START_US);
    end else if (timing) begin
      if (prescale == 8'(CYCLES_PER_US - 1)) begin
        prescale <= '0;
        if (elapsed_us != '1) elapsed_us <= elapsed_us + 16'd1;
      end else begin
        prescale <= prescale + 8'd1;
      end
    end
  end

  // The count holds the previous wake until the preload lands.
  assign timed_out = timing && !timer_start && elapsed_us >= cfg.wake_timeout_us;

  // ---------------------------------------------------------------- AFE SPI
  logic        spi_start;
  logic [23:0] spi_word;
  logic        spi_busy;
  logic        spi_cs_n;

  adc_spi spi (
    .clk(clk), .rst(rst), .start(spi_start), .word(spi_word), .busy(spi_busy),
    .sclk(afe_sclk), .sdata(afe_sdata), .cs_n(spi_cs_n)
  );

  assign afe_cs_n = {4{spi_cs_n}};

  // ---------------------------------------------------------------- wake sequence
  typedef enum logic [3:0] {
    OFF, WAIT_CLOCKS, SYNC_RESET, SYNC_STOP, SYNC_RELEASE, SYNC_START, RELOCK,
    COMMANDS, SPI_WAIT, TRAIN, PATTERN_OFF, DRAIN, ALIGNED, FAILED
  } state_e;

  state_e      state;
  state_e      after_spi;
  logic [AFE_COMMANDS-1:0][23:0] afe_cmd;
  logic [15:0] count;
  logic [4:0]  word_index;
  logic        restart;
  logic        clock_lost;
  logic        reported;
  logic [1:0]  present_before;
  logic        clock_return;
  logic        failing;
  logic        returned;
  logic [1:0]  missing;
  logic        stop_next;
  logic        divider_next;
  logic        fabric_next;

  assign restart      = command[COMMAND_RETRAIN] || command[COMMAND_RESET_ADC];
  assign clock_lost   = !(clock_left && clock_right);
  assign clock_return = |({clock_right, clock_left} & ~present_before);

  // Icarus cannot index a member of a struct port with a variable
  assign afe_cmd = cfg.afe_cmd;

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= OFF;
      after_spi      <= OFF;
      count          <= '0;
      word_index     <= '0;
      timing         <= 1'b0;
      timer_start    <= 1'b0;
      spi_start      <= 1'b0;
      spi_word       <= '0;
      stop_next      <= 1'b0;
      divider_next   <= 1'b0;
      fabric_next    <= 1'b1;
      train          <= 1'b0;
      aligned        <= 1'b0;
      training       <= 1'b0;
      align_failed   <= 1'b0;
      failed_lanes   <= '0;
      reported       <= 1'b0;
      present_before <= '0;
      failing        <= 1'b0;
      returned       <= 1'b0;
      missing        <= '0;
      side_running   <= '0;
    end else begin
      timer_start    <= 1'b0;
      spi_start      <= 1'b0;
      present_before <= {clock_right, clock_left};

      case (state)
        OFF: begin
          if (cfg.afe_cmd_valid) state <= WAIT_CLOCKS;
        end

        // the budget counts from the first clock back
        WAIT_CLOCKS: begin
          align_failed <= 1'b0;
          failing      <= 1'b0;
          returned     <= 1'b0;
          if (!timing && (clock_left || clock_right)) begin
            timing      <= 1'b1;
            timer_start <= 1'b1;
          end else if (timing && !clock_left && !clock_right) begin
            timing <= 1'b0;
          end
          if (settled_left && settled_right) begin
            state        <= SYNC_RESET;
            count        <= '0;
            training     <= 1'b1;
            aligned      <= 1'b0;
            side_running <= '0;
          end else if (timed_out) begin
            state   <= PATTERN_OFF;
            failing <= 1'b1;
          end
        end

        // divider and gearbox reset, edge clock stopped around the release
        SYNC_RESET: begin
          divider_next <= 1'b1;
          fabric_next  <= 1'b1;
          count <= count + 16'd1;
          if (count == 16'(STEP_CYCLES)) begin
            count <= '0;
            state <= SYNC_STOP;
          end
        end

        SYNC_STOP: begin
          stop_next <= 1'b1;
          count <= count + 16'd1;
          if (count == 16'(STEP_CYCLES)) begin
            count <= '0;
            state <= SYNC_RELEASE;
          end
        end

        SYNC_RELEASE: begin
          divider_next <= 1'b0;
          count <= count + 16'd1;
          if (count == 16'(STEP_CYCLES)) begin
            count <= '0;
            state <= SYNC_START;
          end
        end

        SYNC_START: begin
          stop_next <= 1'b0;
          count <= count + 16'd1;
          if (count == 16'(STEP_CYCLES)) begin
            count        <= '0;
            fabric_next  <= 1'b0;
            state        <= RELOCK;
          end
        end

        RELOCK: begin
          count <= count + 16'd1;
          if (count > 16'(2 * LOSS_CYCLES) && !clock_lost) begin
            count      <= '0;
            word_index <= '0;
            state      <= COMMANDS;
          end else if (timed_out) begin
            state   <= PATTERN_OFF;
            failing <= 1'b1;
          end
        end

        // host command words, then the training pattern
        COMMANDS: begin
          spi_start <= 1'b1;
          state     <= SPI_WAIT;
          if (word_index < cfg.afe_cmd_count && word_index < 5'(AFE_COMMANDS)) begin
            spi_word   <= afe_cmd[word_index[3:0]];
            word_index <= word_index + 5'd1;
            after_spi  <= COMMANDS;
          end else begin
            spi_word  <= cfg.afe_pattern_on;
            after_spi <= TRAIN;
          end
        end

        SPI_WAIT: begin
          if (!spi_start && !spi_busy) state <= after_spi;
        end

        TRAIN: begin
          train        <= 1'b1;
          side_running <= '1;
          if (side_aligned_left && side_aligned_right) state <= PATTERN_OFF;
          else if (timed_out) begin
            state   <= PATTERN_OFF;
            failing <= 1'b1;
          end
        end

        // pattern off after success or time-out alike
        PATTERN_OFF: begin
          if (!spi_busy && !spi_start) begin
            spi_start <= 1'b1;
            spi_word  <= cfg.afe_pattern_off;
            state     <= SPI_WAIT;
            missing   <= {!clock_right, !clock_left};
            count     <= '0;
            train     <= 1'b0;
            if (side_aligned_left && side_aligned_right && !timed_out && !failing) begin
              after_spi <= DRAIN;
            end else begin
              after_spi <= FAILED;
              failing   <= 1'b1;
            end
          end
        end

        // Aligned is reported once the last pattern frames have left the
        // receivers, so that every sample after it is live data.
        DRAIN: begin
          count <= count + 16'd1;
          if (count == 16'(DRAIN_CYCLES)) state <= ALIGNED;
        end

        ALIGNED: begin
          timing       <= 1'b0;
          training     <= 1'b0;
          aligned      <= 1'b1;
          align_failed <= 1'b0;
          failed_lanes <= '0;
          if (clock_lost || restart) begin
            state   <= WAIT_CLOCKS;
            aligned <= 1'b0;
          end
        end

        // Wait for the next clock return or a restart command. A side whose
        // clock was gone at the time-out has every lane failed.
        FAILED: begin
          training     <= 1'b0;
          aligned      <= 1'b0;
          align_failed <= 1'b1;
          if (!reported) begin
            reported     <= 1'b1;
            failed_lanes <= {clock_right && !missing[1] ? failed_right_sync : 14'h3FFF,
                             clock_left  && !missing[0] ? failed_left_sync  : 18'h3FFFF};
          end
          if (!returned) timing <= 1'b0;
          if (returned || restart) begin
            state    <= WAIT_CLOCKS;
            failing  <= 1'b0;
            returned <= 1'b0;
          end
        end

        default: state <= OFF;
      endcase

      if (state != FAILED) reported <= 1'b0;

      // A clock that returns after a time-out starts the timer of the next
      // wake at once, so that it counts from the first return even while the
      // pattern off word is still being sent.
      if (clock_return && (failing || state == WAIT_CLOCKS && timed_out)) begin
        timing      <= 1'b1;
        timer_start <= 1'b1;
        returned    <= 1'b1;
      end

      if (!clock_left)  side_running[0] <= 1'b0;
      if (!clock_right) side_running[1] <= 1'b0;

      // a clock lost during training ends it, and the next return starts over
      if (clock_lost && (state == COMMANDS || state == TRAIN || state == DRAIN
                         || (state == SPI_WAIT && (after_spi == COMMANDS || after_spi == TRAIN)))) begin
        state    <= WAIT_CLOCKS;
        timing   <= 1'b0;
        train    <= 1'b0;
        training <= 1'b0;
        failing  <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- side controls
  // Each side takes its own copy of the divider controls one cycle after the
  // sequence decides them, so the decode stays in one place and only a
  // register crosses the die to each side.
  // The copies are separate registers with names of their own, so that
  // synthesis keeps both (KEEP_COPIES) instead of one flop for both sides.
  logic eclk_stop_left,     eclk_stop_right;
  logic divider_reset_left, divider_reset_right;
  logic fabric_reset_left,  fabric_reset_right;

  always_ff @(posedge clk) begin
    if (rst) begin
      eclk_stop_left     <= 1'b0;
      divider_reset_left <= 1'b0;
      fabric_reset_left  <= 1'b1;
    end else begin
      eclk_stop_left     <= stop_next;
      divider_reset_left <= divider_next;
      fabric_reset_left  <= fabric_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      eclk_stop_right     <= 1'b0;
      divider_reset_right <= 1'b0;
      fabric_reset_right  <= 1'b1;
    end else begin
      eclk_stop_right     <= stop_next;
      divider_reset_right <= divider_next;
      fabric_reset_right  <= fabric_next;
    end
  end

  assign eclk_stop     = {eclk_stop_right, eclk_stop_left};
  assign divider_reset = {divider_reset_right, divider_reset_left};
  assign fabric_reset  = {fabric_reset_right, fabric_reset_left};

  // ---------------------------------------------------------------- wake statistics
  // Kept across dp resets, cleared only with the host configuration. The wake
  // time is rounded up, so that a wake past a whole microsecond never reads as it.
  logic aligned_seen;
  logic part_us;

  assign part_us = prescale != '0 && elapsed_us != '1;

  always_ff @(posedge clk) begin
    if (rst_cfg) begin
      wake_time_us <= '0;
      wakes        <= '0;
      aligned_seen <= 1'b0;
    end else begin
      aligned_seen <= state == ALIGNED;
      if (state == SYNC_RESET && count == 0) wakes <= wakes + 16'd1;
      if (state == ALIGNED && !aligned_seen) wake_time_us <= elapsed_us + 16'(part_us);
    end
  end

endmodule
