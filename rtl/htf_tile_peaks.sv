// Peak search on a copy of the counters, four candidates per period. The peak test
// runs on the counters at the copy, so the shadow holds only the peaks. Each of the
// first three candidates takes two cycles: every row registers its best peak, then
// the best row winner is taken and cleared. The fourth is picked as the outputs load.
module htf_tile_peaks
  import htf_pkg::*;
(
  input  logic                                               clk,
  input  logic                                               rst_n,
  input  logic                                               scan_en,
  input  logic                                               copy,
  input  logic [ROWS-1:0][ARRAY_COLUMNS-1:0][COUNT_BITS-1:0] count,
  input  logic [ROWS-1:0][COUNT_BITS-1:0]                    threshold,
  output logic [PEAKS_PER_TILE-1:0]                          peak_valid,
  output logic [PEAKS_PER_TILE*COUNT_BITS-1:0]               peak_count,
  output logic [PEAKS_PER_TILE*COLUMN_BITS-1:0]              peak_column,
  output logic [PEAKS_PER_TILE*$clog2(ROWS)-1:0]             peak_row,
  output logic                                               peak_strobe
);

  localparam int ROW_BITS = $clog2(ROWS);
  localparam int KEY_BITS = COUNT_BITS + COLUMN_BITS;
  localparam int PAIRS = (TILE_COLUMNS + 1) / 2;

  // The copy happens two edges after the input registers take ctl_boundary.
  localparam int OUTPUT_STEP = PEAK_LATENCY - 2;
  localparam int LAST_TAKE_STEP = 2 * (PEAKS_PER_TILE - 1);
  localparam int STEP_BITS = $clog2(OUTPUT_STEP + 1);

  // search steps
  logic [STEP_BITS-1:0] step;
  logic take;
  logic [STEP_BITS-1:0] take_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (copy) begin
      step <= STEP_BITS'(1);
    end else if (step == STEP_BITS'(OUTPUT_STEP)) begin
      step <= '0;
    end else if (step != '0) begin
      step <= step + 1'b1;
    end
  end

  assign take = !step[0] && (step >= STEP_BITS'(2)) && (step <= STEP_BITS'(LAST_TAKE_STEP));
  assign take_index = (step >> 1) - 1'b1;

  // peak test on the counters as copied
  logic [ROWS-1:0][TILE_COLUMNS:0] not_rising;
  logic [ROWS-1:0][TILE_COLUMNS-1:0] peak;

  for (genvar row = 0; row < ROWS; row++) begin : g_test
    for (genvar column = 0; column <= TILE_COLUMNS; column++) begin : g_neighbour
      assign not_rising[row][column] = count[row][column] >= count[row][column + 1];
    end

    for (genvar column = 0; column < TILE_COLUMNS; column++) begin : g_cell
      assign peak[row][column] = !not_rising[row][column] && not_rising[row][column + 1];
    end
  end

  // Two adjacent columns never both hold a peak, because a peak is not below its east
  // neighbour. The shadow therefore keeps one count per column pair, plus which of the
  // two columns it came from, and the tree below starts at pairs. The row threshold
  // is applied here, on the pair, to keep the compare out of the search loop.
  logic [ROWS-1:0][PAIRS-1:0] pair_peak;
  logic [ROWS-1:0][PAIRS-1:0][COUNT_BITS-1:0] pair_count;
  logic [ROWS-1:0][PAIRS-1:0] pair_odd;

  for (genvar row = 0; row < ROWS; row++) begin : g_pair_row
    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      if (2 * pair + 1 < TILE_COLUMNS) begin : g_both
        assign pair_peak[row][pair] = (peak[row][2 * pair] || peak[row][2 * pair + 1]) && (pair_count[row][pair] >= threshold[row]);
        assign pair_odd[row][pair] = peak[row][2 * pair + 1];
        assign pair_count[row][pair] = pair_odd[row][pair] ? count[row][2 * pair + 2] : count[row][2 * pair + 1];
      end else begin : g_even
        assign pair_peak[row][pair] = peak[row][2 * pair] && (pair_count[row][pair] >= threshold[row]);
        assign pair_odd[row][pair] = 1'b0;
        assign pair_count[row][pair] = count[row][2 * pair + 1];
      end
    end
  end

  // shadow
  logic shadow_clk;
  logic [ROWS-1:0][PAIRS-1:0][COUNT_BITS-1:0] shadow_count;
  logic [ROWS-1:0][PAIRS-1:0] shadow_odd;

  htf_clock_gate u_shadow_gate (
    .clk(clk),
    .enable(copy || !rst_n),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_count <= '0;
      shadow_odd <= '0;
    end else begin
      shadow_count <= pair_count;
      shadow_odd <= pair_odd;
    end
  end

  // pick of the best row winner
  logic [ROWS-1:0][COUNT_BITS-1:0] row_count;
  logic [ROWS-1:0][COLUMN_BITS-1:0] row_column;
  logic [KEY_BITS-1:0] node_key [2 * ROWS];
  logic [ROW_BITS-1:0] node_row [2 * ROWS];
  logic [ROWS-1:0] west_wins;
  logic [ROWS-1:0] chosen;
  logic [COUNT_BITS-1:0] pick_count;
  logic [COLUMN_BITS-1:0] pick_column;
  logic [ROW_BITS-1:0] pick_row;

  // The key orders by count, then by the lower column, and ties go to the lower row.
  always_comb begin
    node_key[0] = '0;
    node_row[0] = '0;
    west_wins[0] = 1'b0;

    for (int row = 0; row < ROWS; row++) begin
      node_key[ROWS + row] = {row_count[row], ~row_column[row]};
      node_row[ROWS + row] = ROW_BITS'(row);
    end

    for (int node = ROWS - 1; node > 0; node--) begin
      west_wins[node] = node_key[2 * node] >= node_key[2 * node + 1];
      if (west_wins[node]) begin
        node_key[node] = node_key[2 * node];
        node_row[node] = node_row[2 * node];
      end else begin
        node_key[node] = node_key[2 * node + 1];
        node_row[node] = node_row[2 * node + 1];
      end
    end
  end

  // row of the winner, from the decisions on its path
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      chosen[row] = 1'b1;
      for (int level = 0; level < ROW_BITS; level++) begin
        if (((ROWS + row) >> level) % 2 == 1) begin
          chosen[row] = chosen[row] && !west_wins[(ROWS + row) >> (level + 1)];
        end else begin
          chosen[row] = chosen[row] && west_wins[(ROWS + row) >> (level + 1)];
        end
      end
    end
  end

  assign pick_count = node_key[1][KEY_BITS-1:COLUMN_BITS];
  assign pick_column = ~node_key[1][COLUMN_BITS-1:0];
  assign pick_row = node_row[1];

  // pair mask, the taken pair is cleared
  logic [ROWS-1:0][PAIRS-1:0] taken;
  logic [ROWS-1:0][PAIRS-1:0] mask;

  for (genvar row = 0; row < ROWS; row++) begin : g_taken
    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      assign taken[row][pair] = chosen[row] && (row_column[row][COLUMN_BITS-1:1] == (COLUMN_BITS - 1)'(pair));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask <= '0;
    end else if (copy) begin
      mask <= pair_peak;
    end else if (take) begin
      mask <= mask & ~taken;
    end
  end

  // row winners, an empty row gives count and column zero
  logic [ROWS-1:0][COUNT_BITS-1:0] row_count_next;
  logic [ROWS-1:0][COLUMN_BITS-1:0] row_column_next;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [PAIRS-1:0][COUNT_BITS-1:0] masked_count;
    logic [PAIRS-1:0][COLUMN_BITS-1:0] pair_column;

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      assign masked_count[pair] = mask[row][pair] ? shadow_count[row][pair] : '0;
      assign pair_column[pair] = COLUMN_BITS'(2 * pair) | COLUMN_BITS'(mask[row][pair] && shadow_odd[row][pair]);
    end

    htf_tile_row_max #(
      .PAIRS(PAIRS)
    ) u_max (
      .pair_count(masked_count),
      .pair_column(pair_column),
      .best_count(row_count_next[row]),
      .best_column(row_column_next[row])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_count <= '0;
      row_column <= '0;
    end else begin
      row_count <= row_count_next;
      row_column <= row_column_next;
    end
  end

  // candidates taken so far
  logic [COUNT_BITS-1:0] held_count [PEAKS_PER_TILE - 1];
  logic [COLUMN_BITS-1:0] held_column [PEAKS_PER_TILE - 1];
  logic [ROW_BITS-1:0] held_row [PEAKS_PER_TILE - 1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < PEAKS_PER_TILE - 1; index++) begin
        held_count[index] <= '0;
        held_column[index] <= '0;
        held_row[index] <= '0;
      end
    end else if (take) begin
      for (int index = 0; index < PEAKS_PER_TILE - 1; index++) begin
        if (take_index == STEP_BITS'(index)) begin
          held_count[index] <= pick_count;
          held_column[index] <= pick_column;
          held_row[index] <= pick_row;
        end
      end
    end
  end

  // output registers
  logic [COUNT_BITS-1:0] found_count [PEAKS_PER_TILE];
  logic [COLUMN_BITS-1:0] found_column [PEAKS_PER_TILE];
  logic [ROW_BITS-1:0] found_row [PEAKS_PER_TILE];

  always_comb begin
    for (int index = 0; index < PEAKS_PER_TILE - 1; index++) begin
      found_count[index] = held_count[index];
      found_column[index] = held_column[index];
      found_row[index] = held_row[index];
    end
    found_count[PEAKS_PER_TILE - 1] = pick_count;
    found_column[PEAKS_PER_TILE - 1] = pick_column;
    found_row[PEAKS_PER_TILE - 1] = pick_row;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_strobe <= 1'b0;
      peak_valid <= '0;
      peak_count <= '0;
      peak_column <= '0;
      peak_row <= '0;
    end else begin
      peak_strobe <= step == STEP_BITS'(OUTPUT_STEP);
      if (step == STEP_BITS'(OUTPUT_STEP)) begin
        for (int index = 0; index < PEAKS_PER_TILE; index++) begin
          peak_valid[index] <= found_count[index] != '0;
          peak_count[index * COUNT_BITS +: COUNT_BITS] <= found_count[index];
          peak_column[index * COLUMN_BITS +: COLUMN_BITS] <= found_column[index];
          peak_row[index * ROW_BITS +: ROW_BITS] <= found_row[index];
        end
      end
    end
  end

endmodule
