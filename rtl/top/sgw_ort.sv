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
  input  logic [7:0][7:0] check_high,  // one-hot slot bits 5 to 3, a copy for each group
  input  logic [7:0][7:0] check_low,   // one-hot slot bits 2 to 0, a copy for each group
  output logic [7:0]   check_pending,  // registered read of each group
  output logic [7:0]   check_squashed,
  output logic [7:0]   check_owed,
  input  logic         update_valid,
  input  logic [8:0]   update_tag,
  input  logic         update_reissue,

  // snoop pending check
  input  logic         snoop_read,  // snoop in S1
  input  logic [4:0]   snoop_read_set,
  output logic [15:0]  pending_row,
  input  logic [15:0]  squash_ways,

  // busy bits of the arbiter's line request queues
  input  logic [7:0]   lookup_write,
  input  logic [7:0]   lookup_entry,
  input  logic [7:0][5:0] lookup_slot,
  output logic [7:0][1:0] entry_busy,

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
  logic [4:0]       snoop_set;
  logic [3:0][31:0] snoop_select;
  logic [511:0]     update_hit;
  logic [511:0]     done;
  logic [511:0]     busy;
  logic [7:0][1:0][7:0] entry_high;  // one-hot slot bits 5 to 3
  logic [7:0][1:0][7:0] entry_low;   // one-hot slot bits 2 to 0
  logic [7:0][1:0][7:0] entry_part;
  logic [7:0][7:0]  pending_part;
  logic [7:0][7:0]  squashed_part;
  logic [7:0][7:0]  owed_part;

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

  // SNOOP SET
  // The set of the snoop in S2, taken with S2 from S1, and its one-hot
  // copies, one for each group of four ways, because the state flops spread
  // over the ORT's area. They move on to the S3 row.
  always_ff @(posedge clk) begin
    if (snoop_read) begin
      snoop_set <= snoop_read_set;
      for (int g = 0; g < 4; g++) begin
        snoop_select[g] <= 32'd1 << snoop_read_set;
      end
    end
  end

  // TAG STATE
  // Data that is taken or dropped for good clears pending and owed together,
  // so data that meets the first cycle of rst_n still frees its tag.
  always_ff @(posedge clk) begin
    row <= snoop_select;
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

  // DATA CHECK
  // Each lane's group of 64 tags is read with its own one-hot slot copy, as
  // an AND-OR, and registered next to its flops. The response path picks the
  // group in the cycle of the decision, so the read keeps its cycle.
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      for (int h = 0; h < 8; h++) begin
        pending_part[g][h] = (pending[64 * g + 8 * h +: 8] & check_low[g]) != 8'd0;
        squashed_part[g][h] = (squashed[64 * g + 8 * h +: 8] & check_low[g]) != 8'd0;
        owed_part[g][h] = (owed[64 * g + 8 * h +: 8] & check_low[g]) != 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      check_pending[g] <= (pending_part[g] & check_high[g]) != 8'd0;
      check_squashed[g] <= (squashed_part[g] & check_high[g]) != 8'd0;
      check_owed[g] <= (owed_part[g] & check_high[g]) != 8'd0;
    end
  end

  // QUEUE BUSY LOOKUP
  // The slots of the arbiter's two queue entries per lane are copied here
  // with the queue's own write, and the busy bit of each entry is registered
  // next to the state flops. The arbiter picks its head's bit after the
  // register. The slot is kept as two one-hot halves, so the lookup is an
  // AND-OR of 64 bits with short select nets.
  assign busy = pending | owed;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      if (lookup_write[l]) begin
        entry_high[l][lookup_entry[l]] <= 8'd1 << lookup_slot[l][5:3];
        entry_low[l][lookup_entry[l]] <= 8'd1 << lookup_slot[l][2:0];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      for (int e = 0; e < 2; e++) begin
        for (int h = 0; h < 8; h++) begin
          entry_part[l][e][h] = (busy[64 * l + 8 * h +: 8] & entry_low[l][e]) != 8'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      for (int e = 0; e < 2; e++) begin
        entry_busy[l][e] <= (entry_part[l][e] & entry_high[l][e]) != 8'd0;
      end
    end
  end

  // SNOOP PENDING ROW
  // The pending row of the snoop in S2 is read one cycle ahead, with the
  // data decided in this cycle taken out, so a snoop accepted with its data
  // finds the line resident. Only a snoop uses the row, so it never waits
  // for the choice between snoop and release.
  always_ff @(posedge clk) begin
    for (int w = 0; w < 16; w++) begin
      pending_row[w] <= (pending[32 * w +: 32] & snoop_select[w / 4]) != 32'd0
                        && !(update_valid && !update_reissue && update_tag == {w[3:0], snoop_set});
    end
  end

endmodule
