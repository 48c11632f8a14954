// Serrana-HTF top level: four link receivers and slice mergers with their SRAMs, the
// sequencer, the hit crossbar to six tiles, and the peak merger. Every tile pin is
// driven from a register of the top and read into one, because the far tiles lie
// some 2.5 mm from the centre.
module serrana_htf
  import htf_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_link,
  input  logic        rst_core_n,
  input  logic        rst_link_n,
  input  logic [31:0] link0_data,
  input  logic        link0_valid,
  output logic        link0_ready,
  input  logic [31:0] link1_data,
  input  logic        link1_valid,
  output logic        link1_ready,
  input  logic [31:0] link2_data,
  input  logic        link2_valid,
  output logic        link2_ready,
  input  logic [31:0] link3_data,
  input  logic        link3_valid,
  output logic        link3_ready,
  output logic [31:0] cand_data,
  output logic        cand_valid,
  input  logic        cand_ready,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // Resets

  logic core_rst_n;
  logic link_core_rst_n;
  logic link_rst_n;

  htf_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  // link side of the FIFOs, cleared by the core reset alone
  htf_reset_sync u_link_core_reset (
    .clk(clk_link),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(link_core_rst_n)
  );

  // link side ready, held low by either reset
  htf_reset_sync u_link_reset (
    .clk(clk_link),
    .rst_in_n(rst_link_n && rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(link_rst_n)
  );

  // Link receivers and slice mergers

  logic [LINKS-1:0][31:0] link_data;
  logic [LINKS-1:0]       link_valid;
  logic [LINKS-1:0]       link_ready;
  logic [LINKS-1:0][31:0] link_word;
  logic [LINKS-1:0]       link_word_valid;

  assign link_data = {link3_data, link2_data, link1_data, link0_data};
  assign link_valid = {link3_valid, link2_valid, link1_valid, link0_valid};
  assign link0_ready = link_ready[0];
  assign link1_ready = link_ready[1];
  assign link2_ready = link_ready[2];
  assign link3_ready = link_ready[3];

  logic [3:0]       slot;
  logic [8:0]       period;
  logic [4:0]       close_age;
  logic             last_slot;
  logic             discard;
  logic [4:0]       expiring_ring;
  logic [3:0]       read_slot;
  logic [4:0]       read_entering_ring;
  logic [4:0]       read_expiring_ring;
  logic             read_expiry_suppressed;
  logic             period_cleared;
  logic [31:0][7:0] radius;
  logic [7:0]       step;
  logic [9:0]       step_triple;
  logic [ROWS-1:0][4:0] threshold;
  logic             header_due;
  logic [8:0]       report_slice;

  logic [LINKS-1:0]        late;
  logic [LINKS-1:0]        early;
  logic [LINKS-1:0]        overflow;
  logic [LINKS-1:0][3:0]   discarded;
  logic [LINKS-1:0]        sram_write_enable;
  logic [LINKS-1:0][7:0]   sram_write_address;
  logic [LINKS-1:0][15:0]  sram_write_data;
  logic [LINKS-1:0]        sram_read_enable;
  logic [LINKS-1:0][7:0]   sram_read_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LINKS-1:0][31:0]  sram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LINKS-1:0]        hit_valid;
  logic [LINKS-1:0][4:0]   hit_layer;
  logic [LINKS-1:0][10:0]  hit_phi;

  for (genvar link = 0; link < LINKS; link++) begin : g_link
    htf_link_rx u_link_rx (
      .clk_link(clk_link),
      .clk_core(clk_core),
      .link_rst_n(link_rst_n),
      .link_core_rst_n(link_core_rst_n),
      .core_rst_n(core_rst_n),
      .rst_link_n(rst_link_n),
      .scan_en(scan_en),
      .link_data(link_data[link]),
      .link_valid(link_valid[link]),
      .link_ready(link_ready[link]),
      .word(link_word[link]),
      .word_valid(link_word_valid[link])
    );

    htf_slice_merger #(
      .LINK(link)
    ) u_slice_merger (
      .clk_core(clk_core),
      .core_rst_n(core_rst_n),
      .word(link_word[link][31:6]),
      .word_valid(link_word_valid[link]),
      .period(period),
      .close_age(close_age),
      .last_slot(last_slot),
      .discard(discard),
      .expiring_ring(expiring_ring),
      .read_slot(read_slot),
      .read_entering_ring(read_entering_ring),
      .read_expiring_ring(read_expiring_ring),
      .read_expiry_suppressed(read_expiry_suppressed),
      .late(late[link]),
      .early(early[link]),
      .overflow(overflow[link]),
      .discarded(discarded[link]),
      .sram_write_enable(sram_write_enable[link]),
      .sram_write_address(sram_write_address[link]),
      .sram_write_data(sram_write_data[link]),
      .sram_read_enable(sram_read_enable[link]),
      .sram_read_address(sram_read_address[link]),
      .sram_read_data(sram_read_data[link][15:0]),
      .hit_valid(hit_valid[link]),
      .hit_layer(hit_layer[link]),
      .hit_phi(hit_phi[link])
    );
  end

  // Slice SRAMs, one per link

  htf_sram u_sram_0 (
    .clk(clk_core),
    .write_enable(sram_write_enable[0]),
    .write_address(sram_write_address[0]),
    .write_data({16'd0, sram_write_data[0]}),
    .read_enable(sram_read_enable[0]),
    .read_address(sram_read_address[0]),
    .read_data(sram_read_data[0])
  );

  htf_sram u_sram_1 (
    .clk(clk_core),
    .write_enable(sram_write_enable[1]),
    .write_address(sram_write_address[1]),
    .write_data({16'd0, sram_write_data[1]}),
    .read_enable(sram_read_enable[1]),
    .read_address(sram_read_address[1]),
    .read_data(sram_read_data[1])
  );

  htf_sram u_sram_2 (
    .clk(clk_core),
    .write_enable(sram_write_enable[2]),
    .write_address(sram_write_address[2]),
    .write_data({16'd0, sram_write_data[2]}),
    .read_enable(sram_read_enable[2]),
    .read_address(sram_read_address[2]),
    .read_data(sram_read_data[2])
  );

  htf_sram u_sram_3 (
    .clk(clk_core),
    .write_enable(sram_write_enable[3]),
    .write_address(sram_write_address[3]),
    .write_data({16'd0, sram_write_data[3]}),
    .read_enable(sram_read_enable[3]),
    .read_address(sram_read_address[3]),
    .read_data(sram_read_data[3])
  );

  // Time base and configuration

  htf_sequencer u_sequencer (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .link_word(link_word),
    .link_word_valid(link_word_valid),
    .slot(slot),
    .period(period),
    .close_age(close_age),
    .last_slot(last_slot),
    .discard(discard),
    .expiring_ring(expiring_ring),
    .read_slot(read_slot),
    .read_entering_ring(read_entering_ring),
    .read_expiring_ring(read_expiring_ring),
    .read_expiry_suppressed(read_expiry_suppressed),
    .period_cleared(period_cleared),
    .radius(radius),
    .step(step),
    .step_triple(step_triple),
    .threshold(threshold),
    .header_due(header_due),
    .report_slice(report_slice)
  );

  // Hit crossbar

  logic [TILES-1:0][3:0]                   tile_hit_valid;
  logic [TILES-1:0][3:0][REL_PHI_BITS-1:0] tile_hit_phi;
  logic [TILES-1:0][3:0][SLOPE_BITS-1:0]   tile_hit_slope;
  logic [TILES-1:0]                        tile_boundary;
  logic [TILES-1:0]                        tile_clear;
  logic [TILES-1:0][ROWS-1:0][4:0]         tile_threshold;

  htf_hit_router u_hit_router (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .slot(slot),
    .hit_valid(hit_valid),
    .hit_layer(hit_layer),
    .hit_phi(hit_phi),
    .radius(radius),
    .step(step),
    .step_triple(step_triple),
    .period_cleared(period_cleared),
    .threshold(threshold),
    .tile_hit_valid(tile_hit_valid),
    .tile_hit_phi(tile_hit_phi),
    .tile_hit_slope(tile_hit_slope),
    .tile_boundary(tile_boundary),
    .tile_clear(tile_clear),
    .tile_threshold(tile_threshold)
  );

  // Tile resets, one register for each side of the centre

  logic [1:0]       tile_reset;
  logic [TILES-1:0] tile_rst_n;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tile_reset <= '0;
    end else begin
      tile_reset <= '1;
    end
  end

  // scan test drives the tile resets from the port, not from a chained register
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile_reset
    assign tile_rst_n[tile] = test_mode ? core_rst_n : tile_reset[tile / (TILES / 2)];
  end

  // Tiles, west to east

  logic [TILES-1:0][PEAKS_PER_TILE-1:0]                  peak_valid;
  logic [TILES-1:0][PEAKS_PER_TILE-1:0][COUNT_BITS-1:0]  peak_count;
  logic [TILES-1:0][PEAKS_PER_TILE-1:0][COLUMN_BITS-1:0] peak_column;
  logic [TILES-1:0][PEAKS_PER_TILE-1:0][2:0]             peak_row;
  logic [TILES-1:0]                                      peak_strobe;

  htf_tile u_tile_0 (
    .clk_core(clk_core),
    .rst_n(tile_rst_n[0]),
    .hit_valid(tile_hit_valid[0]),
    .hit_phi(tile_hit_phi[0]),
    .hit_slope(tile_hit_slope[0]),
    .ctl_boundary(tile_boundary[0]),
    .ctl_clear(tile_clear[0]),
    .ctl_threshold(tile_threshold[0]),
    .peak_valid(peak_valid[0]),
    .peak_count(peak_count[0]),
    .peak_column(peak_column[0]),
    .peak_row(peak_row[0]),
    .peak_strobe(peak_strobe[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0])
  );

  htf_tile u_tile_1 (
    .clk_core(clk_core),
    .rst_n(tile_rst_n[1]),
    .hit_valid(tile_hit_valid[1]),
    .hit_phi(tile_hit_phi[1]),
    .hit_slope(tile_hit_slope[1]),
    .ctl_boundary(tile_boundary[1]),
    .ctl_clear(tile_clear[1]),
    .ctl_threshold(tile_threshold[1]),
    .peak_valid(peak_valid[1]),
    .peak_count(peak_count[1]),
    .peak_column(peak_column[1]),
    .peak_row(peak_row[1]),
    .peak_strobe(peak_strobe[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2])
  );

  htf_tile u_tile_2 (
    .clk_core(clk_core),
    .rst_n(tile_rst_n[2]),
    .hit_valid(tile_hit_valid[2]),
    .hit_phi(tile_hit_phi[2]),
    .hit_slope(tile_hit_slope[2]),
    .ctl_boundary(tile_boundary[2]),
    .ctl_clear(tile_clear[2]),
    .ctl_threshold(tile_threshold[2]),
    .peak_valid(peak_valid[2]),
    .peak_count(peak_count[2]),
    .peak_column(peak_column[2]),
    .peak_row(peak_row[2]),
    .peak_strobe(peak_strobe[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4])
  );

  htf_tile u_tile_3 (
    .clk_core(clk_core),
    .rst_n(tile_rst_n[3]),
    .hit_valid(tile_hit_valid[3]),
    .hit_phi(tile_hit_phi[3]),
    .hit_slope(tile_hit_slope[3]),
    .ctl_boundary(tile_boundary[3]),
    .ctl_clear(tile_clear[3]),
    .ctl_threshold(tile_threshold[3]),
    .peak_valid(peak_valid[3]),
    .peak_count(peak_count[3]),
    .peak_column(peak_column[3]),
    .peak_row(peak_row[3]),
    .peak_strobe(peak_strobe[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6])
  );

  htf_tile u_tile_4 (
    .clk_core(clk_core),
    .rst_n(tile_rst_n[4]),
    .hit_valid(tile_hit_valid[4]),
    .hit_phi(tile_hit_phi[4]),
    .hit_slope(tile_hit_slope[4]),
    .ctl_boundary(tile_boundary[4]),
    .ctl_clear(tile_clear[4]),
    .ctl_threshold(tile_threshold[4]),
    .peak_valid(peak_valid[4]),
    .peak_count(peak_count[4]),
    .peak_column(peak_column[4]),
    .peak_row(peak_row[4]),
    .peak_strobe(peak_strobe[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8])
  );

  htf_tile u_tile_5 (
    .clk_core(clk_core),
    .rst_n(tile_rst_n[5]),
    .hit_valid(tile_hit_valid[5]),
    .hit_phi(tile_hit_phi[5]),
    .hit_slope(tile_hit_slope[5]),
    .ctl_boundary(tile_boundary[5]),
    .ctl_clear(tile_clear[5]),
    .ctl_threshold(tile_threshold[5]),
    .peak_valid(peak_valid[5]),
    .peak_count(peak_count[5]),
    .peak_column(peak_column[5]),
    .peak_row(peak_row[5]),
    .peak_strobe(peak_strobe[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:10]),
    .scan_out(scan_out[11:10])
  );

  // chains 12 to 15 through the top are inserted by the flow
  assign scan_out[15:12] = '0;

  // Peak merger and packets

  htf_peak_merger u_peak_merger (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .slot(slot),
    .header_due(header_due),
    .report_slice(report_slice),
    .late(late),
    .early(early),
    .overflow(overflow),
    .discarded(discarded),
    .peak_valid(peak_valid),
    .peak_count(peak_count),
    .peak_column(peak_column),
    .peak_row(peak_row),
    .peak_strobe(peak_strobe),
    .cand_data(cand_data),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready)
  );

endmodule
