// Crossbar routing over every phi and slope step, at 24, 32 and 40 columns
module htf_routing_sweep;

  import htf_model_pkg::*;

  localparam int TEST_COLUMNS [3] = '{24, 32, 40};
  localparam int PHI_VALUES = 2048;
  localparam int REPORT_LIMIT = 5;

  int errors = 0;
  int hits = 0;

  function automatic void report(string what, int columns, int phi, int slope_value);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ROUTING ERROR %s at %0d columns, phi %0d, slope %0d", what, columns, phi,
               slope_value);
  endfunction

  task automatic sweep(int columns);
    int first_tile;
    int tile_count;
    int reached;
    int column;
    int local_phi;
    bit reached_tile [TILES];
    for (int slope_value = 0; slope_value <= slope_limit(columns); slope_value++) begin
      for (int phi = 0; phi < PHI_VALUES; phi++) begin
        hits++;
        route(phi, slope_value, columns, first_tile, tile_count);

        // Tiles that hold at least one vote in their window
        reached = 0;
        for (int tile = 0; tile < TILES; tile++) begin
          reached_tile[tile] = 0;
          for (int row = 0; row < ROWS; row++)
            if (in_window(vote_column(phi, slope_value, row), tile, columns))
              reached_tile[tile] = 1;
          reached += reached_tile[tile];
        end
        if (reached > 2)
          report("votes in three windows", columns, phi, slope_value);

        // Each of them must be a target of the crossbar
        for (int tile = 0; tile < TILES; tile++)
          if (reached_tile[tile] && (tile < first_tile || tile >= first_tile + tile_count))
            report($sformatf("votes for tile %0d not delivered", tile), columns, phi, slope_value);

        // The tile's own arithmetic on the relative phi gives the same columns
        for (int tile = first_tile; tile < first_tile + tile_count; tile++) begin
          local_phi = relative_phi(phi, tile, columns);
          if (local_phi < -2048 || local_phi > 2047)
            report("relative phi beyond 12 bits", columns, phi, slope_value);
          for (int row = 0; row < ROWS; row++) begin
            column = vote_column(local_phi, slope_value, row);
            if (column + tile * columns != vote_column(phi, slope_value, row))
              report("tile column differs", columns, phi, slope_value);
          end
        end
      end
    end
  endtask

  initial begin
    foreach (TEST_COLUMNS[index])
      sweep(TEST_COLUMNS[index]);
    if (errors > 0)
      $fatal(1, "ROUTING SWEEP FAIL, %0d errors over %0d hits", errors, hits);
    $display("ROUTING SWEEP PASS, %0d hits", hits);
    $finish;
  end

endmodule
