// Lowest set bit of a vector, found by a tree of two-input steps.
module sgw_lane_first #(
  parameter int WIDTH = 64,
  parameter int INDEX = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] request,
  output logic             found,
  output logic [INDEX-1:0] index
);

  localparam int NODES = 1 << INDEX;

  logic [INDEX:0][NODES-1:0]            node_found;
  logic [INDEX:0][NODES-1:0][INDEX-1:0] node_index;

  always_comb begin
    node_found = '0;
    node_index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      node_found[0][i] = request[i];
    end
    for (int level = 0; level < INDEX; level++) begin
      for (int n = 0; n < (NODES >> (level + 1)); n++) begin
        node_found[level+1][n] = node_found[level][2*n] || node_found[level][2*n+1];
        node_index[level+1][n] = node_found[level][2*n] ? node_index[level][2*n] : node_index[level][2*n+1];
        node_index[level+1][n][level] = !node_found[level][2*n];
      end
    end
  end

  assign found = node_found[INDEX][0];
  assign index = node_index[INDEX][0];

endmodule
