// ============================================================================
// copy_monitor.sv : dp reset, slot phase, index and ADC side copies
// ============================================================================
`timescale 1ns / 1ps

module copy_monitor #(
  parameter int INDEX       = 0,
  parameter int UNITS       = bf_pkg::RST_DP_UNITS,
  parameter int MIN_SAMPLES = 20000,
  parameter int MIN_INDICES = 64,
  parameter int SHOWN       = 5
) (
  input  logic             clk_dp,
  input  logic             rst_dp,
  input  logic [UNITS-1:0] rst_dp_unit,
  input  logic [1:0]       phase,
  input  logic [3:0][1:0]  phase_copy,
  input  logic [15:0]      index_next,
  input  logic [1:0][11:0] index_copy,
  input  logic [10:0]      sample_index,
  input  logic [3:0][10:0] sample_copy,
  input  logic [1:0]       adc_test,
  input  logic [1:0][1:0]  test_copy
);

  // ------------------------------------------------------------------ counts
  int          samples;
  int          reset_samples;
  int          releases;
  int          reset_changes;
  int          index_changes;
  int          test_changes;
  bit [3:0]    phase_seen;

  int          reset_mismatches;
  int          phase_mismatches;
  int          index_mismatches;
  int          test_mismatches;
  int          shown;

  logic        last_rst_dp;
  logic [15:0] last_index_next;
  logic [1:0]  last_adc_test;

  initial begin
    samples          = 0;
    reset_samples    = 0;
    releases         = 0;
    reset_changes    = 0;
    index_changes    = 0;
    test_changes     = 0;
    phase_seen       = '0;
    reset_mismatches = 0;
    phase_mismatches = 0;
    index_mismatches = 0;
    test_mismatches  = 0;
    shown            = 0;
  end

  function automatic int mismatches();
    return reset_mismatches + phase_mismatches + index_mismatches + test_mismatches;
  endfunction

  task automatic show(input string text);
    shown = shown + 1;
    if (shown <= SHOWN) $display("%0t module %0d copy differs: %s", $time, INDEX, text);
    if (shown == SHOWN) $display("module %0d: further copy differences not printed", INDEX);
  endtask

  // ------------------------------------------------------------------ dp edges
  // Sampled at the rising edge, before its nonblocking updates, so every value is the one
  // held through the cycle that ends here.
  always @(posedge clk_dp) begin
    if (rst_dp_unit !== {UNITS{rst_dp}}) begin
      reset_mismatches = reset_mismatches + 1;
      show($sformatf("dp reset copies %b, rst_dp %b", rst_dp_unit, rst_dp));
    end

    if (phase_copy !== {4{phase}}) begin
      phase_mismatches = phase_mismatches + 1;
      show($sformatf("phase copies %h (out_right out_left capture_right capture_left), phase %0d",
                     phase_copy, phase));
    end

    if (index_copy !== {2{index_next[11:0]}}) begin
      index_mismatches = index_mismatches + 1;
      show($sformatf("index copies %h %h (right left), index_next %h", index_copy[1], index_copy[0],
                     index_next[11:0]));
    end

    if (sample_copy !== {4{sample_index}}) begin
      index_mismatches = index_mismatches + 1;
      show($sformatf("quadrant index copies %h, sample_index %h", sample_copy, sample_index));
    end

    // The test pattern choice lags CONTROL by one cycle, so the first edge has nothing to compare.
    if (samples > 0 && test_copy !== {2{last_adc_test}}) begin
      test_mismatches = test_mismatches + 1;
      show($sformatf("test copies %0d %0d (right left), adc_test of the cycle before %0d", test_copy[1],
                     test_copy[0], last_adc_test));
    end

    if (samples > 0 && last_rst_dp === 1'b1 && rst_dp === 1'b0) releases = releases + 1;
    if (samples > 0 && index_next !== last_index_next) index_changes = index_changes + 1;
    if (samples > 0 && adc_test !== last_adc_test) test_changes = test_changes + 1;
    if (rst_dp === 1'b1) reset_samples = reset_samples + 1;
    else if (!$isunknown(phase)) phase_seen[phase] = 1'b1;

    last_rst_dp = rst_dp;
    last_index_next = index_next;
    last_adc_test = adc_test;
    samples = samples + 1;
  end

  // ------------------------------------------------------------------ reset changes
  // The copies are set asynchronously, also while clk_dp is stopped, so they are compared
  // again 1 ps after every change of rst_dp or of a copy.
  always @(rst_dp or rst_dp_unit) begin
    #0.001;
    reset_changes = reset_changes + 1;
    if (rst_dp_unit !== {UNITS{rst_dp}}) begin
      reset_mismatches = reset_mismatches + 1;
      show($sformatf("dp reset copies %b, rst_dp %b, 1 ps after a change", rst_dp_unit, rst_dp));
    end
  end

  // ------------------------------------------------------------------ result
  // A monitor that saw too few cycles, no dp reset release, not every slot phase, a standing
  // sample index or a standing test pattern choice has not checked the copies, and fails.
  function automatic bit passing();
    return mismatches() == 0 && samples >= MIN_SAMPLES && reset_samples > 0 && releases > 0 &&
           reset_changes > 0 && phase_seen == 4'hF && index_changes >= MIN_INDICES && test_changes >= 2;
  endfunction

  function automatic string summary();
    return {$sformatf("%0d dp edges (%0d in reset, %0d releases), %0d reset changes, phases seen %b, ",
                      samples, reset_samples, releases, reset_changes, phase_seen),
            $sformatf("%0d index and %0d adc_test changes, differences: reset %0d, phase %0d, index %0d, test %0d",
                      index_changes, test_changes, reset_mismatches, phase_mismatches, index_mismatches,
                      test_mismatches)};
  endfunction

endmodule
