// Peak merger and packet builder. The four candidates of every tile are registered at
// the centre as six sorted lists, and because a lower tile always has the lower columns,
// the best remaining candidate is the best list head, ties going to the lower tile.
// The header is written in HEADER_SLOT, and in each of the next four cycles the best
// two heads are taken off, so every packet word follows the previous one directly.
module htf_peak_merger
  import htf_pkg::*;
(
  input  logic                                              clk_core,
  input  logic                                              core_rst_n,
  input  logic                                              scan_en,
  input  logic [3:0]                                        slot,
  input  logic                                              header_due,
  input  logic [8:0]                                        report_slice,
  input  logic [LINKS-1:0]                                  late,
  input  logic [LINKS-1:0]                                  early,
  input  logic [LINKS-1:0]                                  overflow,
  input  logic [LINKS-1:0][3:0]                             discarded,
  input  logic [TILES-1:0][PEAKS_PER_TILE-1:0]              peak_valid,
  input  logic [TILES-1:0][PEAKS_PER_TILE-1:0][COUNT_BITS-1:0] peak_count,
  input  logic [TILES-1:0][PEAKS_PER_TILE-1:0][COLUMN_BITS-1:0] peak_column,
  input  logic [TILES-1:0][PEAKS_PER_TILE-1:0][2:0]         peak_row,
  input  logic [TILES-1:0]                                  peak_strobe,
  output logic [31:0]                                       cand_data,
  output logic                                              cand_valid,
  input  logic                                              cand_ready
);

  localparam int FIFO_WORDS = 16;
  localparam logic [3:0] STROBE_SLOT = 4'(HEADER_SLOT - 2);

  // Centre input registers, one sorted list per tile

  logic [TILES-1:0]                 advance_one;
  logic [TILES-1:0]                 advance_two;
  logic [COUNT_BITS-1:0]            head_count [TILES];
  logic [COUNT_BITS-1:0]            second_count [TILES];
  logic [15:0]                      head_candidate [TILES];
  logic [15:0]                      second_candidate [TILES];
  logic [2:0]                       valid_count [TILES];
  logic [3:0]                       extract_step;
  logic                             extracting;

  assign extract_step = slot - 4'(HEADER_SLOT);
  assign extracting = extract_step < 4'd4;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_list
    localparam logic [7:0] ORIGIN = 8'(tile * TILE_COLUMNS);

    logic [PEAKS_PER_TILE-1:0][COUNT_BITS-1:0]  counts;
    logic [PEAKS_PER_TILE-1:0][COLUMN_BITS-1:0] columns;
    logic [PEAKS_PER_TILE-1:0][2:0]             rows;
    logic [PEAKS_PER_TILE-1:0][COUNT_BITS-1:0]  masked;
    logic [PEAKS_PER_TILE+1:0][15:0]            candidates;
    logic [2:0]                                 position;

    for (genvar index = 0; index < PEAKS_PER_TILE; index++) begin : g_candidate
      assign masked[index] = peak_valid[tile][index] ? peak_count[tile][index] : '0;
      assign candidates[index] = counts[index] == '0 ? '0 : {counts[index], ORIGIN + 8'(columns[index]), rows[index]};
    end

    // two empty places after the list, so that head and second never run off its end
    assign candidates[PEAKS_PER_TILE +: 2] = '0;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        counts <= '0;
        columns <= '0;
        rows <= '0;
      end else if (peak_strobe[tile]) begin
        counts <= masked;
        columns <= peak_column[tile];
        rows <= peak_row[tile];
      end
    end

    // the read position stops at the end of the list
    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        position <= '0;
      end else if (peak_strobe[tile]) begin
        position <= '0;
      end else if (extracting && advance_two[tile]) begin
        position <= position >= 3'(PEAKS_PER_TILE - 2) ? 3'(PEAKS_PER_TILE) : position + 3'd2;
      end else if (extracting && advance_one[tile]) begin
        position <= position >= 3'(PEAKS_PER_TILE - 1) ? 3'(PEAKS_PER_TILE) : position + 3'd1;
      end
    end

    assign head_candidate[tile] = candidates[position];
    assign second_candidate[tile] = candidates[position + 3'd1];
    assign head_count[tile] = head_candidate[tile][15:11];
    assign second_count[tile] = second_candidate[tile][15:11];
    assign valid_count[tile] = 3'(counts[0] != '0) + 3'(counts[1] != '0) + 3'(counts[2] != '0) + 3'(counts[3] != '0);
  end

  // the tile latency fixes the slot of the strobe
  always_ff @(posedge clk_core) begin
    if (|peak_strobe) begin
      assert (slot == STROBE_SLOT)
        else $error("htf_peak_merger: tile peaks presented in slot %0d", slot);
    end
  end

  // Best two heads

  logic [TILES-1:0][TILES-1:0] head_beats;
  logic [TILES-1:0][TILES-1:0] second_beats;
  logic [TILES-1:0]            first;
  logic [TILES-1:0]            runner;
  logic [TILES-1:0]            second_wins;
  logic                        take_second;
  logic [15:0]                 best;
  logic [15:0]                 next_best;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_head
    for (genvar other = 0; other < TILES; other++) begin : g_other
      if (tile < other) begin : g_lower
        assign head_beats[tile][other] = head_count[tile] >= head_count[other];
        assign second_beats[tile][other] = second_count[tile] >= head_count[other];
      end else if (tile > other) begin : g_higher
        assign head_beats[tile][other] = head_count[tile] > head_count[other];
        assign second_beats[tile][other] = second_count[tile] > head_count[other];
      end else begin : g_self
        assign head_beats[tile][other] = 1'b1;
        assign second_beats[tile][other] = 1'b1;
      end
    end

    assign first[tile] = &head_beats[tile];
    assign runner[tile] = !first[tile] && &(head_beats[tile] | first);
    assign second_wins[tile] = first[tile] && &second_beats[tile];
    assign advance_two[tile] = first[tile] && take_second;
    assign advance_one[tile] = (first[tile] || runner[tile]) && !take_second;
  end

  assign take_second = |second_wins;

  always_comb begin
    best = '0;
    next_best = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      if (first[tile]) begin
        best = head_candidate[tile];
      end
      if (take_second && first[tile]) begin
        next_best = second_candidate[tile];
      end
      if (!take_second && runner[tile]) begin
        next_best = head_candidate[tile];
      end
    end
  end

  // Packet

  logic [3:0]  candidate_total;
  logic [4:0]  valid_total;
  logic [31:0] pair;
  logic [2:0]  words_left;
  logic [4:0]  fifo_count;
  logic [2:0]  candidate_words;
  logic        fits;
  logic        header_written;
  logic        push;
  logic [31:0] push_data;
  logic [3:0]  late_count;
  logic [3:0]  early_count;
  logic [3:0]  overflow_count;
  logic [1:0]  dropped_count;
  logic [3:0]  late_total;
  logic [3:0]  early_total;
  logic [3:0]  overflow_total;

  always_comb begin
    valid_total = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      valid_total = valid_total + 5'(valid_count[tile]);
    end
  end

  assign candidate_words = 3'((candidate_total + 4'd1) >> 1);
  assign fits = 5'(FIFO_WORDS) - fifo_count >= 5'(candidate_words) + 5'd1;
  assign header_written = header_due && fits;
  assign push = header_written || words_left != '0;
  assign push_data = header_due ? {5'd0, report_slice, candidate_total, late_total, early_total, overflow_total, dropped_count} : pair;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      candidate_total <= '0;
      pair <= '0;
      words_left <= '0;
    end else begin
      candidate_total <= valid_total > 5'(PACKET_CANDIDATES) ? 4'(PACKET_CANDIDATES) : valid_total[3:0];
      if (extracting) begin
        pair <= {best, next_best};
      end
      if (header_written) begin
        words_left <= candidate_words;
      end else if (words_left != '0) begin
        words_left <= words_left - 3'd1;
      end
    end
  end

  // Drop counts restart when the header carrying them is written

  logic [LINKS-1:0]      late_judged;
  logic [LINKS-1:0]      early_judged;
  logic [LINKS-1:0]      overflow_judged;
  logic [6:0]            late_added;
  logic [2:0]            early_added;
  logic [2:0]            overflow_added;
  logic [7:0]            late_sum;
  logic [4:0]            early_sum;
  logic [4:0]            overflow_sum;

  // The drops of a cycle are registered first and added in the next one, so the
  // count including the previous cycle is formed from registers alone.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      late_judged <= '0;
      early_judged <= '0;
      overflow_judged <= '0;
    end else begin
      late_judged <= late;
      early_judged <= early;
      overflow_judged <= overflow;
    end
  end

  always_comb begin
    late_added = '0;
    early_added = '0;
    overflow_added = '0;
    for (int link = 0; link < LINKS; link++) begin
      late_added = late_added + 7'(late_judged[link]) + 7'(discarded[link]);
      early_added = early_added + 3'(early_judged[link]);
      overflow_added = overflow_added + 3'(overflow_judged[link]);
    end
  end

  assign late_sum = 8'(late_count) + 8'(late_added);
  assign early_sum = 5'(early_count) + 5'(early_added);
  assign overflow_sum = 5'(overflow_count) + 5'(overflow_added);
  assign late_total = late_sum > 8'd15 ? 4'd15 : late_sum[3:0];
  assign early_total = early_sum > 5'd15 ? 4'd15 : early_sum[3:0];
  assign overflow_total = overflow_sum > 5'd15 ? 4'd15 : overflow_sum[3:0];

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      late_count <= '0;
      early_count <= '0;
      overflow_count <= '0;
      dropped_count <= '0;
    end else if (header_written) begin
      late_count <= '0;
      early_count <= '0;
      overflow_count <= '0;
      dropped_count <= '0;
    end else begin
      late_count <= late_total;
      early_count <= early_total;
      overflow_count <= overflow_total;
      if (header_due && dropped_count != 2'd3) begin
        dropped_count <= dropped_count + 2'd1;
      end
    end
  end

  // Output FIFO, the presented word included

  logic [31:0] storage [FIFO_WORDS];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  following;
  logic        pop;

  for (genvar index = 0; index < FIFO_WORDS; index++) begin : g_word
    logic        word_clk;
    logic [31:0] held;

    htf_clock_gate u_gate (
      .clk(clk_core),
      .enable(push && write_pointer == 4'(index)),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      held <= push_data;
    end

    assign storage[index] = held;
  end

  assign pop = cand_valid && cand_ready;
  assign following = read_pointer + 4'd1;

  // cand_ready only selects between values prepared without it
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      cand_valid <= 1'b0;
      cand_data <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= following;
        fifo_count <= fifo_count + 5'(push) - 5'd1;
        cand_valid <= fifo_count + 5'(push) != 5'd1;
        cand_data <= fifo_count >= 5'd2 ? storage[following] : push_data;
      end else begin
        fifo_count <= fifo_count + 5'(push);
        cand_valid <= fifo_count + 5'(push) != 5'd0;
        if (fifo_count == '0) begin
          cand_data <= push_data;
        end
      end
    end
  end

endmodule
