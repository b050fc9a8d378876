// Walk dispatcher: queue manager port in clk_q, dispatcher checks and credit routing to the lanes.
module sgw_dispatch (
  input  logic             clk,
  input  logic             clk_q,
  input  logic             release_n,  // clock center's reset one cycle ahead, followed by a local copy
  input  logic             rst_q_n,
  input  logic [1:0]       phase,  // clock center's phase, followed by a local copy

  // queue manager
  input  logic             qm_valid,
  output logic             qm_ready,
  input  logic [127:0]     qm_req,

  // configuration
  input  logic             cfg_enable,
  input  logic [3:0]       win_enable,
  input  logic [3:0][15:0] win_base,
  input  logic [3:0][15:0] win_limit,

  // lanes
  output logic [7:0]       wd_valid,
  output logic [106:0]     wd_walk,
  input  logic [7:0]       wd_credit
);

  logic             accept;
  logic             port_valid;
  logic             port_ready;
  logic [127:0]     port_req;
  logic [127:0]     walk_copy;
  logic             port_next;
  logic             taken;
  logic [15:0]      walk_context;
  logic [15:0]      walk_function;
  logic [31:0]      walk_length;
  logic [63:0]      walk_head;
  logic [2:0]       lane;
  logic [3:0]       window_enable;
  logic [3:0][15:0] window_base;
  logic [3:0][15:0] window_limit;
  logic [3:0]       above_base;
  logic [3:0]       below_limit;
  logic [3:0]       in_window;
  logic [3:0]       error;
  logic             check_disabled;
  logic             check_context;
  logic             check_function;
  logic             check_zero;
  logic [1:0]       phase_local;
  logic             rst_n;
  logic             dispatch;
  logic [7:0]       credit_seen;
  logic [7:0][2:0]  credits;

  // PHASE COPY
  // Taken one cycle ahead from the clock center, so it differs from it only
  // in the cycle after a div_sync, which comes while por_n holds this unit.
  always_ff @(posedge clk) begin
    phase_local <= phase + 2'd1;
  end

  // RESET COPY
  // Equal to the band's reset registers in every cycle, but placed here, so
  // the long wire from the clock center ends at a flop.
  always_ff @(posedge clk) begin
    rst_n <= release_n;
  end

  // PORT REGISTER
  // The register is free again at the clk_q edge after the clk side has taken
  // its walk, so qm_ready stays low while the target lane has no credit.
  // qm_ready is gated with rst_q_n so that it falls on the clk_q edge on
  // which the clk side enters reset, not one clk_q cycle later.
  assign qm_ready = port_ready && rst_q_n;
  assign accept = qm_valid && qm_ready;
  assign port_next = accept || (port_valid && !taken);

  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= port_next;
      port_ready <= !port_next;
    end
  end

  always_ff @(posedge clk_q) begin
    if (accept) begin
      port_req <= qm_req;
    end
  end

  // CHECKS
  // The clk side copies the port register in the first clk cycle of the
  // clk_q cycle, next to its own logic, checks the copy in the second and
  // dispatches in the third.
  always_ff @(posedge clk) begin
    if (phase_local == 2'd0) begin
      walk_copy <= port_req;
    end
  end

  assign walk_context = walk_copy[127:112];
  assign walk_function = walk_copy[111:96];
  assign walk_length = walk_copy[95:64];
  assign walk_head = walk_copy[63:0];
  assign lane = walk_context[9:7];

  // The windows are compared with local copies of their registers, so the
  // compare sits next to the walk copy. A copy lags its register by one clk
  // cycle, far less than an APB write takes to complete.
  always_ff @(posedge clk) begin
    window_enable <= win_enable;
    window_base <= win_base;
    window_limit <= win_limit;
  end

  // The checks are registered, so the window compares have a clk cycle of
  // their own. Each bound's compare is registered apart and the windows are
  // joined in the dispatch cycle. DISABLED covers every walk, and a malformed
  // context is named before the function it carries.
  always_ff @(posedge clk) begin
    check_disabled <= !cfg_enable;
    check_context <= walk_context[15:10] != 6'd0;
    check_zero <= walk_length == 32'd0;
    for (int w = 0; w < 4; w++) begin
      above_base[w] <= window_enable[w] && walk_function >= window_base[w];
      below_limit[w] <= walk_function <= window_limit[w];
    end
  end

  assign in_window = above_base & below_limit;
  assign check_function = in_window == 4'd0;

  always_comb begin
    if (check_disabled) begin
      error = 4'(sgw_pkg::ERR_DISABLED);
    end else if (check_context) begin
      error = 4'(sgw_pkg::ERR_CONTEXT);
    end else if (check_function) begin
      error = 4'(sgw_pkg::ERR_FUNCTION);
    end else if (check_zero) begin
      error = 4'(sgw_pkg::ERR_ZERO);
    end else begin
      error = 4'd0;
    end
  end

  // DISPATCH
  // The clk side looks at the port once per clk_q cycle, in its third clk
  // cycle, and holds taken until the next clk_q edge has sampled it.
  assign dispatch = port_valid && phase_local == 2'd2 && credits[lane] != 3'd0 && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
      wd_valid <= '0;
    end else begin
      if (phase_local == 2'd2) begin
        taken <= dispatch;
      end
      for (int l = 0; l < 8; l++) begin
        wd_valid[l] <= dispatch && lane == 3'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      wd_walk <= {error, walk_context[6:0], walk_length, walk_head};
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_seen <= '0;
    end else begin
      credit_seen <= wd_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < 8; l++) begin
        credits[l] <= 3'd4;
      end
    end else begin
      for (int l = 0; l < 8; l++) begin
        credits[l] <= credits[l] + {2'd0, credit_seen[l]} - {2'd0, dispatch && lane == 3'(l)};
      end
    end
  end

endmodule
