// Column copy of the lane port registers for one south and one north lane.
module sgw_rsp_column (
  input  logic         clk,
  input  logic         rst_n,

  // from the band, south lane in bit 0 and north lane in bit 1
  input  logic [511:0] line,
  input  logic [1:0]   data_lanes,
  input  logic [5:0]   data_slot,
  input  logic [1:0]   squash_lanes,
  input  logic [4:0]   squash_set,
  input  logic [3:0]   squash_ways,
  input  logic [1:0]   answer_lanes,
  input  logic [5:0]   answer_slot,
  input  logic         answer_squashed,
  input  logic [1:0]   walk_lanes,
  input  logic [106:0] walk,
  input  logic         prefetch,
  output logic [1:0]   busy,
  output logic [1:0]   walk_done,
  output logic [1:0]   squash_done,

  // lane pins
  output logic [511:0] rsp_data,
  output logic [1:0]   rsp_valid,
  output logic [5:0]   rsp_slot,
  output logic [1:0]   sq_valid,
  output logic [4:0]   sq_set,
  output logic [3:0]   sq_ways,
  output logic [1:0]   rel_ack_valid,
  output logic [5:0]   rel_ack_slot,
  output logic         rel_ack_squashed,
  output logic [1:0]   wd_valid,
  output logic [106:0] wd_walk,
  output logic         cfg_prefetch,
  input  logic [1:0]   st_busy,
  input  logic [1:0]   st_walk_done,
  input  logic [1:0]   st_squash
);

  // VALIDS
  // A warm reset drops everything on its way to the lanes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= '0;
      sq_valid <= '0;
      rel_ack_valid <= '0;
      wd_valid <= '0;
    end else begin
      rsp_valid <= data_lanes;
      sq_valid <= squash_lanes;
      rel_ack_valid <= answer_lanes;
      wd_valid <= walk_lanes;
    end
  end

  // PAYLOAD
  // The line is loaded in every cycle without an enable, to keep logic off
  // the bus, and is valid for a lane only with its rsp_valid.
  always_ff @(posedge clk) begin
    rsp_data <= line;
    rsp_slot <= data_slot;
    sq_set <= squash_set;
    sq_ways <= squash_ways;
    rel_ack_slot <= answer_slot;
    rel_ack_squashed <= answer_squashed;
    wd_walk <= walk;
    cfg_prefetch <= prefetch;
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      walk_done <= '0;
      squash_done <= '0;
    end else begin
      busy <= st_busy;
      walk_done <= st_walk_done;
      squash_done <= st_squash;
    end
  end

endmodule
