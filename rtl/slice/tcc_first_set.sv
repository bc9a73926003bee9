// Lowest set bit

module tcc_first_set #(
  parameter int WIDTH = 256,
  parameter int INDEX_WIDTH = 8
) (
  input  logic [WIDTH-1:0]       candidates,
  output logic                   found,
  output logic [INDEX_WIDTH-1:0] index
);

  localparam int LEAVES = 1 << INDEX_WIDTH;

  // Reduce pairs in a balanced tree, lower half first
  logic                   node_found [1:2*LEAVES-1];
  logic [INDEX_WIDTH-1:0] node_index [1:2*LEAVES-1];

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    if (leaf < WIDTH) begin : g_used
      assign node_found[LEAVES+leaf] = candidates[leaf];
    end else begin : g_unused
      assign node_found[LEAVES+leaf] = 1'b0;
    end
    assign node_index[LEAVES+leaf] = INDEX_WIDTH'(leaf);
  end

  for (genvar node = 1; node < LEAVES; node++) begin : g_node
    assign node_found[node] = node_found[2*node] | node_found[2*node+1];
    assign node_index[node] = node_found[2*node] ? node_index[2*node] : node_index[2*node+1];
  end

  assign found = node_found[1];
  assign index = node_index[1];

endmodule
