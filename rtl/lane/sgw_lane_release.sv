// Release table: one entry for each release in flight, with the walk state after its line.
module sgw_lane_release
  import sgw_lane_pkg::*;
#(
  parameter int ENGINES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [ENGINES-1:0]      deposit,
  input  logic [ENGINES-1:0][5:0] deposit_slot,
  input  logic [ENGINES-1:0][6:0] deposit_walk,
  input  walk_state_t [ENGINES-1:0] deposit_state,
  input  logic [ENGINES-1:0][1:0] deposit_kind,
  output logic [ENGINES-1:0]      deposit_grant,
  input  logic                    unparsed_request,
  input  logic [5:0]              unparsed_slot,
  output logic                    deposit_event,
  output logic [5:0]              deposit_event_slot,
  output logic                    rel_valid,
  output logic [5:0]              rel_slot,
  input  logic                    rel_ack_valid,
  input  logic [5:0]              rel_ack_slot,
  input  logic                    rel_ack_squashed,
  output logic                    answer_event,
  output logic [5:0]              answer_event_slot,
  output logic                    release_mark,
  output logic [5:0]              release_mark_slot,
  output logic                    ctx_write,
  output logic [6:0]              ctx_write_walk,
  output walk_state_t             ctx_write_state,
  output logic                    walk_event,
  output logic [6:0]              walk_event_walk,
  output logic [1:0]              walk_event_kind,
  output logic                    walk_done,
  output logic [6:0]              walk_done_walk,
  output logic                    hint,
  output logic [6:0]              hint_walk,
  output logic [45:0]             hint_line,
  output logic [1:0]              hint_count,
  input  logic                    hint_taken,
  output logic                    st_walk_done
);

  logic [RELEASES-1:0]      entry_valid;
  logic [RELEASES-1:0][5:0] entry_slot;
  logic [RELEASES-1:0][6:0] entry_walk;
  logic [RELEASES-1:0]      entry_parsed;
  logic [RELEASES-1:0][1:0] entry_kind;
  walk_state_t [RELEASES-1:0] entry_state;

  logic [RELEASES-1:0] free_entry;
  logic                room;
  logic [ENGINES-1:0]  last_grant;
  logic [ENGINES-1:0]  engine_grant;
  logic [6:0]          new_walk;
  walk_state_t         new_state;
  logic [1:0]          new_kind;

  logic                unparsed_grant;
  logic                ack_valid;
  logic [5:0]          ack_slot;
  logic                ack_squashed;
  logic                answer_valid;
  logic [5:0]          answer_slot;
  logic                answer_squashed;
  logic [RELEASES-1:0] answer_entry;
  logic                answer_parsed;
  logic [6:0]          answer_walk;
  logic [1:0]          answer_kind;
  walk_state_t         answer_state;

  // DEPOSIT
  // Abandoned lines go first; an engine waits a cycle at most behind one.
  always_comb begin
    free_entry = '0;
    for (int r = RELEASES - 1; r >= 0; r--) begin
      if (!entry_valid[r]) begin
        free_entry = '0;
        free_entry[r] = 1'b1;
      end
    end
  end

  assign room = |free_entry;
  assign unparsed_grant = unparsed_request && room;

  sgw_lane_arbiter #(
    .WIDTH (ENGINES)
  ) u_arbiter (
    .request (deposit),
    .last    (last_grant),
    .grant   (engine_grant)
  );

  assign deposit_grant = (room && !unparsed_request) ? engine_grant : '0;
  assign deposit_event = unparsed_grant || (|deposit_grant);

  always_comb begin
    deposit_event_slot = unparsed_slot;
    new_walk = '0;
    new_state = '0;
    new_kind = EVENT_DONE;
    for (int e = 0; e < ENGINES; e++) begin
      if (deposit_grant[e]) begin
        deposit_event_slot = deposit_slot[e];
        new_walk = deposit_walk[e];
        new_state = deposit_state[e];
        new_kind = deposit_kind[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= '0;
      rel_valid <= 1'b0;
    end else begin
      if (|deposit_grant) begin
        last_grant <= deposit_grant;
      end
      rel_valid <= deposit_event;
    end
  end

  always_ff @(posedge clk) begin
    if (deposit_event) begin
      rel_slot <= deposit_event_slot;
    end
  end

  // ANSWER CAPTURE
  // Two registers, so that an answer is applied in the same cycle as a squash
  // that reached the pins with it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      ack_valid <= rel_ack_valid;
      answer_valid <= ack_valid;
    end
  end

  // The entry is looked up in the second register, so the answer leaves
  // registers with its walk and state.
  logic [RELEASES-1:0] ack_entry;

  always_comb begin
    for (int r = 0; r < RELEASES; r++) begin
      ack_entry[r] = entry_valid[r] && (entry_slot[r] == ack_slot);
    end
  end

  always_ff @(posedge clk) begin
    ack_slot <= rel_ack_slot;
    ack_squashed <= rel_ack_squashed;
    answer_slot <= ack_slot;
    answer_squashed <= ack_squashed;
    answer_entry <= ack_entry;
    answer_parsed <= 1'b0;
    answer_walk <= '0;
    answer_kind <= EVENT_DONE;
    answer_state <= '0;
    for (int r = 0; r < RELEASES; r++) begin
      if (ack_entry[r]) begin
        answer_parsed <= entry_parsed[r];
        answer_walk <= entry_walk[r];
        answer_kind <= entry_kind[r];
        answer_state <= entry_state[r];
      end
    end
  end

  // ANSWER
  assign answer_event = answer_valid;
  assign answer_event_slot = answer_slot;
  assign release_mark = answer_valid && !answer_squashed;
  assign release_mark_slot = answer_slot;

  assign ctx_write = answer_valid && answer_parsed && !answer_squashed && (answer_kind != EVENT_DONE);
  assign ctx_write_walk = answer_walk;
  assign ctx_write_state = answer_state;

  assign walk_event = answer_valid && answer_parsed;
  assign walk_event_walk = answer_walk;
  assign walk_event_kind = answer_squashed ? EVENT_REFETCH : answer_kind;

  assign walk_done = answer_valid && answer_parsed && !answer_squashed && (answer_kind == EVENT_DONE);
  assign walk_done_walk = answer_walk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_walk_done <= 1'b0;
    end else begin
      st_walk_done <= walk_done;
    end
  end

  // PREFETCH HINT
  // A walk that moves to its next line, or to a segment, asks for the lines
  // after it at once, while its new current line may still be in flight.
  // The hint expires after eight cycles, well before the walk can move on.
  logic       hint_new;
  logic [1:0] hint_new_count;
  logic [2:0] hint_age;
  logic       over_8;
  logic       over_4;

  assign over_8 = (|answer_state.segment_left[27:4]) || (answer_state.segment_left[3:0] > (4'd8 - 4'(answer_state.index)));
  assign over_4 = (|answer_state.segment_left[27:4]) || (answer_state.segment_left[3:0] > (4'd4 - 4'(answer_state.index)));
  assign hint_new = ctx_write;
  assign hint_new_count = (!answer_state.bounded || over_8) ? 2'd2 : (over_4 ? 2'd1 : 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hint <= 1'b0;
      hint_age <= '0;
    end else if (hint_new) begin
      hint <= 1'b1;
      hint_age <= '0;
    end else if (hint_taken || hint_age == 3'd7) begin
      hint <= 1'b0;
    end else begin
      hint_age <= hint_age + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (hint_new) begin
      hint_walk <= answer_walk;
      hint_line <= answer_state.line;
      hint_count <= hint_new_count;
    end
  end

  // TABLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int r = 0; r < RELEASES; r++) begin
        if (answer_valid && answer_entry[r]) begin
          entry_valid[r] <= 1'b0;
        end else if (deposit_event && free_entry[r]) begin
          entry_valid[r] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < RELEASES; r++) begin
      if (deposit_event && free_entry[r]) begin
        entry_slot[r] <= deposit_event_slot;
        entry_walk[r] <= new_walk;
        entry_state[r] <= new_state;
        entry_kind[r] <= new_kind;
        entry_parsed[r] <= !unparsed_grant;
      end
    end
  end

endmodule
