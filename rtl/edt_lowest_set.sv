module edt_lowest_set #(
  parameter int WIDTH = 512,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      bits,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  // balanced tree of pairs, so the depth grows with the log of the width
  logic [WIDTH-1:0]                 node_found;
  logic [WIDTH-1:0][INDEX_BITS-1:0] node_index;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      node_found[i] = bits[i];
      node_index[i] = INDEX_BITS'(i);
    end
    for (int level = 0; level < INDEX_BITS; level++) begin
      for (int i = 0; i < (WIDTH >> (level + 1)); i++) begin
        node_index[i] = node_found[2 * i] ? node_index[2 * i] : node_index[2 * i + 1];
        node_found[i] = node_found[2 * i] | node_found[2 * i + 1];
      end
    end
  end

  assign found = node_found[0];
  assign index = node_index[0];

endmodule
