// ============================================================================
// stream_register.sv : two-entry register stage for a valid/pop stream
// ============================================================================
module stream_register #(
  parameter int WIDTH = 65
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_pop,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  // The pop towards the source depends on the fill count alone, so neither direction has a
  // combinational path through this stage.
  logic [1:0]       count;
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] tail;

  assign in_pop    = in_valid && count != 2'd2;
  assign out_valid = count != 2'd0;
  assign out_data  = head;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      case ({in_pop, out_pop && out_valid})
        2'b10: begin
          if (count == 2'd0) head <= in_data;
          else               tail <= in_data;
          count <= count + 2'd1;
        end
        2'b01: begin
          head  <= tail;
          count <= count - 2'd1;
        end
        2'b11: begin
          if (count == 2'd1) head <= in_data;
          else begin
            head <= tail;
            tail <= in_data;
          end
        end
        default: ;
      endcase
    end
  end

endmodule
