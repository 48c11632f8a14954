// Slice merger of one link. Each hit popped from the link is judged in one cycle
// against the period and the closing age of its slice, then written through SRAM
// port A into its ring slot at the entry given by the slot's occupancy. Port B follows
// the fixed read schedule with the occupancies frozen at closing, and its data goes
// straight into the read register.
module htf_slice_merger
  import htf_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic [31:6] word,
  input  logic        word_valid,
  input  logic [8:0]  period,
  input  logic [4:0]  close_age,
  input  logic        last_slot,
  input  logic        discard,
  input  logic [4:0]  expiring_ring,
  input  logic [3:0]  read_slot,
  input  logic [4:0]  read_entering_ring,
  input  logic [4:0]  read_expiring_ring,
  input  logic        read_expiry_suppressed,
  output logic        late,
  output logic        early,
  output logic        overflow,
  output logic [3:0]  discarded,
  output logic        sram_write_enable,
  output logic [7:0]  sram_write_address,
  output logic [15:0] sram_write_data,
  output logic        sram_read_enable,
  output logic [7:0]  sram_read_address,
  input  logic [15:0] sram_read_data,
  output logic        hit_valid,
  output logic [4:0]  hit_layer,
  output logic [10:0] hit_phi
);

  localparam int PENDING_BITS = 8;

  logic [RING_SLICES-1:0][3:0] occupancy;

  // Judgement

  logic        is_hit;
  logic [4:0]  layer;
  logic [10:0] phi;
  logic [8:0]  slice;
  logic [8:0]  age;
  logic [3:0]  slice_occupancy;
  logic        accept;

  assign is_hit = word_valid && !word[31];
  assign layer = word[30:26];
  assign phi = word[25:15];
  assign slice = word[14:6];
  assign age = period - slice;
  assign slice_occupancy = occupancy[slice[4:0]];

  assign early = is_hit && age[8];
  assign late = is_hit && !age[8] && age >= 9'(close_age);
  assign overflow = is_hit && !age[8] && age < 9'(close_age) && slice_occupancy == 4'(SLICE_ENTRIES);
  assign accept = is_hit && !age[8] && age < 9'(close_age) && slice_occupancy != 4'(SLICE_ENTRIES);

  // Read schedule: links 0 and 1 enter in slots 0 to 7, links 2 and 3 in slots 8 to 15

  logic       read_entering;
  logic [4:0] read_ring;
  logic [3:0] read_occupancy;
  logic       read_next;

  assign read_entering = (LINK < 2) != read_slot[3];
  assign read_ring = read_entering ? read_entering_ring : read_expiring_ring;
  assign read_occupancy = occupancy[read_ring];
  assign read_next = !discard && {1'b0, read_slot[2:0]} < read_occupancy && (read_entering || !read_expiry_suppressed);

  // Occupancy of the ring slots

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      occupancy <= '0;
    end else begin
      for (int ring = 0; ring < RING_SLICES; ring++) begin
        if (discard) begin
          occupancy[ring] <= '0;
        end else if (last_slot && expiring_ring == 5'(ring)) begin
          occupancy[ring] <= '0;
        end else if (accept && slice[4:0] == 5'(ring)) begin
          occupancy[ring] <= slice_occupancy + 4'd1;
        end
      end
    end
  end

  // Port A write register, cancelled when a restart discards the hit

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sram_write_enable <= 1'b0;
      sram_write_address <= '0;
      sram_write_data <= '0;
    end else begin
      sram_write_enable <= accept && !discard;
      if (accept) begin
        sram_write_address <= {slice[4:0], slice_occupancy[2:0]};
        sram_write_data <= {layer, phi};
      end
    end
  end

  // Port B read address and the read register at the SRAM

  logic read_issued;
  logic sram_read_entering;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sram_read_enable <= 1'b0;
      sram_read_entering <= 1'b0;
      sram_read_address <= '0;
      read_issued <= 1'b0;
      hit_valid <= 1'b0;
      hit_layer <= '0;
      hit_phi <= '0;
    end else begin
      sram_read_enable <= read_next;
      sram_read_entering <= read_entering;
      sram_read_address <= {read_ring, read_slot[2:0]};
      read_issued <= sram_read_enable;
      hit_valid <= read_issued;
      if (read_issued) begin
        hit_layer <= sram_read_data[15:11];
        hit_phi <= sram_read_data[10:0];
      end
    end
  end

  // Accepted hits not yet entered, reported as late when a restart discards them

  logic [PENDING_BITS-1:0] pending;
  logic [PENDING_BITS-1:0] pending_total;
  logic                    entering_read;

  // an entry counts as entered once its read address is registered
  assign entering_read = sram_read_enable && sram_read_entering;
  assign pending_total = pending + PENDING_BITS'(accept) - PENDING_BITS'(entering_read);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending <= '0;
      discarded <= '0;
    end else begin
      if (discard) begin
        pending <= '0;
      end else begin
        pending <= pending_total;
      end
      if (!discard) begin
        discarded <= '0;
      end else if (pending_total > PENDING_BITS'(15)) begin
        discarded <= 4'd15;
      end else begin
        discarded <= pending_total[3:0];
      end
    end
  end

endmodule
