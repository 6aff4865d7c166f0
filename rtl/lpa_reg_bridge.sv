// Register access bridge from the hclk domain into the clk domain. The fabric
// half raises a level request beside a held address and data, and the main
// half performs the access once and raises an acknowledge with the read data.
// Both levels return to zero before the next access. Each half is also cleared
// by the other domain's reset through a synchronized up flag, and comes back
// only after seeing the other side idle, so a reset can neither replay a
// request nor run one on changing data.
module lpa_reg_bridge (
  // Fabric side
  input  logic        hclk,
  input  logic        hresetn,
  output logic        host_up,
  output logic        host_idle,
  input  logic        host_start,
  input  logic        host_write,
  input  logic [9:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_done,
  output logic        host_error,
  output logic [31:0] host_rdata,

  // Register side
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_access,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  // Fabric half
  logic        request;
  logic        held_write;
  logic [9:0]  held_addr;
  logic [31:0] held_wdata;
  logic        hclk_up;
  logic        acknowledge_sync;
  logic        clk_up_sync;

  // Main half
  logic        acknowledge;
  logic        clk_up;
  logic        request_sync;
  logic        hclk_up_sync;
  logic        access_start;
  logic [31:0] read_data;

  // Crossings
  lpa_sync u_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  lpa_sync u_clk_up_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (clk_up),
    .sync_out (clk_up_sync)
  );

  lpa_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  lpa_sync u_hclk_up_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (hclk_up),
    .sync_out (hclk_up_sync)
  );

  // Fabric half status
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hclk_up <= 1'b0;
    end else begin
      hclk_up <= 1'b1;
    end
  end

  assign host_up = clk_up_sync;
  assign host_idle = !request & !acknowledge_sync;
  assign host_done = request & acknowledge_sync;
  assign host_error = request & !acknowledge_sync & !clk_up_sync;
  assign host_rdata = read_data;

  // Request
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request <= 1'b0;
    end else if (host_start) begin
      request <= 1'b1;
    end else if (host_done || !clk_up_sync) begin
      request <= 1'b0;
    end
  end

  // These stay unchanged until the next start, which the main half can only
  // see after it has dropped its acknowledge, so they need no reset.
  always_ff @(posedge hclk) begin
    if (host_start) begin
      held_write <= host_write;
      held_addr <= host_addr;
      held_wdata <= host_wdata;
    end
  end

  // The main half comes up only with the fabric half up and the request seen
  // low, so that a request left over from before its reset is never performed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_up <= 1'b0;
    end else begin
      clk_up <= hclk_up_sync & (clk_up | !request_sync);
    end
  end

  // Access
  assign access_start = request_sync & hclk_up_sync & clk_up & !acknowledge & !reg_access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_access <= 1'b0;
    end else begin
      reg_access <= access_start;
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      reg_write <= held_write;
      reg_addr <= held_addr;
      reg_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_access) begin
      read_data <= reg_rdata;
    end
  end

  // Acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (!hclk_up_sync) begin
      acknowledge <= 1'b0;
    end else if (reg_access) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
