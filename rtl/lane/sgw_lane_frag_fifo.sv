// Fragment FIFO with the release and squash marks, and the clk side of the crossing to clk_q.
module sgw_lane_frag_fifo
  import sgw_lane_pkg::*;
#(
  parameter int ENGINES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [ENGINES:0]            write_valid,
  input  logic [ENGINES:0][103:0]     write_data,
  input  logic [ENGINES:0][5:0]       write_slot,
  output logic [ENGINES:0]            write_grant,
  input  logic                        reserve,
  output logic                        can_reserve,
  input  logic [ENGINES-1:0]          unreserve,
  input  logic [ENGINES-1:0][2:0]     unreserve_count,
  input  logic                        squash_apply,
  input  logic [4:0]                  squash_set,
  input  logic [1:0]                  squash_ways,
  input  logic                        release_mark,
  input  logic [5:0]                  release_mark_slot,
  input  logic                        phase_toggle,
  input  logic                        credit_toggle,
  output logic                        transfer_valid,
  output logic [103:0]                transfer_data
);

  localparam int WRITERS = ENGINES + 1;
  localparam int ADMIT = ENGINES;  // the admission writes on the last port

  logic [FIFO_DEPTH-1:0][103:0] data;
  logic [FIFO_DEPTH-1:0][5:0]   slot;
  logic [FIFO_DEPTH-1:0]        released;
  logic [FIFO_DEPTH-1:0]        squashed;
  logic [FIFO_DEPTH-1:0]        write_select; // one-hot tail
  logic [FIFO_DEPTH-1:0]        read_select;  // one-hot head
  logic [4:0]                   count;
  logic [5:0]                   committed;   // entries written or reserved

  logic [WRITERS-1:0] last_grant;
  logic [WRITERS-1:0] requests;
  logic               write;
  logic [103:0]       new_data;
  logic [5:0]         new_slot;
  logic               new_released;
  logic               new_squashed;
  logic               admit_room;

  logic               head_valid;
  logic               drop;
  logic               move;
  logic               pop;
  logic [103:0]       head_data;
  logic               load;
  logic [2:0]         credits_now;

  logic               phase_seen;
  logic               phase_last;
  logic [1:0]         phase;
  logic               phase_known;
  logic               credit_seen;
  logic               credit_last;
  logic [1:0]         credits;
  logic               credit_back;

  logic [5:0]         unreserved;

  // WRITE ARBITER
  // Engines hold a reservation for their line, so only the admission checks for room.
  assign admit_room = (committed < 6'(FIFO_DEPTH));
  assign requests = {write_valid[ADMIT] && admit_room, write_valid[ENGINES-1:0]};

  sgw_lane_arbiter #(
    .WIDTH (WRITERS)
  ) u_arbiter (
    .request (requests),
    .last    (last_grant),
    .grant   (write_grant)
  );

  assign write = |write_grant;

  always_comb begin
    new_data = '0;
    new_slot = '0;
    for (int w = 0; w < WRITERS; w++) begin
      if (write_grant[w]) begin
        new_data = write_data[w];
        new_slot = write_slot[w];
      end
    end
  end

  // Admission errors carry no slot and leave as released.
  assign new_released = write_grant[ADMIT];
  assign new_squashed = !write_grant[ADMIT] && squash_apply && (squash_set == new_slot[4:0]) && squash_ways[new_slot[5]];

  // RESERVATIONS
  always_comb begin
    unreserved = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (unreserve[e]) begin
        unreserved = unreserved + 6'(unreserve_count[e]);
      end
    end
  end

  // Room is kept for an admission write in the same cycle as a reservation.
  assign can_reserve = (committed <= 6'(FIFO_DEPTH - LINE_FRAGS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed <= '0;
    end else begin
      committed <= committed + (reserve ? 6'(LINE_FRAGS) : 6'd0) + (write_grant[ADMIT] ? 6'd1 : 6'd0)
                 - (pop ? 6'd1 : 6'd0) - unreserved;
    end
  end

  // HEAD CHECK
  // The head drops a squashed fragment in any cycle. A released one moves into
  // the transfer register once per clk_q cycle, two clk cycles before the
  // clk_q edge, and the register then holds it for four clk cycles. The clk_q
  // stage so sees the same value whichever order a simulator gives the two
  // clock edges; a released fragment stays released, so the earlier check
  // passes the same fragments.
  logic         head_released;
  logic         head_squashed;

  always_comb begin
    head_released = 1'b0;
    head_squashed = 1'b0;
    head_data = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (read_select[i]) begin
        head_released = released[i];
        head_squashed = squashed[i];
        head_data = data[i];
      end
    end
  end

  assign head_valid = (count != 5'd0);
  assign drop = head_valid && head_squashed;
  assign load = phase_known && (phase == 2'd1);
  assign credits_now = {1'b0, credits} + (credit_back ? 3'd1 : 3'd0);
  assign move = load && head_valid && head_released && (credits_now != 3'd0);
  assign pop = drop || move;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_valid <= 1'b0;
    end else if (load) begin
      transfer_valid <= move;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      transfer_data <= head_data;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= FIFO_DEPTH'(1);
      read_select <= FIFO_DEPTH'(1);
      count <= '0;
      last_grant <= '0;
    end else begin
      if (write) begin
        write_select <= {write_select[FIFO_DEPTH-2:0], write_select[FIFO_DEPTH-1]};
        last_grant <= write_grant;
      end
      if (pop) begin
        read_select <= {read_select[FIFO_DEPTH-2:0], read_select[FIFO_DEPTH-1]};
      end
      count <= count + (write ? 5'd1 : 5'd0) - (pop ? 5'd1 : 5'd0);
    end
  end

  // MARKS
  // A release answer marks the unsquashed fragments of its slot, and a squash
  // the unreleased ones, so a released fragment passes whatever follows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= '0;
      squashed <= '0;
    end else begin
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        if (write && write_select[i]) begin
          released[i] <= new_released;
          squashed[i] <= new_squashed;
        end else begin
          if (release_mark && !squashed[i] && (slot[i] == release_mark_slot)) begin
            released[i] <= 1'b1;
          end
          if (squash_apply && !released[i] && (slot[i][4:0] == squash_set) && squash_ways[slot[i][5]]) begin
            squashed[i] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (write && write_select[i]) begin
        data[i] <= new_data;
        slot[i] <= new_slot;
      end
    end
  end

  // CLK_Q PHASE
  // phase_toggle flips at every clk_q edge; a change seen between the two
  // samples places this cycle as the second after the edge (phase 1).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_seen <= 1'b0;
      phase_last <= 1'b0;
      phase <= '0;
      phase_known <= 1'b0;
    end else begin
      phase_seen <= phase_toggle;
      phase_last <= phase_seen;
      if (phase_seen != phase_last) begin
        phase <= 2'd2;
        phase_known <= 1'b1;
      end else begin
        phase <= phase + 2'd1;
      end
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_seen <= 1'b0;
      credit_last <= 1'b0;
      credits <= 2'd2;
    end else begin
      credit_seen <= credit_toggle;
      credit_last <= credit_seen;
      credits <= 2'(credits_now - (move ? 3'd1 : 3'd0));
    end
  end

  assign credit_back = (credit_seen != credit_last);

endmodule
