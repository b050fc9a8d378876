// Two-flop synchronizer for a level that crosses into the clock of this module.
module sgw_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [WIDTH-1:0] first;

  always_ff @(posedge clk) begin
    first <= in;
    out <= first;
  end

endmodule
