// Time base and configuration of the finder. Sixteen slots make a period, and the
// configuration writes of a period are staged and take effect at the next boundary.
// The delay and the period number change at the boundary itself, the geometry two
// cycles later when the last group of the old period has passed the slope stage, and
// the thresholds in slot 5 once the boundary marker has taken the old ones along.
module htf_sequencer
  import htf_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          core_rst_n,
  input  logic                          scan_en,
  input  logic [LINKS-1:0][31:0]        link_word,
  input  logic [LINKS-1:0]              link_word_valid,
  output logic [3:0]                    slot,
  output logic [8:0]                    period,
  output logic [4:0]                    close_age,
  output logic                          last_slot,
  output logic                          discard,
  output logic [4:0]                    expiring_ring,
  output logic [3:0]                    read_slot,
  output logic [4:0]                    read_entering_ring,
  output logic [4:0]                    read_expiring_ring,
  output logic                          read_expiry_suppressed,
  output logic                          period_cleared,
  output logic [31:0][7:0]              radius,
  output logic [7:0]                    step,
  output logic [9:0]                    step_triple,
  output logic [ROWS-1:0][4:0]          threshold,
  output logic                          header_due,
  output logic [8:0]                    report_slice
);

  localparam int LAYERS = 32;
  localparam int DELAY_MIN = 1;
  localparam int DELAY_MAX = 27;
  localparam logic [6:0] STEP_ADDRESS = 7'h20;
  localparam logic [6:0] THRESHOLD_ADDRESS = 7'h28;
  localparam logic [6:0] DELAY_ADDRESS = 7'h30;
  localparam logic [6:0] TIME_LOAD_ADDRESS = 7'h31;
  localparam logic [3:0] GEOMETRY_COPY_SLOT = 4'd1;
  localparam logic [3:0] THRESHOLD_COPY_SLOT = 4'd4;

  // Configuration words, the highest link wins

  logic [LINKS-1:0]            is_config;
  logic [LINKS-1:0][6:0]       address;
  logic [LINKS-1:0][23:0]      data;
  logic [LAYERS-1:0]           radius_write;
  logic [LAYERS-1:0][7:0]      radius_value;
  logic                        step_write;
  logic [7:0]                  step_value;
  logic [ROWS-1:0]             threshold_write;
  logic [ROWS-1:0][4:0]        threshold_value;
  logic                        delay_write;
  logic [4:0]                  delay_value;
  logic                        time_load_write;
  logic [8:0]                  time_load_value;

  function automatic logic [23:0] highest(input logic [LINKS-1:0] match, input logic [LINKS-1:0][23:0] value);
    highest = '0;
    for (int link = 0; link < LINKS; link++) begin
      if (match[link]) begin
        highest = value[link];
      end
    end
  endfunction

  for (genvar link = 0; link < LINKS; link++) begin : g_link
    assign is_config[link] = link_word_valid[link] && link_word[link][31];
    assign address[link] = link_word[link][30:24];
    assign data[link] = link_word[link][23:0];
  end

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_radius_write
    logic [LINKS-1:0] match;

    for (genvar link = 0; link < LINKS; link++) begin : g_match
      assign match[link] = is_config[link] && address[link] == 7'(layer);
    end

    assign radius_write[layer] = |match;
    assign radius_value[layer] = 8'(highest(match, data));
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_threshold_write
    logic [LINKS-1:0] match;

    for (genvar link = 0; link < LINKS; link++) begin : g_match
      assign match[link] = is_config[link] && address[link] == THRESHOLD_ADDRESS + 7'(row);
    end

    assign threshold_write[row] = |match;
    assign threshold_value[row] = 5'(highest(match, data));
  end

  logic [LINKS-1:0] geometry_match;
  logic [LINKS-1:0] step_match;
  logic [LINKS-1:0] delay_match;
  logic [LINKS-1:0] time_load_match;

  for (genvar link = 0; link < LINKS; link++) begin : g_match
    assign geometry_match[link] = is_config[link] && (address[link][6:5] == 2'd0 || address[link] == STEP_ADDRESS);
    assign step_match[link] = is_config[link] && address[link] == STEP_ADDRESS;
    assign delay_match[link] = is_config[link] && address[link] == DELAY_ADDRESS;
    assign time_load_match[link] = is_config[link] && address[link] == TIME_LOAD_ADDRESS;
  end

  assign step_write = |step_match;
  assign step_value = 8'(highest(step_match, data));
  assign delay_write = |delay_match;
  assign delay_value = 5'(highest(delay_match, data));
  assign time_load_write = |time_load_match;
  assign time_load_value = 9'(highest(time_load_match, data));

  // Staging registers

  logic [LAYERS-1:0][7:0]      staged_radius;
  logic [7:0]                  staged_step;
  logic [ROWS-1:0][4:0]        staged_threshold;
  logic [4:0]                  staged_delay;
  logic [8:0]                  staged_time;
  logic [4:0]                  delay_clamped;
  logic                        geometry_pending;
  logic                        restart_pending;
  logic                        time_load_pending;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_radius
    logic       radius_clk;
    logic [7:0] held;

    htf_clock_gate u_gate (
      .clk(clk_core),
      .enable(radius_write[layer] || !core_rst_n),
      .test_enable(scan_en),
      .gated_clk(radius_clk)
    );

    always_ff @(posedge radius_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        held <= '0;
      end else begin
        held <= radius_value[layer];
      end
    end

    assign staged_radius[layer] = held;
  end

  logic step_clk;

  htf_clock_gate u_step_gate (
    .clk(clk_core),
    .enable(step_write || !core_rst_n),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      staged_step <= '0;
    end else begin
      staged_step <= step_value;
    end
  end

  logic threshold_clk;

  htf_clock_gate u_threshold_gate (
    .clk(clk_core),
    .enable(|threshold_write || !core_rst_n),
    .test_enable(scan_en),
    .gated_clk(threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      staged_threshold <= {ROWS{5'd4}};
    end else begin
      for (int row = 0; row < ROWS; row++) begin
        if (threshold_write[row]) begin
          staged_threshold[row] <= threshold_value[row];
        end
      end
    end
  end

  always_comb begin
    if (delay_value < 5'(DELAY_MIN)) begin
      delay_clamped = 5'(DELAY_MIN);
    end else if (delay_value > 5'(DELAY_MAX)) begin
      delay_clamped = 5'(DELAY_MAX);
    end else begin
      delay_clamped = delay_value;
    end
  end

  // Writes waiting for a boundary

  logic arm;

  // The boundary is armed from registers at the end of slot 14, to keep a write
  // judged in slot 15 out of the next slot's read enables. Writes judged in slots
  // 14 and 15 therefore take effect one boundary later.
  assign arm = slot == 4'(SLOTS - 2);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      staged_delay <= 5'd4;
      staged_time <= '0;
      geometry_pending <= 1'b0;
      restart_pending <= 1'b0;
      time_load_pending <= 1'b0;
    end else begin
      if (delay_write) begin
        staged_delay <= delay_clamped;
      end
      if (time_load_write) begin
        staged_time <= time_load_value;
      end
      geometry_pending <= (geometry_pending && !arm) || |geometry_match;
      restart_pending <= (restart_pending && !arm) || delay_write || time_load_write;
      time_load_pending <= (time_load_pending && !arm) || time_load_write;
    end
  end

  logic [4:0] delay;
  logic       geometry_armed;
  logic       restart_armed;
  logic [8:0] next_period;
  logic [4:0] next_delay;
  logic [8:0] next_entering;
  logic [8:0] period_following;
  logic [4:0] delay_following;

  assign period_following = time_load_pending ? staged_time : period + 9'd1;
  assign delay_following = restart_pending ? staged_delay : delay;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      geometry_armed <= 1'b0;
      restart_armed <= 1'b0;
      next_period <= '0;
      next_delay <= 5'd4;
      next_entering <= '0;
    end else if (arm) begin
      geometry_armed <= geometry_pending;
      restart_armed <= restart_pending;
      next_period <= period_following;
      next_delay <= delay_following;
      next_entering <= period_following - 9'(delay_following);
    end
  end

  // Time base

  logic [8:0] entering_next;
  logic [3:0] slot_next;
  logic       clear;
  logic [8:0] entering;
  logic [2:0] suppress_count;
  logic [2:0] suppress_next;
  logic [8:0] completed_slice;
  logic [2:0] periods_started;

  assign last_slot = slot == 4'(SLOTS - 1);
  assign discard = last_slot && restart_armed;
  assign clear = restart_armed || geometry_armed;
  assign slot_next = slot + 4'd1;
  assign entering_next = last_slot ? next_entering : entering;
  assign expiring_ring = entering[4:0] - 5'd4;

  always_comb begin
    if (last_slot && clear) begin
      suppress_next = 3'd4;
    end else if (last_slot && suppress_count != 3'd0) begin
      suppress_next = suppress_count - 3'd1;
    end else begin
      suppress_next = suppress_count;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot <= 4'(SLOTS - 2);
      period <= '1;
      delay <= 5'd4;
      entering <= 9'd507;
      close_age <= 5'd3;
      suppress_count <= '0;
      period_cleared <= 1'b0;
      completed_slice <= '0;
      report_slice <= '0;
      periods_started <= '0;
    end else begin
      slot <= slot_next;
      entering <= entering_next;
      suppress_count <= suppress_next;
      if (last_slot) begin
        period <= next_period;
        delay <= next_delay;
        period_cleared <= clear;
        completed_slice <= entering;
        report_slice <= completed_slice;
        periods_started <= {periods_started[1:0], 1'b1};
      end
      if (last_slot) begin
        close_age <= next_delay;
      end else if (slot_next == 4'(SLOTS - CLOSE_LEAD)) begin
        close_age <= delay - 5'd1;
      end
    end
  end

  // Read schedule for the slot that begins at the next edge
  assign read_slot = slot_next;
  assign read_entering_ring = entering_next[4:0];
  assign read_expiring_ring = entering_next[4:0] - 5'd4;
  assign read_expiry_suppressed = suppress_next != 3'd0;

  // Effective geometry and thresholds

  logic geometry_clk;
  logic effective_threshold_clk;

  htf_clock_gate u_geometry_gate (
    .clk(clk_core),
    .enable((slot == GEOMETRY_COPY_SLOT && period_cleared) || !core_rst_n),
    .test_enable(scan_en),
    .gated_clk(geometry_clk)
  );

  always_ff @(posedge geometry_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      radius <= '0;
      step <= '0;
      step_triple <= '0;
    end else begin
      radius <= staged_radius;
      step <= staged_step;
      step_triple <= 10'(staged_step) * 10'd3;
    end
  end

  htf_clock_gate u_effective_threshold_gate (
    .clk(clk_core),
    .enable(slot == THRESHOLD_COPY_SLOT || !core_rst_n),
    .test_enable(scan_en),
    .gated_clk(effective_threshold_clk)
  );

  always_ff @(posedge effective_threshold_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      threshold <= {ROWS{5'd4}};
    end else begin
      threshold <= staged_threshold;
    end
  end

  // packets begin with the period that starts at edge 4 after reset
  assign header_due = slot == 4'(HEADER_SLOT) && periods_started[2];

endmodule
