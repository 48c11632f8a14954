`timescale 1ns / 10ps

// Top netlist from unknown flops through both resets and a run of empty periods
module xstate_top_tb;

  localparam int CYCLES = 400;

  logic        clk_core = 1'b0;
  logic        clk_link = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_link_n = 1'b1;
  logic        released = 1'b0;
  logic [3:0]  link_ready;
  logic        cand_valid;
  logic [15:0] scan_out;

  always #3.75 clk_core = ~clk_core;

  // The link clock starts 2 ns late, so that none of its edges meets a core
  // edge near the reset.
  initial begin
    #2;
    forever #6.25 clk_link = ~clk_link;
  end

  serrana_htf u_top (
    .clk_core(clk_core),
    .clk_link(clk_link),
    .rst_core_n(rst_core_n),
    .rst_link_n(rst_link_n),
    .link0_data(32'd0),
    .link0_valid(1'b0),
    .link0_ready(link_ready[0]),
    .link1_data(32'd0),
    .link1_valid(1'b0),
    .link1_ready(link_ready[1]),
    .link2_data(32'd0),
    .link2_valid(1'b0),
    .link2_ready(link_ready[2]),
    .link3_data(32'd0),
    .link3_valid(1'b0),
    .link3_ready(link_ready[3]),
    .cand_data(),
    .cand_valid(cand_valid),
    .cand_ready(1'b1),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Both resets together for the minimum of 100 ns. The release falls 0.75 ns
  // after a core edge and 1.25 ns ahead of a link edge.
  initial begin
    #32;
    $display("INFO  before reset: ready %b cand_valid %b scan_out %b", link_ready, cand_valid, scan_out);
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    #100;
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    released = 1'b1;
  end

  // core side
  int cycle = 0;
  int core_unknown = 0;
  int core_reset_samples = 0;
  int valid_in_reset = 0;
  int first_valid = -1;

  always @(negedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_samples++;
      valid_in_reset += (cand_valid !== 1'b0);
    end
    if (released) begin
      if ((^{cand_valid, scan_out}) === 1'bx) begin
        core_unknown++;
        if (core_unknown <= 5) begin
          $display("INFO  core cycle %0d: cand_valid %b scan_out %b", cycle, cand_valid, scan_out);
        end
      end
      if (first_valid < 0 && cand_valid === 1'b1) begin
        first_valid = cycle;
      end
      cycle++;
    end
  end

  // link side
  int link_cycle = 0;
  int link_unknown = 0;
  int link_reset_samples = 0;
  int ready_in_reset = 0;
  int first_ready = -1;

  always @(negedge clk_link) begin
    if (!rst_link_n) begin
      link_reset_samples++;
      ready_in_reset += (link_ready !== 4'b0000);
    end
    if (released) begin
      if ((^link_ready) === 1'bx) begin
        link_unknown++;
        if (link_unknown <= 5) begin
          $display("INFO  link cycle %0d: ready %b", link_cycle, link_ready);
        end
      end
      if (first_ready < 0 && link_ready === 4'b1111) begin
        first_ready = link_cycle;
      end
      link_cycle++;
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
    check("core cycles with an unknown output", core_unknown == 0, $sformatf("%0d of %0d", core_unknown, cycle), "0");
    check("link cycles with an unknown ready", link_unknown == 0, $sformatf("%0d of %0d", link_unknown, link_cycle), "0");
    check("cand_valid high in reset", valid_in_reset == 0, $sformatf("%0d of %0d", valid_in_reset, core_reset_samples), "0");
    check("a ready high in reset", ready_in_reset == 0, $sformatf("%0d of %0d", ready_in_reset, link_reset_samples), "0");
    $display("INFO  from the release, all ready in link cycle %0d, cand_valid first high in core cycle %0d", first_ready, first_valid);
    if (failures == 0) begin
      $display("serrana_htf: all passed");
    end else begin
      $display("serrana_htf: %0d failed", failures);
    end
    $finish;
  end

endmodule
