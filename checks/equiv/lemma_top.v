// htf_tile_peaks with scan_en at 0 and a clock that changes on every step
module htf_lemma (
  input wire          rst_n,
  input wire          copy,
  input wire [1039:0] count,
  input wire [39:0]   threshold
);

  wire clk;

  htf_lemma_clock u_clock (.q(clk));

  htf_tile_peaks u_peaks (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .copy(copy),
    .count(count),
    .threshold(threshold),
    .peak_valid(),
    .peak_count(),
    .peak_column(),
    .peak_row(),
    .peak_strobe()
  );

endmodule
