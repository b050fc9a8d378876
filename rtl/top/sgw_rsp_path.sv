// Response path: ORT check of every line, reissue of squashed reads and the column copies to the lanes.
module sgw_rsp_path (
  input  logic              clk,
  input  logic              clk_h,
  input  logic              por_n,
  input  logic              rst_n,
  input  logic              phase_center,  // phase[0] of the clock center, followed by a local copy

  // H2D data port register
  input  logic              data_valid,
  input  logic [8:0]        data_tag,
  input  logic [511:0]      data_line,

  // ORT
  output logic [7:0][7:0]   check_high,  // one-hot slot bits 5 to 3, a copy for each group
  output logic [7:0][7:0]   check_low,   // one-hot slot bits 2 to 0, a copy for each group
  input  logic [7:0]        check_pending,  // registered read of each group
  input  logic [7:0]        check_squashed,
  input  logic [7:0]        check_owed,
  output logic              update_valid,
  output logic [8:0]        update_tag,
  output logic              update_reissue,
  output logic              reissue_valid,
  output logic [8:0]        reissue_tag,

  // snoop pipeline, S4 registers
  input  logic              flight_valid,
  input  logic [4:0]        flight_set,
  input  logic [15:0]       flight_pending,
  input  logic [7:0]        lane_squash,
  input  logic [4:0]        lane_squash_set,
  input  logic [15:0]       lane_squash_ways,
  input  logic [7:0]        answer_lanes,
  input  logic [5:0]        answer_slot,
  input  logic              answer_squashed,

  // dispatcher, configuration and status
  input  logic [7:0]        walk_lanes,
  input  logic [106:0]      walk,
  input  logic              prefetch,
  output logic [7:0]        busy,
  output logic [7:0]        walk_done,
  output logic [7:0]        squash_done,

  // lanes
  output logic [7:0]          rsp_valid,
  output logic [7:0][5:0]     rsp_slot,
  output logic [7:0][511:0]   rsp_data,
  output logic [7:0]          sq_valid,
  output logic [7:0][4:0]     sq_set,
  output logic [7:0][1:0]     sq_ways,
  output logic [7:0]          rel_ack_valid,
  output logic [7:0][5:0]     rel_ack_slot,
  output logic [7:0]          rel_ack_squashed,
  output logic [7:0]          wd_valid,
  output logic [7:0][106:0]   wd_walk,
  output logic [7:0]          cfg_prefetch,
  input  logic [7:0]          st_busy,
  input  logic [7:0]          st_walk_done,
  input  logic [7:0]          st_squash
);

  logic              phase_h;
  logic              check_valid;
  logic [8:0]        check_tag;
  logic [7:0]        check_group;
  logic              held_valid;
  logic [8:0]        held_tag;
  logic [7:0]        held_group;
  logic              held_pending;
  logic              held_squashed;
  logic              held_owed;
  logic              flight_hit;
  logic              squashed_now;
  logic              forward;
  logic              reissue;
  logic              free_owed;
  logic [7:0]        data_lanes;
  logic [5:0]        data_slot;
  logic [511:0]      line_west;
  logic [511:0]      line_east;
  logic [3:0][5:0]   column_rsp_slot;
  logic [3:0][4:0]   column_sq_set;
  logic [3:0][3:0]   column_sq_ways;
  logic [3:0][5:0]   column_ack_slot;
  logic [3:0]        column_ack_squashed;
  logic [3:0][511:0] column_data;
  logic [3:0][106:0] column_walk;
  logic [3:0]        column_prefetch;

  // PHASE COPY
  // Taken one cycle ahead from the clock center, so it differs from it only
  // in the cycle after a div_sync, which comes while por_n holds this unit.
  always_ff @(posedge clk) begin
    phase_h <= !phase_center;
  end

  // TAG CAPTURE
  // The tag is captured from the clk_h port register in the first clk cycle
  // of its clk_h cycle, the ORT is read in the second and the line is decided
  // in the third. A snoop accepted on the same clk_h edge compares one clk
  // cycle later, so it finds the line resident. The ORT reads each lane's
  // group with its own one-hot slot copy and registers it, and the one-hot
  // group picks the result here.
  always_ff @(posedge clk) begin
    if (!por_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= data_valid && !phase_h;
    end
  end

  always_ff @(posedge clk) begin
    if (!phase_h) begin
      check_tag <= data_tag;
      for (int g = 0; g < 8; g++) begin
        check_group[g] <= data_tag[8:6] == 3'(g);
        check_high[g] <= 8'd1 << data_tag[5:3];
        check_low[g] <= 8'd1 << data_tag[2:0];
      end
    end
  end

  // ORT READ
  always_ff @(posedge clk) begin
    if (!por_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    held_tag <= check_tag;
    held_group <= check_group;
  end

  assign held_pending = (check_pending & held_group) != 8'd0;
  assign held_squashed = (check_squashed & held_group) != 8'd0;
  assign held_owed = (check_owed & held_group) != 8'd0;

  // ORDERING POINT
  // A snoop that marked this tag squashed in the read cycle is only in the
  // flight register yet, so it is added here. In a warm reset a squashed
  // read is not sent again, and its tag is freed because its data is here.
  assign flight_hit = flight_valid && flight_set == held_tag[4:0] && flight_pending[held_tag[8:5]];
  assign squashed_now = held_squashed || flight_hit;
  assign forward = held_valid && held_pending && !squashed_now;
  assign reissue = held_valid && held_pending && squashed_now;
  assign free_owed = held_valid && !held_pending && held_owed;

  assign update_valid = forward || reissue || free_owed;
  assign update_tag = held_tag;
  assign update_reissue = reissue && rst_n;
  assign reissue_valid = reissue && rst_n;
  assign reissue_tag = held_tag;

  // DATA STAGE
  // The decision is registered once in the band before the column copies,
  // the same depth as the squash from S3 through S4. Each lane takes its own
  // group's read, which is the picked one whenever its group bit is set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_lanes <= '0;
    end else begin
      for (int l = 0; l < 8; l++) begin
        data_lanes[l] <= held_valid && held_group[l] && check_pending[l] && !check_squashed[l] && !flight_hit;
      end
    end
  end

  always_ff @(posedge clk) begin
    data_slot <= held_tag[5:0];
  end

  // LINE COPIES
  // The west copy feeds columns 0 and 1 and the east copy columns 2 and 3.
  // They hold each line for the clk_h cycle after the port register, which
  // is when the column copies take it.
  always_ff @(posedge clk_h) begin
    line_west <= data_line;
    line_east <= data_line;
  end

  // COLUMN COPIES
  sgw_rsp_column u_column_0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .line             (line_west),
    .data_lanes       ({data_lanes[4], data_lanes[0]}),
    .data_slot        (data_slot),
    .squash_lanes     ({lane_squash[4], lane_squash[0]}),
    .squash_set       (lane_squash_set),
    .squash_ways      ({lane_squash_ways[9:8], lane_squash_ways[1:0]}),
    .answer_lanes     ({answer_lanes[4], answer_lanes[0]}),
    .answer_slot      (answer_slot),
    .answer_squashed  (answer_squashed),
    .walk_lanes       ({walk_lanes[4], walk_lanes[0]}),
    .walk             (walk),
    .prefetch         (prefetch),
    .busy             ({busy[4], busy[0]}),
    .walk_done        ({walk_done[4], walk_done[0]}),
    .squash_done      ({squash_done[4], squash_done[0]}),
    .rsp_data         (column_data[0]),
    .rsp_valid        ({rsp_valid[4], rsp_valid[0]}),
    .rsp_slot         (column_rsp_slot[0]),
    .sq_valid         ({sq_valid[4], sq_valid[0]}),
    .sq_set           (column_sq_set[0]),
    .sq_ways          (column_sq_ways[0]),
    .rel_ack_valid    ({rel_ack_valid[4], rel_ack_valid[0]}),
    .rel_ack_slot     (column_ack_slot[0]),
    .rel_ack_squashed (column_ack_squashed[0]),
    .wd_valid         ({wd_valid[4], wd_valid[0]}),
    .wd_walk          (column_walk[0]),
    .cfg_prefetch     (column_prefetch[0]),
    .st_busy          ({st_busy[4], st_busy[0]}),
    .st_walk_done     ({st_walk_done[4], st_walk_done[0]}),
    .st_squash        ({st_squash[4], st_squash[0]})
  );

  sgw_rsp_column u_column_1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .line             (line_west),
    .data_lanes       ({data_lanes[5], data_lanes[1]}),
    .data_slot        (data_slot),
    .squash_lanes     ({lane_squash[5], lane_squash[1]}),
    .squash_set       (lane_squash_set),
    .squash_ways      ({lane_squash_ways[11:10], lane_squash_ways[3:2]}),
    .answer_lanes     ({answer_lanes[5], answer_lanes[1]}),
    .answer_slot      (answer_slot),
    .answer_squashed  (answer_squashed),
    .walk_lanes       ({walk_lanes[5], walk_lanes[1]}),
    .walk             (walk),
    .prefetch         (prefetch),
    .busy             ({busy[5], busy[1]}),
    .walk_done        ({walk_done[5], walk_done[1]}),
    .squash_done      ({squash_done[5], squash_done[1]}),
    .rsp_data         (column_data[1]),
    .rsp_valid        ({rsp_valid[5], rsp_valid[1]}),
    .rsp_slot         (column_rsp_slot[1]),
    .sq_valid         ({sq_valid[5], sq_valid[1]}),
    .sq_set           (column_sq_set[1]),
    .sq_ways          (column_sq_ways[1]),
    .rel_ack_valid    ({rel_ack_valid[5], rel_ack_valid[1]}),
    .rel_ack_slot     (column_ack_slot[1]),
    .rel_ack_squashed (column_ack_squashed[1]),
    .wd_valid         ({wd_valid[5], wd_valid[1]}),
    .wd_walk          (column_walk[1]),
    .cfg_prefetch     (column_prefetch[1]),
    .st_busy          ({st_busy[5], st_busy[1]}),
    .st_walk_done     ({st_walk_done[5], st_walk_done[1]}),
    .st_squash        ({st_squash[5], st_squash[1]})
  );

  sgw_rsp_column u_column_2 (
    .clk              (clk),
    .rst_n            (rst_n),
    .line             (line_east),
    .data_lanes       ({data_lanes[6], data_lanes[2]}),
    .data_slot        (data_slot),
    .squash_lanes     ({lane_squash[6], lane_squash[2]}),
    .squash_set       (lane_squash_set),
    .squash_ways      ({lane_squash_ways[13:12], lane_squash_ways[5:4]}),
    .answer_lanes     ({answer_lanes[6], answer_lanes[2]}),
    .answer_slot      (answer_slot),
    .answer_squashed  (answer_squashed),
    .walk_lanes       ({walk_lanes[6], walk_lanes[2]}),
    .walk             (walk),
    .prefetch         (prefetch),
    .busy             ({busy[6], busy[2]}),
    .walk_done        ({walk_done[6], walk_done[2]}),
    .squash_done      ({squash_done[6], squash_done[2]}),
    .rsp_data         (column_data[2]),
    .rsp_valid        ({rsp_valid[6], rsp_valid[2]}),
    .rsp_slot         (column_rsp_slot[2]),
    .sq_valid         ({sq_valid[6], sq_valid[2]}),
    .sq_set           (column_sq_set[2]),
    .sq_ways          (column_sq_ways[2]),
    .rel_ack_valid    ({rel_ack_valid[6], rel_ack_valid[2]}),
    .rel_ack_slot     (column_ack_slot[2]),
    .rel_ack_squashed (column_ack_squashed[2]),
    .wd_valid         ({wd_valid[6], wd_valid[2]}),
    .wd_walk          (column_walk[2]),
    .cfg_prefetch     (column_prefetch[2]),
    .st_busy          ({st_busy[6], st_busy[2]}),
    .st_walk_done     ({st_walk_done[6], st_walk_done[2]}),
    .st_squash        ({st_squash[6], st_squash[2]})
  );

  sgw_rsp_column u_column_3 (
    .clk              (clk),
    .rst_n            (rst_n),
    .line             (line_east),
    .data_lanes       ({data_lanes[7], data_lanes[3]}),
    .data_slot        (data_slot),
    .squash_lanes     ({lane_squash[7], lane_squash[3]}),
    .squash_set       (lane_squash_set),
    .squash_ways      ({lane_squash_ways[15:14], lane_squash_ways[7:6]}),
    .answer_lanes     ({answer_lanes[7], answer_lanes[3]}),
    .answer_slot      (answer_slot),
    .answer_squashed  (answer_squashed),
    .walk_lanes       ({walk_lanes[7], walk_lanes[3]}),
    .walk             (walk),
    .prefetch         (prefetch),
    .busy             ({busy[7], busy[3]}),
    .walk_done        ({walk_done[7], walk_done[3]}),
    .squash_done      ({squash_done[7], squash_done[3]}),
    .rsp_data         (column_data[3]),
    .rsp_valid        ({rsp_valid[7], rsp_valid[3]}),
    .rsp_slot         (column_rsp_slot[3]),
    .sq_valid         ({sq_valid[7], sq_valid[3]}),
    .sq_set           (column_sq_set[3]),
    .sq_ways          (column_sq_ways[3]),
    .rel_ack_valid    ({rel_ack_valid[7], rel_ack_valid[3]}),
    .rel_ack_slot     (column_ack_slot[3]),
    .rel_ack_squashed (column_ack_squashed[3]),
    .wd_valid         ({wd_valid[7], wd_valid[3]}),
    .wd_walk          (column_walk[3]),
    .cfg_prefetch     (column_prefetch[3]),
    .st_busy          ({st_busy[7], st_busy[3]}),
    .st_walk_done     ({st_walk_done[7], st_walk_done[3]}),
    .st_squash        ({st_squash[7], st_squash[3]})
  );

  // LANE FAN-OUT
  // Column c serves lane c in the south row and lane c+4 in the north row.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      rsp_data[c] = column_data[c];
      rsp_data[c + 4] = column_data[c];
      rsp_slot[c] = column_rsp_slot[c];
      rsp_slot[c + 4] = column_rsp_slot[c];
      sq_set[c] = column_sq_set[c];
      sq_set[c + 4] = column_sq_set[c];
      sq_ways[c] = column_sq_ways[c][1:0];
      sq_ways[c + 4] = column_sq_ways[c][3:2];
      rel_ack_slot[c] = column_ack_slot[c];
      rel_ack_slot[c + 4] = column_ack_slot[c];
      rel_ack_squashed[c] = column_ack_squashed[c];
      rel_ack_squashed[c + 4] = column_ack_squashed[c];
      wd_walk[c] = column_walk[c];
      wd_walk[c + 4] = column_walk[c];
      cfg_prefetch[c] = column_prefetch[c];
      cfg_prefetch[c + 4] = column_prefetch[c];
    end
  end

endmodule
