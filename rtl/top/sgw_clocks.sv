// Clock center of the walker: scan muxes, dividers, phase counter and reset registers.
module sgw_clocks (
  input  logic       clk_in,
  input  logic       pclk_in,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       div_sync,
  input  logic       por_n,
  input  logic       rst_n,
  input  logic       presetn,
  output logic       clk,
  output logic       clk_h,
  output logic       clk_q,
  output logic       pclk,
  output logic [1:0] phase,             // 0 in the clk cycle that starts at a clk_q edge
  output logic [5:0] band_rst_n,        // clk reset, one copy for each band unit
  output logic       dispatch_release,  // band reset one cycle ahead, for the dispatcher's copy
  output logic       rst_h_n,
  output logic       rst_q_n,
  output logic       por_clk_n,
  output logic       por_h_n,
  output logic [7:0] lane_rst_n,
  output logic [7:0] lane_rst_q_n,
  output logic       prst_n,
  output logic       apb_reset_clk_n,   // pclk side out of reset, seen in clk
  output logic       core_reset_pclk_n  // clk side out of reset, seen in pclk
);

  logic clk_h_divider;
  logic clk_q_divider;
  logic warm_n;
  logic por_synced_n;
  logic warm_synced_n;
  logic por_release;
  logic warm_release;
  logic release_phase;
  logic core_async_n;
  logic core_seen_n;
  logic apb_state_n;
  logic presetn_caught_n;
  logic core_running;
  logic rst_clk_n;

  // CLOCK MUXES
  sgw_clock_mux u_clk_mux (
    .clk_func    (clk_in),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (clk)
  );

  sgw_clock_mux u_clk_h_mux (
    .clk_func    (clk_h_divider),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (clk_h)
  );

  sgw_clock_mux u_clk_q_mux (
    .clk_func    (clk_q_divider),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (clk_q)
  );

  sgw_clock_mux u_pclk_mux (
    .clk_func    (pclk_in),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (pclk)
  );

  // DIVIDERS AND PHASE
  // The dividers and the phase counter have no reset, because they must run
  // through every reset. A clk edge that samples div_sync restarts them so that
  // clk_h and clk_q rise together at the next clk edge.
  always_ff @(posedge clk) begin
    clk_h_divider <= !div_sync && !clk_h_divider;
    if (div_sync) begin
      clk_q_divider <= 1'b0;
    end else if (!clk_h_divider) begin
      clk_q_divider <= !clk_q_divider;
    end
    if (div_sync) begin
      phase <= 2'd3;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // RESET SYNCHRONIZERS
  // The clk synchronizers hold their output low for five clk edges after the
  // reset pin rises, so even the shortest pulse gives four clean samples, one
  // in every phase, and the release registers cannot miss it.
  assign warm_n = rst_n && por_n;

  sgw_reset_sync #(
    .STAGES (5)
  ) u_por_sync (
    .clk      (clk),
    .reset_n  (por_n),
    .synced_n (por_synced_n)
  );

  sgw_reset_sync #(
    .STAGES (5)
  ) u_warm_sync (
    .clk      (clk),
    .reset_n  (warm_n),
    .synced_n (warm_synced_n)
  );

  // presetn is caught asynchronously and taken into pclk and clk by one
  // capture register each, because the registers that use it reset
  // synchronously. All of them then see its assertion on the same edge.
  sgw_reset_sync #(
    .STAGES (1)
  ) u_presetn_sync (
    .clk      (pclk),
    .reset_n  (presetn),
    .synced_n (presetn_caught_n)
  );

  always_ff @(posedge pclk) begin
    prst_n <= presetn_caught_n;
  end

  sgw_reset_sync #(
    .STAGES (1)
  ) u_apb_state_sync (
    .clk      (clk),
    .reset_n  (presetn),
    .synced_n (apb_state_n)
  );

  always_ff @(posedge clk) begin
    apb_reset_clk_n <= apb_state_n;
  end

  // RESET RELEASE ON A CLK_Q EDGE
  // The release registers are the only registers that sample the clk
  // synchronizers, and they do so only in the clk cycle before a clk_q edge.
  // Every reset register of the top therefore enters and leaves reset on that
  // edge, for a pulse of any length. They change only at a clk edge without a
  // clk_h edge, like every clk register that a divided clock samples, so
  // simulation sees no race at the crossing.
  // release_phase is a local copy of phase == 2, decoded a cycle ahead, as the
  // band units keep theirs: the phase counter is clocked at the clock tree's
  // trunk, and the hold delay that its early clock needs then lies on the
  // path into this copy alone. After an edge that samples div_sync the copy
  // is off for one cycle; div_sync comes before por_n ends, while both
  // synchronizers hold their outputs low, so that cycle's sample is a 0.
  always_ff @(posedge clk) begin
    release_phase <= phase == 2'd1;
  end

  always_ff @(posedge clk) begin
    if (release_phase) begin
      por_release <= por_synced_n;
      warm_release <= warm_synced_n;
    end
  end

  always_ff @(posedge clk) begin
    rst_clk_n <= warm_release;
    band_rst_n <= {6{warm_release}};
    por_clk_n <= por_release;
    lane_rst_n <= {8{warm_release}};
  end

  // The dispatcher registers its own reset from this, next to its credits.
  assign dispatch_release = warm_release;

  always_ff @(posedge clk_h) begin
    rst_h_n <= warm_release;
    por_h_n <= por_release;
  end

  always_ff @(posedge clk_q) begin
    rst_q_n <= warm_release;
    lane_rst_q_n <= {8{warm_release}};
  end

  // CLK STATE FOR THE APB SIDE
  // The pulse catcher holds a reset pulse too short for pclk to sample, and
  // one capture register takes it into pclk. The synchronized reset register
  // holds the pclk side off until the clk side has really left reset.
  sgw_reset_sync #(
    .STAGES (1)
  ) u_core_state_sync (
    .clk      (pclk),
    .reset_n  (warm_n),
    .synced_n (core_async_n)
  );

  always_ff @(posedge pclk) begin
    core_seen_n <= core_async_n;
  end

  sgw_sync u_core_running_sync (
    .clk (pclk),
    .in  (rst_clk_n),
    .out (core_running)
  );

  assign core_reset_pclk_n = core_seen_n && core_running;

endmodule
