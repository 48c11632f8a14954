// Highest count among the pairs of one row, ties to the lower column
module htf_tile_row_max
  import htf_pkg::*;
#(
  parameter int PAIRS = (TILE_COLUMNS + 1) / 2
) (
  input  logic [PAIRS-1:0][COUNT_BITS-1:0]  pair_count,
  input  logic [PAIRS-1:0][COLUMN_BITS-1:0] pair_column,
  output logic [COUNT_BITS-1:0]             best_count,
  output logic [COLUMN_BITS-1:0]            best_column
);

  localparam int LEAVES = 2 ** $clog2(PAIRS);

  // Binary tree in heap order: node n has children 2n and 2n + 1, leaves from LEAVES up.
  // Padding leaves hold zero and lie east of every real pair, so they never win.
  logic [COUNT_BITS-1:0] node_count [2 * LEAVES];
  logic [COLUMN_BITS-1:0] node_column [2 * LEAVES];

  always_comb begin
    node_count[0] = '0;
    node_column[0] = '0;

    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      node_count[LEAVES + leaf] = '0;
      node_column[LEAVES + leaf] = '0;
    end

    for (int pair = 0; pair < PAIRS; pair++) begin
      node_count[LEAVES + pair] = pair_count[pair];
      node_column[LEAVES + pair] = pair_column[pair];
    end

    for (int node = LEAVES - 1; node > 0; node--) begin
      if (node_count[2 * node] >= node_count[2 * node + 1]) begin
        node_count[node] = node_count[2 * node];
        node_column[node] = node_column[2 * node];
      end else begin
        node_count[node] = node_count[2 * node + 1];
        node_column[node] = node_column[2 * node + 1];
      end
    end
  end

  assign best_count = node_count[1];
  assign best_column = node_column[1];

endmodule
