// Lane partition: fragment queue, merge loop and resolve for one pixel of every quad
module lpa_lane
  import lpa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // Fragments from the distributor
  input  logic [1:0]             frag_write,
  input  logic [ENTRY_BITS-1:0]  frag_entry0,
  input  logic [ENTRY_BITS-1:0]  frag_entry1,
  input  logic                   frag_end,
  output logic                   frag_room,

  // Surface writes from the sequencer
  input  logic                   surf_write,
  input  logic [QUAD_BITS-1:0]   surf_addr,
  input  logic [SURF_BITS-1:0]   surf_data,

  // Phase control
  input  logic                   init_start,
  input  logic                   drain_start,
  input  logic                   drain_hold,
  output logic                   tile_done,
  output logic                   busy,

  // Palette copy
  input  logic                   pal_write,
  input  logic [PAL_ADDR_BITS-1:0] pal_addr,
  input  logic [CHANNEL_BITS-1:0] pal_data,

  // Resolved pixels and drops
  output logic                   pix_valid,
  output logic [PIX_BITS-1:0]    pix_data,
  output logic                   drop,

  // Macros at the top: {slot 1, slot 0, surface}
  output logic [QUAD_BITS-1:0]   mem_read_addr,
  output logic [MEMS-1:0]        mem_read_enable,
  output logic [QUAD_BITS-1:0]   mem_surf_addr,
  output logic [QUAD_BITS-1:0]   mem_slot_addr,
  output logic [MEMS-1:0]        mem_write_enable,
  output logic [MEMS*SLOT_BITS-1:0] mem_write_data,
  input  logic [MEMS*SLOT_BITS-1:0] mem_read_data
);

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // Control and queue
  logic                      head_valid;
  logic [ENTRY_BITS-1:0]     head_entry;
  logic                      head_issue;
  logic                      op_valid;
  logic                      op_drain;
  logic [QUAD_BITS-1:0]      op_quad;
  logic                      pipe_busy;
  logic                      resolve_busy;
  logic                      surf_mem_write;
  logic [SURF_BITS-1:0]      surf_mem_data;

  lpa_lane_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .frag_write     (frag_write),
    .frag_entry0    (frag_entry0),
    .frag_entry1    (frag_entry1),
    .frag_end       (frag_end),
    .frag_room      (frag_room),
    .surf_write     (surf_write),
    .surf_addr      (surf_addr),
    .surf_data      (surf_data),
    .init_start     (init_start),
    .drain_start    (drain_start),
    .drain_hold     (drain_hold),
    .tile_done      (tile_done),
    .busy           (busy),
    .head_valid     (head_valid),
    .head_entry     (head_entry),
    .head_issue     (head_issue),
    .op_valid       (op_valid),
    .op_drain       (op_drain),
    .op_quad        (op_quad),
    .pipe_busy      (pipe_busy),
    .resolve_busy   (resolve_busy),
    .surf_mem_write (surf_mem_write),
    .surf_mem_addr  (mem_surf_addr),
    .surf_mem_data  (surf_mem_data)
  );

  // Issue, read, newest copy and write stage
  logic                      c_valid;
  logic                      c_fragment;
  logic                      c_drain;
  logic [QUAD_BITS-1:0]      c_quad;
  logic [ENTRY_QUAD_LSB-1:0] c_fields;
  logic [SURF_BITS-1:0]      c_surface;
  logic [2*SLOT_BITS-1:0]    c_read_slots;
  logic [2*SLOT_BITS-1:0]    c_slots;
  logic                      m1_valid;
  logic                      m2_valid;
  logic [QUAD_BITS-1:0]      m2_quad;
  logic [2*SLOT_BITS-1:0]    m2_slots;
  logic                      m1_bypass;
  logic                      slot_write;
  logic [2*SLOT_BITS-1:0]    slot_data;

  lpa_hazard u_hazard (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_entry      (head_entry),
    .head_issue      (head_issue),
    .op_valid        (op_valid),
    .op_drain        (op_drain),
    .op_quad         (op_quad),
    .mem_read_addr   (mem_read_addr),
    .mem_read_enable (mem_read_enable),
    .mem_read_data   (mem_read_data),
    .c_valid         (c_valid),
    .c_fragment      (c_fragment),
    .c_drain         (c_drain),
    .c_quad          (c_quad),
    .c_fields        (c_fields),
    .c_surface       (c_surface),
    .c_read_slots    (c_read_slots),
    .c_slots         (c_slots),
    .m1_valid        (m1_valid),
    .m2_valid        (m2_valid),
    .m2_quad         (m2_quad),
    .m2_slots        (m2_slots),
    .m1_bypass       (m1_bypass),
    .slot_write      (slot_write),
    .slot_addr       (mem_slot_addr),
    .slot_data       (slot_data),
    .pipe_busy       (pipe_busy)
  );

  // Occlusion at C
  logic [SAMPLES-1:0] visible_mask;
  logic               hidden;

  lpa_occlude u_occlude (
    .fragment_mask  (c_fields[ENTRY_MASK_LSB +: SAMPLES]),
    .fragment_depth (c_fields[ENTRY_DEPTH_LSB +: 24]),
    .surface        (c_surface),
    .visible_mask   (visible_mask),
    .hidden         (hidden)
  );

  // Merge
  lpa_merge u_merge (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .c_valid        (c_valid),
    .c_fragment     (c_fragment),
    .c_quad         (c_quad),
    .c_class        (c_fields[ENTRY_CLASS_LSB +: 4]),
    .c_intensity    (c_fields[ENTRY_INTENSITY_LSB +: 16]),
    .c_slots        (c_slots),
    .c_visible_mask (visible_mask),
    .c_hidden       (hidden),
    .m1_bypass      (m1_bypass),
    .write_slots    (slot_data),
    .m1_valid       (m1_valid),
    .m2_valid       (m2_valid),
    .m2_quad        (m2_quad),
    .m2_slots       (m2_slots),
    .drop           (drop)
  );

  // Resolve
  lpa_resolve u_resolve (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .pal_write   (pal_write),
    .pal_addr    (pal_addr),
    .pal_data    (pal_data),
    .drain_valid (c_valid & c_drain),
    .drain_slots (c_read_slots),
    .pix_valid   (pix_valid),
    .pix_data    (pix_data),
    .busy        (resolve_busy)
  );

  // Macro write port
  assign mem_write_enable = {slot_write, slot_write, surf_mem_write};
  assign mem_write_data = {slot_data, surf_mem_data};

endmodule
