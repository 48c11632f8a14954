// Hit crossbar from the four read registers to the six tiles. The slope is formed
// from the layer radius and the curvature step over two stages, which also give the
// range of the votes. At the west and east ends of the logic band each tile takes
// the hits whose votes reach its window into its crossbar registers. Hit slots 0 and 1 of a
// tile always enter and slots 2 and 3 always expire, so the links swap halfway.
module htf_hit_router
  import htf_pkg::*;
(
  input  logic                                    clk_core,
  input  logic                                    core_rst_n,
  input  logic                                    scan_en,
  input  logic [3:0]                              slot,
  input  logic [LINKS-1:0]                        hit_valid,
  input  logic [LINKS-1:0][4:0]                   hit_layer,
  input  logic [LINKS-1:0][10:0]                  hit_phi,
  input  logic [31:0][7:0]                        radius,
  input  logic [7:0]                              step,
  input  logic [9:0]                              step_triple,
  input  logic                                    period_cleared,
  input  logic [ROWS-1:0][4:0]                    threshold,
  output logic [TILES-1:0][3:0]                   tile_hit_valid,
  output logic [TILES-1:0][3:0][REL_PHI_BITS-1:0] tile_hit_phi,
  output logic [TILES-1:0][3:0][SLOPE_BITS-1:0]   tile_hit_slope,
  output logic [TILES-1:0]                        tile_boundary,
  output logic [TILES-1:0]                        tile_clear,
  output logic [TILES-1:0][ROWS-1:0][4:0]         tile_threshold
);

  // the group of slot 0 is at the crossbar input during slot 4
  localparam logic [3:0] BOUNDARY_SLOT = 4'd4;
  localparam int SIDES = 2;
  localparam int SIDE_TILES = TILES / SIDES;

  // Slope stage, radius lookup and partial products

  logic [LINKS-1:0][11:0] low_pair;
  logic [LINKS-1:0][11:0] high_pair;
  logic [LINKS-1:0][11:0] slope_low;
  logic [LINKS-1:0][11:0] slope_high;
  logic [LINKS-1:0][10:0] slope_phi;
  logic [LINKS-1:0]       slope_valid;

  // The product takes radix-4 digits of the radius against 0, 1, 2 or 3 times the
  // step, which the sequencer keeps with the geometry. The four partial products
  // are added in pairs here and the pairs in the next stage, because the radius
  // lookup already takes half of this cycle.
  for (genvar link = 0; link < LINKS; link++) begin : g_slope
    logic [7:0]      layer_radius;
    logic [3:0][9:0] partial;

    assign layer_radius = radius[hit_layer[link]];

    for (genvar digit = 0; digit < 4; digit++) begin : g_digit
      logic [1:0] value;

      assign value = layer_radius[2 * digit +: 2];
      assign partial[digit] = value == 2'd3 ? step_triple : 10'(step) * 10'(value);
    end

    assign low_pair[link] = 12'(partial[0]) + (12'(partial[1]) << 2);
    assign high_pair[link] = 12'(partial[2]) + (12'(partial[3]) << 2);
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slope_low <= '0;
      slope_high <= '0;
      slope_phi <= '0;
      slope_valid <= '0;
    end else begin
      slope_low <= low_pair;
      slope_high <= high_pair;
      slope_phi <= hit_phi;
      slope_valid <= hit_valid;
    end
  end

  // Vote range stage

  logic [LINKS-1:0][SLOPE_BITS-1:0] range_slope;
  logic [LINKS-1:0][9:0]            range_lowest;
  logic [LINKS-1:0][9:0]            range_highest;
  logic [LINKS-1:0]                 target_valid;
  logic [LINKS-1:0][10:0]           target_phi;
  logic [LINKS-1:0][SLOPE_BITS-1:0] target_slope;
  logic [LINKS-1:0][9:0]            target_lowest;
  logic [LINKS-1:0][9:0]            target_highest;

  for (genvar link = 0; link < LINKS; link++) begin : g_range
    logic [15:0]        product;
    logic [7:0]         scaled;
    logic signed [14:0] position;
    logic signed [14:0] spread;

    assign product = 16'(slope_low[link]) + (16'(slope_high[link]) << 4);
    assign scaled = 8'(product >> 8);
    assign range_slope[link] = scaled > 8'(SLOPE_MAX) ? SLOPE_BITS'(SLOPE_MAX) : SLOPE_BITS'(scaled);

    // votes in 1/32 column, rows 0 and 7 are the extremes
    assign position = 15'(slope_phi[link]) <<< 2;
    assign spread = 15'(range_slope[link]) * 15'sd7;
    assign range_lowest[link] = 10'((position - spread) >>> 5);
    assign range_highest[link] = 10'((position + spread) >>> 5);
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      target_valid <= '0;
      target_phi <= '0;
      target_slope <= '0;
      target_lowest <= '0;
      target_highest <= '0;
    end else begin
      target_valid <= slope_valid;
      target_phi <= slope_phi;
      target_slope <= range_slope;
      target_lowest <= range_lowest;
      target_highest <= range_highest;
    end
  end

  // Crossbar registers, hits, with the window test of each tile

  logic [LINKS-1:0][TILES-1:0] reach;
  logic [3:0][TILES-1:0]       slot_reach;
  logic                        next_swap;

  // the group at the crossbar input in the next cycle was read three slots ago
  assign next_swap = slot - 4'd3 >= 4'(SLOTS / 2);

  for (genvar tile = 0; tile < TILES; tile++) begin : g_crossbar
    localparam logic [REL_PHI_BITS-1:0] ORIGIN = REL_PHI_BITS'(8 * tile * TILE_COLUMNS);
    localparam logic signed [9:0] FIRST = 10'(tile * TILE_COLUMNS - 1);
    localparam logic signed [9:0] LAST = 10'(tile * TILE_COLUMNS + TILE_COLUMNS);

    // each tile keeps its own copy of the swap to limit its fanout
    logic swap;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        swap <= 1'b0;
      end else begin
        swap <= next_swap;
      end
    end

    for (genvar link = 0; link < LINKS; link++) begin : g_reach
      assign reach[link][tile] = target_valid[link] && signed'(target_lowest[link]) <= LAST && signed'(target_highest[link]) >= FIRST;
    end

    for (genvar index = 0; index < 4; index++) begin : g_hit
      localparam int SOURCE = index ^ 2;

      logic                    phi_clk;
      logic [10:0]             phi;
      logic [REL_PHI_BITS-1:0] relative_phi;
      logic                    valid;

      assign slot_reach[index][tile] = swap ? reach[SOURCE][tile] : reach[index][tile];
      assign phi = swap ? target_phi[SOURCE] : target_phi[index];

      htf_clock_gate u_gate (
        .clk(clk_core),
        .enable(slot_reach[index][tile] || !core_rst_n),
        .test_enable(scan_en),
        .gated_clk(phi_clk)
      );

      always_ff @(posedge phi_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          relative_phi <= '0;
        end else begin
          relative_phi <= REL_PHI_BITS'(phi) - ORIGIN;
        end
      end

      always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
          valid <= 1'b0;
        end else begin
          valid <= slot_reach[index][tile];
        end
      end

      assign tile_hit_phi[tile][index] = relative_phi;
      assign tile_hit_valid[tile][index] = valid;
    end
  end

  // Crossbar registers shared by the three tiles of one side

  logic [SIDES-1:0][3:0][SLOPE_BITS-1:0] side_slope;
  logic [SIDES-1:0][ROWS-1:0][4:0]       side_threshold;
  logic [SIDES-1:0]                      side_boundary;
  logic [SIDES-1:0]                      side_clear;

  for (genvar side = 0; side < SIDES; side++) begin : g_side
    logic                 threshold_clk;
    logic [ROWS-1:0][4:0] held_threshold;
    logic                 side_swap;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        side_swap <= 1'b0;
      end else begin
        side_swap <= next_swap;
      end
    end

    for (genvar index = 0; index < 4; index++) begin : g_slope
      logic                  slope_clk;
      logic [SLOPE_BITS-1:0] held_slope;

      htf_clock_gate u_gate (
        .clk(clk_core),
        .enable(|slot_reach[index][side * SIDE_TILES +: SIDE_TILES] || !core_rst_n),
        .test_enable(scan_en),
        .gated_clk(slope_clk)
      );

      always_ff @(posedge slope_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          held_slope <= '0;
        end else begin
          held_slope <= side_swap ? target_slope[index ^ 2] : target_slope[index];
        end
      end

      assign side_slope[side][index] = held_slope;
    end

    htf_clock_gate u_threshold_gate (
      .clk(clk_core),
      .enable(slot == BOUNDARY_SLOT || !core_rst_n),
      .test_enable(scan_en),
      .gated_clk(threshold_clk)
    );

    always_ff @(posedge threshold_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        held_threshold <= {ROWS{5'd4}};
      end else begin
        held_threshold <= threshold;
      end
    end

    assign side_threshold[side] = held_threshold;
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      side_boundary <= '0;
      side_clear <= '0;
    end else begin
      side_boundary <= {SIDES{slot == BOUNDARY_SLOT}};
      side_clear <= {SIDES{slot == BOUNDARY_SLOT && period_cleared}};
    end
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : g_side_fanout
    assign tile_hit_slope[tile] = side_slope[tile / SIDE_TILES];
    assign tile_boundary[tile] = side_boundary[tile / SIDE_TILES];
    assign tile_clear[tile] = side_clear[tile / SIDE_TILES];
    assign tile_threshold[tile] = side_threshold[tile / SIDE_TILES];
  end

endmodule
