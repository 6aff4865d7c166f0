// Lane input queue and phase control.
// Fragments and tile-end markers wait in a 24-entry queue that takes two writes and gives one read a cycle, and
// its head is offered to the issue logic through a head register. INIT clears and DRAIN reads are generated here
// as operations that share the merge pipeline and its write stage. Surface beats go straight to port 0 of the
// surface macro.
module lpa_lane_ctrl
  import lpa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Lane inputs
  input  logic [1:0]            frag_write,
  input  logic [ENTRY_BITS-1:0] frag_entry0,
  input  logic [ENTRY_BITS-1:0] frag_entry1,
  input  logic                  frag_end,
  output logic                  frag_room,
  input  logic                  surf_write,
  input  logic [QUAD_BITS-1:0]  surf_addr,
  input  logic [SURF_BITS-1:0]  surf_data,
  input  logic                  init_start,
  input  logic                  drain_start,
  input  logic                  drain_hold,
  output logic                  tile_done,
  output logic                  busy,

  // Queue head
  output logic                  head_valid,
  output logic [ENTRY_BITS-1:0] head_entry,
  input  logic                  head_issue,

  // Clear and drain operations
  output logic                  op_valid,
  output logic                  op_drain,
  output logic [QUAD_BITS-1:0]  op_quad,

  // Pipeline state
  input  logic                  pipe_busy,
  input  logic                  resolve_busy,

  // Surface macro port 0
  output logic                  surf_mem_write,
  output logic [QUAD_BITS-1:0]  surf_mem_addr,
  output logic [SURF_BITS-1:0]  surf_mem_data
);

  localparam int QUEUE_DEPTH = 24;
  localparam int ROOM_FREE = 12;
  localparam int ROOM_LIMIT = QUEUE_DEPTH - ROOM_FREE;
  localparam int POINTER_BITS = 5;
  localparam int COUNT_BITS = 5;
  localparam int CHANNELS = 3;
  localparam int PASSES = (CHANNELS + RESOLVE_CHANNELS - 1) / RESOLVE_CHANNELS;
  localparam logic [1:0] PACE_GAP = 2'(PASSES - 1);
  localparam logic [QUAD_BITS-1:0] LAST_QUAD = QUAD_BITS'(QUADS - 1);

  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // Input registers
  logic [1:0]            write_q;
  logic                  end_q;
  logic [ENTRY_BITS-1:0] entry0_q;
  logic [ENTRY_BITS-1:0] entry1_q;
  logic                  entry0_clk;
  logic                  entry1_clk;
  logic                  init_start_q;
  logic                  drain_start_q;
  logic                  drain_hold_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= '0;
      end_q <= 1'b0;
      init_start_q <= 1'b0;
      drain_start_q <= 1'b0;
      drain_hold_q <= 1'b1;
    end else begin
      write_q <= frag_write;
      end_q <= frag_end;
      init_start_q <= init_start;
      drain_start_q <= drain_start;
      drain_hold_q <= drain_hold;
    end
  end

  lpa_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (frag_write[0]),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  lpa_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (frag_write[1]),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0_q <= frag_entry0;
  end

  always_ff @(posedge entry1_clk) begin
    entry1_q <= frag_entry1;
  end

  // Surface writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      surf_mem_write <= 1'b0;
      surf_mem_addr <= '0;
    end else begin
      surf_mem_write <= surf_write;
      surf_mem_addr <= surf_addr;
    end
  end

  always_ff @(posedge clk) begin
    surf_mem_data <= surf_data;
  end

  // Queue storage, entry = {marker, queue entry}
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] second_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    write_any;
  logic                    write_both;
  logic [1:0]              write_count;
  logic [ENTRY_BITS:0]     first_entry;
  logic [ENTRY_BITS:0]     second_entry;
  logic [ENTRY_BITS:0]     bank_entry [2];
  logic [ENTRY_BITS:0]     stored [QUEUE_DEPTH];

  assign write_any = write_q[0] | write_q[1] | end_q;
  assign write_both = write_q[0] & write_q[1];
  assign write_count = write_both ? 2'd2 : {1'b0, write_any};
  assign second_pointer = next_pointer(write_pointer);

  // A marker never arrives with a fragment, so it always takes the first place.
  assign first_entry = write_q[0] ? {1'b0, entry0_q} : {end_q, entry1_q};
  assign second_entry = {1'b0, entry1_q};

  // Consecutive places alternate between even and odd entries (the depth is even), so the two writes of a cycle
  // always go to different halves and each half needs a single data mux.
  assign bank_entry[0] = write_pointer[0] ? second_entry : first_entry;
  assign bank_entry[1] = write_pointer[0] ? first_entry : second_entry;

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
    logic                write_first;
    logic                write_second;
    logic                entry_clk;
    logic [ENTRY_BITS:0] entry_q;

    assign write_first = write_any & (write_pointer == POINTER_BITS'(index));
    assign write_second = write_both & (second_pointer == POINTER_BITS'(index));

    lpa_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_first | write_second),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= bank_entry[index % 2];
    end

    assign stored[index] = entry_q;
  end

  // Head register
  logic head_full;
  logic head_marker;
  logic head_pop;
  logic head_load;
  logic head_clk;

  assign head_valid = head_full & ~head_marker;
  assign head_pop = head_issue | (head_full & head_marker);
  assign head_load = (count != '0) & (~head_full | head_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_full <= 1'b0;
      head_marker <= 1'b0;
    end else if (head_load) begin
      head_full <= 1'b1;
      head_marker <= stored[read_pointer][ENTRY_BITS];
    end else if (head_pop) begin
      head_full <= 1'b0;
      head_marker <= 1'b0;
    end
  end

  lpa_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= stored[read_pointer][ENTRY_BITS-1:0];
  end

  // Pointers, count and room
  logic [COUNT_BITS-1:0] count_plus;
  logic [COUNT_BITS-1:0] count_next;
  logic                  room_next;

  assign count_plus = count + COUNT_BITS'(write_count);
  assign count_next = head_load ? count_plus - 1'b1 : count_plus;

  // Both outcomes of the head load are compared ahead of it, so the issue decision only steers a mux.
  assign room_next = head_load ? (count_plus <= COUNT_BITS'(ROOM_LIMIT + 1)) : (count_plus <= COUNT_BITS'(ROOM_LIMIT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      frag_room <= 1'b0;
    end else begin
      if (write_both) begin
        write_pointer <= next_pointer(second_pointer);
      end else if (write_any) begin
        write_pointer <= second_pointer;
      end
      if (head_load) begin
        read_pointer <= next_pointer(read_pointer);
      end
      count <= count_next;
      frag_room <= room_next;
    end
  end

  // Clear and drain sequencing
  logic                 clearing;
  logic                 draining;
  logic [1:0]           pace;
  logic [QUAD_BITS-1:0] op_counter;

  assign op_valid = clearing | (draining & ~drain_hold_q & (pace == 2'd0));
  assign op_drain = draining;
  assign op_quad = op_counter;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      draining <= 1'b0;
      op_counter <= '0;
    end else if (init_start_q) begin
      clearing <= 1'b1;
      op_counter <= '0;
    end else if (drain_start_q) begin
      draining <= 1'b1;
      op_counter <= '0;
    end else if (op_valid) begin
      op_counter <= op_counter + 1'b1;
      if (op_counter == LAST_QUAD) begin
        clearing <= 1'b0;
        draining <= 1'b0;
      end
    end
  end

  // With fewer resolve datapaths a pixel takes several cycles, so drain reads are spaced that far apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pace <= 2'd0;
    end else if (op_valid & draining) begin
      pace <= PACE_GAP;
    end else if (pace != 2'd0) begin
      pace <= pace - 1'b1;
    end
  end

  // Tile end and status
  logic marker_seen;
  logic queue_busy;

  assign queue_busy = write_any | (count != '0) | head_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_seen <= 1'b0;
      tile_done <= 1'b0;
      busy <= 1'b0;
    end else begin
      if (drain_start_q) begin
        marker_seen <= 1'b0;
      end else if (head_full & head_marker) begin
        marker_seen <= 1'b1;
      end
      tile_done <= marker_seen & ~drain_start_q & ~pipe_busy;
      busy <= queue_busy | clearing | draining | init_start_q | drain_start_q | pipe_busy | resolve_busy;
    end
  end

endmodule
