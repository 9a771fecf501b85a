// Leading zero count over a power-of-two width, built as a binary tree.
module helike_lzc #(
  parameter int LEVELS = 7
) (
  input  logic [2**LEVELS-1:0] value,
  output logic [LEVELS-1:0]    count
);

  localparam int WIDTH = 2**LEVELS;

  // Node i of a level covers bits from the top, so index 0 is the most significant.
  logic [WIDTH-1:0]  node_zero [0:LEVELS];
  logic [LEVELS-1:0] node_count [0:LEVELS][0:WIDTH-1];

  for (genvar i = 0; i < WIDTH; i++) begin : g_leaf
    assign node_zero[0][i] = ~value[WIDTH-1-i];
    assign node_count[0][i] = '0;
  end

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_node
      if (i < (WIDTH >> level)) begin : g_merge
        logic upper_zero;
        logic [LEVELS-1:0] upper_count;
        logic [LEVELS-1:0] lower_count;

        assign upper_zero = node_zero[level-1][2*i];
        assign upper_count = node_count[level-1][2*i];
        assign lower_count = node_count[level-1][2*i+1];

        assign node_zero[level][i] = upper_zero & node_zero[level-1][2*i+1];
        assign node_count[level][i] = upper_zero ? (lower_count | LEVELS'(1 << (level - 1))) : upper_count;
      end else begin : g_unused
        assign node_zero[level][i] = 1'b1;
        assign node_count[level][i] = '0;
      end
    end
  end

  assign count = node_count[LEVELS][0];

endmodule
