// Request arbiter: lane line requests, allocation, RdShared issue with reissues, and lane releases.
module sgw_req_arb (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              por_n,
  input  logic              phase_h,  // 1 in the second clk cycle of a clk_h cycle

  // lanes
  input  logic [7:0]        lr_valid,
  input  logic [7:0][45:0]  lr_addr,
  input  logic [7:0]        lr_way,
  output logic [7:0]        lr_credit,
  input  logic [7:0]        rel_valid,
  input  logic [7:0][5:0]   rel_slot,

  // allocation
  input  logic [511:0]      busy,
  input  logic              s2_valid,
  input  logic [4:0]        s2_set,
  input  logic              s3_snoop,
  input  logic [4:0]        s3_set,
  input  logic              flight_valid,
  input  logic [4:0]        flight_set,
  input  logic [15:0]       flight_resident,
  output logic              alloc_valid,
  output logic [8:0]        alloc_tag,
  output logic [45:0]       alloc_addr,

  // releases into the tag pipeline
  output logic              release_valid,
  output logic [8:0]        release_tag,
  input  logic              release_take,

  // reissues and RdShared
  input  logic              reissue_valid,
  input  logic [8:0]        reissue_tag,
  output logic              read_valid,
  output logic [8:0]        read_tag,
  input  logic [45:0]       read_addr,
  output logic              req_valid,
  output logic [45:0]       req_addr,
  output logic [8:0]        req_tag,
  input  logic              req_taken,
  output logic              data_hold
);

  logic [7:0]        capture_valid;
  logic [7:0][45:0]  capture_addr;
  logic [7:0]        capture_way;
  logic [7:0][1:0]   queue_valid;
  logic [7:0][1:0][45:0] queue_addr;
  logic [7:0][1:0]   queue_way;
  logic [7:0][1:0][4:0] queue_set;
  logic [7:0][4:0]   head_set;
  logic [7:0][8:0]   head_tag;
  logic [7:0]        ready_now;
  logic [7:0]        ready;
  logic [7:0]        grant;
  logic [2:0]        grant_lane;
  logic [2:0]        last_lane;
  logic [2:0]        candidate;
  logic              any_grant;
  logic              stage_valid;
  logic [8:0]        stage_tag;
  logic [45:0]       stage_addr;
  logic              stage_wait;
  logic              stage_move;
  logic              stage_free;
  logic              new_valid;
  logic [8:0]        new_tag;
  logic              new_issue;
  logic [3:0][8:0]   reissue_queue;
  logic [2:0]        reissue_count;
  logic              reissue_issue;
  logic              inflight;
  logic [8:0]        inflight_tag;
  logic [1:0]        fifo_count;
  logic [1:0]        fifo_count_next;
  logic [1:0][8:0]   fifo_tag_next;
  logic [1:0][45:0]  fifo_addr_next;
  logic [1:0][8:0]   fifo_tag;
  logic [1:0][45:0]  fifo_addr;
  logic              fifo_pop;
  logic              fifo_push;
  logic              read_room;
  logic [7:0]        release_capture;
  logic [7:0][5:0]   release_capture_slot;
  logic [7:0][2:0]   release_count;
  logic [7:0][3:0][5:0] release_queue;
  logic [7:0]        release_ready;
  logic [7:0]        release_grant;
  logic [2:0]        release_lane;
  logic [2:0]        release_last;
  logic [2:0]        release_candidate;
  logic              release_load;

  // LINE REQUEST CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= lr_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_addr <= lr_addr;
    capture_way <= lr_way;
  end

  // LINE REQUEST QUEUES
  // Two entries per lane, matched by the lane's two credits, with the head
  // in entry 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      for (int l = 0; l < 8; l++) begin
        if (grant[l]) begin
          queue_valid[l][0] <= queue_valid[l][1] || capture_valid[l];
          queue_valid[l][1] <= queue_valid[l][1] && capture_valid[l];
        end else if (capture_valid[l]) begin
          queue_valid[l][0] <= 1'b1;
          queue_valid[l][1] <= queue_valid[l][0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      if (grant[l] && queue_valid[l][1]) begin
        queue_addr[l][0] <= queue_addr[l][1];
        queue_way[l][0] <= queue_way[l][1];
        queue_set[l][0] <= queue_set[l][1];
      end else if (grant[l] || !queue_valid[l][0]) begin
        queue_addr[l][0] <= capture_addr[l];
        queue_way[l][0] <= capture_way[l];
        queue_set[l][0] <= sgw_pkg::line_set(capture_addr[l]);
      end
      if (capture_valid[l]) begin
        queue_addr[l][1] <= capture_addr[l];
        queue_way[l][1] <= capture_way[l];
        queue_set[l][1] <= sgw_pkg::line_set(capture_addr[l]);
      end
    end
  end

  // ELIGIBILITY
  // A head may allocate when its tag has no read outstanding, no snoop to its
  // set sits between tag read and clear, and no squash of its slot is on the
  // way to the lane. The result is registered, and a lane granted in the last
  // cycle waits one cycle for the result of its new head.
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      head_set[l] = queue_set[l][0];
      head_tag[l] = {l[2:0], queue_way[l][0], queue_set[l][0]};
      ready_now[l] = queue_valid[l][0]
                     && !busy[head_tag[l]]
                     && !(s2_valid && s2_set == head_set[l])
                     && !(s3_snoop && s3_set == head_set[l])
                     && !(flight_valid && flight_set == head_set[l] && flight_resident[head_tag[l][8:5]]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '0;
    end else begin
      ready <= ready_now & ~grant;
    end
  end

  // ROUND ROBIN
  always_comb begin
    grant = '0;
    grant_lane = last_lane;
    any_grant = 1'b0;
    for (int k = 1; k <= 8; k++) begin
      candidate = last_lane + 3'(k);
      if (!any_grant && stage_free && ready[candidate]) begin
        any_grant = 1'b1;
        grant_lane = candidate;
      end
    end
    if (any_grant) begin
      grant[grant_lane] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_lane <= 3'd7;
      lr_credit <= '0;
    end else begin
      if (any_grant) begin
        last_lane <= grant_lane;
      end
      lr_credit <= grant;
    end
  end

  // ALLOCATION STAGE
  // The tag entry, valid bit, ORT entry and pending bit are written at the end
  // of the cycle in which the stage moves. It waits for a snoop to its set
  // that has entered S2 or S3 since eligibility was taken. A grant needs an
  // empty stage, which keeps the grant off the wait logic and still allows one
  // allocation per clk_h cycle.
  assign stage_wait = (s2_valid && s2_set == stage_tag[4:0]) || (s3_snoop && s3_set == stage_tag[4:0]) || new_valid;
  assign stage_move = stage_valid && !stage_wait && rst_n;
  assign stage_free = !stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (stage_free) begin
      stage_valid <= any_grant;
    end else if (stage_move) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_free && any_grant) begin
      stage_tag <= head_tag[grant_lane];
      stage_addr <= queue_addr[grant_lane][0];
    end
  end

  assign alloc_valid = stage_move;
  assign alloc_tag = stage_tag;
  assign alloc_addr = stage_addr;

  // REQUEST SELECT
  // Allocations and reissues read the line address from the ORT, reissues
  // first. Everything from here to the port survives rst_n, because the tags
  // are already pending.
  always_ff @(posedge clk) begin
    if (!por_n) begin
      new_valid <= 1'b0;
    end else if (stage_move) begin
      new_valid <= 1'b1;
    end else if (new_issue) begin
      new_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_move) begin
      new_tag <= stage_tag;
    end
  end

  assign read_room = {1'b0, fifo_count} + {2'd0, inflight} < 3'd2;
  assign reissue_issue = read_room && reissue_count != 3'd0;
  assign new_issue = read_room && reissue_count == 3'd0 && new_valid;
  assign read_valid = reissue_issue || new_issue;
  assign read_tag = reissue_issue ? reissue_queue[0] : new_tag;

  // REISSUE QUEUE
  // Data keeps flowing while the RdShared port is held, so the data port is
  // held once two reissues wait, leaving room for the lines already in flight.
  always_ff @(posedge clk) begin
    if (!por_n) begin
      reissue_count <= 3'd0;
    end else begin
      reissue_count <= reissue_count + {2'd0, reissue_valid} - {2'd0, reissue_issue};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (reissue_valid && 3'(i) == reissue_count - {2'd0, reissue_issue}) begin
        reissue_queue[i] <= reissue_tag;
      end else if (reissue_issue && i < 3) begin
        reissue_queue[i] <= reissue_queue[i + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!por_n) begin
      data_hold <= 1'b0;
    end else if (!phase_h) begin
      data_hold <= reissue_count >= 3'd2;
    end
  end

  // REQUEST FIFO
  always_ff @(posedge clk) begin
    if (!por_n) begin
      inflight <= 1'b0;
    end else begin
      inflight <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      inflight_tag <= read_tag;
    end
  end

  assign fifo_push = inflight;
  assign fifo_pop = req_taken && !phase_h && fifo_count != 2'd0;
  assign fifo_count_next = fifo_count + {1'b0, fifo_push} - {1'b0, fifo_pop};

  always_comb begin
    fifo_tag_next = fifo_tag;
    fifo_addr_next = fifo_addr;
    if (fifo_pop) begin
      fifo_tag_next[0] = fifo_tag[1];
      fifo_addr_next[0] = fifo_addr[1];
    end
    if (fifo_push) begin
      fifo_tag_next[fifo_count - {1'b0, fifo_pop}] = inflight_tag;
      fifo_addr_next[fifo_count - {1'b0, fifo_pop}] = read_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!por_n) begin
      fifo_count <= 2'd0;
    end else begin
      fifo_count <= fifo_count_next;
    end
  end

  always_ff @(posedge clk) begin
    fifo_tag <= fifo_tag_next;
    fifo_addr <= fifo_addr_next;
  end

  // PORT HOLDING REGISTER
  // The clk_h port register samples this copy of the FIFO head, which only
  // changes at clk edges without a clk_h edge, so simulation and silicon see
  // the same value at the crossing.
  always_ff @(posedge clk) begin
    if (!por_n) begin
      req_valid <= 1'b0;
    end else if (!phase_h) begin
      req_valid <= fifo_count_next != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!phase_h) begin
      req_addr <= fifo_addr_next[0];
      req_tag <= fifo_tag_next[0];
    end
  end

  // RELEASE CAPTURE AND QUEUES
  // A lane has at most four releases unanswered, so four entries never fill
  // over.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_capture <= '0;
    end else begin
      release_capture <= rel_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_capture_slot <= rel_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_count <= '0;
    end else begin
      for (int l = 0; l < 8; l++) begin
        release_count[l] <= release_count[l] + {2'd0, release_capture[l]} - {2'd0, release_grant[l]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      for (int i = 0; i < 4; i++) begin
        if (release_capture[l] && 3'(i) == release_count[l] - {2'd0, release_grant[l]}) begin
          release_queue[l][i] <= release_capture_slot[l];
        end else if (release_grant[l] && i < 3) begin
          release_queue[l][i] <= release_queue[l][i + 1];
        end
      end
    end
  end

  // RELEASE SELECT
  assign release_load = !release_valid || release_take;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      release_ready[l] = release_count[l] != 3'd0;
    end
    release_grant = '0;
    release_lane = release_last;
    for (int k = 8; k >= 1; k--) begin
      release_candidate = release_last + 3'(k);
      if (release_ready[release_candidate]) begin
        release_lane = release_candidate;
      end
    end
    if (release_load && release_ready[release_lane]) begin
      release_grant[release_lane] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_last <= 3'd7;
    end else if (release_load) begin
      release_valid <= |release_grant;
      if (|release_grant) begin
        release_last <= release_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_load && |release_grant) begin
      release_tag <= {release_lane, release_queue[release_lane][0]};
    end
  end

endmodule
