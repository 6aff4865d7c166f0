// One lane's three macros and the column's BIST register stage
module lpa_mem_stack
  import lpa_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       scan_en,

  // Lane memory port: {slot 1, slot 0, surface}
  input  logic [QUAD_BITS-1:0]       mem_read_addr,
  input  logic [MEMS-1:0]            mem_read_enable,
  input  logic [QUAD_BITS-1:0]       mem_surf_addr,
  input  logic [QUAD_BITS-1:0]       mem_slot_addr,
  input  logic [MEMS-1:0]            mem_write_enable,
  input  logic [MEMS*SLOT_BITS-1:0]  mem_write_data,
  output logic [MEMS*SLOT_BITS-1:0]  mem_read_data,

  // BIST broadcast
  input  logic                       bist_select,
  input  logic                       bist_clear,
  input  logic                       port0_enable,
  input  logic                       port0_write,
  input  logic [QUAD_BITS-1:0]       port0_addr,
  input  logic [1:0]                 port0_data,
  input  logic                       port1_enable,
  input  logic [QUAD_BITS-1:0]       port1_addr,
  input  logic                       compare0_enable,
  input  logic [1:0]                 compare0_expected,
  input  logic                       compare1_enable,
  input  logic [1:0]                 compare1_expected,
  output logic [MEMS-1:0]            bist_fail
);

  logic                 stage_select;
  logic                 stage_clear;
  logic                 stage_port0_enable;
  logic                 stage_port0_write;
  logic [QUAD_BITS-1:0] stage_port0_addr;
  logic [1:0]           stage_port0_data;
  logic                 stage_port1_enable;
  logic [QUAD_BITS-1:0] stage_port1_addr;
  logic                 stage_compare0_enable;
  logic [1:0]           stage_compare0_expected;
  logic                 stage_compare1_enable;
  logic [1:0]           stage_compare1_expected;
  logic [MEMS-1:0]      wrap_fail;

  // BIST register stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_select <= 1'b0;
      stage_clear <= 1'b0;
      stage_port0_enable <= 1'b0;
      stage_port0_write <= 1'b0;
      stage_port0_addr <= '0;
      stage_port0_data <= '0;
      stage_port1_enable <= 1'b0;
      stage_port1_addr <= '0;
      stage_compare0_enable <= 1'b0;
      stage_compare0_expected <= '0;
      stage_compare1_enable <= 1'b0;
      stage_compare1_expected <= '0;
      bist_fail <= '0;
    end else begin
      stage_select <= bist_select;
      stage_clear <= bist_clear;
      stage_port0_enable <= port0_enable;
      stage_port0_write <= port0_write;
      stage_port0_addr <= port0_addr;
      stage_port0_data <= port0_data;
      stage_port1_enable <= port1_enable;
      stage_port1_addr <= port1_addr;
      stage_compare0_enable <= compare0_enable;
      stage_compare0_expected <= compare0_expected;
      stage_compare1_enable <= compare1_enable;
      stage_compare1_expected <= compare1_expected;
      bist_fail <= wrap_fail;
    end
  end

  // Surface
  lpa_mem_wrap u_mem_surf (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .read_enable       (mem_read_enable[MEM_SURF]),
    .read_addr         (mem_read_addr),
    .write_enable      (mem_write_enable[MEM_SURF]),
    .write_addr        (mem_surf_addr),
    .write_data        (mem_write_data[MEM_SURF*SLOT_BITS +: SLOT_BITS]),
    .read_data         (mem_read_data[MEM_SURF*SLOT_BITS +: SLOT_BITS]),
    .bist_select       (stage_select),
    .bist_clear        (stage_clear),
    .port0_enable      (stage_port0_enable),
    .port0_write       (stage_port0_write),
    .port0_addr        (stage_port0_addr),
    .port0_data        (stage_port0_data),
    .port1_enable      (stage_port1_enable),
    .port1_addr        (stage_port1_addr),
    .compare0_enable   (stage_compare0_enable),
    .compare0_expected (stage_compare0_expected),
    .compare1_enable   (stage_compare1_enable),
    .compare1_expected (stage_compare1_expected),
    .bist_fail         (wrap_fail[MEM_SURF])
  );

  // Slot 0
  lpa_mem_wrap u_mem_slot0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .read_enable       (mem_read_enable[MEM_SLOT0]),
    .read_addr         (mem_read_addr),
    .write_enable      (mem_write_enable[MEM_SLOT0]),
    .write_addr        (mem_slot_addr),
    .write_data        (mem_write_data[MEM_SLOT0*SLOT_BITS +: SLOT_BITS]),
    .read_data         (mem_read_data[MEM_SLOT0*SLOT_BITS +: SLOT_BITS]),
    .bist_select       (stage_select),
    .bist_clear        (stage_clear),
    .port0_enable      (stage_port0_enable),
    .port0_write       (stage_port0_write),
    .port0_addr        (stage_port0_addr),
    .port0_data        (stage_port0_data),
    .port1_enable      (stage_port1_enable),
    .port1_addr        (stage_port1_addr),
    .compare0_enable   (stage_compare0_enable),
    .compare0_expected (stage_compare0_expected),
    .compare1_enable   (stage_compare1_enable),
    .compare1_expected (stage_compare1_expected),
    .bist_fail         (wrap_fail[MEM_SLOT0])
  );

  // Slot 1
  lpa_mem_wrap u_mem_slot1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .read_enable       (mem_read_enable[MEM_SLOT1]),
    .read_addr         (mem_read_addr),
    .write_enable      (mem_write_enable[MEM_SLOT1]),
    .write_addr        (mem_slot_addr),
    .write_data        (mem_write_data[MEM_SLOT1*SLOT_BITS +: SLOT_BITS]),
    .read_data         (mem_read_data[MEM_SLOT1*SLOT_BITS +: SLOT_BITS]),
    .bist_select       (stage_select),
    .bist_clear        (stage_clear),
    .port0_enable      (stage_port0_enable),
    .port0_write       (stage_port0_write),
    .port0_addr        (stage_port0_addr),
    .port0_data        (stage_port0_data),
    .port1_enable      (stage_port1_enable),
    .port1_addr        (stage_port1_addr),
    .compare0_enable   (stage_compare0_enable),
    .compare0_expected (stage_compare0_expected),
    .compare1_enable   (stage_compare1_enable),
    .compare1_expected (stage_compare1_expected),
    .bist_fail         (wrap_fail[MEM_SLOT1])
  );

endmodule
