// Serrana-HTF sizes and word formats
package htf_pkg;

  // tile size, chosen from the first synthesis (24 to 40 accepted)
  localparam int TILE_COLUMNS = 24;

  localparam int TILES = 6;
  localparam int ROWS = 8;
  localparam int LINKS = 4;
  localparam int SLOTS = 16;
  localparam int RING_SLICES = 32;
  localparam int SLICE_ENTRIES = 8;

  // counter array, own columns plus one guard column on each side
  localparam int ARRAY_COLUMNS = TILE_COLUMNS + 2;
  localparam int COUNT_BITS = 5;
  localparam int COLUMN_BITS = $clog2(TILE_COLUMNS);

  // slope in 1/16 column, clamped so that seven slopes span TILE_COLUMNS - 2
  localparam int SLOPE_BITS = 8;
  localparam int SLOPE_MAX = (16 * (TILE_COLUMNS - 2)) / 7;

  // tile-relative phi in 1/8 column, two's complement
  localparam int REL_PHI_BITS = 12;

  localparam int PEAKS_PER_TILE = 4;

  // tile input register capturing ctl_boundary to the edge that raises peak_strobe
  localparam int PEAK_LATENCY = 12;
  localparam int PACKET_CANDIDATES = 8;

  // slot of period T + 2 in which the header for slice T - D is written
  localparam int HEADER_SLOT = 4;

  // closing time: a slice closes to writes this many cycles before its first entry read
  localparam int CLOSE_LEAD = 4;

endpackage
