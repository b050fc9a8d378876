// Shared widths, codes and the set function of donegal-sgw.
package sgw_pkg;

  // LINES AND SLOTS
  localparam int LINE_BITS = 46;
  localparam int SET_BITS = 5;
  localparam int TAG_BITS = 9;
  localparam int LANES = 8;

  // FRAGMENT FIELDS
  localparam int FRAG_BITS = 104;
  localparam int ADDR_BITS = 52;

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_BIT_BUCKET = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd2;

  // ERROR CODES
  localparam logic [9:0] ERR_FUNCTION = 10'd1;
  localparam logic [9:0] ERR_CONTEXT = 10'd2;
  localparam logic [9:0] ERR_BUSY = 10'd3;
  localparam logic [9:0] ERR_RANGE = 10'd4;
  localparam logic [9:0] ERR_ALIGN = 10'd5;
  localparam logic [9:0] ERR_TYPE = 10'd6;
  localparam logic [9:0] ERR_SEGMENT = 10'd7;
  localparam logic [9:0] ERR_SHORT = 10'd8;
  localparam logic [9:0] ERR_ZERO = 10'd9;
  localparam logic [9:0] ERR_DISABLED = 10'd10;

  // DESCRIPTOR TYPES
  localparam logic [3:0] DESC_DATA_BLOCK = 4'd0;
  localparam logic [3:0] DESC_BIT_BUCKET = 4'd1;
  localparam logic [3:0] DESC_SEGMENT = 4'd2;
  localparam logic [3:0] DESC_LAST_SEGMENT = 4'd3;

  // Page-aligned lists would all start in set 0 with the low bits alone, so
  // three 5-bit groups of the line address are folded together.
  function automatic logic [SET_BITS-1:0] line_set(input logic [LINE_BITS-1:0] line);
    line_set = line[4:0] ^ line[9:5] ^ line[14:10];
  endfunction

  function automatic logic [FRAG_BITS-1:0] make_frag(input logic last, input logic [6:0] context_id,
                                                     input logic [31:0] length, input logic [1:0] kind,
                                                     input logic [9:0] code, input logic [ADDR_BITS-1:0] address);
    make_frag = {last, context_id, length, kind, code, address};
  endfunction

endpackage
