// Walk engine: parses the descriptors of one line of a walk.
module sgw_lane_engine
  import sgw_pkg::*;
  import sgw_lane_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [5:0]   start_slot,
  input  logic [6:0]   start_walk,
  input  walk_state_t  ctx_state,
  output logic         idle,
  output logic         read_request,
  output logic [5:0]   read_slot,
  output logic [1:0]   read_index,
  input  logic         read_grant,
  input  logic         desc_valid,
  input  logic [103:0] desc_data,
  input  logic         squash_apply,
  input  logic [4:0]   squash_set,
  input  logic [1:0]   squash_ways,
  output logic         frag_valid,
  output logic [103:0] frag_data,
  output logic [5:0]   frag_slot,
  input  logic         frag_grant,
  output logic         deposit,
  output logic [5:0]   deposit_slot,
  output logic [6:0]   deposit_walk,
  output walk_state_t  deposit_state,
  output logic [1:0]   deposit_kind,
  input  logic         deposit_grant,
  output logic         hint,
  output logic [6:0]   hint_walk,
  output logic [45:0]  hint_line,
  output logic [1:0]   hint_count,
  input  logic         hint_taken,
  output logic         unreserve,
  output logic [2:0]   unreserve_count
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    REQUEST,
    WAIT,
    UPDATE,
    SHORT,
    DEPOSIT
  } step_t;

  step_t       step;
  logic [5:0]  slot;
  logic [6:0]  walk;
  walk_state_t state;
  logic        first_request;
  logic [2:0]  reserved;
  logic [2:0]  needed;             // FIFO entries the line can use
  logic        line_done;
  logic        trim;
  logic [2:0]  trim_count;
  logic        squash_hit;
  logic        abort;

  // Decoded descriptor
  logic [51:0] desc_address;
  logic [31:0] desc_length;
  logic [3:0]  desc_type;
  logic        type_error;
  logic        address_high;
  logic        length_zero;
  logic        length_unaligned;
  logic        address_unaligned;
  logic        length_over;        // length above remaining
  logic        length_equal;
  logic [31:0] remaining_less;
  logic        segment_end;        // this descriptor is the last of its segment
  logic [27:0] segment_less;
  logic [45:0] next_line;

  // Update decisions
  logic        is_data;
  logic        is_bucket;
  logic        is_segment;
  logic        emit;
  logic        emit_error;
  logic [9:0]  error_code;
  logic        fragment_last;
  logic [31:0] fragment_length;
  logic [31:0] remaining_after;
  logic        walk_ends;
  logic        short_after;
  logic        line_ends;
  logic [51:0] desc_byte_address;
  logic        doomed;             // squashed in the cycle it was started
  logic        segment_over_8;
  logic        segment_over_4;

  assign idle = (step == IDLE);
  assign read_slot = slot;
  assign frag_slot = slot;
  assign hint_walk = walk;
  assign deposit_slot = slot;
  assign deposit_walk = walk;
  assign deposit_state = state;
  assign deposit = (step == DEPOSIT) && !frag_valid && !squash_hit;

  // READS
  // The first read goes out with the context state, and the read of the next
  // descriptor while the current one is decoded; it is wasted when the line
  // ends there, and asked again when its data came back during a stall.
  logic ahead_read;   // next descriptor already asked for
  logic ahead_lost;   // its data came back outside WAIT

  always_comb begin
    read_request = 1'b0;
    read_index = state.index;
    if (step == LOAD) begin
      read_request = 1'b1;
      read_index = ctx_state.index;
    end else if (step == REQUEST) begin
      read_request = 1'b1;
    end else if (step == WAIT && desc_valid && state.index != 2'd3) begin
      read_request = 1'b1;
      read_index = state.index + 2'd1;
    end
    // No deposit can fall in these steps, so the squash alone stops a read.
    if (squash_hit || doomed) begin
      read_request = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_read <= 1'b0;
      ahead_lost <= 1'b0;
    end else if (step == WAIT && desc_valid) begin
      ahead_read <= read_grant;
      ahead_lost <= 1'b0;
    end else if (step != WAIT && desc_valid) begin
      ahead_lost <= 1'b1;
    end
  end

  // SQUASH CHECK
  // A squash holds back a deposit in its cycle, so no release of the slot is
  // sent and the walk goes back to the start of the line.
  assign squash_hit = squash_apply && (squash_set == slot[4:0]) && squash_ways[slot[5]] && !idle;
  assign abort = squash_hit || doomed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      doomed <= 1'b0;
    end else begin
      doomed <= idle && start && squash_apply && (squash_set == start_slot[4:0]) && squash_ways[start_slot[5]];
    end
  end

  // DESCRIPTOR DECODE
  always_ff @(posedge clk) begin
    if (step == WAIT && desc_valid) begin
      desc_address <= desc_data[51:0];
      desc_length <= desc_data[95:64];
      desc_type <= desc_data[103:100];
      type_error <= (desc_data[103:100] > 4'd3) || (desc_data[99:96] != 4'd0);
      address_high <= |desc_data[63:52];
      length_zero <= (desc_data[95:64] == 32'd0);
      length_unaligned <= |desc_data[67:64];
      address_unaligned <= |desc_data[3:0];
      length_over <= (desc_data[95:64] > state.remaining);
      length_equal <= (desc_data[95:64] == state.remaining);
      remaining_less <= state.remaining - desc_data[95:64];
      segment_end <= state.bounded && (state.segment_left == 28'd1);
      segment_less <= state.segment_left - 28'd1;
      next_line <= state.line + 46'd1;
    end
  end

  // UPDATE DECISIONS
  assign is_data = (desc_type == DESC_DATA_BLOCK);
  assign is_bucket = (desc_type == DESC_BIT_BUCKET);
  assign is_segment = !is_data && !is_bucket;
  assign desc_byte_address = {state.line, state.index, 4'b0000};
  assign fragment_last = length_over || length_equal;
  assign fragment_length = length_over ? state.remaining : desc_length;
  assign remaining_after = fragment_last ? 32'd0 : remaining_less;

  always_comb begin
    emit_error = 1'b0;
    error_code = ERR_TYPE;
    if (type_error) begin
      emit_error = 1'b1;
      error_code = ERR_TYPE;
    end else if (is_data && address_high) begin
      emit_error = 1'b1;
      error_code = ERR_RANGE;
    end else if (is_segment && (length_zero || length_unaligned || state.last_segment)) begin
      emit_error = 1'b1;
      error_code = ERR_SEGMENT;
    end else if (is_segment && address_high) begin
      emit_error = 1'b1;
      error_code = ERR_RANGE;
    end else if (is_segment && address_unaligned) begin
      emit_error = 1'b1;
      error_code = ERR_ALIGN;
    end
  end

  assign emit = emit_error || (!is_segment && !length_zero);
  assign walk_ends = emit_error || (emit && fragment_last) || short_after;
  assign short_after = !emit_error && !is_segment && !(emit && fragment_last) && segment_end;
  assign line_ends = walk_ends || is_segment || (state.index == 2'd3);

  // HINT
  // The lines after this one that still belong to the segment, at most two.
  // Only a bounded segment hints here: the first segment often ends in its
  // first line, and the release table hints the next lines when a walk moves on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hint <= 1'b0;
    end else if (abort || (step == UPDATE && line_ends) || hint_taken) begin
      hint <= 1'b0;
    end else if (first_request && state.bounded) begin
      hint <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (first_request) begin
      hint_line <= state.line;
      if (segment_over_8) begin
        hint_count <= 2'd2;
      end else if (segment_over_4) begin
        hint_count <= 2'd1;
      end else begin
        hint_count <= 2'd0;
      end
    end
  end

  // Descriptors of the segment beyond the next line and beyond this one
  assign segment_over_8 = (|state.segment_left[27:4]) || (state.segment_left[3:0] > (4'd8 - 4'(state.index)));
  assign segment_over_4 = (|state.segment_left[27:4]) || (state.segment_left[3:0] > (4'd4 - 4'(state.index)));

  // STEPS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= IDLE;
      frag_valid <= 1'b0;
      line_done <= 1'b0;
      first_request <= 1'b0;
    end else begin
      line_done <= 1'b0;
      first_request <= (step == LOAD) && !abort;
      if (frag_valid && frag_grant) begin
        frag_valid <= 1'b0;
      end
      case (step)
        IDLE: begin
          if (start) begin
            step <= LOAD;
          end
        end
        LOAD: begin
          step <= read_grant ? WAIT : REQUEST;
        end
        REQUEST: begin
          if (read_grant) begin
            step <= WAIT;
          end
        end
        WAIT: begin
          if (desc_valid) begin
            step <= UPDATE;
          end
        end
        UPDATE: begin
          // A fragment waits in its register until the FIFO takes it.
          if (!frag_valid || frag_grant) begin
            frag_valid <= emit;
            if (short_after) begin
              step <= SHORT;
            end else if (line_ends) begin
              step <= DEPOSIT;
            end else if (ahead_read && !ahead_lost && !desc_valid) begin
              step <= WAIT;
            end else begin
              step <= REQUEST;
            end
          end
        end
        SHORT: begin
          if (!frag_valid || frag_grant) begin
            frag_valid <= 1'b1;
            step <= DEPOSIT;
          end
        end
        DEPOSIT: begin
          if (deposit_grant) begin
            step <= IDLE;
            line_done <= 1'b1;
          end
        end
        default: begin
          step <= IDLE;
        end
      endcase
      if (abort) begin
        step <= IDLE;
        frag_valid <= 1'b0;
        line_done <= 1'b1;
      end
    end
  end

  // WALK STATE
  always_ff @(posedge clk) begin
    if (step == IDLE && start) begin
      slot <= start_slot;
      walk <= start_walk;
    end
    if (step == LOAD) begin
      state <= ctx_state;
    end
    if (step == UPDATE && (!frag_valid || frag_grant)) begin
      if (emit && !emit_error) begin
        state.remaining <= remaining_after;
      end
      if (is_segment && !emit_error) begin
        state.line <= desc_address[51:6];
        state.index <= desc_address[5:4];
        state.segment_left <= desc_length[31:4];
        state.bounded <= 1'b1;
        state.last_segment <= (desc_type == DESC_LAST_SEGMENT);
      end else if (!walk_ends) begin
        state.index <= state.index + 2'd1;
        if (state.bounded) begin
          state.segment_left <= segment_less;
        end
        if (state.index == 2'd3) begin
          state.line <= next_line;
        end
      end
    end
  end

  // DEPOSIT KIND
  always_ff @(posedge clk) begin
    if (step == UPDATE && (!frag_valid || frag_grant)) begin
      if (walk_ends) begin
        deposit_kind <= EVENT_DONE;
      end else if (is_segment) begin
        deposit_kind <= EVENT_JUMP;
      end else begin
        deposit_kind <= EVENT_ADVANCE;
      end
    end
  end

  // FRAGMENT
  // The SHORT error follows the data fragment of the segment's last descriptor;
  // the walk state still points at that descriptor.
  always_ff @(posedge clk) begin
    if (step == UPDATE && (!frag_valid || frag_grant)) begin
      if (emit_error) begin
        frag_data <= make_frag(1'b1, walk, state.remaining, KIND_ERROR, error_code, desc_byte_address);
      end else if (is_data) begin
        frag_data <= make_frag(fragment_last, walk, fragment_length, KIND_DATA, 10'd0, desc_address);
      end else begin
        frag_data <= make_frag(fragment_last, walk, fragment_length, KIND_BIT_BUCKET, 10'd0, 52'd0);
      end
    end
    if (step == SHORT && (!frag_valid || frag_grant)) begin
      frag_data <= make_frag(1'b1, walk, state.remaining, KIND_ERROR, ERR_SHORT, desc_byte_address);
    end
  end

  // RESERVATION
  // The scheduler reserves five FIFO entries for a line. Once the state is
  // loaded the line keeps one for each descriptor left in it, and one more
  // for a SHORT error when its segment ends in the line; the rest go back
  // then, and the unused ones at the end of the line.
  always_comb begin
    if (!ctx_state.bounded || (|ctx_state.segment_left[27:3])
        || (ctx_state.segment_left[2:0] > (3'd4 - 3'(ctx_state.index)))) begin
      needed = 3'd4 - 3'(ctx_state.index);
    end else begin
      needed = ctx_state.segment_left[2:0] + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trim <= 1'b0;
    end else begin
      trim <= (step == LOAD) && !abort;
    end
  end

  always_ff @(posedge clk) begin
    if (step == IDLE && start) begin
      reserved <= 3'(LINE_FRAGS);
    end else if (step == LOAD && !abort) begin
      reserved <= needed;
    end else if (frag_valid && frag_grant) begin
      reserved <= reserved - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (step == LOAD) begin
      trim_count <= 3'(LINE_FRAGS) - needed;
    end
  end

  // A trim and the end of a line are at least two cycles apart.
  assign unreserve = trim || line_done;
  assign unreserve_count = trim ? trim_count : reserved;

endmodule
