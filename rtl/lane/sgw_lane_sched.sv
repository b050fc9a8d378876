// Walk scheduler: hands ready lines to engines and sends walks without a line to allocation.
module sgw_lane_sched
  import sgw_pkg::*;
  import sgw_lane_pkg::*;
#(
  parameter int ENGINES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [63:0]             slot_ready,
  input  logic [63:0][6:0]        slot_owner,
  input  logic [63:0]             squash_mask,
  input  logic                    squash_apply,
  input  logic [4:0]              squash_set,
  input  logic [1:0]              squash_ways,
  input  logic [ENGINES-1:0]      engine_idle,
  input  logic                    fifo_can_reserve,
  output logic                    fifo_reserve,
  output logic                    dispatch,
  output logic [5:0]              dispatch_slot,
  output logic [ENGINES-1:0]      engine_start,
  output logic [5:0]              start_slot,
  output logic [6:0]              start_walk,
  output logic                    ctx_read,
  output logic [6:0]              ctx_read_walk,
  input  logic [45:0]             ctx_read_line,
  input  logic                    admit_demand,
  input  logic [6:0]              admit_demand_walk,
  input  logic [3:0]              slot_demand,
  input  logic [3:0][6:0]         slot_demand_walk,
  output logic                    demand_request,
  output logic [6:0]              demand_walk,
  output logic [45:0]             demand_line,
  output logic [4:0]              demand_set
);

  localparam int EVENTS = 5;

  // DISPATCH PICK
  // Picks are at most every other cycle, so the ready bit and the engine's
  // idle flag are up to date without a bypass.
  logic               ready_found;
  logic [5:0]         ready_index;
  logic [ENGINES-1:0] free_engine;
  logic [ENGINES-1:0] first_free;
  logic               dispatch_pick;

  sgw_lane_round_robin #(
    .WIDTH (64)
  ) u_ready_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (slot_ready & ~squash_mask),
    .take    (dispatch_pick),
    .found   (ready_found),
    .index   (ready_index)
  );

  assign free_engine = engine_idle & ~engine_start;

  always_comb begin
    first_free = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (free_engine[e]) begin
        first_free = '0;
        first_free[e] = 1'b1;
      end
    end
  end

  // The FIFO reservation is counted a cycle after the pick, in time for the
  // next pick. The registered candidate may be the line dispatched just
  // before, or one squashed now, and is then passed over.
  logic dispatch_late;
  logic candidate_squashed;

  assign candidate_squashed = squash_apply && (squash_set == ready_index[4:0]) && squash_ways[ready_index[5]];
  assign dispatch_pick = ready_found && (|free_engine) && fifo_can_reserve && !dispatch
                         && !(dispatch_late && ready_index == dispatch_slot) && !candidate_squashed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_late <= 1'b0;
    end else begin
      dispatch_late <= dispatch;
    end
  end

  assign fifo_reserve = dispatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch <= 1'b0;
      engine_start <= '0;
    end else begin
      dispatch <= dispatch_pick;
      engine_start <= dispatch_pick ? first_free : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_pick) begin
      dispatch_slot <= ready_index;
    end
  end

  assign start_slot = dispatch_slot;
  assign start_walk = slot_owner[dispatch_slot];

  // DEMAND FLAGS
  logic [EVENTS-1:0]      event_valid;
  logic [EVENTS-1:0][6:0] event_walk;
  logic [WALKS-1:0]       demand_flag;
  logic                   demand_found;
  logic [6:0]             demand_index;
  logic                   demand_pick;
  logic                   demand_picked;
  logic [6:0]             picked_walk;
  logic                   demand_read;
  logic [6:0]             read_walk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= '0;
    end else begin
      event_valid <= {admit_demand, slot_demand};
    end
  end

  always_ff @(posedge clk) begin
    event_walk <= {admit_demand_walk, slot_demand_walk};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      demand_flag <= '0;
    end else begin
      for (int w = 0; w < WALKS; w++) begin
        logic set;
        set = 1'b0;
        for (int v = 0; v < EVENTS; v++) begin
          if (event_valid[v] && event_walk[v] == 7'(w)) begin
            set = 1'b1;
          end
        end
        if (set) begin
          demand_flag[w] <= 1'b1;
        end else if (demand_picked && picked_walk == 7'(w)) begin
          demand_flag[w] <= 1'b0;
        end
      end
    end
  end

  // DEMAND PICK
  // The context store has one read port, so a demand pick gives way to a
  // dispatch pick in the same cycle.
  sgw_lane_round_robin #(
    .WIDTH (WALKS)
  ) u_demand_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (demand_flag),
    .take    (demand_pick),
    .found   (demand_found),
    .index   (demand_index)
  );

  // A candidate that was just picked is passed over, since its flag clears a
  // cycle later.
  assign demand_pick = demand_found && !dispatch_pick && !demand_picked
                       && !(demand_read && demand_index == read_walk);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      demand_picked <= 1'b0;
      demand_read <= 1'b0;
      demand_request <= 1'b0;
    end else begin
      demand_picked <= demand_pick;
      demand_read <= demand_picked;
      demand_request <= demand_read;
    end
  end

  always_ff @(posedge clk) begin
    if (demand_pick) begin
      picked_walk <= demand_index;
    end
    if (demand_picked) begin
      read_walk <= picked_walk;
    end
    if (demand_read) begin
      demand_walk <= read_walk;
      demand_line <= ctx_read_line;
      demand_set <= line_set(ctx_read_line);
    end
  end

  // CONTEXT READ
  assign ctx_read = dispatch || demand_picked;
  assign ctx_read_walk = dispatch ? start_walk : picked_walk;

endmodule
