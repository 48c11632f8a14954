// Eight votes of one hit slot, one per curvature row
module htf_tile_vote
  import htf_pkg::*;
#(
  parameter int INDEX_BITS = $clog2(ARRAY_COLUMNS)
) (
  input  logic [REL_PHI_BITS-1:0]         phi,
  input  logic [SLOPE_BITS-1:0]           slope,
  output logic [ROWS-1:0][INDEX_BITS-1:0] column,
  output logic [ROWS-1:0]                 in_window
);

  localparam int MULTIPLE_BITS = SLOPE_BITS + 3;
  localparam int SUM_BITS = REL_PHI_BITS + 3;
  localparam int VOTE_BITS = SUM_BITS - 5;

  // odd multiples of the slope
  logic [MULTIPLE_BITS-1:0] slope_wide;
  logic [3:0][MULTIPLE_BITS-1:0] multiple;

  assign slope_wide = MULTIPLE_BITS'(slope);
  assign multiple[0] = slope_wide;
  assign multiple[1] = (slope_wide << 1) + slope_wide;
  assign multiple[2] = (slope_wide << 2) + slope_wide;
  assign multiple[3] = (slope_wide << 3) - slope_wide;

  // phi in 1/32 column
  logic signed [SUM_BITS-1:0] scaled_phi;

  assign scaled_phi = SUM_BITS'($signed({phi, 2'b00}));

  // row k at (2k - 7) slopes from phi
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic signed [SUM_BITS-1:0] sum;
    logic signed [VOTE_BITS-1:0] vote;

    if (row < ROWS / 2) begin : g_below
      assign sum = scaled_phi - $signed(SUM_BITS'(multiple[ROWS / 2 - 1 - row]));
    end else begin : g_above
      assign sum = scaled_phi + $signed(SUM_BITS'(multiple[row - ROWS / 2]));
    end

    assign vote = VOTE_BITS'(sum >>> 5);

    // The column is kept modulo 2^INDEX_BITS, so the west guard (-1) reads as all ones.
    // This saves an incrementer, and the window test keeps every stored value unique.
    assign column[row] = vote[INDEX_BITS-1:0];
    assign in_window[row] = (vote >= VOTE_BITS'(-1)) && (vote <= VOTE_BITS'(TILE_COLUMNS));
  end

endmodule
