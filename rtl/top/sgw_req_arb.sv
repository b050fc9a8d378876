// Request arbiter: lane line requests, allocation, RdShared issue with reissues, and lane releases.
module sgw_req_arb (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              por_n,
  input  logic              phase_center,  // phase[0] of the clock center, followed by a local copy

  // lanes
  input  logic [7:0]        lr_valid,
  input  logic [7:0][45:0]  lr_addr,
  input  logic [7:0]        lr_way,
  output logic [7:0]        lr_credit,
  input  logic [7:0]        rel_valid,
  input  logic [7:0][5:0]   rel_slot,

  // busy bits of the queue entries, looked up in the ORT
  output logic [7:0]        lookup_write,
  output logic [7:0]        lookup_entry,
  output logic [7:0][5:0]   lookup_slot,
  input  logic [7:0][1:0]   entry_busy,

  // allocation
  input  logic              s2_valid,
  input  logic [4:0]        s2_set,
  input  logic              s3_snoop,
  input  logic [4:0]        s3_set,
  input  logic              flight_valid,
  input  logic [4:0]        flight_set,
  input  logic [15:0]       flight_resident,
  input  logic [7:0]        squash_open,  // lanes with a squash not yet acknowledged
  output logic              alloc_valid,
  output logic [8:0]        alloc_tag,
  output logic [45:0]       alloc_addr,
  output logic [45:0]       alloc_tag_addr,  // copy of alloc_addr for the tag ways

  // releases into the tag pipeline
  output logic              release_valid,
  output logic [8:0]        release_tag,
  output logic [3:0][31:0]  release_select,  // one-hot set of release_tag, a copy for each group of four ways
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
  output logic              req_reissue,
  input  logic              req_taken,
  output logic              reissue_note  // a reissue queued, for the port's count of reissues not yet sent
);

  logic                  phase_h;
  logic [7:0]            capture_valid;
  logic [7:0][45:0]      capture_addr;
  logic [7:0]            capture_way;
  logic [7:0][1:0]       queue_valid;
  logic [7:0]            queue_read;
  logic [7:0]            queue_write;
  logic [7:0][1:0][45:0] queue_addr;
  logic [7:0][1:0]       queue_way;
  logic [7:0][1:0][4:0]  queue_set;
  logic [7:0]            head_valid;
  logic [7:0][4:0]       head_set;
  logic [7:0][8:0]       head_tag;
  logic [7:0][45:0]      head_addr;
  logic [7:0]            ready_now;
  logic [7:0]            head_seen;
  logic [7:0]            head_busy;
  logic [7:0]            ready;
  logic [7:0]            eligible;
  logic [7:0]            above;
  logic [7:0]            masked;
  logic [7:0]            first_masked;
  logic [7:0]            first_ready;
  logic [7:0]            grant;
  logic [7:0]            grant_above;
  logic                  grant_load;
  logic                  grant_held;
  logic [7:0]            grant_lanes;
  logic [8:0]            take_tag;
  logic [45:0]           take_addr;
  logic                  stage_take;
  logic [7:0]            pop;
  logic                  stage_valid;
  logic [7:0]            stage_lane;
  logic [8:0]            stage_tag;
  logic [45:0]           stage_addr;
  logic                  stage_wait;
  logic                  stage_move;
  logic                  new_valid;
  logic [8:0]            new_tag;
  logic                  new_issue;
  logic [3:0][8:0]       reissue_queue;
  logic [2:0]            reissue_count;
  logic                  reissue_issue;
  logic                  read_room;
  logic                  inflight;
  logic [8:0]            inflight_tag;
  logic                  inflight_reissue;
  logic                  fetched_valid;
  logic [8:0]            fetched_tag;
  logic [45:0]           fetched_addr;
  logic                  fetched_reissue;
  logic [2:0]            fifo_count;
  logic [2:0]            fifo_count_next;
  logic [3:0][8:0]       fifo_tag;
  logic [3:0][45:0]      fifo_addr;
  logic [3:0]            fifo_reissue;
  logic [1:0]            fifo_read;
  logic [1:0]            fifo_write;
  logic [8:0]            stay_tag;
  logic [45:0]           stay_addr;
  logic                  stay_reissue;
  logic [8:0]            move_tag;
  logic [45:0]           move_addr;
  logic                  move_reissue;
  logic [8:0]            head_next_tag;
  logic [45:0]           head_next_addr;
  logic                  head_next_reissue;
  logic                  fifo_pop;
  logic                  fifo_push;
  logic [7:0]            release_capture;
  logic [7:0][5:0]       release_capture_slot;
  logic [7:0][2:0]       release_count;
  logic [7:0][1:0]       release_read;
  logic [7:0][1:0]       release_write;
  logic [7:0][3:0][5:0]  release_queue;
  logic [7:0]            release_ready;
  logic [7:0]            release_above;
  logic [7:0]            release_masked;
  logic [7:0]            release_first_masked;
  logic [7:0]            release_first_ready;
  logic [7:0]            release_grant;
  logic [7:0]            release_grant_above;
  logic [8:0]            release_pick;
  logic                  release_load;
  logic [7:0]            release_pop;

  // PHASE COPY
  // A local copy of phase[0] keeps the clock center's register off the long
  // wires to this unit. It is taken one cycle ahead, so it differs from the
  // center's only in the cycle after a div_sync, which the chip gives while
  // por_n still holds this unit in reset.
  always_ff @(posedge clk) begin
    phase_h <= !phase_center;
  end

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
  // Two entries per lane, matched by the lane's two credits. A pop only moves
  // the read pointer, so the grant never reaches the queue payload.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_read <= '0;
      queue_write <= '0;
    end else begin
      for (int l = 0; l < 8; l++) begin
        if (capture_valid[l]) begin
          queue_valid[l][queue_write[l]] <= 1'b1;
          queue_write[l] <= !queue_write[l];
        end
        if (pop[l]) begin
          queue_valid[l][queue_read[l]] <= 1'b0;
          queue_read[l] <= !queue_read[l];
        end
      end
    end
  end

  // The ORT keeps a copy of each entry's slot, written here.
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      lookup_write[l] = capture_valid[l];
      lookup_entry[l] = queue_write[l];
      lookup_slot[l] = {capture_way[l], sgw_pkg::line_set(capture_addr[l])};
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      if (capture_valid[l]) begin
        queue_addr[l][queue_write[l]] <= capture_addr[l];
        queue_way[l][queue_write[l]] <= capture_way[l];
        queue_set[l][queue_write[l]] <= sgw_pkg::line_set(capture_addr[l]);
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      head_valid[l] = queue_valid[l][queue_read[l]];
      head_set[l] = queue_set[l][queue_read[l]];
      head_tag[l] = {l[2:0], queue_way[l][queue_read[l]], queue_set[l][queue_read[l]]};
      head_addr[l] = queue_addr[l][queue_read[l]];
    end
  end

  // ELIGIBILITY
  // A head may allocate when its tag has no read outstanding, no snoop to its
  // set sits between tag read and clear, and no squash to its lane is
  // unacknowledged. The ORT registers the busy bit of both queue entries, so
  // a head counts only from its second cycle, when the bit of its entry is
  // its own. Only this unit makes a tag busy, so the registered bit can only
  // be late in clearing. The result is
  // registered, and a lane stays out of the round robin from its grant until
  // its new head has been checked.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_seen <= '0;
    end else begin
      head_seen <= head_valid & ~pop;
    end
  end

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      head_busy[l] = entry_busy[l][queue_read[l]];
    end
  end

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      ready_now[l] = head_valid[l]
                     && head_seen[l]
                     && !head_busy[l]
                     && !(s2_valid && s2_set == head_set[l])
                     && !(s3_snoop && s3_set == head_set[l])
                     && !(flight_valid && flight_set == head_set[l] && flight_resident[head_tag[l][8:5]])
                     && !squash_open[l];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '0;
    end else begin
      ready <= ready_now & ~(grant_lanes & {8{grant_held}});
    end
  end

  // ROUND ROBIN
  // The lanes after the last grant come first. The grant is registered before
  // it selects a queue head. The lane that holds the grant is masked here and
  // not in the ready register, because a grant is loaded at most every second
  // cycle, and a lane dropped from ready in a cycle without a load lost its
  // turn.
  assign eligible = ready & ~(grant_lanes & {8{grant_held}});

  always_comb begin
    masked = eligible & above;
    first_masked = masked & ~(masked - 8'd1);
    first_ready = eligible & ~(eligible - 8'd1);
    if (masked != 8'd0) begin
      grant = first_masked;
    end else begin
      grant = first_ready;
    end
    for (int l = 0; l < 8; l++) begin
      grant_above[l] = 1'b0;
      for (int k = 0; k < l; k++) begin
        grant_above[l] = grant_above[l] || grant[k];
      end
    end
  end

  assign stage_take = grant_held && (!stage_valid || stage_move);
  assign pop = grant_lanes & {8{stage_take}};
  assign grant_load = !grant_held || stage_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_held <= 1'b0;
      grant_lanes <= '0;
      above <= '0;
      lr_credit <= '0;
    end else begin
      if (grant_load) begin
        grant_held <= eligible != 8'd0;
        grant_lanes <= grant;
      end
      if (grant_load && eligible != 8'd0) begin
        above <= grant_above;
      end
      lr_credit <= pop;
    end
  end

  // ALLOCATION STAGE
  // The tag entry, valid bit, ORT entry and pending bit are written at the end
  // of the cycle in which the stage moves. The write waits for a snoop to its
  // set in compare or clear, for a squash of its slot on the way to the lane
  // or not yet acknowledged, and for the last allocation's RdShared select.
  always_comb begin
    take_tag = '0;
    take_addr = '0;
    for (int l = 0; l < 8; l++) begin
      if (grant_lanes[l]) begin
        take_tag = take_tag | head_tag[l];
        take_addr = take_addr | head_addr[l];
      end
    end
  end

  assign stage_wait = (s2_valid && s2_set == stage_tag[4:0])
                      || (s3_snoop && s3_set == stage_tag[4:0])
                      || (flight_valid && flight_set == stage_tag[4:0] && flight_resident[stage_tag[8:5]])
                      || (squash_open & stage_lane) != 8'd0
                      || new_valid;
  assign stage_move = stage_valid && !stage_wait && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (stage_take) begin
      stage_valid <= 1'b1;
    end else if (stage_move) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_take) begin
      stage_lane <= grant_lanes;
      stage_tag <= take_tag;
      stage_addr <= take_addr;
      alloc_tag_addr <= take_addr;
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

  assign read_room = fifo_count + {2'd0, inflight} + {2'd0, fetched_valid} < 3'd4;
  assign reissue_issue = read_room && reissue_count != 3'd0;
  assign new_issue = read_room && reissue_count == 3'd0 && new_valid;
  assign read_valid = reissue_issue || new_issue;
  assign read_tag = reissue_issue ? reissue_queue[0] : new_tag;

  // REISSUE QUEUE
  // The port counts the reissues whose RdShared has not left and holds
  // cxl_data_ready while two wait. A reissue reaches its count two clk_h
  // cycles after its line's transfer, so at most three lines taken with the
  // ready still high join the one already counted, and four entries never
  // fill over.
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

  // A reissue comes only in the cycle before a clk edge without a clk_h
  // edge, so the note is loaded at those edges alone and the port samples it
  // exactly once.
  always_ff @(posedge clk) begin
    if (!por_n) begin
      reissue_note <= 1'b0;
    end else if (!phase_h) begin
      reissue_note <= reissue_valid;
    end
  end

  // ADDRESS READ
  // The ORT's read data is registered next to the FIFO before it is pushed.
  always_ff @(posedge clk) begin
    if (!por_n) begin
      inflight <= 1'b0;
      fetched_valid <= 1'b0;
    end else begin
      inflight <= read_valid;
      fetched_valid <= inflight;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      inflight_tag <= read_tag;
      inflight_reissue <= reissue_issue;
    end
    if (inflight) begin
      fetched_tag <= inflight_tag;
      fetched_addr <= read_addr;
      fetched_reissue <= inflight_reissue;
    end
  end

  // REQUEST FIFO
  // Four entries cover the round trip from the ORT read to the port, so one
  // RdShared can leave in every clk_h cycle. A pop only moves the read
  // pointer, and the holding register picks the head after the pop.
  assign fifo_push = fetched_valid;
  assign fifo_pop = req_taken && !phase_h && fifo_count != 3'd0;
  assign fifo_count_next = fifo_count + {2'd0, fifo_push} - {2'd0, fifo_pop};

  always_ff @(posedge clk) begin
    if (!por_n) begin
      fifo_count <= 3'd0;
      fifo_read <= 2'd0;
      fifo_write <= 2'd0;
    end else begin
      fifo_count <= fifo_count_next;
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      if (fifo_push) begin
        fifo_write <= fifo_write + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_tag[fifo_write] <= fetched_tag;
      fifo_addr[fifo_write] <= fetched_addr;
      fifo_reissue[fifo_write] <= fetched_reissue;
    end
  end

  // The head after a pop and the head without one are both found from
  // registers, so req_taken only picks between them.
  always_comb begin
    if (fifo_count == 3'd0) begin
      stay_tag = fetched_tag;
      stay_addr = fetched_addr;
      stay_reissue = fetched_reissue;
    end else begin
      stay_tag = fifo_tag[fifo_read];
      stay_addr = fifo_addr[fifo_read];
      stay_reissue = fifo_reissue[fifo_read];
    end
    if (fifo_count == 3'd1) begin
      move_tag = fetched_tag;
      move_addr = fetched_addr;
      move_reissue = fetched_reissue;
    end else begin
      move_tag = fifo_tag[fifo_read + 2'd1];
      move_addr = fifo_addr[fifo_read + 2'd1];
      move_reissue = fifo_reissue[fifo_read + 2'd1];
    end
    if (fifo_pop) begin
      head_next_tag = move_tag;
      head_next_addr = move_addr;
      head_next_reissue = move_reissue;
    end else begin
      head_next_tag = stay_tag;
      head_next_addr = stay_addr;
      head_next_reissue = stay_reissue;
    end
  end

  // PORT HOLDING REGISTER
  // The clk_h port register samples this copy of the FIFO head, which only
  // changes at clk edges without a clk_h edge, so simulation and silicon see
  // the same value at the crossing.
  always_ff @(posedge clk) begin
    if (!por_n) begin
      req_valid <= 1'b0;
    end else if (!phase_h) begin
      req_valid <= fifo_count_next != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!phase_h) begin
      req_addr <= head_next_addr;
      req_tag <= head_next_tag;
      req_reissue <= head_next_reissue;
    end
  end

  // RELEASE CAPTURE AND QUEUES
  // A lane has at most four releases unanswered, so four entries never fill
  // over. A pop only moves the read pointer.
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
      release_read <= '0;
      release_write <= '0;
    end else begin
      for (int l = 0; l < 8; l++) begin
        release_count[l] <= release_count[l] + {2'd0, release_capture[l]} - {2'd0, release_pop[l]};
        if (release_capture[l]) begin
          release_write[l] <= release_write[l] + 2'd1;
        end
        if (release_pop[l]) begin
          release_read[l] <= release_read[l] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      if (release_capture[l]) begin
        release_queue[l][release_write[l]] <= release_capture_slot[l];
      end
    end
  end

  // RELEASE SELECT
  // The release holding register loads only when the tag pipeline has taken
  // its last release, which it does in cycles without a snoop in S2.
  assign release_load = !release_valid || release_take;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      release_ready[l] = release_count[l] != 3'd0;
    end
    release_masked = release_ready & release_above;
    release_first_masked = release_masked & ~(release_masked - 8'd1);
    release_first_ready = release_ready & ~(release_ready - 8'd1);
    if (release_masked != 8'd0) begin
      release_grant = release_first_masked;
    end else begin
      release_grant = release_first_ready;
    end
    release_pick = '0;
    for (int l = 0; l < 8; l++) begin
      release_grant_above[l] = 1'b0;
      for (int k = 0; k < l; k++) begin
        release_grant_above[l] = release_grant_above[l] || release_grant[k];
      end
      if (release_grant[l]) begin
        release_pick = release_pick | {l[2:0], release_queue[l][release_read[l]]};
      end
    end
  end

  assign release_pop = release_grant & {8{release_load}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_above <= '0;
    end else if (release_load) begin
      release_valid <= release_ready != 8'd0;
      if (release_ready != 8'd0) begin
        release_above <= release_grant_above;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_load) begin
      release_tag <= release_pick;
      for (int g = 0; g < 4; g++) begin
        release_select[g] <= 32'd1 << release_pick[4:0];
      end
    end
  end

endmodule
