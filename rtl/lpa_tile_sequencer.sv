// Tile sequencer
//
// Steps the block through INIT, SURFACE, FRAGMENT, DRAIN and BIST, passes surface
// beats to the lanes and collects the drained quads in an output queue in front of
// the pixel port. The lanes issue drain reads only while drain_hold is low, and
// the sequencer lowers it only against a free credit, one per queue entry, so a
// stalled pixel port never loses a quad.
module lpa_tile_sequencer
  import lpa_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Surface port
  input  logic                         surf_valid,
  output logic                         surf_ready,
  input  logic [LANES*SURF_BITS-1:0]   surf_data,

  // Pixel port
  output logic                         pix_valid,
  input  logic                         pix_ready,
  output logic [LANES*PIX_BITS-1:0]    pix_data,
  output logic                         pix_last,

  // Distributor
  output logic                         accept_enable,
  input  logic                         last_accepted,

  // Lanes, broadcast controls and lane i in slice i
  input  logic [LANES-1:0]             lane_tile_done,
  input  logic [LANES-1:0]             lane_busy,
  output logic                         lane_init_start,
  output logic                         lane_drain_start,
  output logic                         lane_drain_hold,
  output logic                         lane_surf_write,
  output logic [QUAD_BITS-1:0]         lane_surf_addr,
  output logic [LANES*SURF_BITS-1:0]   lane_surf_data,
  input  logic [LANES-1:0]             lane_pix_valid,
  input  logic [LANES*PIX_BITS-1:0]    lane_pix_data,

  // BIST handover and status
  input  logic                         bist_request,
  input  logic                         bist_active,
  output logic                         idle,
  output logic [2:0]                   phase
);

  // Phase codes as STATUS.PHASE shows them
  localparam logic [2:0] PHASE_INIT = 3'd0;
  localparam logic [2:0] PHASE_SURFACE = 3'd1;
  localparam logic [2:0] PHASE_FRAGMENT = 3'd2;
  localparam logic [2:0] PHASE_DRAIN = 3'd3;
  localparam logic [2:0] PHASE_BIST = 3'd4;

  // Steps within a phase, every phase starting at step 0
  localparam logic [1:0] INIT_SEND = 2'd0;
  localparam logic [1:0] INIT_WAIT_BUSY = 2'd1;
  localparam logic [1:0] INIT_WAIT_CLEAR = 2'd2;
  localparam logic [1:0] FRAGMENT_TAKE = 2'd0;
  localparam logic [1:0] FRAGMENT_WAIT_DONE = 2'd1;

  // Output queue depth
  // A drain read that issues in cycle c is written into the queue at the end of
  // c + DRAIN_LATENCY and can leave in the next cycle. Its credit lowers the
  // drain_hold flop for the cycle after that, and the lane registers drain_hold
  // once more before it issues, so a stop or a credit takes HOLD_ROUND_TRIP = 2
  // cycles to act. A credit is thus busy for DRAIN_LATENCY + 1 + 2 cycles, and
  // that many entries, the output register among them, let a read issue every
  // cycle while pix_ready is high.
  localparam int HOLD_ROUND_TRIP = 2;
  localparam int QUEUE_DEPTH = DRAIN_LATENCY + 1 + HOLD_ROUND_TRIP;
  localparam int STORE_DEPTH = QUEUE_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE_DEPTH);
  localparam int COUNT_BITS = $clog2(STORE_DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int QUAD_WIDTH = LANES * PIX_BITS;

  logic [1:0]               step;
  logic [2:0]               phase_next;
  logic [1:0]               step_next;
  logic                     init_start_next;
  logic                     drain_start_next;
  logic                     surface_used;
  logic                     lanes_busy;
  logic                     tile_drained;

  logic [QUAD_BITS:0]       surf_count;
  logic                     surf_take;
  logic                     surface_last_beat;
  logic                     surface_full_next;
  logic                     surface_empty_next;
  logic                     surface_open_next;
  logic                     surf_ready_next;

  logic                     arrival;
  logic                     departure;
  logic                     head_free;
  logic                     store_empty;
  logic                     store_write;
  logic                     store_read;
  logic                     pix_valid_next;
  logic [QUAD_BITS-1:0]     arrival_index;
  logic                     arrival_last;
  logic [QUAD_WIDTH-1:0]    store_data [STORE_DEPTH];
  logic                     store_last [STORE_DEPTH];
  logic [POINTER_BITS-1:0]  write_pointer;
  logic [POINTER_BITS-1:0]  read_pointer;
  logic [COUNT_BITS-1:0]    store_count;

  logic                     pixel_load;

  logic [CREDIT_BITS-1:0]   credits;
  logic [DRAIN_LATENCY:0]   issue_window;
  logic                     refund;
  logic                     grant;

  assign lanes_busy = |lane_busy;

  // Surface count
  assign surf_take = surf_valid & surf_ready;
  assign surface_last_beat = surf_take & (surf_count == (QUAD_BITS+1)'(QUADS - 1));
  assign surface_full_next = surf_count[QUAD_BITS] | surface_last_beat;
  assign surface_empty_next = (surf_count == '0) & ~surf_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      surf_count <= '0;
    end else if (surface_used) begin
      surf_count <= '0;
    end else if (surf_take) begin
      surf_count <= surf_count + 1'b1;
    end
  end

  // Phase control
  always_comb begin
    phase_next = phase;
    step_next = step;
    init_start_next = 1'b0;
    drain_start_next = 1'b0;
    surface_used = 1'b0;

    case (phase)
      // The lanes raise busy a few cycles after init_start, so INIT waits for
      // busy to rise before it waits for busy to fall.
      PHASE_INIT: begin
        if (step == INIT_SEND) begin
          init_start_next = 1'b1;
          step_next = INIT_WAIT_BUSY;
        end else if (step == INIT_WAIT_BUSY) begin
          if (lanes_busy) begin
            step_next = INIT_WAIT_CLEAR;
          end
        end else if (!lanes_busy) begin
          phase_next = PHASE_SURFACE;
          step_next = '0;
        end
      end

      PHASE_SURFACE: begin
        if (surface_full_next) begin
          phase_next = PHASE_FRAGMENT;
          surface_used = 1'b1;
        end else if (bist_active) begin
          phase_next = PHASE_BIST;
        end
      end

      PHASE_FRAGMENT: begin
        if (step == FRAGMENT_TAKE) begin
          if (last_accepted) begin
            step_next = FRAGMENT_WAIT_DONE;
          end
        end else if (&lane_tile_done) begin
          phase_next = PHASE_DRAIN;
          step_next = '0;
          drain_start_next = 1'b1;
        end
      end

      PHASE_DRAIN: begin
        if (tile_drained) begin
          if (surface_full_next) begin
            phase_next = PHASE_FRAGMENT;
            surface_used = 1'b1;
          end else begin
            phase_next = PHASE_SURFACE;
          end
        end
      end

      default: begin
        if (!bist_active) begin
          phase_next = PHASE_INIT;
          step_next = '0;
        end
      end
    endcase
  end

  // Port readiness and handover
  // The surface port closes one cycle after bist_request rises, so a beat can
  // still open a tile in the first cycle of a request. The BIST controller
  // therefore takes the start only once the request has been out for a cycle,
  // when idle already counts that beat.
  assign surface_open_next = (phase_next == PHASE_SURFACE) | (phase_next == PHASE_DRAIN);
  assign surf_ready_next = surface_open_next & ~surface_full_next & ~(surface_empty_next & bist_request);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_INIT;
      step <= INIT_SEND;
      lane_init_start <= 1'b0;
      lane_drain_start <= 1'b0;
      accept_enable <= 1'b0;
      surf_ready <= 1'b0;
      idle <= 1'b0;
    end else begin
      phase <= phase_next;
      step <= step_next;
      lane_init_start <= init_start_next;
      lane_drain_start <= drain_start_next;
      accept_enable <= (phase_next == PHASE_FRAGMENT) & (step_next == FRAGMENT_TAKE);
      surf_ready <= surf_ready_next;
      idle <= (phase_next == PHASE_SURFACE) & surface_empty_next & ~lanes_busy & ~pix_valid;
    end
  end

  // Surface beats to the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_surf_write <= 1'b0;
      lane_surf_addr <= '0;
    end else begin
      lane_surf_write <= surf_take;
      lane_surf_addr <= surf_count[QUAD_BITS-1:0];
    end
  end

  // One gate for each lane's slice, so that each gate's flops lie within one lane's width
  for (genvar lane = 0; lane < LANES; lane++) begin : g_surface
    logic surface_clk;

    lpa_clock_gate u_gate (
      .clk         (clk),
      .enable      (surf_take),
      .test_enable (scan_en),
      .gated_clk   (surface_clk)
    );

    always_ff @(posedge surface_clk) begin
      lane_surf_data[lane*SURF_BITS +: SURF_BITS] <= surf_data[lane*SURF_BITS +: SURF_BITS];
    end
  end

  // Output queue handshake
  // The queue is the pixel port register plus STORE_DEPTH entries behind it. A
  // quad goes straight into the port register when it and the store are empty.
  assign arrival = &lane_pix_valid;
  assign departure = pix_valid & pix_ready;
  assign head_free = ~pix_valid | pix_ready;
  assign store_empty = (store_count == '0);
  assign store_read = head_free & ~store_empty;
  assign store_write = arrival & ~(head_free & store_empty);
  assign pix_valid_next = ~head_free | ~store_empty | arrival;

  // Tile position of arriving quads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_index <= '0;
    end else if (arrival) begin
      arrival_index <= arrival_index + 1'b1;
    end
  end

  assign arrival_last = (arrival_index == QUAD_BITS'(QUADS - 1));

  // Store pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      store_count <= '0;
    end else begin
      if (store_write) begin
        write_pointer <= (write_pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (store_read) begin
        read_pointer <= (read_pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      store_count <= store_count + COUNT_BITS'(store_write) - COUNT_BITS'(store_read);
    end
  end

  // Store entries, each clocked only by its own write, with one gate for each lane's slice
  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_store
    logic [QUAD_WIDTH-1:0] entry_data;
    logic                  entry_last;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_slice
      logic slice_clk;

      lpa_clock_gate u_gate (
        .clk         (clk),
        .enable      (store_write & (write_pointer == POINTER_BITS'(entry))),
        .test_enable (scan_en),
        .gated_clk   (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        entry_data[lane*PIX_BITS +: PIX_BITS] <= lane_pix_data[lane*PIX_BITS +: PIX_BITS];
      end

      if (lane == 0) begin : g_last
        always_ff @(posedge slice_clk) begin
          entry_last <= arrival_last;
        end
      end
    end

    assign store_data[entry] = entry_data;
    assign store_last[entry] = entry_last;
  end

  // Pixel port register
  // The end of a tile reaches the phase logic a cycle after pix_last, which keeps
  // pix_ready off the long path to the north side.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      pix_last <= 1'b0;
      tile_drained <= 1'b0;
    end else begin
      pix_valid <= pix_valid_next;
      tile_drained <= departure & pix_last;
      if (store_read) begin
        pix_last <= store_last[read_pointer];
      end else if (head_free) begin
        pix_last <= arrival & arrival_last;
      end
    end
  end

  assign pixel_load = store_read | (head_free & arrival);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pixel
    logic pixel_clk;

    lpa_clock_gate u_gate (
      .clk         (clk),
      .enable      (pixel_load),
      .test_enable (scan_en),
      .gated_clk   (pixel_clk)
    );

    always_ff @(posedge pixel_clk) begin
      pix_data[lane*PIX_BITS +: PIX_BITS] <= store_read ? store_data[read_pointer][lane*PIX_BITS +: PIX_BITS]
                                                       : lane_pix_data[lane*PIX_BITS +: PIX_BITS];
    end
  end

  // Drain credits
  // issue_window[k] is set when the lanes could have issued a read k cycles ago.
  // The lanes may skip such a cycle (resolve pacing, or no drain running), and
  // then no quad arrives DRAIN_LATENCY cycles later and the credit is returned.
  assign refund = issue_window[DRAIN_LATENCY] & ~arrival;
  assign grant = (credits != '0) | departure | refund;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(QUEUE_DEPTH);
      lane_drain_hold <= 1'b1;
      issue_window <= '0;
    end else begin
      credits <= credits + CREDIT_BITS'(departure) + CREDIT_BITS'(refund) - CREDIT_BITS'(grant);
      lane_drain_hold <= ~grant;
      issue_window <= {issue_window[DRAIN_LATENCY-1:0], ~lane_drain_hold};
    end
  end

endmodule
