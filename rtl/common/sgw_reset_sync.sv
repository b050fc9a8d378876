// Reset synchronizer that asserts at once and releases on the second clock edge.
module sgw_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic synced_n
);

  logic first;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first <= 1'b0;
      synced_n <= 1'b0;
    end else begin
      first <= 1'b1;
      synced_n <= first;
    end
  end

endmodule
