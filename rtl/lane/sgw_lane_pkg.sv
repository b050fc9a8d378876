// Walk state and sizes common to the units of the lane.
package sgw_lane_pkg;

  localparam int WALKS = 128;
  localparam int RELEASES = 4;
  localparam int FIFO_DEPTH = 24;

  // A line gives at most four descriptor fragments and one SHORT error.
  localparam int LINE_FRAGS = 5;

  // Walk state at the start of a line; the context store keeps it in the low
  // bits of its 128-bit entry.
  typedef struct packed {
    logic        last_segment;
    logic        bounded;
    logic [27:0] segment_left;  // descriptors left in a bounded segment
    logic [1:0]  index;         // descriptor in the line
    logic [45:0] line;
    logic [31:0] remaining;
  } walk_state_t;

  localparam int STATE_BITS = $bits(walk_state_t);

  // Walk events from a release answer
  localparam logic [1:0] EVENT_ADVANCE = 2'd0;  // next line follows in the segment
  localparam logic [1:0] EVENT_JUMP = 2'd1;     // next line is a segment target
  localparam logic [1:0] EVENT_DONE = 2'd2;     // walk ended
  localparam logic [1:0] EVENT_REFETCH = 2'd3;  // line was squashed

endpackage
