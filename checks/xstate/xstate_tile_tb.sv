`timescale 1ns / 10ps

// Tile netlist from unknown flops through reset and a run of empty periods
module xstate_tile_tb;

  localparam int CYCLES = 400;
  localparam int PERIOD_CYCLES = 16;

  logic       clk_core = 1'b0;
  logic       rst_n = 1'b1;
  logic       released = 1'b0;
  logic       ctl_boundary = 1'b0;
  logic       ctl_clear = 1'b0;
  logic [3:0] peak_valid;
  logic       peak_strobe;
  logic [1:0] scan_out;

  always #3.75 clk_core = ~clk_core;

  htf_tile u_tile (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .hit_valid(4'b0),
    .hit_phi(48'b0),
    .hit_slope(32'b0),
    .ctl_boundary(ctl_boundary),
    .ctl_clear(ctl_clear),
    .ctl_threshold({8{5'd4}}),
    .peak_valid(peak_valid),
    .peak_count(),
    .peak_column(),
    .peak_row(),
    .peak_strobe(peak_strobe),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(2'b0),
    .scan_out(scan_out)
  );

  // Reset for 100 ns as at the top, released 0.75 ns after a rising edge
  initial begin
    #32;
    $display("INFO  before reset: peak_strobe %b peak_valid %b scan_out %b", peak_strobe, peak_valid, scan_out);
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    released = 1'b1;
  end

  // Boundaries come every period, the first with a clear, so that the peak
  // search runs and its outputs change while they are watched.
  int cycle = 0;
  int unknown = 0;
  int strobes = 0;

  always @(negedge clk_core) begin
    if (released) begin
      if ((^{peak_strobe, peak_valid, scan_out}) === 1'bx) begin
        unknown++;
        if (unknown <= 5) begin
          $display("INFO  cycle %0d: peak_strobe %b peak_valid %b scan_out %b", cycle, peak_strobe, peak_valid, scan_out);
        end
      end
      strobes += (peak_strobe === 1'b1);
      ctl_boundary <= (cycle % PERIOD_CYCLES == 3);
      ctl_clear <= (cycle == 3);
      cycle++;
    end
  end

  // results
  int failures = 0;

  task automatic check(string name, bit passed, string figure, string limit);
    $display("%s  %-40s %s (limit %s)", passed ? "PASS" : "FAIL", name, figure, limit);
    failures += !passed;
  endtask

  initial begin
    wait (cycle == CYCLES);
    check("cycles with an unknown control output", unknown == 0, $sformatf("%0d of %0d", unknown, CYCLES), "0");
    check("peak strobes", strobes > 0, $sformatf("%0d", strobes), "1 or more");
    if (failures == 0) begin
      $display("htf_tile: all passed");
    end else begin
      $display("htf_tile: %0d failed", failures);
    end
    $finish;
  end

endmodule
