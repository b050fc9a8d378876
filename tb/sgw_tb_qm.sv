module sgw_tb_qm
  import sgw_pkg::*;
  import sgw_ref_pkg::*;
(
  input  logic         clk_q,
  input  logic         in_reset,
  input  logic         reset_settled,
  input  var real      drive_ns,
  input  var real      sample_ns,

  output logic         qm_valid,
  input  logic         qm_ready,
  output logic [127:0] qm_req
);

  timeunit 1ns;
  timeprecision 1ps;

  // POLICY
  int  gap_pct = 0;
  sgw_random rng;

  // STATE
  longint  edge_count = 0;
  realtime edge_time;
  sgw_walk current;
  logic    s_ready;
  logic    last_ready = 0;
  bit      last_in_reset = 0;

  initial begin
    qm_valid = 0;
    qm_req = '0;
    s_ready = 0;
    current = null;
    if (rng == null)
      rng = new(3);
    forever begin
      @(posedge clk_q);
      edge_count++;
      edge_time = $realtime;
      #(drive_ns);

      if (qm_valid && s_ready) begin
        model.walk_accepted(current, edge_time);
        // a walk taken as the reset starts may be lost with the lanes
        if (in_reset)
          current.abandoned = 1;
        current = null;
      end

      if (current == null && model.queue.size() != 0 && !rng.chance(gap_pct))
        current = model.queue.pop_front();
      qm_valid = (current != null);
      qm_req = '0;
      if (current != null)
        qm_req = current.request;

      #(sample_ns - drive_ns);
      s_ready = qm_ready;
      if ($isunknown(s_ready) && !in_reset && clocks_settled)
        fail("qm_ready is unknown out of reset");

      // quiet in reset, and no rise after the first clk_q edge of a reset
      if (reset_settled && s_ready !== 1'b0)
        fail("qm_ready high in reset");
      else if (clocks_settled && in_reset && last_in_reset && s_ready === 1'b1 && last_ready === 1'b0)
        fail("qm_ready rose in reset");
      last_ready = s_ready;
      last_in_reset = in_reset;
    end
  end

endmodule
