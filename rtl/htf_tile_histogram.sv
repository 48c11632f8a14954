// Counter array: every counter takes the net change of one update group, then clamps
module htf_tile_histogram
  import htf_pkg::*;
#(
  parameter int INDEX_BITS = $clog2(ARRAY_COLUMNS)
) (
  input  logic                                               clk,
  input  logic                                               rst_n,
  input  logic                                               scan_en,
  input  logic [3:0][ROWS-1:0]                               vote_valid,
  input  logic [3:0][ROWS-1:0][INDEX_BITS-1:0]               vote_column,
  input  logic                                               clear,
  output logic [ROWS-1:0][ARRAY_COLUMNS-1:0][COUNT_BITS-1:0] count
);

  for (genvar row = 0; row < ROWS; row++) begin : g_row

    // row clock
    logic row_enable;
    logic row_clk;

    assign row_enable = !rst_n || clear || vote_valid[0][row] || vote_valid[1][row] || vote_valid[2][row] || vote_valid[3][row];

    htf_clock_gate u_gate (
      .clk(clk),
      .enable(row_enable),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    // An entering and an expiring vote on the same counter cancel before decoding.
    // Only the net change matters, and afterwards a counter sees votes of one sign only.
    logic match_0_2;
    logic match_1_2;
    logic match_0_3;
    logic match_1_3;
    logic cancel_0_2;
    logic cancel_1_2;
    logic cancel_0_3;
    logic cancel_1_3;
    logic [3:0] remaining;

    assign match_0_2 = vote_valid[0][row] && vote_valid[2][row] && (vote_column[0][row] == vote_column[2][row]);
    assign match_1_2 = vote_valid[1][row] && vote_valid[2][row] && (vote_column[1][row] == vote_column[2][row]);
    assign match_0_3 = vote_valid[0][row] && vote_valid[3][row] && (vote_column[0][row] == vote_column[3][row]);
    assign match_1_3 = vote_valid[1][row] && vote_valid[3][row] && (vote_column[1][row] == vote_column[3][row]);

    assign cancel_0_2 = match_0_2;
    assign cancel_1_2 = match_1_2 && !match_0_2;
    assign cancel_0_3 = match_0_3 && !cancel_0_2;
    assign cancel_1_3 = match_1_3 && !cancel_1_2 && !cancel_0_3;

    assign remaining[0] = vote_valid[0][row] && !cancel_0_2 && !cancel_0_3;
    assign remaining[1] = vote_valid[1][row] && !cancel_1_2 && !cancel_1_3;
    assign remaining[2] = vote_valid[2][row] && !cancel_0_2 && !cancel_1_2;
    assign remaining[3] = vote_valid[3][row] && !cancel_0_3 && !cancel_1_3;

    for (genvar column = 0; column < ARRAY_COLUMNS; column++) begin : g_column

      // Array column 0 is the west guard, local column -1.
      localparam logic [INDEX_BITS-1:0] MATCH = INDEX_BITS'(column - 1);

      // votes on this counter, slots 0 and 1 enter, 2 and 3 expire
      logic [3:0] hit;

      for (genvar slot = 0; slot < 4; slot++) begin : g_slot
        assign hit[slot] = remaining[slot] && (vote_column[slot][row] == MATCH);
      end

      // net change, then clamp to 0..31
      logic [COUNT_BITS-1:0] base;
      logic up;
      logic down;
      logic twice;
      logic [COUNT_BITS+1:0] change;
      logic [COUNT_BITS+1:0] total;
      logic [COUNT_BITS-1:0] next_count;
      logic [COUNT_BITS-1:0] counter;

      assign base = clear ? '0 : counter;
      assign up = hit[0] || hit[1];
      assign down = hit[2] || hit[3];
      assign twice = (hit[0] && hit[1]) || (hit[2] && hit[3]);
      assign change = up ? (twice ? 2 : 1) : down ? (twice ? -2 : -1) : 0;
      assign total = (COUNT_BITS+2)'(base) + change;

      assign next_count = total[COUNT_BITS+1] ? '0 : total[COUNT_BITS] ? '1 : total[COUNT_BITS-1:0];

      always_ff @(posedge row_clk or negedge rst_n) begin
        if (!rst_n) begin
          counter <= '0;
        end else begin
          counter <= next_count;
        end
      end

      assign count[row][column] = counter;

    end

  end

endmodule
