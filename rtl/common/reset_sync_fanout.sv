// ============================================================================
// reset_sync_fanout.sv : asynchronous assert, synchronous release, one last
// stage per group of loads
// ============================================================================
// The same synchronizer as reset_sync, with its last stage built COPIES times.
// Every copy is set by rst_in and takes the same earlier stage, so all copies
// are equal in every cycle, and each drives the reset of one unit alone
// instead of one flip-flop driving every unit across the die. Synthesis keeps
// the copies apart (flow.mk keeps every register named *_copy).
module reset_sync_fanout #(
  parameter int STAGES = 3,
  parameter int COPIES = 2
) (
  input  logic              clk,
  input  logic              rst_in,
  output logic [COPIES-1:0] rst_out
);

  (* async_reg = "true" *) logic [STAGES-2:0] chain;

  always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in) chain <= '1;
    else        chain <= (STAGES-1)'({chain, 1'b0});
  end

  for (genvar k = 0; k < COPIES; k++) begin : stage
    logic rst_copy;

    always_ff @(posedge clk or posedge rst_in) begin
      if (rst_in) rst_copy <= 1'b1;
      else        rst_copy <= chain[STAGES-2];
    end

    assign rst_out[k] = rst_copy;
  end

endmodule
