// Round-robin pick over a wide vector, registered; requests above the last pick go first.
module sgw_lane_round_robin #(
  parameter int WIDTH = 64,
  parameter int INDEX = $clog2(WIDTH)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             take,
  output logic             found,
  output logic [INDEX-1:0] index
);

  localparam int HIGH = INDEX / 2;
  localparam int LOW = INDEX - HIGH;

  logic [WIDTH-1:0]     above;        // bits above the last pick
  logic [INDEX-1:0]     last_index;
  logic                 last_take;
  logic                 split_take;
  logic [(1<<HIGH)-1:0] group_above;
  logic [(1<<HIGH)-1:0] group_equal;
  logic [(1<<LOW)-1:0]  member_above;
  logic             tree_found;
  logic [INDEX-1:0] tree_index;
  logic             upper_found;
  logic [INDEX-1:0] upper_index;
  logic             lower_found;
  logic [INDEX-1:0] lower_index;

  sgw_lane_first #(
    .WIDTH (WIDTH),
    .INDEX (INDEX)
  ) u_upper (
    .request (request & above),
    .found   (upper_found),
    .index   (upper_index)
  );

  sgw_lane_first #(
    .WIDTH (WIDTH),
    .INDEX (INDEX)
  ) u_lower (
    .request (request),
    .found   (lower_found),
    .index   (lower_index)
  );

  assign tree_found = lower_found;
  assign tree_index = upper_found ? upper_index : lower_index;

  // The candidate of this cycle comes from last cycle's requests; after a
  // take the next one is skipped, because the taken request clears late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found <= 1'b0;
    end else begin
      found <= tree_found && !(take && found);
    end
  end

  always_ff @(posedge clk) begin
    index <= tree_index;
  end

  // The mask follows the pick two cycles late, which only shifts the order.
  // It is built from the two halves of the index to keep the compare short.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_take <= 1'b0;
      split_take <= 1'b0;
      above <= '0;
    end else begin
      last_take <= take && found;
      split_take <= last_take;
      if (split_take) begin
        for (int i = 0; i < WIDTH; i++) begin
          above[i] <= group_above[i >> LOW] || (group_equal[i >> LOW] && member_above[i % (1 << LOW)]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && found) begin
      last_index <= index;
    end
    if (last_take) begin
      for (int g = 0; g < (1 << HIGH); g++) begin
        group_above[g] <= (HIGH'(g) > last_index[INDEX-1:LOW]);
        group_equal[g] <= (HIGH'(g) == last_index[INDEX-1:LOW]);
      end
      for (int m = 0; m < (1 << LOW); m++) begin
        member_above[m] <= (LOW'(m) > last_index[LOW-1:0]);
      end
    end
  end

endmodule
