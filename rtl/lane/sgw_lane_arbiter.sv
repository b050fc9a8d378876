// Round-robin arbiter over a few requesters, starting after the last grant.
module sgw_lane_arbiter #(
  parameter int WIDTH = 2
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] last,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] upper_first;
  logic [WIDTH-1:0] lower_first;

  // Requesters above the last grant go first, then all from the bottom.
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      after_last[i] = seen;
      seen = seen || last[i];
    end
  end

  assign upper = request & after_last;

  always_comb begin
    upper_first = '0;
    lower_first = '0;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      if (upper[i]) begin
        upper_first = '0;
        upper_first[i] = 1'b1;
      end
      if (request[i]) begin
        lower_first = '0;
        lower_first[i] = 1'b1;
      end
    end
  end

  assign grant = |upper ? upper_first : lower_first;

endmodule
