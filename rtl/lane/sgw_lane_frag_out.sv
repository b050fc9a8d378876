// Fragment output stage in clk_q, two entries with credits back to clk.
module sgw_lane_frag_out (
  input  logic         clk_q,
  input  logic         rst_q_n,
  input  logic         transfer_valid,
  input  logic [103:0] transfer_data,
  output logic         phase_toggle,
  output logic         credit_toggle,
  output logic         frag_valid,
  input  logic         frag_ready,
  output logic [103:0] frag_data
);

  logic         spare_valid;
  logic [103:0] spare_data;
  logic         pop;

  assign pop = frag_valid && frag_ready;

  // PHASE AND CREDITS
  // The clk side samples both toggles to find the clk_q edge and to count
  // free entries; both are timed as synchronous paths.
  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      phase_toggle <= 1'b0;
      credit_toggle <= 1'b0;
    end else begin
      phase_toggle <= !phase_toggle;
      if (pop) begin
        credit_toggle <= !credit_toggle;
      end
    end
  end

  // TWO ENTRIES
  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      frag_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!frag_valid || pop) begin
      frag_valid <= spare_valid || transfer_valid;
      spare_valid <= spare_valid && transfer_valid;
    end else if (transfer_valid) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_q) begin
    if (!frag_valid || pop) begin
      frag_data <= spare_valid ? spare_data : transfer_data;
    end
    if (transfer_valid && (spare_valid || (frag_valid && !pop))) begin
      spare_data <= transfer_data;
    end
  end

endmodule
