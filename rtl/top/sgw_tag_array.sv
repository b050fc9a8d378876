// Tag array of all 512 line slots: sixteen tag ways, valid bits, allocation bypass and snoop compare.
module sgw_tag_array (
  input  logic        clk,
  input  logic        rst_n,

  // snoop read and compare
  input  logic        read_valid,
  input  logic [4:0]  read_set,
  input  logic [45:0] compare_addr,
  output logic [15:0][1:0] match,

  // valid bits of one set
  input  logic [4:0]  row_set_next,  // set of the next S3
  input  logic [3:0][31:0] release_select,  // one-hot set of the waiting release
  output logic [15:0] valid_row,  // row of the snoop in S3
  output logic [15:0] release_row,  // row of the release in S3
  input  logic [15:0] clear_ways,

  // allocation
  input  logic        write_valid,
  input  logic [8:0]  write_tag,
  input  logic [45:0] write_addr
);

  logic [15:0][45:0] read_lines;
  logic [15:0][31:0] valid_bits;
  logic              bypass_valid;
  logic [3:0]        bypass_way;
  logic [45:0]       bypass_addr;
  logic [1:0]        bypass_hit;
  logic [3:0][31:0]  row;
  logic [3:0][31:0]  snoop_select;
  logic [4:0]        snoop_set;
  logic [3:0]        snoop_row;  // next S3 row is the snoop's set

  // TAG WAYS
  // Tag way w holds lane w/2, lane way w%2, so the tag is {way, set}.
  for (genvar w = 0; w < 16; w++) begin : g_way
    sgw_mem_32x46 u_mem (
      .clk           (clk),
      .write         (write_valid && write_tag[8:5] == w),
      .write_address (write_tag[4:0]),
      .write_data    (write_addr),
      .read          (read_valid),
      .read_address  (read_set),
      .read_data     (read_lines[w])
    );
  end

  // ALLOCATION BYPASS
  // A read in the cycle of a write to its set returns the old entry, so the
  // written entry is held for the compare of that read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_valid <= 1'b0;
    end else begin
      bypass_valid <= write_valid && read_valid && write_tag[4:0] == read_set;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      bypass_way <= write_tag[8:5];
      bypass_addr <= write_addr;
    end
  end

  // COMPARE
  // Each way gives one bit for each half of the line address, and the snoop
  // pipeline joins them after its register, to keep the read and the compare
  // within one cycle.
  assign bypass_hit = {bypass_addr[45:23] == compare_addr[45:23], bypass_addr[22:0] == compare_addr[22:0]};

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      if (bypass_valid && bypass_way == 4'(w)) begin
        match[w] = bypass_hit;
      end else begin
        match[w] = {read_lines[w][45:23] == compare_addr[45:23], read_lines[w][22:0] == compare_addr[22:0]};
      end
    end
  end

  // VALID BITS
  // The rows of the next S3 are read one cycle ahead and registered, with the
  // clear of the current S3 taken out, so S3 starts from a register. The
  // snoop's row and the release's row are read apart, so the choice between
  // them is made in S3 and not on the read. Both sets come as registered
  // one-hot copies, one for each group of four ways, so no decode sits on
  // the read. An allocation never writes the
  // snoop's row, because it waits for a snoop to its set in S2, and a release
  // only reads its own slot.
  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      row[g] <= 32'd1 << row_set_next;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      snoop_set <= read_set;
      for (int g = 0; g < 4; g++) begin
        snoop_select[g] <= 32'd1 << read_set;
      end
    end
  end

  // The clear of the current S3 meets the snoop's row only when both sets
  // are the same, which is compared one cycle ahead in binary.
  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      snoop_row[g] <= row_set_next == (read_valid ? read_set : snoop_set);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_bits <= '0;
    end else begin
      for (int w = 0; w < 16; w++) begin
        for (int s = 0; s < 32; s++) begin
          if (write_valid && write_tag == {w[3:0], s[4:0]}) begin
            valid_bits[w][s] <= 1'b1;
          end else if (clear_ways[w] && row[w / 4][s]) begin
            valid_bits[w][s] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_row <= '0;
      release_row <= '0;
    end else begin
      for (int w = 0; w < 16; w++) begin
        valid_row[w] <= (valid_bits[w] & snoop_select[w / 4]) != 32'd0
                        && !(clear_ways[w] && snoop_row[w / 4]);
        release_row[w] <= (valid_bits[w] & release_select[w / 4]) != 32'd0
                          && !(clear_ways[w] && (row[w / 4] & release_select[w / 4]) != 32'd0);
      end
    end
  end

endmodule
