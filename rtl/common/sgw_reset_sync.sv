// Reset synchronizer that asserts at once and releases on clock edge STAGES.
module sgw_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_n,
  output logic synced_n
);

  logic first;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first <= 1'b0;
    end else begin
      first <= 1'b1;
    end
  end

  if (STAGES == 1) begin : g_single
    assign synced_n = first;
  end else begin : g_chain
    logic [STAGES-2:0] later;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        later <= '0;
      end else begin
        later <= (STAGES-1)'({later, first});
      end
    end

    assign synced_n = later[STAGES-2];
  end

endmodule
