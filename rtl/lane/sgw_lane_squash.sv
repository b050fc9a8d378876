// Squash unit: capture, apply and a fixed-latency acknowledgement.
module sgw_lane_squash (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sq_valid,
  input  logic [4:0]  sq_set,
  input  logic [1:0]  sq_ways,
  output logic        sq_ack,
  output logic        st_squash,
  output logic        squash_apply,
  output logic [4:0]  squash_set,
  output logic [1:0]  squash_ways,
  output logic [63:0] squash_mask
);

  logic       capture_valid;
  logic [4:0] capture_set;
  logic [1:0] capture_ways;

  // CAPTURE, APPLY, ACKNOWLEDGE
  // sq_ack is three registers from the pin and never waits on anything.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_ways <= '0;
      squash_apply <= 1'b0;
      sq_ack <= 1'b0;
      st_squash <= 1'b0;
    end else begin
      capture_valid <= sq_valid;
      capture_ways <= sq_valid ? sq_ways : 2'b00;
      squash_apply <= capture_valid;
      sq_ack <= squash_apply;
      st_squash <= squash_apply;
    end
  end

  // The ways are cleared while no squash is captured, so the mask is empty
  // outside the apply cycle.
  always_ff @(posedge clk) begin
    capture_set <= sq_set;
    squash_set <= capture_set;
    squash_ways <= capture_ways;
    for (int s = 0; s < 64; s++) begin
      squash_mask[s] <= capture_ways[s / 32] && (capture_set == 5'(s % 32));
    end
  end

endmodule
