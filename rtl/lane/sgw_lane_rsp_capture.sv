// Response capture registers at the lane pins.
module sgw_lane_rsp_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rsp_valid,
  input  logic [5:0]   rsp_slot,
  input  logic [511:0] rsp_data,
  output logic         line_write,
  output logic [5:0]   line_write_slot,
  output logic [511:0] line_write_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_write <= 1'b0;
    end else begin
      line_write <= rsp_valid;
    end
  end

  // Slot and data are taken in every cycle without reset or enable, since
  // line_write qualifies them; an enable from the pin would fan out to 518 flops.
  always_ff @(posedge clk) begin
    line_write_slot <= rsp_slot;
    line_write_data <= rsp_data;
  end

endmodule
