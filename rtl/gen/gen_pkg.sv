// ============================================================================
// gen_pkg.sv : generator broadcast format and timing constants
// ============================================================================
package gen_pkg;

  // ---------------------------------------------------------------- line timing
  // Taps of output sample m of trigger slot t leave the generators in slot
  // t + m + LATENCY - GEN_LEAD, so the datapath, framer and link ring have
  // GEN_LEAD slots to bring the frame to the link. A line starts at least
  // MIN_START slots after its trigger, which sets the lowest LATENCY.
  localparam int GEN_LEAD        = 16;
  localparam int MIN_START       = 2;

  // ---------------------------------------------------------------- pipeline
  // Edges from a coefficient read address to the decoded word
  localparam int READ_EDGES      = 4;
  // Fan-out registers after the root, one quadrant copy and one group copy
  localparam int TREE_EDGES      = 2;
  // Edges from a broadcast decision to the tap output register
  localparam int TAP_EDGES       = TREE_EDGES + 2;
  // Decisions for beam b are taken on slot phase (b + BEAM_PHASE) mod 4, so
  // the tap output of beam b falls on slot phase b.
  localparam int BEAM_PHASE      = (-TAP_EDGES) & 3;
  // The arm starts on ARM_START_PHASE, two cycles before its first read on
  // ARM_PHASE, so every load ends on the same phase.
  localparam int ARM_PHASE       = (BEAM_PHASE - READ_EDGES - 3) & 3;
  localparam int ARM_START_PHASE = (ARM_PHASE - 2) & 3;

  // ---------------------------------------------------------------- record and handshake
  localparam int TURN_ON_BLOCK   = 3;
  localparam int SEGMENT_BLOCK   = 4;
  localparam int HANDSHAKE_GUARD = 15;

  // ---------------------------------------------------------------- broadcast bus
  typedef struct packed {
    logic        load;
    logic        segment;
    logic [5:0]  element;
    logic [1:0]  beam;
    logic [63:0] data;
    logic        hold;
    logic        step;
    logic        swap;
    logic [1:0]  ring_beam;
    logic [10:0] line_base;
    logic [10:0] sample;
  } bus_t;

  // ---------------------------------------------------------------- initial message
  // {turn-on, s0, d0}; turn-on bit 11 stands for any stored value of 2,048 or more
  localparam int TURN_ON_BITS    = 12;
  localparam int TURN_ON_LSB     = 48;

  // ---------------------------------------------------------------- element map
  function automatic int unit_element(input int unit, input int column);
    int quadrant;
    int row;
    quadrant = unit / 4;
    row      = 4 * (quadrant / 2) + unit % 4;
    return 8 * row + 4 * (quadrant % 2) + column;
  endfunction

endpackage
