// Prefetcher and line slots: slot table, allocation, line requests and unparsed releases.
module sgw_lane_prefetch
  import sgw_pkg::*;
  import sgw_lane_pkg::*;
#(
  parameter int ENGINES = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     cfg_prefetch,
  output logic                     lr_valid,
  output logic [45:0]              lr_addr,
  output logic                     lr_way,
  input  logic                     lr_credit,
  input  logic                     line_write,
  input  logic [5:0]               line_write_slot,
  input  logic                     squash_apply,
  input  logic [4:0]               squash_set,
  input  logic [1:0]               squash_ways,
  input  logic [63:0]              squash_mask,
  input  logic                     dispatch,
  input  logic [5:0]               dispatch_slot,
  input  logic                     deposit_event,
  input  logic [5:0]               deposit_slot,
  input  logic                     answer_event,
  input  logic [5:0]               answer_slot,
  input  logic                     walk_event,
  input  logic [6:0]               walk_event_walk,
  input  logic [1:0]               walk_event_kind,
  input  logic                     demand_request,
  input  logic [6:0]               demand_walk,
  input  logic [45:0]              demand_line,
  input  logic [4:0]               demand_set,
  input  logic [ENGINES:0]         hint,        // engines, then the release table
  input  logic [ENGINES:0][6:0]    hint_walk,
  input  logic [ENGINES:0][45:0]   hint_line,
  input  logic [ENGINES:0][1:0]    hint_count,
  output logic [ENGINES:0]         hint_taken,
  output logic [63:0]              slot_ready,
  output logic [63:0][6:0]         slot_owner,
  output logic [3:0]               slot_demand,
  output logic [3:0][6:0]          slot_demand_walk,
  output logic                     unparsed_request,
  output logic [5:0]               unparsed_slot
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] RESIDENT = 2'd2;
  localparam logic [1:0] RELEASING = 2'd3;

  localparam int QUEUE = 4;

  // SLOT TABLE
  logic [63:0][1:0] slot_state;
  logic [63:0][1:0] slot_ahead;     // 0 for the walk's current line, else lines ahead of it
  logic [63:0]      slot_abandoned; // prefetched line no walk will parse
  logic [31:0]      demand_wait;    // a demand request waits for a way of the set

  logic prefetch_enable;
  logic credit_in;

  // BOUNDARY REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_enable <= 1'b0;
      credit_in <= 1'b0;
    end else begin
      prefetch_enable <= cfg_prefetch;
      credit_in <= lr_credit;
    end
  end

  // The table is written a cycle after the allocation decision; the decision
  // and the hint check treat the slot being written as taken.
  logic        write_alloc;
  logic [5:0]  write_slot;
  logic [6:0]  write_walk;
  logic [1:0]  write_ahead;
  logic        write_evict;
  logic [5:0]  write_evict_slot;

  // HINTS
  // One line of an engine's hint per visit; the stage holds it until it is allocated or dropped.
  localparam int HINTS = ENGINES + 1;

  logic [HINTS-1:0]   hint_last;
  logic [HINTS-1:0]   hint_pick;
  logic [HINTS-1:0]   hint_second;  // first line ahead already handled
  logic [6:0]         pick_walk;
  logic [45:0]        pick_line;
  logic [1:0]         pick_count;
  logic               pick_second;
  logic [1:0]         pick_ahead;
  logic [45:0]        pick_target;
  logic               pick_exists;
  logic               pick_load;

  logic        stage_valid;
  logic        stage_waited;
  logic [6:0]  stage_walk;
  logic [45:0] stage_line;
  logic [4:0]  stage_set;
  logic [1:0]  stage_ahead;
  logic        stage_exists;
  logic        stage_taken;

  sgw_lane_arbiter #(
    .WIDTH (HINTS)
  ) u_hint_arbiter (
    .request (hint),
    .last    (hint_last),
    .grant   (hint_pick)
  );

  always_comb begin
    pick_walk = '0;
    pick_line = '0;
    pick_count = '0;
    pick_second = 1'b0;
    for (int e = 0; e < HINTS; e++) begin
      if (hint_pick[e]) begin
        pick_walk = hint_walk[e];
        pick_line = hint_line[e];
        pick_count = hint_count[e];
        pick_second = hint_second[e];
      end
    end
  end

  assign pick_ahead = pick_second ? 2'd2 : 2'd1;
  assign pick_target = pick_line + 46'(pick_ahead);
  assign pick_load = (|hint_pick) && !stage_valid;

  // Two sources can hint one walk, so the slot being written counts as well.
  always_comb begin
    pick_exists = write_alloc && (write_walk == pick_walk) && (write_ahead == pick_ahead);
    for (int i = 0; i < 64; i++) begin
      if ((slot_state[i] == PENDING || slot_state[i] == RESIDENT) && !slot_abandoned[i]
          && slot_owner[i] == pick_walk && slot_ahead[i] == pick_ahead) begin
        pick_exists = 1'b1;
      end
    end
  end

  // A hint is done after its last line ahead, or at once when prefetch is off.
  always_comb begin
    hint_taken = '0;
    for (int e = 0; e < HINTS; e++) begin
      if (hint_pick[e] && pick_load) begin
        hint_taken[e] = !prefetch_enable || (pick_ahead >= pick_count);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hint_last <= '0;
      hint_second <= '0;
    end else begin
      if (pick_load) begin
        hint_last <= hint_pick;
      end
      for (int e = 0; e < HINTS; e++) begin
        if (!hint[e] || hint_taken[e]) begin
          hint_second[e] <= 1'b0;
        end else if (hint_pick[e] && pick_load) begin
          hint_second[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_waited <= 1'b0;
    end else if (pick_load) begin
      stage_valid <= prefetch_enable && (pick_ahead <= pick_count);
      stage_waited <= 1'b0;
    end else if (stage_taken) begin
      stage_valid <= 1'b0;
    end else if (stage_valid) begin
      stage_waited <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      stage_walk <= pick_walk;
      stage_line <= pick_target;
      stage_set <= line_set(pick_target);
      stage_ahead <= pick_ahead;
      stage_exists <= pick_exists;
    end
  end

  // ALLOCATION
  // A demand goes first, unless a prefetch has already waited a cycle; the
  // demand then comes back through the scheduler.
  logic        take_demand;
  logic        take_stage;
  logic [45:0] alloc_line;
  logic [4:0]  alloc_set;
  logic [6:0]  alloc_walk;
  logic [1:0]  alloc_ahead;
  logic [5:0]  way_slot [2];
  logic [1:0]  way_free;
  logic [1:0]  way_evictable;
  logic [1:0]  way_leaving;
  logic        queue_room;
  logic        alloc;
  logic        alloc_way;
  logic [5:0]  alloc_slot;
  logic        demand_fail;
  logic        evict;
  logic [5:0]  evict_slot;

  logic [QUEUE-1:0][46:0] queue;
  logic [2:0]             queue_count;
  logic [1:0]             queue_head;
  logic [1:0]             queue_tail;
  logic [1:0]             credits;
  logic                   send;

  assign take_demand = demand_request && !(stage_valid && stage_waited);
  assign take_stage = stage_valid && !take_demand;
  assign stage_taken = take_stage;

  assign alloc_line = take_demand ? demand_line : stage_line;
  assign alloc_set = take_demand ? demand_set : stage_set;
  assign alloc_walk = take_demand ? demand_walk : stage_walk;
  assign alloc_ahead = take_demand ? 2'd0 : stage_ahead;

  assign way_slot[0] = {1'b0, alloc_set};
  assign way_slot[1] = {1'b1, alloc_set};

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic written;
      logic evicted;
      written = write_alloc && (write_slot == way_slot[w]);
      evicted = write_evict && (write_evict_slot == way_slot[w]);
      way_free[w] = (slot_state[way_slot[w]] == FREE) && !written;
      way_evictable[w] = (slot_state[way_slot[w]] == RESIDENT) && (slot_ahead[way_slot[w]] != 2'd0)
                         && !slot_abandoned[way_slot[w]] && !evicted;
      way_leaving[w] = (slot_state[way_slot[w]] == RELEASING)
                       || ((slot_state[way_slot[w]] != FREE) && slot_abandoned[way_slot[w]]) || evicted;
    end
  end

  // The queue entry is written with the decision and counted with the table
  // write a cycle later, so a decision sees the entry before it.
  logic [1:0] queue_slot;

  assign queue_room = write_alloc ? (queue_count < 3'(QUEUE - 1)) : (queue_count < 3'(QUEUE));
  assign queue_slot = write_alloc ? queue_tail + 2'd1 : queue_tail;

  // A prefetch never takes the last free way of a set that a demand waits for.
  always_comb begin
    alloc = 1'b0;
    demand_fail = 1'b0;
    evict = 1'b0;
    if (take_demand) begin
      alloc = (|way_free) && queue_room;
      demand_fail = !alloc;
      evict = !(|way_free) && !(|way_leaving) && (|way_evictable);
    end else if (take_stage) begin
      alloc = !stage_exists && queue_room && ((&way_free) || ((|way_free) && !demand_wait[alloc_set]));
    end
  end

  assign alloc_way = !way_free[0];
  assign alloc_slot = {alloc_way, alloc_set};
  assign evict_slot = way_evictable[0] ? way_slot[0] : way_slot[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      demand_wait <= '0;
    end else if (take_demand) begin
      if (alloc) begin
        demand_wait[alloc_set] <= 1'b0;
      end else if (!(|way_free)) begin
        demand_wait[alloc_set] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_alloc <= 1'b0;
      write_evict <= 1'b0;
    end else begin
      write_alloc <= alloc;
      write_evict <= evict;
    end
  end

  always_ff @(posedge clk) begin
    write_slot <= alloc_slot;
    write_walk <= alloc_walk;
    write_ahead <= alloc_ahead;
    write_evict_slot <= evict_slot;
  end

  // LINE REQUESTS
  assign send = (queue_count != 3'd0) && (credits != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      credits <= 2'd2;
      lr_valid <= 1'b0;
    end else begin
      if (write_alloc) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (send) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + (write_alloc ? 3'd1 : 3'd0) - (send ? 3'd1 : 3'd0);
      credits <= credits + (credit_in ? 2'd1 : 2'd0) - (send ? 2'd1 : 2'd0);
      lr_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if ((take_demand || take_stage) && queue_room) begin
      queue[queue_slot] <= {alloc_way, alloc_line};
    end
    if (send) begin
      {lr_way, lr_addr} <= queue[queue_head];
    end
  end

  // SLOT UPDATES
  logic [63:0] walk_match;
  logic        next_exists;

  always_comb begin
    next_exists = 1'b0;
    for (int i = 0; i < 64; i++) begin
      walk_match[i] = walk_event && (slot_owner[i] == walk_event_walk) && !slot_abandoned[i]
                      && (slot_state[i] == PENDING || slot_state[i] == RESIDENT) && (slot_ahead[i] != 2'd0);
      if (walk_match[i] && slot_ahead[i] == 2'd1 && !(squash_mask[i] && slot_state[i] == RESIDENT)) begin
        next_exists = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_state <= '0;
      slot_ready <= '0;
      slot_abandoned <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        logic       alloc_hit;
        logic       data_hit;
        logic       squash_hit;
        logic       advance;
        logic       evicted;
        logic [1:0] state_next;
        logic       abandoned_next;
        alloc_hit = write_alloc && (write_slot == 6'(i));
        data_hit = line_write && (line_write_slot == 6'(i)) && (slot_state[i] == PENDING);
        squash_hit = squash_mask[i] && (slot_state[i] == RESIDENT);
        advance = walk_match[i] && (walk_event_kind == EVENT_ADVANCE);
        // An eviction decided a cycle ago loses to the walk that makes the
        // line its current one now; the demand that wanted the way retries.
        evicted = write_evict && (write_evict_slot == 6'(i)) && (slot_ahead[i] != 2'd0)
                  && !(advance && slot_ahead[i] == 2'd1);

        state_next = slot_state[i];
        if (alloc_hit) begin
          state_next = PENDING;
        end else if (answer_event && answer_slot == 6'(i)) begin
          state_next = FREE;
        end else if (deposit_event && deposit_slot == 6'(i)) begin
          state_next = RELEASING;
        end else if (squash_hit) begin
          state_next = FREE;
        end else if (data_hit) begin
          state_next = RESIDENT;
        end

        abandoned_next = slot_abandoned[i];
        if (alloc_hit) begin
          abandoned_next = 1'b0;
        end else if ((walk_match[i] && (walk_event_kind == EVENT_JUMP || walk_event_kind == EVENT_DONE))
                     || evicted) begin
          abandoned_next = 1'b1;
        end

        slot_state[i] <= state_next;
        slot_abandoned[i] <= abandoned_next;
        // Ready: a resident current line that no engine has taken yet
        slot_ready[i] <= (slot_ready[i] || (data_hit && slot_ahead[i] == 2'd0 && !slot_abandoned[i])
                          || (advance && slot_ahead[i] == 2'd1 && (slot_state[i] == RESIDENT || data_hit)))
                         && !(dispatch && dispatch_slot == 6'(i)) && !squash_hit
                         && !(answer_event && answer_slot == 6'(i)) && !(deposit_event && deposit_slot == 6'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (write_alloc && (write_slot == 6'(i))) begin
        slot_owner[i] <= write_walk;
        slot_ahead[i] <= write_ahead;
      end else if (walk_match[i] && (walk_event_kind == EVENT_ADVANCE)) begin
        slot_ahead[i] <= slot_ahead[i] - 2'd1;
      end
    end
  end

  // DEMAND EVENTS
  // A squashed current line sends its walk back for a refetch. No deposit of
  // the slot is taken in the cycle of its squash.
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic [5:0] j;
      j = {w[0], squash_set};
      slot_demand[w] = squash_apply && squash_mask[j] && (slot_state[j] == RESIDENT) && (slot_ahead[j] == 2'd0)
                       && !slot_abandoned[j];
      slot_demand_walk[w] = slot_owner[j];
    end
    slot_demand[2] = walk_event && (walk_event_kind == EVENT_JUMP || walk_event_kind == EVENT_REFETCH
                                    || (walk_event_kind == EVENT_ADVANCE && !next_exists));
    slot_demand_walk[2] = walk_event_walk;
    slot_demand[3] = demand_request && (!take_demand || demand_fail);
    slot_demand_walk[3] = demand_walk;
  end

  // UNPARSED RELEASES
  // The request leaves a register, at most every other cycle, so a pick never
  // sees a slot granted in the cycle before. Slots squashed in the cycle of
  // the pick or of the request are passed over.
  logic [63:0] leaving;
  logic        leave_valid;
  logic [5:0]  leave_slot;
  logic        leave_found;
  logic [5:0]  leave_index;
  logic        leave_squashed;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      leaving[i] = (slot_state[i] == RESIDENT) && slot_abandoned[i] && !squash_mask[i];
    end
  end

  sgw_lane_first #(
    .WIDTH (64)
  ) u_leave_pick (
    .request (leaving),
    .found   (leave_found),
    .index   (leave_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leave_valid <= 1'b0;
    end else begin
      leave_valid <= leave_found && !leave_valid;
    end
  end

  always_ff @(posedge clk) begin
    leave_slot <= leave_index;
  end

  assign leave_squashed = squash_apply && (squash_set == leave_slot[4:0]) && squash_ways[leave_slot[5]];
  assign unparsed_request = leave_valid && !leave_squashed;
  assign unparsed_slot = leave_slot;

endmodule
