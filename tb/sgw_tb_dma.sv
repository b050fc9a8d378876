module sgw_tb_dma
  import sgw_pkg::*;
  import sgw_ref_pkg::*;
(
  input  logic         clk_q,
  input  logic         in_reset,
  input  logic         reset_settled,
  input  var real      drive_ns,
  input  var real      sample_ns,

  input  logic [7:0]   dma_valid,
  output logic [7:0]   dma_ready,
  input  logic [831:0] dma_frag
);

  timeunit 1ns;
  timeprecision 1ps;

  // POLICY
  int  ready_pct[8];
  bit  ready_low[8];
  sgw_random rng;

  // STATE
  longint  edge_count = 0;
  realtime edge_time;
  logic [7:0]   s_valid;
  logic [831:0] s_frag;
  logic [7:0]   hold;
  logic [831:0] hold_frag;

  initial begin
    for (int lane = 0; lane < 8; lane++) begin
      ready_pct[lane] = 100;
      ready_low[lane] = 0;
    end
    dma_ready = '0;
    s_valid = '0;
    hold = '0;
    if (rng == null)
      rng = new(2);
    forever begin
      @(posedge clk_q);
      edge_count++;
      edge_time = $realtime;
      #(drive_ns);

      for (int lane = 0; lane < 8; lane++)
        if (s_valid[lane] && dma_ready[lane])
          model.fragment(lane, s_frag[104*lane +: 104], edge_time);

      for (int lane = 0; lane < 8; lane++)
        dma_ready[lane] = powered && !ready_low[lane] && rng.chance(ready_pct[lane]);

      #(sample_ns - drive_ns);
      s_valid = dma_valid;
      s_frag = dma_frag;

      // handshake rules
      for (int lane = 0; lane < 8; lane++) begin
        if (hold[lane] && !in_reset && (!s_valid[lane] || s_frag[104*lane +: 104] != hold_frag[104*lane +: 104]))
          fail($sformatf("dma lane %0d: fragment changed while valid and not ready", lane));
        hold[lane] = s_valid[lane] && !dma_ready[lane];
      end
      hold_frag = s_frag;
      if ($isunknown(s_valid) && !in_reset && clocks_settled)
        fail("dma_valid is unknown out of reset");

      // quiet in reset
      if (reset_settled && s_valid !== 8'h00)
        fail($sformatf("dma_valid %02h in reset", s_valid));
    end
  end

endmodule
