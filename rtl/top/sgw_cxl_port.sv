// CXL.cache port registers in clk_h for data, snoops, RdShared requests and snoop responses.
module sgw_cxl_port (
  input  logic         clk_h,
  input  logic         rst_h_n,
  input  logic         por_h_n,

  // CXL.cache
  input  logic         cxl_data_valid,
  output logic         cxl_data_ready,
  input  logic [8:0]   cxl_data_tag,
  input  logic [511:0] cxl_data,
  input  logic         cxl_snp_valid,
  output logic         cxl_snp_ready,
  input  logic [45:0]  cxl_snp_addr,
  output logic         cxl_req_valid,
  input  logic         cxl_req_ready,
  output logic [45:0]  cxl_req_addr,
  output logic [8:0]   cxl_req_tag,
  output logic         cxl_rsp_valid,
  input  logic         cxl_rsp_ready,
  output logic         cxl_rsp_hit,

  // clk side
  output logic         data_valid,
  output logic [8:0]   data_tag,
  output logic [511:0] data_line,
  input  logic         reissue_note,
  output logic         snoop_valid,
  output logic [45:0]  snoop_addr,
  input  logic         req_valid,
  input  logic [45:0]  req_addr,
  input  logic [8:0]   req_tag,
  input  logic         req_reissue,
  output logic         req_taken,
  input  logic         rsp_valid,
  input  logic         rsp_hit,
  output logic         rsp_taken
);

  logic       data_accept;
  logic [2:0] reissue_waiting;
  logic [2:0] reissue_waiting_next;
  logic       reissue_sent;
  logic       data_ready;
  logic       snoop_ready;
  logic       snoop_accept;
  logic       rsp_done;
  logic [3:0] owed;
  logic [3:0] owed_next;
  logic       req_port_valid;
  logic       req_port_reissue;
  logic       req_load;
  logic       rsp_port_valid;
  logic       rsp_load;

  // H2D DATA
  // Valid is kept through rst_n because an accepted line belongs to a read
  // that the transaction state still tracks.
  assign data_accept = cxl_data_valid && cxl_data_ready;

  always_ff @(posedge clk_h) begin
    if (!por_h_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= data_accept;
    end
  end

  // The line is loaded without an enable, which keeps the data valid input
  // off 521 register enables. The clk side uses it within this clk_h cycle.
  always_ff @(posedge clk_h) begin
    data_tag <= cxl_data_tag;
    data_line <= cxl_data;
  end

  // REISSUE HOLD
  // The count holds every reissue from its note until its RdShared transfer,
  // and the data port is held while two wait. The count survives rst_n,
  // because a queued reissue is still sent after it.
  assign reissue_sent = cxl_req_valid && cxl_req_ready && req_port_reissue;
  assign reissue_waiting_next = reissue_waiting + {2'd0, reissue_note} - {2'd0, reissue_sent};

  always_ff @(posedge clk_h) begin
    if (!por_h_n) begin
      reissue_waiting <= 3'd0;
    end else begin
      reissue_waiting <= reissue_waiting_next;
    end
  end

  // Both readies are gated with rst_h_n so that they fall on the clk_h edge
  // on which the clk side enters reset, not one clk_h cycle later.
  always_ff @(posedge clk_h) begin
    if (!rst_h_n) begin
      data_ready <= 1'b0;
    end else begin
      data_ready <= reissue_waiting_next < 3'd2;
    end
  end

  assign cxl_data_ready = data_ready && rst_h_n;

  // SNOOPS
  // The owed count holds every snoop accepted and not yet answered at the
  // port, so it survives rst_n and keeps the response queue of eight safe.
  assign snoop_accept = cxl_snp_valid && cxl_snp_ready;
  assign rsp_done = cxl_rsp_valid && cxl_rsp_ready;
  assign owed_next = owed + {3'd0, snoop_accept} - {3'd0, rsp_done};

  always_ff @(posedge clk_h) begin
    if (!por_h_n) begin
      snoop_valid <= 1'b0;
      owed <= 4'd0;
    end else begin
      snoop_valid <= snoop_accept;
      owed <= owed_next;
    end
  end

  always_ff @(posedge clk_h) begin
    snoop_addr <= cxl_snp_addr;
  end

  always_ff @(posedge clk_h) begin
    if (!rst_h_n) begin
      snoop_ready <= 1'b0;
    end else begin
      snoop_ready <= owed_next != 4'd8;
    end
  end

  assign cxl_snp_ready = snoop_ready && rst_h_n;

  // RDSHARED
  // A request loaded before rst_n stays in the register and leaves after the
  // reset, because its tag is already pending.
  assign req_load = rst_h_n && (!req_port_valid || cxl_req_ready);

  always_ff @(posedge clk_h) begin
    if (!por_h_n) begin
      req_port_valid <= 1'b0;
      req_taken <= 1'b0;
    end else begin
      if (req_load) begin
        req_port_valid <= req_valid;
      end
      req_taken <= req_load && req_valid;
    end
  end

  always_ff @(posedge clk_h) begin
    if (req_load && req_valid) begin
      cxl_req_addr <= req_addr;
      cxl_req_tag <= req_tag;
      req_port_reissue <= req_reissue;
    end
  end

  assign cxl_req_valid = req_port_valid && rst_h_n;

  // SNOOP RESPONSES
  assign rsp_load = rst_h_n && (!rsp_port_valid || cxl_rsp_ready);

  always_ff @(posedge clk_h) begin
    if (!por_h_n) begin
      rsp_port_valid <= 1'b0;
      rsp_taken <= 1'b0;
    end else begin
      if (rsp_load) begin
        rsp_port_valid <= rsp_valid;
      end
      rsp_taken <= rsp_load && rsp_valid;
    end
  end

  always_ff @(posedge clk_h) begin
    if (rsp_load && rsp_valid) begin
      cxl_rsp_hit <= rsp_hit;
    end
  end

  assign cxl_rsp_valid = rsp_port_valid && rst_h_n;

endmodule
