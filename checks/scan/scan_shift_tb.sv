`timescale 1ns / 10ps

// Shift a pseudo-random pattern through every scan chain of a placed netlist
module scan_shift_tb #(
  parameter string LEVEL = "htf_tile"
);

  localparam int CHAINS = LEVEL == "htf_tile" ? 2 : 16;
  localparam int MAX_SHIFTS = 8192;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #20 clk = ~clk;

  if (LEVEL == "htf_tile") begin : g_tile
    htf_tile u_dut (
      .clk_core(clk),
      .rst_n(1'b1),
      .hit_valid(4'b0),
      .hit_phi(48'b0),
      .hit_slope(32'b0),
      .ctl_boundary(1'b0),
      .ctl_clear(1'b0),
      .ctl_threshold(40'b0),
      .peak_valid(),
      .peak_count(),
      .peak_column(),
      .peak_row(),
      .peak_strobe(),
      .scan_en(1'b1),
      .test_mode(1'b1),
      .scan_in(scan_in),
      .scan_out(scan_out)
    );
  end else begin : g_top
    serrana_htf u_dut (
      .clk_core(clk),
      .clk_link(clk),
      .rst_core_n(1'b1),
      .rst_link_n(1'b1),
      .link0_data(32'd0),
      .link0_valid(1'b0),
      .link0_ready(),
      .link1_data(32'd0),
      .link1_valid(1'b0),
      .link1_ready(),
      .link2_data(32'd0),
      .link2_valid(1'b0),
      .link2_ready(),
      .link3_data(32'd0),
      .link3_valid(1'b0),
      .link3_ready(),
      .cand_data(),
      .cand_valid(),
      .cand_ready(1'b1),
      .scan_en(1'b1),
      .test_mode(1'b1),
      .scan_in(scan_in),
      .scan_out(scan_out)
    );
  end

  // chain lengths and inversions, as traced in the netlist
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  initial begin
    string file_name;
    int handle;
    int index;
    int chain_length;
    int chain_inverted;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
    end
    if (!$value$plusargs("chains=%s", file_name)) begin
      $display("FAIL  no +chains= file");
      $finish;
    end
    handle = $fopen(file_name, "r");
    while (handle != 0 && $fscanf(handle, "%d %d %d", index, chain_length, chain_inverted) == 3) begin
      if (index >= 0 && index < CHAINS) begin
        length[index] = chain_length;
        inverted[index] = chain_inverted;
      end
    end
    if (handle != 0) begin
      $fclose(handle);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1 || 2 * length[chain] + 64 > MAX_SHIFTS) begin
        $display("FAIL  chain %0d has no usable length in %s", chain, file_name);
        $finish;
      end
      longest = longest > length[chain] ? longest : length[chain];
    end
  end

  // One Galois LFSR a chain (x^32 + x^22 + x^2 + x + 1), each from its own
  // seed. Every bit is checked once it has passed the whole chain.
  logic [31:0]       state [CHAINS];
  logic [CHAINS-1:0] pattern [MAX_SHIFTS];
  int shifts = 0;
  int compared [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h5eed_0001 + 32'h0101_0101 * chain;
      compared[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
    end
  end

  always @(negedge clk) begin
    if (longest > 0) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shifts >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== (pattern[shifts - length[chain]][chain] ^ inverted[chain])) begin
            wrong[chain]++;
          end
        end
        scan_in[chain] <= state[chain][0];
        pattern[shifts][chain] = state[chain][0];
        state[chain] = state[chain][0] ? (state[chain] >> 1) ^ 32'h8020_0003 : state[chain] >> 1;
      end
      shifts++;
    end
  end

  // results
  int failures = 0;

  initial begin
    wait (longest > 0);
    wait (shifts == 2 * longest + 64);
    for (int chain = 0; chain < CHAINS; chain++) begin
      failures += wrong[chain] != 0 || unknown[chain] != 0;
      $display("%s  chain %-2d %5d flops%s  %5d bits out, %0d wrong, %0d unknown",
        wrong[chain] == 0 && unknown[chain] == 0 ? "PASS" : "FAIL", chain, length[chain],
        inverted[chain] ? ", inverted" : "", compared[chain], wrong[chain], unknown[chain]);
    end
    if (failures == 0) begin
      $display("%s: all passed", LEVEL);
    end else begin
      $display("%s: %0d failed", LEVEL, failures);
    end
    $finish;
  end

endmodule
