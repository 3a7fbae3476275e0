// ============================================================================
// tb_probe_status.sv : sticky status, dropped flag and TRIG release probes
// ============================================================================
`timescale 1ns/1ps

module tb_probe_status;

  import bf_pkg::*;

  // ---------------------------------------------------------------- clocks and resets
  logic clk_dp = 1'b0;
  logic clk_mem = 1'b0;
  logic rst_cfg = 1'b1;
  logic rst_dp = 1'b1;
  logic rst_mem = 1'b1;

  always #6.25 clk_dp  = ~clk_dp;
  always #5.0  clk_mem = ~clk_mem;

  // ---------------------------------------------------------------- checks
  int checks = 0;
  int failures = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("%t FAIL: %s", $realtime, message);
    end else begin
      $display("%t ok:   %s", $realtime, message);
    end
  endtask

  // ---------------------------------------------------------------- slot timer
  logic        trig = 1'b0;
  logic [1:0]  phase;
  logic [15:0] slot;
  logic        trigger;
  logic [1:0]  skew;
  logic        phase_error;
  logic        phase_error_q;

  gen_slot_timer timer (
    .clk           (clk_dp),
    .rst           (rst_dp),
    .trig_in       (trig),
    .move_renumber ('1),
    .phase         (phase),
    .phase_next    (),
    .slot          (slot),
    .trigger       (trigger),
    .skew          (skew),
    .phase_error   (phase_error)
  );

  // registered as gen_sequencer does
  always_ff @(posedge clk_dp) begin
    if (rst_dp) phase_error_q <= 1'b0;
    else        phase_error_q <= phase_error;
  end

  // ---------------------------------------------------------------- wake controller
  cfg_t        cfg;
  logic [4:0]  command;
  logic        heartbeat = 1'b0;
  logic        right_running = 1'b1;
  logic [1:0]  eclk_stop, divider_reset, fabric_reset;
  logic        train;
  logic        clock_left, clock_right, side_aligned_left, side_aligned_right;
  logic        aligned, training, align_failed;
  logic [31:0] failed_lanes;
  logic [15:0] wake_time_us, wakes;
  logic        afe_sclk, afe_sdata;
  logic [3:0]  afe_cs_n;

  always #33.3 heartbeat = ~heartbeat;

  // the lanes never align, so every training ends in time-out
  adc_wake wake (
    .clk                (clk_dp),
    .rst                (rst_dp),
    .rst_cfg            (rst_cfg),
    .cfg                (cfg),
    .command            (command),
    .heartbeat_left     (heartbeat),
    .heartbeat_right    (heartbeat && right_running),
    .aligned_left       (1'b0),
    .aligned_right      (1'b0),
    .failed_left        ('1),
    .failed_right       ('1),
    .eclk_stop          (eclk_stop),
    .divider_reset      (divider_reset),
    .fabric_reset       (fabric_reset),
    .train              (train),
    .clock_left         (clock_left),
    .clock_right        (clock_right),
    .side_aligned_left  (side_aligned_left),
    .side_aligned_right (side_aligned_right),
    .aligned            (aligned),
    .training           (training),
    .align_failed       (align_failed),
    .failed_lanes       (failed_lanes),
    .wake_time_us       (wake_time_us),
    .wakes              (wakes),
    .afe_sclk           (afe_sclk),
    .afe_sdata          (afe_sdata),
    .afe_cs_n           (afe_cs_n)
  );

  // ---------------------------------------------------------------- host port
  logic        host_sck = 1'b0;
  logic        host_cs_n = 1'b1;
  logic [3:0]  host_io = 4'h0;
  logic [3:0]  host_io_o;
  logic        host_io_oe;
  logic        evt_we;
  logic [9:0]  evt_addr;
  logic [35:0] evt_wdata;
  gen_stat_t   gen_stat;
  adc_stat_t   adc_stat;
  logic        fifo_valid, fifo_pop;
  logic [64:0] fifo_entry;
  logic        table_valid, table_flush, status_irq;
  logic [64:0] table_entry;
  logic        mem_take = 1'b0;

  always_comb begin
    gen_stat                  = '0;
    gen_stat.trig_phase_error = phase_error_q;
    adc_stat                  = '0;
    adc_stat.aligned          = aligned;
    adc_stat.training         = training;
    adc_stat.align_failed     = align_failed;
    adc_stat.failed_lanes     = failed_lanes;
    adc_stat.wake_time_us     = wake_time_us;
    adc_stat.wakes            = wakes;
    adc_stat.clock_left       = clock_left;
    adc_stat.clock_right      = clock_right;
  end

  host_top dut (
    .host_sck      (host_sck),
    .host_cs_n     (host_cs_n),
    .host_io_i     (host_io),
    .host_io_o     (host_io_o),
    .host_io_oe    (host_io_oe),
    .clk_dp        (clk_dp),
    .rst_dp        (rst_dp),
    .rst_cfg       (rst_cfg),
    .clk_mem       (clk_mem),
    .rst_mem       (rst_mem),
    .cfg           (cfg),
    .command       (command),
    .evt_we        (evt_we),
    .evt_addr      (evt_addr),
    .evt_wdata     (evt_wdata),
    .gen_stat      (gen_stat),
    .adc_stat      (adc_stat),
    .dp_stat       ('0),
    .link_stat     ('0),
    .pll_sys_lost  (1'b0),
    .pll_link_lost (1'b0),
    .mem_ready     (1'b1),
    .table_lost_toggle (1'b0),
    .table_trusted (),
    .table_valid   (fifo_valid),
    .table_entry   (fifo_entry),
    .table_pop     (fifo_pop),
    .table_release (table_valid && mem_take),
    .table_flush   (table_flush),
    .status_irq    (status_irq)
  );

  // the register stage of bf_top, in front of a mem end that takes words only while mem_take is set
  stream_register #(.WIDTH(65)) table_stage (
    .clk       (clk_mem),
    .rst       (table_flush),
    .in_valid  (fifo_valid),
    .in_data   (fifo_entry),
    .in_pop    (fifo_pop),
    .out_valid (table_valid),
    .out_data  (table_entry),
    .out_pop   (mem_take)
  );

  // ---------------------------------------------------------------- host access, 50 MHz SCK
  task automatic send(input logic [3:0] value);
    host_io = value;
    #10 host_sck = 1'b1;
    #10 host_sck = 1'b0;
  endtask

  // taken as SCK rises, before the port launches the next nibble
  task automatic receive(output logic [3:0] value);
    #10 value = host_io_o;
    host_sck = 1'b1;
    #10 host_sck = 1'b0;
  endtask

  task automatic open_access();
    #40 host_cs_n = 1'b0;
    #10;
  endtask

  task automatic close_access();
    #10 host_cs_n = 1'b1;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [47:0] body;
    body = {address, data};
    open_access();
    send(4'h0);
    send(4'h2);
    for (int i = 11; i >= 0; i--) send(body[4*i +: 4]);
    close_access();
    #100;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [3:0] value;
    open_access();
    send(4'h0);
    send(4'hB);
    for (int i = 3; i >= 0; i--) send(address[4*i +: 4]);
    repeat (8) send(4'h0);
    data = '0;
    repeat (8) begin
      receive(value);
      data = {data[27:0], value};
    end
    close_access();
  endtask

  // A status read that CS_N ends after the given number of SCK edges. A mem reset can be
  // started just after one of the edges, to make a drop inside the read.
  task automatic read_status(input int last_edge, input int mem_reset_edge, output logic [7:0] status);
    logic [3:0] value;
    int edges;
    edges = 0;
    status = '0;
    open_access();
    for (int i = 0; i < 12 && edges < last_edge; i++) begin
      if (i < 2)       send(i == 0 ? 4'h0 : 4'h5);
      else if (i < 10) send(4'h0);
      else begin
        receive(value);
        status = {status[3:0], value};
      end
      edges++;
      if (edges == mem_reset_edge) fork reset_mem(); join_none
    end
    close_access();
    #100;
  endtask

  task automatic status_byte(output logic [7:0] status);
    read_status(12, 0, status);
  endtask

  task automatic stream(input int words);
    open_access();
    send(4'h3);
    send(4'h2);
    for (int w = 0; w < words; w++)
      for (int i = 15; i >= 0; i--) send(4'(w + i));
    close_access();
    #500;
  endtask

  task automatic reset_mem();
    @(negedge clk_mem);
    rst_mem = 1'b1;
    repeat (5) @(negedge clk_mem);
    rst_mem = 1'b0;
  endtask

  task automatic reset_dp();
    @(negedge clk_dp);
    rst_dp = 1'b1;
    repeat (8) @(negedge clk_dp);
    rst_dp = 1'b0;
  endtask

  // ---------------------------------------------------------------- TRIG
  int triggers = 0;

  initial forever begin
    @(negedge clk_dp);
    if (trigger) triggers++;
  end

  // TRIG rises so that the timer sees it in phase 3 when at_phase is 2, the REFCLK grid
  task automatic pulse_trig(input logic [1:0] at_phase);
    do @(negedge clk_dp); while (phase != at_phase);
    trig = 1'b1;
    repeat (4) @(negedge clk_dp);
    trig = 1'b0;
    repeat (4) @(negedge clk_dp);
  endtask

  // ---------------------------------------------------------------- wake waits
  task automatic wait_failure(input string what);
    fork
      begin
        wait (training);
        wait (!training);
        repeat (20) @(posedge clk_dp);
      end
      begin
        #400us;
        check(1'b0, $sformatf("%s: the training did not end", what));
      end
    join_any
    disable fork;
  endtask

  // ---------------------------------------------------------------- sequence
  initial begin
    logic [7:0]  status;
    logic [31:0] value;
    int          count_before;

    repeat (4) @(negedge clk_dp);
    rst_cfg = 1'b0;
    rst_dp  = 1'b0;
    rst_mem = 1'b0;
    repeat (20) @(negedge clk_dp);
    status_byte(status);
    check(status == 8'h07, $sformatf("status %02h after reset", status));

    // ============================================================ dropped flag and a cut status read
    rst_dp = 1'b1;
    write_register(16'h0005, 32'd77);
    rst_dp = 1'b0;
    #200;
    read_status(4, 0, status);
    read_status(11, 0, status);
    status_byte(status);
    check(status[3], $sformatf("status %02h: drop still flagged after status reads cut at edges 4 and 11", status));
    status_byte(status);
    check(!status[3], $sformatf("status %02h: the read that showed the drop cleared it", status));

    // a drop after the byte was captured stays for the next read
    mem_take = 1'b0;
    write_register(16'h0023, 32'd0);
    stream(3);
    read_status(12, 10, status);
    check(!status[3], $sformatf("status %02h: byte taken before the flush shows no drop", status));
    #500;
    status_byte(status);
    check(status[3], $sformatf("status %02h: flush during the previous status read flagged", status));
    status_byte(status);
    check(!status[3], $sformatf("status %02h: cleared by the read that showed it", status));

    // ============================================================ mem reset with words past the FIFO
    write_register(16'h0023, 32'd0);
    stream(2);
    check(table_stage.count == 2'd2 && dut.table_fifo.rd_valid,
          "three entries held past the FIFO: two in the stage, one in the FIFO output");
    status_byte(status);
    check(status == 8'h07, $sformatf("status %02h before the mem reset", status));
    reset_mem();
    #500;
    check(table_stage.count == 2'd0, "stage flushed by the mem reset");
    status_byte(status);
    check(status[3], $sformatf("status %02h: mem reset lost the stage and FIFO output words", status));
    status_byte(status);

    write_register(16'h0023, 32'd0);
    stream(1);
    check(table_stage.count == 2'd2 && !dut.table_fifo.rd_valid, "two entries held in the stage alone");
    reset_mem();
    #500;
    status_byte(status);
    check(status[3], $sformatf("status %02h: mem reset lost the two stage entries", status));
    status_byte(status);

    mem_take = 1'b1;
    write_register(16'h0023, 32'd0);
    stream(2);
    check(table_stage.count == 2'd0 && dut.fifo_free == 10'd512, "every word taken by mem");
    reset_mem();
    #500;
    status_byte(status);
    check(!status[3], $sformatf("status %02h: mem reset after mem took every word", status));

    // a dp reset flushes the stage with the FIFO
    mem_take = 1'b0;
    write_register(16'h0023, 32'd0);
    stream(1);
    reset_dp();
    #500;
    check(table_stage.count == 2'd0, "stage flushed by the dp reset");
    status_byte(status);
    check(status[3], $sformatf("status %02h: dp reset lost the stage entries", status));
    status_byte(status);
    mem_take = 1'b1;

    // ============================================================ phase moves
    reset_dp();
    repeat (10) @(negedge clk_dp);
    pulse_trig(2'd0);
    read_register(16'h0003, value);
    check(!value[2], $sformatf("STATUS %08h: first trigger after the dp reset sets the phase silently", value));
    pulse_trig(2'd0);
    read_register(16'h0003, value);
    check(value[2], $sformatf("STATUS %08h: first phase move", value));
    write_register(16'h0003, 32'h4);
    read_register(16'h0003, value);
    check(!value[2], $sformatf("STATUS %08h: trig_phase_error cleared", value));
    pulse_trig(2'd2);
    read_register(16'h0003, value);
    check(!value[2], $sformatf("STATUS %08h: trigger on the grid", value));
    pulse_trig(2'd0);
    read_register(16'h0003, value);
    check(value[2], $sformatf("STATUS %08h: second phase move after the clear", value));
    write_register(16'h0003, 32'h4);

    // ============================================================ TRIG high at the dp reset release
    count_before = triggers;
    @(negedge clk_dp);
    rst_dp = 1'b1;
    trig   = 1'b1;
    repeat (8) @(negedge clk_dp);
    rst_dp = 1'b0;
    repeat (4) @(negedge clk_dp);
    trig = 1'b0;
    repeat (10) @(negedge clk_dp);
    check(triggers == count_before,
          $sformatf("%0d triggers from a TRIG high across the release", triggers - count_before));
    pulse_trig(2'd0);
    check(triggers == count_before + 1, "the first TRIG after the release is taken");
    read_register(16'h0003, value);
    check(!value[2], $sformatf("STATUS %08h: it sets the phase silently", value));
    pulse_trig(2'd0);
    read_register(16'h0003, value);
    check(value[2], $sformatf("STATUS %08h: the next move is reported", value));
    write_register(16'h0003, 32'h4);

    // ============================================================ repeated training time-outs
    write_register(16'h000A, 32'd20);
    write_register(16'h0002, 32'h2);
    wait_failure("first wake");
    read_register(16'h0003, value);
    check(value[8], $sformatf("STATUS %08h: first training time-out", value));
    write_register(16'h0003, 32'h100);
    read_register(16'h0003, value);
    check(!value[8], $sformatf("STATUS %08h: align_failed cleared", value));
    write_register(16'h0004, 32'h10);
    wait_failure("retrain");
    read_register(16'h0003, value);
    check(value[8], $sformatf("STATUS %08h: second training time-out in a row", value));
    write_register(16'h0003, 32'h100);

    // with one side's clock missing the time-out comes before any training
    right_running = 1'b0;
    count_before = int'(wakes);
    write_register(16'h0004, 32'h10);
    #100us;
    read_register(16'h0003, value);
    check(value[8] && int'(wakes) == count_before,
          $sformatf("STATUS %08h: time-out waiting for the clocks, with no training started", value));

    $display("tb_probe_status: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) $fatal(1, "tb_probe_status failed");
    $finish;
  end

  initial begin
    #5ms;
    $display("tb_probe_status: %0d passed, %0d failed", checks - failures, failures + 1);
    $fatal(1, "tb_probe_status timed out");
  end

endmodule
