// ============================================================================
// dp_pkg.sv : datapath pipeline depths and element map
// ============================================================================
package dp_pkg;

  // ---------------------------------------------------------------- pipeline depths
  // Local column c is written WRITE_EDGES + c edges after the edge that takes
  // sample_valid. The banks take the read words READ_EDGES edges after the
  // tap edge, and beam_sum of a tap driven in cycle T is out in T + TAP_LATENCY.
  localparam int WRITE_EDGES   = 4;
  localparam int READ_EDGES    = 2;
  localparam int INTERP_EDGES  = 7;
  localparam int TREE_EDGES    = 10;
  localparam int TAP_LATENCY   = INTERP_EDGES + TREE_EDGES;

  // A tap in cycle T may use a sample strobed in cycle S when T - S >= MIN_AGE.
  localparam int MIN_AGE       = WRITE_EDGES + 3 - READ_EDGES + 1;

  // ---------------------------------------------------------------- element map
  function automatic int unit_element(input int unit, input int column);
    int quadrant;
    int row;
    quadrant = unit / 4;
    row      = 4 * (quadrant / 2) + unit % 4;
    return 8 * row + 4 * (quadrant % 2) + column;
  endfunction

endpackage
