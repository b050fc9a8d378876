// Outstanding-read table: line address of every tag and its pending, squashed and owed state.
module sgw_ort (
  input  logic         clk,
  input  logic         por_n,
  input  logic         rst_n,

  // allocation
  input  logic         alloc_valid,
  input  logic [8:0]   alloc_tag,
  input  logic [45:0]  alloc_addr,

  // data check and update
  input  logic [2:0][8:0] check_tag,  // copies for the pending, squashed and owed reads
  output logic         check_pending,
  output logic         check_squashed,
  output logic         check_owed,
  input  logic         update_valid,
  input  logic [8:0]   update_tag,
  input  logic         update_reissue,

  // snoop pending check
  input  logic [4:0]   row_set_next,  // set of the next snoop S3
  output logic [15:0]  pending_row,
  input  logic [15:0]  squash_ways,

  // allocation wait
  output logic [511:0] busy,

  // address read for RdShared
  input  logic         read_valid,
  input  logic [8:0]   read_tag,
  output logic [45:0]  read_addr
);

  logic [511:0]     pending;
  logic [511:0]     squashed;
  logic [511:0]     owed;
  logic [511:0]     pending_next;
  logic [511:0]     squashed_next;
  logic [511:0]     owed_next;
  logic [3:0][63:0] bank_data;
  logic [1:0]       read_bank;
  logic [3:0][31:0] row;
  logic [511:0]     update_hit;
  logic [511:0]     done;

  // ADDRESS BANKS
  // Bank b holds tags 128b to 128b+127. Bits 63 to 46 of a word are written
  // as zero and never read.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    sgw_mem_128x64 u_mem (
      .clk           (clk),
      .write         (alloc_valid && alloc_tag[8:7] == b),
      .write_address (alloc_tag[6:0]),
      .write_data    ({18'd0, alloc_addr}),
      .read          (read_valid && read_tag[8:7] == b),
      .read_address  (read_tag[6:0]),
      .read_data     (bank_data[b])
    );
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_bank <= read_tag[8:7];
    end
  end

  assign read_addr = bank_data[read_bank][45:0];

  // TAG STATE
  // Data that is taken or dropped for good clears pending and owed together,
  // so data that meets the first cycle of rst_n still frees its tag. The
  // snoop's set comes as one-hot copies registered here, one for each group
  // of four ways, because the state flops spread over the ORT's area.
  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      row[g] <= 32'd1 << row_set_next;
    end
  end

  always_comb begin
    for (int t = 0; t < 512; t++) begin
      update_hit[t] = update_valid && update_tag == 9'(t);
      done[t] = update_hit[t] && !update_reissue;
      pending_next[t] = pending[t];
      squashed_next[t] = squashed[t];
      owed_next[t] = owed[t] && !done[t];
      if (alloc_valid && alloc_tag == 9'(t)) begin
        pending_next[t] = 1'b1;
        squashed_next[t] = 1'b0;
      end
      if (update_hit[t]) begin
        squashed_next[t] = 1'b0;
      end
      if (done[t]) begin
        pending_next[t] = 1'b0;
      end
      if (squash_ways[t / 32] && row[t / 128][t % 32]) begin
        squashed_next[t] = 1'b1;
      end
    end
  end

  // A warm reset turns every pending or squashed entry into an owed one, in
  // every cycle of the reset, so a reissue that is still queued ends as owed
  // too. No allocation happens in a warm reset, and a snoop squashes only
  // pending entries, so the owed bits skip those terms.
  always_ff @(posedge clk) begin
    if (!por_n) begin
      pending <= '0;
      squashed <= '0;
      owed <= '0;
    end else if (!rst_n) begin
      pending <= '0;
      squashed <= '0;
      owed <= owed_next | (pending & ~done) | (squashed & ~update_hit);
    end else begin
      pending <= pending_next;
      squashed <= squashed_next;
      owed <= owed_next;
    end
  end

  // READS
  assign check_pending = pending[check_tag[0]];
  assign check_squashed = squashed[check_tag[1]];
  assign check_owed = owed[check_tag[2]];
  assign busy = pending | owed;

  // The pending row of the next snoop S3 is read one cycle ahead, with the
  // data decided in this cycle taken out, so a snoop accepted with its data
  // finds the line resident.
  always_ff @(posedge clk) begin
    for (int w = 0; w < 16; w++) begin
      pending_row[w] <= pending[{w[3:0], row_set_next}] && !(update_valid && !update_reissue && update_tag == {w[3:0], row_set_next});
    end
  end

endmodule
