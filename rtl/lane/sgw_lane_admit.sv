// Walk admission: queue of four dispatched walks, head checks and the first context entry.
module sgw_lane_admit
  import sgw_pkg::*;
  import sgw_lane_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         wd_valid,
  input  logic [106:0] wd_walk,
  output logic         wd_credit,
  output logic         ctx_write,
  output logic [6:0]   ctx_write_walk,
  output walk_state_t  ctx_write_state,
  input  logic         ctx_write_grant,
  output logic         frag_valid,
  output logic [103:0] frag_data,
  input  logic         frag_grant,
  output logic         demand,
  output logic [6:0]   demand_walk,
  input  logic         walk_done,
  input  logic [6:0]   walk_done_walk,
  output logic         st_busy
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [3:0]  error;
    logic [6:0]  walk;
    logic [31:0] total_length;
    logic [63:0] head_address;
  } request_t;

  logic               request_valid;
  request_t           request_in;
  request_t [DEPTH-1:0] queue;
  logic [1:0]         queue_head;
  logic [1:0]         queue_tail;
  logic [2:0]         queue_count;
  logic               pop;

  logic               checked;      // the head has been checked
  logic [6:0]         head_walk;
  logic [31:0]        head_length;
  logic [51:0]        head_address;
  logic [9:0]         code;
  logic [WALKS-1:0]   busy;

  // BOUNDARY REGISTERS
  // The valid capture has no reset: the dispatcher holds wd_valid low in reset,
  // and a walk sent in the first cycle after reset must not be lost while the
  // lane is still in its own reset.
  always_ff @(posedge clk) begin
    request_valid <= wd_valid;
  end

  always_ff @(posedge clk) begin
    request_in <= wd_walk;
  end

  // QUEUE
  // The dispatcher holds four credits, so the queue never overflows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      wd_credit <= 1'b0;
    end else begin
      if (request_valid) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + (request_valid ? 3'd1 : 3'd0) - (pop ? 3'd1 : 3'd0);
      wd_credit <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      queue[queue_tail] <= request_in;
    end
  end

  // HEAD CHECKS
  // One walk at a time, so the BUSY check sees the walk admitted before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked <= 1'b0;
    end else if (pop) begin
      checked <= 1'b0;
    end else if (queue_count != 3'd0) begin
      checked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!checked) begin
      head_walk <= queue[queue_head].walk;
      head_length <= queue[queue_head].total_length;
      head_address <= queue[queue_head].head_address[51:0];
      if (queue[queue_head].error != 4'd0) begin
        code <= {6'd0, queue[queue_head].error};
      end else if (busy[queue[queue_head].walk]) begin
        code <= ERR_BUSY;
      end else if (|queue[queue_head].head_address[63:52]) begin
        code <= ERR_RANGE;
      end else if (|queue[queue_head].head_address[3:0]) begin
        code <= ERR_ALIGN;
      end else begin
        code <= 10'd0;
      end
    end
  end

  // ADMIT OR REFUSE
  assign frag_valid = checked && (code != 10'd0);
  assign frag_data = make_frag(1'b1, head_walk, head_length, KIND_ERROR, code, head_address);

  assign ctx_write = checked && (code == 10'd0);
  assign ctx_write_walk = head_walk;
  assign ctx_write_state = '{
    last_segment: 1'b0,
    bounded: 1'b0,
    segment_left: 28'd0,
    index: head_address[5:4],
    line: head_address[51:6],
    remaining: head_length
  };

  assign pop = (frag_valid && frag_grant) || ctx_write_grant;
  assign demand = ctx_write_grant;
  assign demand_walk = head_walk;

  // BUSY WALKS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      st_busy <= 1'b0;
    end else begin
      for (int w = 0; w < WALKS; w++) begin
        if (ctx_write_grant && head_walk == 7'(w)) begin
          busy[w] <= 1'b1;
        end else if (walk_done && walk_done_walk == 7'(w)) begin
          busy[w] <= 1'b0;
        end
      end
      st_busy <= |busy;
    end
  end

endmodule
