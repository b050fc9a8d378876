// Snoop and release pipeline of the tag array, with squash issue and the in-order response queue.
module sgw_snoop (
  input  logic        clk,
  input  logic        por_n,
  input  logic        rst_n,
  input  logic              phase_center,  // phase[0] of the clock center, followed by a local copy

  // snoop port
  input  logic        snoop_valid,
  input  logic [45:0] snoop_addr,

  // tag array
  output logic        read_valid,
  output logic [4:0]  read_set,
  output logic [45:0] compare_addr,
  input  logic [15:0][1:0] match,
  output logic [4:0]  row_set_next,  // set of the next S3, decoded by each reader
  input  logic [15:0] valid_row,  // row of the snoop in S3
  input  logic [15:0] release_row,  // row of the release in S3
  output logic [15:0] clear_ways,

  // ORT pending check
  input  logic [15:0] pending_row,
  output logic [15:0] squash_ways,

  // releases
  input  logic        release_valid,
  input  logic [8:0]  release_tag,
  output logic        release_take,

  // to the column copies
  output logic [7:0]  lane_squash,
  output logic [4:0]  lane_squash_set,
  output logic [15:0] lane_squash_ways,
  output logic [7:0]  answer_lanes,
  output logic [5:0]  answer_slot,
  output logic        answer_squashed,
  input  logic [7:0]  sq_ack,

  // stages that an allocation waits for
  output logic        s2_valid,
  output logic [4:0]  s2_set,
  output logic        s3_snoop,
  output logic [4:0]  s3_set,
  output logic        flight_valid,
  output logic [4:0]  flight_set,
  output logic [15:0] flight_pending,
  output logic [15:0] flight_resident,
  output logic [7:0]  squash_open,

  // snoop responses
  output logic        rsp_valid,
  output logic        rsp_hit,
  input  logic        rsp_taken,
  output logic        snoop_answered
);

  logic             phase_h;
  logic             s1_valid;
  logic [45:0]      s1_addr;
  logic [4:0]       s1_set;
  logic [2:0]       s1_index;
  logic [45:0]      s2_addr;
  logic [2:0]       s2_index;
  logic             s3_release;
  logic [15:0][1:0] s3_match;
  logic [15:0]      matched;
  logic [2:0]       s3_index;
  logic [15:0]      s3_release_way;
  logic [2:0]       s3_release_lane;
  logic [5:0]       s3_release_slot;
  logic [15:0]      hits;
  logic [15:0]      resident;
  logic [7:0]       squashed_lanes;
  logic [2:0]       flight_index;
  logic             pop;
  logic [3:0]       count;
  logic [7:0]       entry_used;
  logic [7:0]       entry_done;
  logic [7:0]       entry_hit;
  logic [7:0][7:0]  entry_wait;
  logic [7:0]       used_next;
  logic [7:0]       done_next;
  logic [7:0]       hit_next;
  logic [7:0][7:0]  wait_next;
  logic [7:0][7:0]  wait_acked;
  logic [7:0]       ack_seen;
  logic [7:0]       ack_older;
  logic [2:0]       head_next;
  logic             head_complete;
  logic             answered;
  logic [7:0]       open_next;

  // PHASE COPY
  // Taken one cycle ahead from the clock center, so it differs from it only
  // in the cycle after a div_sync, which comes while por_n holds this unit.
  always_ff @(posedge clk) begin
    phase_h <= !phase_center;
  end

  // S0: CAPTURE
  // The clk_h port register is captured in the first clk cycle of its clk_h
  // cycle, so the tag read starts from a clk register.
  always_ff @(posedge clk) begin
    if (!por_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= snoop_valid && !phase_h;
    end
  end

  always_ff @(posedge clk) begin
    if (!phase_h) begin
      s1_addr <= snoop_addr;
      s1_set <= sgw_pkg::line_set(snoop_addr);
    end
  end

  // S1: TAG READ
  // The snoop takes the response queue entry after the last one in use.
  assign read_valid = s1_valid;
  assign read_set = s1_set;
  assign s1_index = count[2:0];

  // S2: COMPARE
  always_ff @(posedge clk) begin
    if (!por_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_addr <= s1_addr;
      s2_set <= s1_set;
    end
    s2_index <= s1_index - {2'd0, pop};
  end

  assign compare_addr = s2_addr;

  // S3: CLEAR AND SQUASH
  // A release takes the stage in a cycle that no snoop needs, so releases and
  // snoops change the valid bits in one order. The tag array and the ORT read
  // the rows of the S3 set one cycle ahead and register them, the snoop's and
  // the release's apart. S3 has no match without a snoop.
  assign release_take = !s2_valid;
  assign row_set_next = s2_valid ? s2_set : release_tag[4:0];

  always_ff @(posedge clk) begin
    if (!por_n) begin
      s3_snoop <= 1'b0;
      s3_release <= 1'b0;
    end else begin
      s3_snoop <= s2_valid;
      s3_release <= !s2_valid && release_valid && rst_n;
    end
  end

  always_ff @(posedge clk) begin
    s3_set <= row_set_next;
    if (s2_valid) begin
      s3_match <= match;
    end else begin
      s3_match <= '0;
    end
    s3_index <= s2_index - {2'd0, pop};
    s3_release_way <= 16'd1 << release_tag[8:5];
    s3_release_lane <= release_tag[8:6];
    s3_release_slot <= release_tag[5:0];
  end

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      matched[w] = s3_match[w][1] && s3_match[w][0];
    end
  end

  assign hits = matched & valid_row;
  assign resident = hits & ~pending_row;

  always_comb begin
    if (s3_release) begin
      clear_ways = s3_release_way & release_row;
    end else begin
      clear_ways = resident;
    end
  end

  assign squash_ways = hits & pending_row;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      squashed_lanes[l] = resident[2 * l] || resident[2 * l + 1];
    end
  end

  // S4: SQUASHES AND ANSWERS IN FLIGHT
  // The squash and the release answer are registered here, which gives them
  // the same depth to the lanes as the line data from its ORT decision. A
  // warm reset drops what is on its way to the lanes.
  always_ff @(posedge clk) begin
    if (!por_n) begin
      flight_valid <= 1'b0;
    end else begin
      flight_valid <= s3_snoop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_squash <= '0;
      answer_lanes <= '0;
    end else begin
      lane_squash <= squashed_lanes;
      for (int l = 0; l < 8; l++) begin
        answer_lanes[l] <= s3_release && s3_release_lane == 3'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    flight_set <= s3_set;
    flight_pending <= squash_ways;
    flight_resident <= resident;
    flight_index <= s3_index - {2'd0, pop};
    lane_squash_ways <= resident;
    answer_slot <= s3_release_slot;
    answer_squashed <= (s3_release_way & release_row) == 16'd0;
  end

  assign lane_squash_set = flight_set;

  // ACKNOWLEDGEMENTS
  // Each lane acknowledges its squashes in order, so an acknowledgement
  // belongs to the oldest entry still waiting on that lane.
  always_ff @(posedge clk) begin
    if (!por_n) begin
      ack_seen <= '0;
    end else begin
      ack_seen <= sq_ack;
    end
  end

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      ack_older[l] = 1'b0;
      for (int i = 0; i < 8; i++) begin
        wait_acked[i][l] = entry_wait[i][l] && !(ack_seen[l] && !ack_older[l]);
        ack_older[l] = ack_older[l] || entry_wait[i][l];
      end
    end
  end

  // RESPONSE QUEUE
  // The queue shifts toward entry 0 on every pop. The outcome decided at the
  // clear is written one stage later, from the S4 registers. Lanes in reset
  // count as having acknowledged, and entries survive rst_n.
  assign pop = rsp_taken && !phase_h;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      used_next[i] = entry_used[i];
      done_next[i] = entry_done[i];
      hit_next[i] = entry_hit[i];
      wait_next[i] = wait_acked[i] & {8{rst_n}};
      if (flight_valid && flight_index == 3'(i)) begin
        done_next[i] = 1'b1;
        hit_next[i] = flight_resident != 16'd0;
        wait_next[i] = lane_squash & {8{rst_n}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!por_n) begin
      entry_used <= '0;
      entry_done <= '0;
      entry_hit <= '0;
      entry_wait <= '0;
      count <= 4'd0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (pop && i == 7) begin
          entry_used[i] <= 1'b0;
          entry_done[i] <= 1'b0;
          entry_hit[i] <= 1'b0;
          entry_wait[i] <= '0;
        end else if (pop) begin
          entry_used[i] <= used_next[i + 1];
          entry_done[i] <= done_next[i + 1];
          entry_hit[i] <= hit_next[i + 1];
          entry_wait[i] <= wait_next[i + 1];
        end else begin
          entry_used[i] <= used_next[i];
          entry_done[i] <= done_next[i];
          entry_hit[i] <= hit_next[i];
          entry_wait[i] <= wait_next[i];
        end
        if (s1_valid && s1_index - {2'd0, pop} == 3'(i)) begin
          entry_used[i] <= 1'b1;
          entry_done[i] <= 1'b0;
          entry_hit[i] <= 1'b0;
          entry_wait[i] <= '0;
        end
      end
      count <= count + {3'd0, s1_valid} - {3'd0, pop};
    end
  end

  // A lane has a squash open from S4 until its acknowledgement is captured.
  // The popped head never waits and the entry written from S4 had none, so
  // the flag follows the entries exactly.
  always_comb begin
    open_next = lane_squash;
    for (int i = 0; i < 8; i++) begin
      open_next = open_next | wait_acked[i];
    end
    open_next = open_next & {8{rst_n}};
  end

  always_ff @(posedge clk) begin
    if (!por_n) begin
      squash_open <= '0;
    end else begin
      squash_open <= open_next;
    end
  end

  // PORT HOLDING REGISTER
  // The clk_h port register samples this copy of the queue head, which only
  // changes at clk edges without a clk_h edge. It is loaded from the head as
  // it will be after this cycle, so an acknowledgement costs no extra cycle.
  assign head_next = pop ? 3'd1 : 3'd0;
  assign head_complete = used_next[head_next] && done_next[head_next] && wait_next[head_next] == '0;

  always_ff @(posedge clk) begin
    if (!por_n) begin
      rsp_valid <= 1'b0;
    end else if (!phase_h) begin
      rsp_valid <= head_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (!phase_h) begin
      rsp_hit <= hit_next[head_next];
    end
  end

  // The count pulse for the APB side passes two registers, since it goes
  // to the west edge.
  always_ff @(posedge clk) begin
    if (!por_n) begin
      answered <= 1'b0;
      snoop_answered <= 1'b0;
    end else begin
      answered <= pop;
      snoop_answered <= answered;
    end
  end

endmodule
