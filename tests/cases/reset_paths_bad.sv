// Reset synchronizer whose output two registers sample in parallel.
module reset_paths_bad (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic busy,
  output logic idle
);

  logic first;
  logic synced_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      synced_n <= 1'b0;
    end else begin
      first <= 1'b1;
      synced_n <= first;
    end
  end

  always_ff @(posedge clk) begin
    busy <= start && synced_n;
    idle <= !synced_n;
  end

endmodule
