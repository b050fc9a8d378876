// Context store of 128 walks in two 128x64 register files.
module sgw_lane_context
  import sgw_lane_pkg::*;
(
  input  logic        clk,
  input  logic        release_write,
  input  logic [6:0]  release_write_walk,
  input  walk_state_t release_write_state,
  input  logic        admit_write,
  input  logic [6:0]  admit_write_walk,
  input  walk_state_t admit_write_state,
  output logic        admit_write_grant,
  input  logic        read,
  input  logic [6:0]  read_walk,
  output walk_state_t read_state
);

  logic         write;
  logic [6:0]   write_walk;
  logic [127:0] write_word;
  logic [127:0] read_word;
  logic         unused_spare;

  // WRITE PORT
  // A release answer wins the port, so the admission waits for it.
  assign admit_write_grant = admit_write && !release_write;
  assign write = release_write || admit_write;
  assign write_walk = release_write ? release_write_walk : admit_write_walk;
  assign write_word = {{(128 - STATE_BITS){1'b0}}, release_write ? release_write_state : admit_write_state};

  sgw_mem_128x64 u_word_0 (
    .clk           (clk),
    .write         (write),
    .write_address (write_walk),
    .write_data    (write_word[63:0]),
    .read          (read),
    .read_address  (read_walk),
    .read_data     (read_word[63:0])
  );

  sgw_mem_128x64 u_word_1 (
    .clk           (clk),
    .write         (write),
    .write_address (write_walk),
    .write_data    (write_word[127:64]),
    .read          (read),
    .read_address  (read_walk),
    .read_data     (read_word[127:64])
  );

  assign read_state = read_word[STATE_BITS-1:0];
  assign unused_spare = ^read_word[127:STATE_BITS];

endmodule
