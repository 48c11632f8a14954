// Hit link receiver: an asynchronous FIFO of eight words from clk_link to clk_core.
// The pointers cross in Gray code through htf_sync, and the core pops at most one
// word a cycle into its word register, where the word is judged. A link reset only
// stops the core side, which then moves its read pointer onto the synchronized write
// pointer and acknowledges back, so the write pointer and storage survive it.
module htf_link_rx (
  input  logic        clk_link,
  input  logic        clk_core,
  input  logic        link_rst_n,
  input  logic        link_core_rst_n,
  input  logic        core_rst_n,
  input  logic        rst_link_n,
  input  logic        scan_en,
  input  logic [31:0] link_data,
  input  logic        link_valid,
  output logic        link_ready,
  output logic [31:0] word,
  output logic        word_valid
);

  localparam int DEPTH = 8;

  logic [3:0]  write_pointer;
  logic [3:0]  write_gray;
  logic [3:0]  read_pointer;
  logic [3:0]  read_gray;
  logic [31:0] storage [DEPTH];

  // Link side

  logic       transfer;
  logic       slot_free;
  logic [3:0] write_step;
  logic [3:0] write_advance;
  logic [3:0] write_gray_next;
  logic [3:0] write_pointer_next;
  logic [3:0] read_gray_link;
  logic [3:0] read_pointer_link;
  logic [3:0] filled_next;
  logic       acknowledge_link;
  logic       link_running;

  for (genvar index = 0; index < 4; index++) begin : g_write_binary_link
    assign write_pointer[index] = ^write_gray[3:index];
  end

  assign transfer = link_valid && link_ready;
  assign slot_free = write_pointer - read_pointer_link != 4'(DEPTH);

  // The link reset clears link_ready at any time, so one flop alone may see a
  // transfer, the bit of write_gray that it toggles. A valid word is written into the
  // free slot at the write pointer whether or not it is transferred, and counts only
  // once the pointer passes it.
  for (genvar index = 0; index < DEPTH; index++) begin : g_word
    logic       word_enable;
    logic       word_clk;
    logic [31:0] held;

    assign word_enable = link_valid && slot_free && write_pointer[2:0] == 3'(index);

    htf_clock_gate u_gate (
      .clk(clk_link),
      .enable(word_enable),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      held <= link_data;
    end

    assign storage[index] = held;
  end

  // Gray increment: the bit above the trailing ones of the binary count
  assign write_step[0] = !write_pointer[0];
  assign write_step[1] = write_pointer[1:0] == 2'b01;
  assign write_step[2] = write_pointer[2:0] == 3'b011;
  assign write_step[3] = write_pointer[2:0] == 3'b111;

  // Kit cells, so that synthesis cannot fold transfer into a multiplexer. Only the
  // stepped bit sees transfer, and the others stay put through an AND gate held low.
  for (genvar index = 0; index < 4; index++) begin : g_write_toggle
    sg13g2_and2_1 u_advance (
      .A(write_step[index]),
      .B(transfer),
      .X(write_advance[index])
    );

    sg13g2_xor2_1 u_toggle (
      .A(write_gray[index]),
      .B(write_advance[index]),
      .X(write_gray_next[index])
    );
  end

  always_ff @(posedge clk_link or negedge link_core_rst_n) begin
    if (!link_core_rst_n) begin
      write_gray <= '0;
    end else begin
      write_gray <= write_gray_next;
    end
  end

  assign write_pointer_next = write_pointer + {3'd0, transfer};

  for (genvar index = 0; index < 4; index++) begin : g_read_sync
    htf_sync u_sync (
      .clk(clk_link),
      .rst_n(link_core_rst_n),
      .data_in(read_gray[index]),
      .data_out(read_gray_link[index])
    );
  end

  for (genvar index = 0; index < 4; index++) begin : g_read_binary
    assign read_pointer_link[index] = ^read_gray_link[3:index];
  end

  htf_sync u_acknowledge_sync (
    .clk(clk_link),
    .rst_n(link_rst_n),
    .data_in(link_running),
    .data_out(acknowledge_link)
  );

  assign filled_next = write_pointer_next - read_pointer_link;

  always_ff @(posedge clk_link or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_ready <= 1'b0;
    end else begin
      link_ready <= acknowledge_link && filled_next != 4'(DEPTH);
    end
  end

  // Core side

  logic [3:0] write_gray_core;
  logic [3:0] write_pointer_core;
  logic [3:0] read_pointer_next;
  logic       pop;

  for (genvar index = 0; index < 4; index++) begin : g_write_sync
    htf_sync u_sync (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .data_in(write_gray[index]),
      .data_out(write_gray_core[index])
    );
  end

  // link reset, synchronized for assertion and release
  htf_sync u_link_reset_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .data_in(rst_link_n),
    .data_out(link_running)
  );

  for (genvar index = 0; index < 4; index++) begin : g_write_binary
    assign write_pointer_core[index] = ^write_gray_core[3:index];
  end

  assign pop = link_running && read_gray != write_gray_core;
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      word_valid <= 1'b0;
      word <= '0;
    end else begin
      word_valid <= pop;
      if (!link_running) begin
        read_pointer <= write_pointer_core;
        read_gray <= write_gray_core;
      end else if (pop) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        word <= storage[read_pointer[2:0]];
      end
    end
  end

endmodule
