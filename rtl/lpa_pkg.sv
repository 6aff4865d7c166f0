// Estoril-LPA shared sizes and field layouts
package lpa_pkg;

  // Sizing: colour channels resolved in parallel per lane (1 to 3)
  localparam int RESOLVE_CHANNELS = 3;

  // Tile
  localparam int LANES = 4;
  localparam int QUAD_BITS = 8;
  localparam int QUADS = 256;
  localparam int SAMPLES = 8;

  // Light fragment on frag_data (64 bits, bits 63:62 unused)
  localparam int FRAG_BITS = 64;
  localparam int FRAG_INTENSITY_LSB = 0;
  localparam int FRAG_CLASS_LSB = 16;
  localparam int FRAG_DEPTH_LSB = 20;
  localparam int FRAG_MASK_LSB = 44;
  localparam int FRAG_PIXEL_LSB = 52;

  // Lane queue entry: {quad[7:0], mask[7:0], depth[23:0], class[3:0], intensity[15:0]}
  localparam int ENTRY_BITS = 60;
  localparam int ENTRY_INTENSITY_LSB = 0;
  localparam int ENTRY_CLASS_LSB = 16;
  localparam int ENTRY_DEPTH_LSB = 20;
  localparam int ENTRY_MASK_LSB = 44;
  localparam int ENTRY_QUAD_LSB = 52;

  // Surface fragment: {mask[7:0], depth[23:0]}
  localparam int SURF_BITS = 32;

  // Stored light slot: {mask[7:0], class[3:0], intensity[19:0]}, all zeros when free
  localparam int SLOT_BITS = 32;
  localparam int SLOT_INTENSITY_BITS = 20;
  localparam int SLOT_CLASS_LSB = 20;
  localparam int SLOT_MASK_LSB = 24;

  // Resolved pixel: {blue, green, red}
  localparam int CHANNEL_BITS = 16;
  localparam int PIX_BITS = 48;

  // Palette: 16 classes, three 16-bit channels, written one channel at a time
  localparam int CLASSES = 16;
  localparam int PAL_ADDR_BITS = 6;

  // Macro word order on the lane's memory ports: {slot 1, slot 0, surface}
  localparam int MEM_SURF = 0;
  localparam int MEM_SLOT0 = 1;
  localparam int MEM_SLOT1 = 2;
  localparam int MEMS = 3;

  // Lane pipeline: cycles from a drain read's issue to its pix_valid
  localparam int DRAIN_LATENCY = 7 + (3 + RESOLVE_CHANNELS - 1) / RESOLVE_CHANNELS;

  // Scan
  localparam int SCAN_CHAINS = 16;

endpackage
