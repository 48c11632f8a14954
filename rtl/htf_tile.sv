// Hough tile: counts the votes that fall in its own phi columns and the two guard
// columns, and reports its four best peaks once per period. Each hit slot becomes
// eight registered votes, and every counter takes the net change of an update group
// in one cycle. At a period boundary the counters are copied and searched while
// the next period accumulates.
module htf_tile
  import htf_pkg::*;
(
  input  logic                                  clk_core,
  input  logic                                  rst_n,
  input  logic [3:0]                            hit_valid,
  input  logic [4*REL_PHI_BITS-1:0]             hit_phi,
  input  logic [4*SLOPE_BITS-1:0]               hit_slope,
  input  logic                                  ctl_boundary,
  input  logic                                  ctl_clear,
  input  logic [ROWS*COUNT_BITS-1:0]            ctl_threshold,
  output logic [PEAKS_PER_TILE-1:0]             peak_valid,
  output logic [PEAKS_PER_TILE*COUNT_BITS-1:0]  peak_count,
  output logic [PEAKS_PER_TILE*COLUMN_BITS-1:0] peak_column,
  output logic [PEAKS_PER_TILE*3-1:0]           peak_row,
  output logic                                  peak_strobe,
  input  logic                                  scan_en,
  input  logic                                  test_mode,
  input  logic [1:0]                            scan_in,
  output logic [1:0]                            scan_out
);

  localparam int INDEX_BITS = $clog2(ARRAY_COLUMNS);

  // Reset stage at the tile edge. The top's reset takes most of a period to
  // reach the far tiles, so it meets this one register, and the tile's own
  // reset tree gets a whole period. Scan test drives the reset from the port.
  logic reset_held_n;
  logic tile_rst_n;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      reset_held_n <= 1'b0;
    end else begin
      reset_held_n <= 1'b1;
    end
  end

  assign tile_rst_n = test_mode ? rst_n : reset_held_n;

  // the top sends nothing in the cycle that the reset register still holds
  always_ff @(posedge clk_core) begin
    if (rst_n && !reset_held_n && !test_mode) begin
      assert (!ctl_boundary && hit_valid == '0)
        else $error("htf_tile: input in the tile's last reset cycle");
    end
  end

  // input registers
  logic [3:0] valid_in;
  logic [3:0][REL_PHI_BITS-1:0] phi_in;
  logic [3:0][SLOPE_BITS-1:0] slope_in;
  logic boundary_in;
  logic clear_in;
  logic [ROWS-1:0][COUNT_BITS-1:0] threshold;

  always_ff @(posedge clk_core or negedge tile_rst_n) begin
    if (!tile_rst_n) begin
      valid_in <= '0;
      phi_in <= '0;
      slope_in <= '0;
      boundary_in <= 1'b0;
      clear_in <= 1'b0;
    end else begin
      valid_in <= hit_valid;
      phi_in <= hit_phi;
      slope_in <= hit_slope;
      boundary_in <= ctl_boundary;
      clear_in <= ctl_clear;
    end
  end

  // thresholds, loaded with ctl_boundary
  always_ff @(posedge clk_core or negedge tile_rst_n) begin
    if (!tile_rst_n) begin
      threshold <= '0;
    end else if (ctl_boundary) begin
      threshold <= ctl_threshold;
    end
  end

  // vote registers
  logic [3:0][ROWS-1:0][INDEX_BITS-1:0] vote_column;
  logic [3:0][ROWS-1:0] vote_valid;
  logic copy;
  logic clear;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic [ROWS-1:0][INDEX_BITS-1:0] column;
    logic [ROWS-1:0] in_window;
    logic slot_clk;
    logic [ROWS-1:0][INDEX_BITS-1:0] column_held;

    htf_tile_vote #(
      .INDEX_BITS(INDEX_BITS)
    ) u_vote (
      .phi(phi_in[slot]),
      .slope(slope_in[slot]),
      .column(column),
      .in_window(in_window)
    );

    htf_clock_gate u_gate (
      .clk(clk_core),
      .enable(valid_in[slot] || !tile_rst_n),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk or negedge tile_rst_n) begin
      if (!tile_rst_n) begin
        column_held <= '0;
      end else begin
        column_held <= column;
      end
    end

    assign vote_column[slot] = column_held;

    // The valid flags stay on the free clock, so a slot without a hit clears them.
    always_ff @(posedge clk_core or negedge tile_rst_n) begin
      if (!tile_rst_n) begin
        vote_valid[slot] <= '0;
      end else begin
        vote_valid[slot] <= valid_in[slot] ? in_window : '0;
      end
    end
  end

  // boundary controls, level with the votes
  always_ff @(posedge clk_core or negedge tile_rst_n) begin
    if (!tile_rst_n) begin
      copy <= 1'b0;
      clear <= 1'b0;
    end else begin
      copy <= boundary_in;
      clear <= boundary_in && clear_in;
    end
  end

  // counters
  logic [ROWS-1:0][ARRAY_COLUMNS-1:0][COUNT_BITS-1:0] count;

  htf_tile_histogram #(
    .INDEX_BITS(INDEX_BITS)
  ) u_histogram (
    .clk(clk_core),
    .rst_n(tile_rst_n),
    .scan_en(scan_en),
    .vote_valid(vote_valid),
    .vote_column(vote_column),
    .clear(clear),
    .count(count)
  );

  // peak search
  htf_tile_peaks u_peaks (
    .clk(clk_core),
    .rst_n(tile_rst_n),
    .scan_en(scan_en),
    .copy(copy),
    .count(count),
    .threshold(threshold),
    .peak_valid(peak_valid),
    .peak_count(peak_count),
    .peak_column(peak_column),
    .peak_row(peak_row),
    .peak_strobe(peak_strobe)
  );

  // scan chains are stitched by the flow
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = '0;

endmodule
