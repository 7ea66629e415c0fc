// Leading zero count
module tile_lzc #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0]             value,
  output logic [$clog2(WIDTH+1)-1:0]   count
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int SPAN = 2 ** LEVELS;
  localparam int COUNT_BITS = $clog2(WIDTH + 1);

  // Pad the low end with a one so that a zero value counts WIDTH.
  logic [SPAN-1:0] padded;

  generate
    if (SPAN == WIDTH) begin : g_exact
      assign padded = value;
    end else if (SPAN == WIDTH + 1) begin : g_pad_one
      assign padded = {value, 1'b1};
    end else begin : g_pad
      assign padded = {value, 1'b1, {(SPAN - WIDTH - 1){1'b0}}};
    end
  endgenerate

  // Merge pairs of nodes, one level per count bit
  genvar level, index;
  generate
    for (level = 0; level <= LEVELS; level++) begin : g_level
      localparam int NODES = SPAN >> level;
      logic [NODES-1:0]        any;
      logic [LEVELS-1:0]       node_count [NODES];

      if (level == 0) begin : g_leaf
        assign any = padded;
        for (index = 0; index < NODES; index++) begin : g_node
          assign node_count[index] = '0;
        end
      end else begin : g_tree
        for (index = 0; index < NODES; index++) begin : g_node
          logic upper_any, lower_any;

          assign upper_any = g_level[level-1].any[2*index+1];
          assign lower_any = g_level[level-1].any[2*index];
          assign any[index] = upper_any | lower_any;

          if (level == 1) begin : g_first
            assign node_count[index] = LEVELS'(!upper_any);
          end else begin : g_upper
            logic [LEVELS-1:0] upper_count, lower_count;

            assign upper_count = g_level[level-1].node_count[2*index+1];
            assign lower_count = g_level[level-1].node_count[2*index];
            assign node_count[index] = LEVELS'({!upper_any,
                upper_any ? upper_count[level-2:0] : lower_count[level-2:0]});
          end
        end
      end
    end
  endgenerate

  // Count WIDTH for an all-zero value
  assign count = g_level[LEVELS].any[0] ? COUNT_BITS'(g_level[LEVELS].node_count[0])
                                        : COUNT_BITS'(SPAN);

endmodule
