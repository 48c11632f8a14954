`timescale 1ps / 1ps

// Link receiver with the reset synchronizers that serrana_htf places in front of it
module link_reset_copy (
  input  logic        clk_link,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_link_n,
  input  logic        rst_link_core_n,
  input  logic [31:0] link_data,
  input  logic        link_valid,
  output logic        link_ready,
  output logic [31:0] word,
  output logic        word_valid
);

  logic core_rst_n;
  logic link_core_rst_n;
  logic link_rst_n;

  htf_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(1'b0),
    .rst_out_n(core_rst_n)
  );

  htf_reset_sync u_link_core_reset (
    .clk(clk_link),
    .rst_in_n(rst_core_n),
    .test_mode(1'b0),
    .rst_out_n(link_core_rst_n)
  );

  htf_reset_sync u_link_reset (
    .clk(clk_link),
    .rst_in_n(rst_link_n && rst_core_n),
    .test_mode(1'b0),
    .rst_out_n(link_rst_n)
  );

  htf_link_rx u_link_rx (
    .clk_link(clk_link),
    .clk_core(clk_core),
    .link_rst_n(link_rst_n),
    .link_core_rst_n(link_core_rst_n),
    .core_rst_n(core_rst_n),
    .rst_link_n(rst_link_core_n),
    .scan_en(1'b0),
    .link_data(link_data),
    .link_valid(link_valid),
    .link_ready(link_ready),
    .word(word),
    .word_valid(word_valid)
  );

endmodule

module link_reset_tb;

  localparam int CORE_PERIOD = 7500;
  localparam int LINK_PERIOD = 12500;
  localparam int RESET_LOW = 150000;
  localparam int CAPACITY = 256;

  // Run options

  int phases = 50;
  int delays = 16;
  int seeds = 1;
  int base_seed = 1;
  int trace_case = -1;

  // Clocks

  logic clk_core = 1'b0;
  logic clk_link = 1'b0;
  int   link_stretch = 0;

  always #(CORE_PERIOD / 2) clk_core = !clk_core;

  // A phase change stretches one low phase of clk_link, so the clock never glitches.
  initial forever begin
    #(LINK_PERIOD / 2 + link_stretch);
    link_stretch = 0;
    clk_link = 1'b1;
    #(LINK_PERIOD / 2) clk_link = 1'b0;
  end

  // Resets

  logic rst_core_n = 1'b1;
  logic rst_link_n = 1'b1;
  logic rst_link_early_n = 1'b1;
  logic rst_link_core_n = 1'b1;
  int   core_delay = 0;

  always @(rst_link_n) rst_link_core_n <= #(core_delay) rst_link_n;

  // Receiver copies

  logic [31:0] link_data = '0;
  logic        link_valid = 1'b0;
  logic        link_ready;
  logic        early_ready;
  logic [31:0] word;
  logic [31:0] early_word;
  logic        word_valid;
  logic        early_word_valid;

  // The aperture of edge n is modelled with two copies whose link resets fall 1 ps before and after it.
  // 2 ps after the edge, every register of u_late that differs takes each bit at random from either copy.
  link_reset_copy u_early (
    .clk_link(clk_link),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rst_link_n(rst_link_early_n),
    .rst_link_core_n(rst_link_core_n),
    .link_data(link_data),
    .link_valid(link_valid),
    .link_ready(early_ready),
    .word(early_word),
    .word_valid(early_word_valid)
  );

  link_reset_copy u_late (
    .clk_link(clk_link),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rst_link_n(rst_link_n),
    .rst_link_core_n(rst_link_core_n),
    .link_data(link_data),
    .link_valid(link_valid),
    .link_ready(link_ready),
    .word(word),
    .word_valid(word_valid)
  );

  // Case state and failures

  int     case_index;
  int     case_phase;
  int     case_delay_index;
  int     case_seed;
  bit     case_failed;
  int     case_messages;
  bit     tracing;
  int     failed_cases = 0;
  int     cases_run = 0;
  int     failed_by_delay [64];
  int     mixed_cases = 0;
  int     twice_cases = 0;
  int     lost_cases = 0;

  task automatic fail(input string message);
    if (!case_failed) begin
      failed_cases++;
      failed_by_delay[case_delay_index]++;
    end
    case_failed = 1;
    if (case_messages < 3 || tracing) begin
      $display("FAIL case %0d (phase %0.3f ns, delay %0.3f ns, seed %0d) at %0.3f ns: %s",
               case_index, case_phase / 1000.0, core_delay / 1000.0, case_seed, $realtime / 1000.0,
               message);
    end
    case_messages++;
  endtask

  // Link sender

  bit     sending = 0;
  int     next_word = 1;
  longint aperture_time = -1;
  bit     aperture_taken;
  int     aperture_word = -1;
  int     aperture_judged;

  int     base;
  int     transfers;
  int     transfer_word [CAPACITY];
  int     transfer_edge [CAPACITY];
  longint transfer_time [CAPACITY];
  bit     transfer_sure [CAPACITY];
  bit     transfer_judged [CAPACITY];
  int     core_edges = 0;

  task automatic record_transfer(input int value, input bit sure);
    if (transfers == CAPACITY) begin
      fail("transfer log full");
      return;
    end
    transfer_word[transfers] = value;
    transfer_edge[transfers] = core_edges;
    transfer_time[transfers] = $time;
    transfer_sure[transfers] = sure;
    transfer_judged[transfers] = 0;
    transfers++;
    if (tracing && sure) begin
      $display("trace %0.3f ns: word %0d transferred after core edge %0d", $realtime / 1000.0, value,
               core_edges);
    end else if (tracing) begin
      $display("trace %0.3f ns: word %0d at the aperture edge after core edge %0d", $realtime / 1000.0,
               value, core_edges);
    end
  endtask

  // The sender samples ready at the edge, and its view of the aperture edge is drawn at random.
  always @(posedge clk_link) begin
    bit taken;
    if (sending) begin
      if ($isunknown(link_ready)) begin
        fail("link_ready unknown");
      end
      taken = link_valid && link_ready;
      if ($time == aperture_time) begin
        aperture_word = link_data;
        record_transfer(link_data, 0);
        taken = aperture_taken;
      end else begin
        if ((!rst_link_n || !rst_core_n) && link_ready !== 1'b0) begin
          fail("link_ready high at a clk_link edge while a reset is low");
        end
        if (taken) begin
          record_transfer(link_data, 1);
        end
      end
      if (taken) begin
        next_word++;
        link_data <= next_word;
      end
      link_valid <= 1'b1;
    end else begin
      link_valid <= 1'b0;
      link_data <= next_word;
    end
  end

  always @(posedge link_ready) begin
    if (!rst_link_n || !rst_core_n) begin
      fail("link_ready rose while a reset is low");
    end
  end

  // Core-side checker

  bit checking = 0;
  bit any_judged;
  int last_word;
  int judged;
  int core_fall_edges;
  int core_release_edges;

  task automatic judge(input int value, input int edge_index);
    int match;
    int pending;
    int used;
    match = -1;
    pending = -1;
    used = 0;
    if (tracing) begin
      $display("trace %0.3f ns: word %0d judged, loaded at core edge %0d", $realtime / 1000.0, value,
               edge_index);
    end
    for (int index = 0; index < transfers; index++) begin
      if (transfer_word[index] == value) begin
        if (transfer_judged[index]) begin
          used++;
        end else if (match < 0 && edge_index - transfer_edge[index] >= 2
                     && edge_index - transfer_edge[index] <= 5) begin
          match = index;
        end else if (pending < 0) begin
          pending = index;
        end
      end
    end
    if (value < base || (any_judged && value < last_word)
        || (any_judged && value == last_word && value != aperture_word) || (match < 0 && used > 0)) begin
      fail($sformatf("word %0d judged after word %0d: replayed or out of order", value,
                     any_judged ? last_word : base - 1));
    end else if (match < 0 && pending >= 0) begin
      fail($sformatf("word %0d judged %0d core edges after its transfer", value,
                     edge_index - transfer_edge[pending]));
    end else if (match < 0) begin
      fail($sformatf("word %0d judged but never transferred", value));
      return;
    end
    if (match >= 0) begin
      transfer_judged[match] = 1;
    end
    if (value == aperture_word) begin
      aperture_judged++;
    end
    any_judged = 1;
    last_word = value;
    judged++;
  endtask

  // Judged words are sampled at the next edge and counted to the edge that loaded them.
  always @(posedge clk_core) begin
    if (checking && word_valid === 1'b1 && $isunknown(word)) begin
      fail("word unknown while word_valid is high");
    end else if (checking && word_valid === 1'b1) begin
      judge(word, core_edges);
    end else if (checking && word_valid !== 1'b0) begin
      fail("word_valid unknown");
    end
    core_edges++;
  end

  always @(negedge rst_link_core_n) core_fall_edges = core_edges;
  always @(posedge rst_link_core_n) core_release_edges = core_edges;

  // One case

  task automatic run_case(input int phase_offset, input int delay);
    int     random_state;
    int     shift;
    int     target;
    int     edges;
    int     mixed;
    int     copied;
    int     resumed;
    longint start;
    longint reset_time;
    longint release_time;

    random_state = case_seed;
    case_failed = 0;
    case_messages = 0;
    tracing = case_index == trace_case;

    // power-up reset
    sending = 0;
    checking = 0;
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    rst_link_early_n = 1'b0;
    start = $time;
    core_delay = delay;

    @(posedge clk_link);
    shift = (phase_offset - ($time + LINK_PERIOD - CORE_PERIOD / 2)) % CORE_PERIOD;
    if (shift < 0) begin
      shift += CORE_PERIOD;
    end
    link_stretch = shift;

    #100000;
    copied = $copy_registers(u_late, u_early);
    if (copied < 0) begin
      $display("ERROR register copy failed");
      $finish;
    end

    while ($time - start < RESET_LOW) begin
      @(negedge clk_core);
    end
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    rst_link_early_n = 1'b1;

    edges = 0;
    while (link_ready !== 1'b1 && edges < 20) begin
      @(posedge clk_link);
      edges++;
      #1;
    end
    if (link_ready !== 1'b1) begin
      fail("link_ready did not rise after power-up");
      return;
    end

    // traffic before the reset
    @(negedge clk_link);
    base = next_word;
    transfers = 0;
    any_judged = 0;
    judged = 0;
    aperture_word = -1;
    aperture_judged = 0;
    checking = 1;
    sending = 1;
    target = 12 + {$random(random_state)} % 29;
    aperture_taken = $random(random_state);

    // link reset at a clk_link edge that transfers a word
    edges = 0;
    forever begin
      @(posedge clk_link);
      edges++;
      if (edges > target + 100) begin
        fail("traffic stopped before the link reset");
        return;
      end
      if (transfers < target) begin
        continue;
      end
      reset_time = $time + LINK_PERIOD;
      aperture_time = reset_time;
      #(LINK_PERIOD - 1);
      if (link_valid && link_ready === 1'b1) begin
        break;
      end
      aperture_time = -1;
    end
    rst_link_early_n = 1'b0;
    #2 rst_link_n = 1'b0;
    if (tracing) begin
      $display("trace %0.3f ns: link reset at the edge of %0.3f ns, core side delayed %0.3f ns",
               $realtime / 1000.0, reset_time / 1000.0, delay / 1000.0);
    end
    // Clock-gate latches are UDP state and cannot be deposited. A latch stays closed through the
    // high phase, so its outcome at edge n shows only in the registers it clocks, which are mixed.
    #1;
    mixed = $mix_registers(u_early, u_late, case_seed, tracing);
    if (mixed < 0) begin
      $display("ERROR register mix failed");
      $finish;
    end
    #1;
    if (link_ready !== 1'b0) begin
      fail("link_ready still high after the reset fell");
    end

    // release after 150 ns
    #(RESET_LOW - 3);
    release_time = $time;
    rst_link_n = 1'b1;
    rst_link_early_n = 1'b1;
    edges = 0;
    while (link_ready !== 1'b1 && edges < 12) begin
      @(posedge clk_link);
      edges++;
      #1;
    end
    if (link_ready !== 1'b1) begin
      fail("link_ready did not rise within 12 clk_link edges of the release");
    end else if (edges < 4 || edges > 8) begin
      fail($sformatf("link_ready rose with clk_link edge %0d after the release", edges));
    end else if (core_edges < core_release_edges + 2) begin
      fail("link_ready rose before the core side could acknowledge");
    end
    if (tracing) begin
      $display("trace %0.3f ns: link_ready high, clk_link edge %0d after the release", $realtime / 1000.0,
               edges);
    end

    // traffic after the reset, then drain
    repeat (40) @(posedge clk_link);
    @(negedge clk_link);
    sending = 0;
    link_valid = 1'b0;
    repeat (12) @(posedge clk_core);
    checking = 0;

    resumed = 0;
    for (int index = 0; index < transfers; index++) begin
      if (!transfer_sure[index] || transfer_judged[index]) begin
        if (transfer_time[index] > release_time) begin
          resumed++;
        end
      end else if (transfer_time[index] > release_time) begin
        fail($sformatf("word %0d transferred after the release was never judged", transfer_word[index]));
      end else if (transfer_edge[index] + 5 <= core_fall_edges) begin
        fail($sformatf("word %0d lost although it was due before the reset reached the core side",
                       transfer_word[index]));
      end
    end
    mixed_cases += mixed > 0;
    twice_cases += aperture_judged > 1;
    lost_cases += aperture_judged == 0;
    if (resumed < 20) begin
      fail($sformatf("only %0d words taken after the release", resumed));
    end
    if (tracing) begin
      $display("trace case %0d: %0d registers mixed, %0d transfers, %0d judged, %0d taken after the release",
               case_index, mixed, transfers, judged, resumed);
    end
  endtask

  // Sweep

  initial begin
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("delays=%d", delays));
    void'($value$plusargs("seeds=%d", seeds));
    void'($value$plusargs("seed=%d", base_seed));
    void'($value$plusargs("trace=%d", trace_case));
    if (delays < 1 || delays > 64 || phases < 1 || seeds < 1) begin
      $display("ERROR phases, delays (1 to 64) and seeds must be positive");
      $finish;
    end
    foreach (failed_by_delay[index]) failed_by_delay[index] = 0;

    #1000;
    case_index = 0;
    for (int phase = 0; phase < phases; phase++) begin
      for (int delay = 0; delay < delays; delay++) begin
        for (int seed = 0; seed < seeds; seed++) begin
          // 20 ps off the 150 ps grid keeps clk_link edges off clk_core edges
          case_phase = 20 + phase * (CORE_PERIOD / phases);
          case_delay_index = delay;
          case_seed = base_seed * 1000003 + case_index;
          run_case(case_phase, delays > 1 ? delay * CORE_PERIOD / (delays - 1) : 0);
          cases_run++;
          case_index++;
        end
      end
    end

    if (failed_cases > 0) begin
      string listing;
      listing = "";
      for (int delay = 0; delay < delays; delay++) begin
        if (failed_by_delay[delay] > 0) begin
          listing = {listing, listing == "" ? "" : ", ",
                     $sformatf("%0.1f ns %0d", (delays > 1 ? delay * CORE_PERIOD / (delays - 1) : 0) / 1000.0,
                               failed_by_delay[delay])};
        end
      end
      $display("link_reset: failed cases by delay: %s", listing);
    end
    $display("link_reset: registers mixed in %0d cases, word at the aperture edge judged twice in %0d and lost in %0d",
             mixed_cases, twice_cases, lost_cases);
    $display("link_reset: %0d cases, %0d failed", cases_run, failed_cases);
    $finish;
  end

endmodule
