// ============================================================================
// host_spi.sv : quad-SPI slave shift logic in the sck domain
// ============================================================================
module host_spi (
  input  logic        sck,
  input  logic        cs_n,
  input  logic        rst_cfg,
  input  logic [3:0]  io_i,
  output logic [3:0]  io_o,
  output logic        io_oe,

  // held requests towards dp
  output logic        write_toggle,
  output logic [15:0] write_address,
  output logic [31:0] write_data,
  output logic        read_toggle,
  output logic        read_status,
  output logic [15:0] read_address,
  output logic        stream_toggle,
  output logic        stream_first,
  output logic [63:0] stream_data,
  output logic        status_taken_toggle,

  // held answer from dp
  input  logic [31:0] read_value
);

  localparam logic [7:0] OP_WRITE  = 8'h02;
  localparam logic [7:0] OP_READ   = 8'h0B;
  localparam logic [7:0] OP_STATUS = 8'h05;
  localparam logic [7:0] OP_STREAM = 8'h32;

  // last dummy edge of each read, and the edge that completes the status byte
  localparam logic [4:0] READ_LOAD    = 5'd14;
  localparam logic [4:0] STATUS_LOAD  = 5'd10;
  localparam logic [4:0] STATUS_TAKEN = 5'd12;

  logic [4:0]  edges;
  logic [7:0]  opcode;
  logic [59:0] shift;
  logic [3:0]  nibble;
  logic        first_word;
  logic [4:0]  next_edge;

  assign next_edge = edges + 1'b1;

  // ---------------------------------------------------------------- access gate
  // An access is taken only if rst_cfg was low when CS_N fell and stays low to its end.
  // The gate opens on the CS_N falling edge, so an access that began inside RESET_N is
  // ignored whole and never decoded from a nibble in its middle.
  logic open_access;
  logic clear;

  always_ff @(negedge cs_n or posedge rst_cfg) begin
    if (rst_cfg) open_access <= 1'b0;
    else         open_access <= 1'b1;
  end

  assign clear = cs_n || !open_access;

  // ---------------------------------------------------------------- input shift
  // Cleared while CS_N is high because SCK only runs inside an access. The
  // shift register has no clear, which keeps the clear's fan-out inside the
  // time from CS_N to the first SCK edge. Every bit of it that is used was
  // shifted in during the same access.
  always_ff @(posedge sck) shift <= {shift[55:0], io_i};

  always_ff @(posedge sck or posedge clear) begin
    if (clear) begin
      edges      <= '0;
      opcode     <= '0;
      nibble     <= '0;
      first_word <= 1'b1;
    end else begin
      if (edges != 5'd31) edges <= next_edge;
      if (next_edge == 5'd2) opcode <= {shift[3:0], io_i};
      if (opcode == OP_STREAM && edges >= 5'd2) begin
        nibble <= nibble + 1'b1;
        if (nibble == 4'hF) first_word <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- held requests
  // These survive CS_N high: dp reads them after the toggle has crossed. They are
  // not gated by clear, which would put CS_N on the enable of every held bit. While
  // clear is high, edges and opcode are held at 0, so no condition below can be true.
  always_ff @(posedge sck or posedge rst_cfg) begin
    if (rst_cfg) begin
      write_toggle        <= 1'b0;
      read_toggle         <= 1'b0;
      stream_toggle       <= 1'b0;
      status_taken_toggle <= 1'b0;
      read_status         <= 1'b0;
      stream_first        <= 1'b0;
      write_address       <= '0;
      write_data          <= '0;
      read_address        <= '0;
      stream_data         <= '0;
    end else begin
      if (next_edge == 5'd2 && {shift[3:0], io_i} == OP_STATUS) begin
        read_status <= 1'b1;
        read_toggle <= ~read_toggle;
      end
      if (next_edge == STATUS_TAKEN && opcode == OP_STATUS)
        status_taken_toggle <= ~status_taken_toggle;
      if (next_edge == 5'd6 && opcode == OP_READ) begin
        read_status  <= 1'b0;
        read_address <= {shift[11:0], io_i};
        read_toggle  <= ~read_toggle;
      end
      if (next_edge == 5'd14 && opcode == OP_WRITE) begin
        write_address <= shift[43:28];
        write_data    <= {shift[27:0], io_i};
        write_toggle  <= ~write_toggle;
      end
      if (opcode == OP_STREAM && edges >= 5'd2 && nibble == 4'hF) begin
        stream_data   <= {shift[59:0], io_i};
        stream_first  <= first_word;
        stream_toggle <= ~stream_toggle;
      end
    end
  end

  // ---------------------------------------------------------------- output shift
  // IO changes just after the rising edge at which the host takes the previous
  // nibble. Launching on the falling edge would leave under half a period for
  // the SCK insertion delay and the output path, which fails at 50 MHz.
  // read_value is loaded on the last dummy edge, long after dp has settled it.
  logic [31:0] out_shift;

  always_ff @(posedge sck or posedge clear) begin
    if (clear) begin
      out_shift <= '0;
      io_oe     <= 1'b0;
    end else if ((opcode == OP_READ && next_edge == READ_LOAD) || (opcode == OP_STATUS && next_edge == STATUS_LOAD)) begin
      out_shift <= read_value;
      io_oe     <= 1'b1;
    end else begin
      out_shift <= {out_shift[27:0], 4'h0};
    end
  end

  assign io_o = out_shift[31:28];

endmodule
