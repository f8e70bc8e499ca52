module hsp_first_set #(
  parameter int INDEX_BITS = 7
) (
  input  logic [(1 << INDEX_BITS) - 1:0] request,
  output logic                           found,
  output logic [INDEX_BITS - 1:0]        index,
  output logic [(1 << INDEX_BITS) - 1:0] first,
  output logic [(1 << INDEX_BITS) - 1:0] beyond
);

  localparam int WIDTH = 1 << INDEX_BITS;

  // binary tree, the lower index wins at every node
  for (genvar level = 0; level <= INDEX_BITS; level++) begin : g_level
    localparam int NODES = WIDTH >> level;
    logic [NODES - 1:0]                   any;
    logic [NODES - 1:0][INDEX_BITS - 1:0] position;

    if (level == 0) begin : g_leaf
      assign any = request;
      assign position = '0;
    end else begin : g_node
      localparam logic [INDEX_BITS - 1:0] STEP = 1 << (level - 1);
      for (genvar node = 0; node < NODES; node++) begin : g_pair
        assign any[node] = g_level[level - 1].any[2 * node] | g_level[level - 1].any[2 * node + 1];
        assign position[node] = g_level[level - 1].any[2 * node] ? g_level[level - 1].position[2 * node] : (g_level[level - 1].position[2 * node + 1] | STEP);
      end
    end
  end

  assign found = g_level[INDEX_BITS].any[0];
  assign index = g_level[INDEX_BITS].position[0];

  // one-hot result from a parallel prefix or, beside the tree
  logic [INDEX_BITS:0][WIDTH - 1:0] prefix;

  assign prefix[0] = request;

  for (genvar level = 0; level < INDEX_BITS; level++) begin : g_prefix
    assign prefix[level + 1] = prefix[level] | (prefix[level] << (1 << level));
  end

  // beyond marks every position above the first set bit
  assign beyond = prefix[INDEX_BITS] << 1;
  assign first = request & ~beyond;

endmodule
